diff -ruN a/rtl/gb_pkg.sv b/rtl/gb_pkg.sv
--- a/rtl/gb_pkg.sv
+++ b/rtl/gb_pkg.sv
@@ -5,7 +5,7 @@
   // Combining buffer
   localparam int COMBINE_DEPTH = 16;
   localparam int STALL_FREE    = 2;
-  localparam int READY_FREE    = 2;
+  localparam int READY_FREE    = 4;
   localparam int IDLE_LIMIT    = 2;
 
   // Passes
diff -ruN a/rtl/tile/gb_combine_buffer.sv b/rtl/tile/gb_combine_buffer.sv
--- a/rtl/tile/gb_combine_buffer.sv
+++ b/rtl/tile/gb_combine_buffer.sv
@@ -22,7 +22,8 @@
   output logic [7:0]   evict_row,
   output logic [3:0]   evict_mask,
   output logic [127:0] evict_data,
-  output logic         empty
+  output logic         empty,
+  output logic         overflow
 );
 
   // The assertions judge nothing until a reset has acted, since flip-flops start at random
@@ -78,6 +79,9 @@
   logic [127:0]     result_j;
   logic [3:0]       carry_sign_i;
   logic [3:0]       carry_sign_j;
+  logic [3:0]       overflow_i;
+  logic [3:0]       overflow_j;
+  logic [3:0]       field_in_range;
 
   // Eviction
   logic [1:0]       schedule;
@@ -212,8 +216,23 @@
       .sum        (result_j[32*f +: 32]),
       .carry_sign (carry_sign_j[f])
     );
+
+    // Operands of one sign and a sum of the other
+    assign overflow_i[f] = (operand_i[32*f+31] ^ carry_sign_i[f]) & (addend_i[32*f+31] ^ carry_sign_i[f]);
+    assign overflow_j[f] = (operand_j[32*f+31] ^ carry_sign_j[f]) & (addend_j[32*f+31] ^ carry_sign_j[f]);
+  end
+
+  // Register each field's two terms beside its adders. The register holds the complement, as the
+  // spare flop that takes it gives the overflow on its inverted output. It needs no reset: the adders
+  // add to zero while the buffer is in reset.
+  always_ff @(posedge clk) begin
+    for (int f = 0; f < 4; f++) begin
+      field_in_range[f] <= ~(overflow_i[f] | overflow_j[f]);
+    end
   end
 
+  assign overflow = ~&field_in_range;
+
   always_ff @(posedge clk) begin
     for (int e = 0; e < DEPTH; e++) begin
       if (write_i[e]) begin
diff -ruN a/rtl/tile/gb_pair_input.sv b/rtl/tile/gb_pair_input.sv
--- a/rtl/tile/gb_pair_input.sv
+++ b/rtl/tile/gb_pair_input.sv
@@ -37,6 +37,7 @@
   logic        pin_valid;
   logic [23:0] pin_word;
   logic        pin_ready;
+  logic        pin_ready_last;
   logic        pin_taken;
   logic        pin_pair;
   logic        pin_eop;
@@ -88,8 +89,13 @@
     end
   end
 
-  // Acceptance rule of revision A
-  assign pin_taken = pin_valid & pin_ready;
+  // Ready of the cycle before the beat, loaded with the pins
+  always_ff @(posedge gated_clk) begin
+    pin_ready_last <= pin_ready;
+  end
+
+  // Acceptance rule of revision B
+  assign pin_taken = pin_valid & pin_ready_last;
   assign pin_pair  = pin_taken & pin_word[23];
   assign pin_eop   = pin_taken & pin_word[21];
 
@@ -179,8 +185,12 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
     pin_taken & ~run |=> pin_taken & $stable(pin_word));
 
-  // Transfer a beat only in a cycle in which the pins load
+  // Transfer a beat only in a cycle in which the pins load: valid now, ready a cycle earlier
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
+    pair_valid & $past(pair_ready) |-> run);
+
+  // Take the beat of a running cycle exactly when ready was high one cycle before it
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
-    pair_valid & pair_ready |-> run);
+    run & $past(run) |=> pin_taken == ($past(pair_valid) & $past(pair_ready, 2)));
 
 endmodule
diff -ruN a/rtl/tile/gb_tile.sv b/rtl/tile/gb_tile.sv
--- a/rtl/tile/gb_tile.sv
+++ b/rtl/tile/gb_tile.sv
@@ -55,6 +55,7 @@
   logic         pair_taken;
   logic         input_busy;
   logic         buffer_empty;
+  logic         buffer_overflow;
 
   logic         cache_read;
   logic [7:0]   cache_addr;
@@ -196,7 +197,8 @@
     .evict_row     (evict_row),
     .evict_mask    (evict_mask),
     .evict_data    (evict_data),
-    .empty         (buffer_empty)
+    .empty         (buffer_empty),
+    .overflow      (buffer_overflow)
   );
 
   // Energy sum, cleared when pass 1 opens
@@ -211,21 +213,22 @@
 
   // Tile registers
   gb_tile_regs u_regs (
-    .clk        (clk),
-    .rst_n      (tile_rst_n),
-    .reg_valid  (reg_valid),
-    .reg_write  (reg_write),
-    .reg_addr   (reg_addr),
-    .reg_wdata  (reg_wdata),
-    .reg_rvalid (reg_rvalid),
-    .reg_rdata  (reg_rdata),
-    .clear      (start),
-    .error_set  (protocol_error),
-    .pass       (pass),
-    .pass_open  (pass_open),
-    .pair_taken (pair_taken),
-    .stall      (~lane_run),
-    .eviction   (evict_valid)
+    .clk          (clk),
+    .rst_n        (tile_rst_n),
+    .reg_valid    (reg_valid),
+    .reg_write    (reg_write),
+    .reg_addr     (reg_addr),
+    .reg_wdata    (reg_wdata),
+    .reg_rvalid   (reg_rvalid),
+    .reg_rdata    (reg_rdata),
+    .clear        (start),
+    .error_set    (protocol_error),
+    .overflow_set (buffer_overflow),
+    .pass         (pass),
+    .pass_open    (pass_open),
+    .pair_taken   (pair_taken),
+    .stall        (~lane_run),
+    .eviction     (evict_valid)
   );
 
   // Drain handshake
diff -ruN a/rtl/tile/gb_tile_regs.sv b/rtl/tile/gb_tile_regs.sv
--- a/rtl/tile/gb_tile_regs.sv
+++ b/rtl/tile/gb_tile_regs.sv
@@ -11,6 +11,7 @@
   output logic [31:0] reg_rdata,
   input  logic        clear,
   input  logic        error_set,
+  input  logic        overflow_set,
   input  logic [1:0]  pass,
   input  logic        pass_open,
   input  logic        pair_taken,
@@ -31,6 +32,7 @@
   logic [31:0] evictions;
   logic [31:0] read_value;
   logic        clear_error;
+  logic        clear_overflow;
 
   // Register the access at the pins
   always_ff @(posedge clk) begin
@@ -58,8 +60,16 @@
     end
   end
 
-  // Keep the read path of status bit 1, which has no function in this revision
-  assign overflow = 1'b0;
+  // Overflow bit, cleared by a write of bit 0 to EVICTIONS; an overflow wins over a clear in the same cycle
+  assign clear_overflow = request & request_write & (request_addr == 2'd3) & request_data[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= overflow_set | (overflow & ~clear_overflow);
+    end
+  end
 
   assign status = {27'd0, pass_open, pass, overflow, error};
 
