diff -ruN a/rtl/tile/gb_combine_buffer.sv b/rtl/tile/gb_combine_buffer.sv
--- a/rtl/tile/gb_combine_buffer.sv
+++ b/rtl/tile/gb_combine_buffer.sv
@@ -302,15 +302,14 @@
   assign next_free = free_count + COUNT_WIDTH'(|candidate) - COUNT_WIDTH'(miss_i) - COUNT_WIDTH'(miss_j);
   assign run_next  = next_free > COUNT_WIDTH'(STALL_FREE);
 
-  // Lane run and tile ready. Ready rises one cycle after the lane restarts, so that the pins load a cycle with
-  // pair_ready low after every stall, which serves as the empty slot of a new-i word taken just before the stall.
+  // Lane run and tile ready
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_run   <= 1'b1;
       tile_ready <= 1'b0;
     end else begin
       lane_run   <= run_next;
-      tile_ready <= lane_run & pass_open & ~closing & (next_free > COUNT_WIDTH'(READY_FREE));
+      tile_ready <= pass_open & ~closing & (next_free > COUNT_WIDTH'(READY_FREE));
     end
   end
 
