diff -ruN a/rtl/tile/gb_combine_buffer.sv b/rtl/tile/gb_combine_buffer.sv
--- a/rtl/tile/gb_combine_buffer.sv
+++ b/rtl/tile/gb_combine_buffer.sv
@@ -8,7 +8,6 @@
   input  logic         drain,
   input  logic         pass_open,
   input  logic         closing,
-  input  logic         new_i_held,
   input  logic         update_valid,
   input  logic [7:0]   update_slot_i,
   input  logic [7:0]   update_slot_j,
@@ -303,16 +302,14 @@
   assign next_free = free_count + COUNT_WIDTH'(|candidate) - COUNT_WIDTH'(miss_i) - COUNT_WIDTH'(miss_j);
   assign run_next  = next_free > COUNT_WIDTH'(STALL_FREE);
 
-  // Lane run and tile ready. Where the pins hold a taken new-i word through a stall, ready rises one cycle after
-  // the lane restarts, so that the pins load a cycle with pair_ready low as that word's empty slot; after any
-  // other stall it rises with the lane.
+  // Lane run and tile ready
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_run   <= 1'b1;
       tile_ready <= 1'b0;
     end else begin
       lane_run   <= run_next;
-      tile_ready <= (lane_run | ~new_i_held) & pass_open & ~closing & (next_free > COUNT_WIDTH'(READY_FREE));
+      tile_ready <= pass_open & ~closing & (next_free > COUNT_WIDTH'(READY_FREE));
     end
   end
 
diff -ruN a/rtl/tile/gb_pair_input.sv b/rtl/tile/gb_pair_input.sv
--- a/rtl/tile/gb_pair_input.sv
+++ b/rtl/tile/gb_pair_input.sv
@@ -13,7 +13,6 @@
   output logic [1:0]   pass,
   output logic         pass_open,
   output logic         closing,
-  output logic         new_i_held,
   output logic         protocol_error,
   output logic         pair_taken,
   output logic         cache_read,
@@ -104,9 +103,6 @@
   assign pair_taken     = run & accept;
   assign closing        = pin_eop;
 
-  // A taken new-i word in the pins, whose empty slot follows it when the pins next load
-  assign new_i_held = accept & pin_word[22];
-
   // Open at start, close when the end-of-pass beat leaves the pins
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/tile/gb_tile.sv b/rtl/tile/gb_tile.sv
--- a/rtl/tile/gb_tile.sv
+++ b/rtl/tile/gb_tile.sv
@@ -51,7 +51,6 @@
   logic [1:0]   pass;
   logic         pass_open;
   logic         closing;
-  logic         new_i_held;
   logic         protocol_error;
   logic         pair_taken;
   logic         input_busy;
@@ -121,7 +120,6 @@
     .pass           (pass),
     .pass_open      (pass_open),
     .closing        (closing),
-    .new_i_held     (new_i_held),
     .protocol_error (protocol_error),
     .pair_taken     (pair_taken),
     .cache_read     (cache_read),
@@ -184,7 +182,6 @@
     .drain         (drain),
     .pass_open     (pass_open),
     .closing       (closing),
-    .new_i_held    (new_i_held),
     .update_valid  (lane_out_valid),
     .update_slot_i (lane_out_slot_i),
     .update_slot_j (lane_out_slot_j),
