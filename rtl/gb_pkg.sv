// Cluster constants

package gb_pkg;

  // Combining buffer
  localparam int COMBINE_DEPTH = 16;
  localparam int STALL_FREE    = 2;
  localparam int READY_FREE    = 2;
  localparam int IDLE_LIMIT    = 2;

  // Passes
  localparam logic [1:0] PASS_DESCREEN = 2'd1;
  localparam logic [1:0] PASS_ENERGY   = 2'd2;
  localparam logic [1:0] PASS_CHAIN    = 2'd3;

  // Fill targets
  localparam logic [1:0] FILL_CACHE  = 2'd0;
  localparam logic [1:0] FILL_DESCR  = 2'd1;
  localparam logic [1:0] FILL_KERNEL = 2'd2;

  // Frame types on the atom stream
  localparam logic [3:0] FRAME_ATOMS  = 4'd1;
  localparam logic [3:0] FRAME_DESCR  = 4'd2;
  localparam logic [3:0] FRAME_KERNEL = 4'd3;
  localparam logic [3:0] FRAME_RADIUS = 4'd4;

  // Sequencer phases, as read in the cluster status register
  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_LOAD   = 3'd1;
  localparam logic [2:0] PHASE_PASS1  = 3'd2;
  localparam logic [2:0] PHASE_RADIUS = 3'd3;
  localparam logic [2:0] PHASE_PASS2  = 3'd4;
  localparam logic [2:0] PHASE_CHAIN  = 3'd5;
  localparam logic [2:0] PHASE_PASS3  = 3'd6;
  localparam logic [2:0] PHASE_UNLOAD = 3'd7;

  // Ring packet types
  localparam logic [1:0] RING_READ     = 2'd0;
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_DONE     = 2'd2;
  localparam logic [1:0] RING_ERROR    = 2'd3;

  localparam logic [31:0] CLUSTER_ID = 32'h4742_0001;

endpackage
