// Overflow flag probe, buffer and registers

module buffer_flag_tb;
  localparam int N = 6000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         update_valid = 1'b0;
  logic [7:0]   update_slot_i = '0;
  logic [7:0]   update_slot_j = '0;
  logic [127:0] update_i = '0;
  logic [127:0] update_j = '0;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [1:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         error_set = 1'b0;
  logic         upper_ones;
  logic         take;
  logic         run_next;
  logic         lane_run;
  logic         tile_ready;
  logic         evict_valid;
  logic [7:0]   evict_row;
  logic [3:0]   evict_mask;
  logic [127:0] evict_data;
  logic         empty;
  logic         overflow;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic [287:0] stimulus [N];

  always #1 clk = ~clk;

  gb_combine_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tile_id       (2'd1),
    .drain         (1'b0),
    .pass_open     (1'b1),
    .closing       (1'b0),
    .update_valid  (update_valid),
    .update_slot_i (update_slot_i),
    .update_slot_j (update_slot_j),
    .update_i      (update_i),
    .update_j      (update_j),
    .update_mask   (4'hF),
    .take          (take),
    .run_next      (run_next),
    .lane_run      (lane_run),
    .tile_ready    (tile_ready),
    .evict_valid   (evict_valid),
    .evict_row     (evict_row),
    .evict_mask    (evict_mask),
    .evict_data    (evict_data),
    .empty         (empty),
    .overflow      (overflow)
  );

  // Registers wired as in the tile, on the same reset
  gb_tile_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .clear        (1'b0),
    .error_set    (error_set),
    .overflow_set (overflow),
    .pass         (2'd0),
    .pass_open    (1'b0),
    .pair_taken   (1'b0),
    .stall        (1'b0),
    .eviction     (evict_valid)
  );

  // Apply one row a cycle on the falling edge; print the flag and the read response after the edge
  initial begin
    $readmemh("buffer.hex", stimulus);
    repeat (4) @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < N; k++) begin
      {reg_valid, reg_write, reg_addr, reg_wdata[1:0], upper_ones, error_set} = stimulus[k][287:280];
      reg_wdata[31:2] = {30{upper_ones}};
      rst_n = ~stimulus[k][276];
      {update_valid, update_slot_i, update_slot_j, update_i, update_j} = stimulus[k][272:0];
      @(posedge clk);
      #0.5;
      $display("C %0d %0d %0d %0d %0h", k, u_regs.overflow, lane_run, reg_rvalid, reg_rdata);
      @(negedge clk);
    end
    $display("buffer probe: %0d cycles done", N);
    $finish;
  end
endmodule
