diff -ruN a/rtl/tile/gb_combine_buffer.sv b/rtl/tile/gb_combine_buffer.sv
--- a/rtl/tile/gb_combine_buffer.sv
+++ b/rtl/tile/gb_combine_buffer.sv
@@ -45,9 +45,9 @@
   logic [DEPTH-1:0]      committed;
   logic [DEPTH-1:0]      free;
   logic [7:0]            slot [DEPTH];
-  logic [3:0]            mask [DEPTH];
+  logic [DEPTH-1:0][3:0] mask;
   logic [IDLE_WIDTH-1:0] idle [DEPTH];
-  logic [127:0]          sums [DEPTH];
+  logic [DEPTH-1:0][127:0] sums;
 
   // Lookup, one cycle ahead of the add
   logic [DEPTH-1:0] match_i;
@@ -233,18 +233,26 @@
 
   assign overflow = ~&field_in_range;
 
-  always_ff @(posedge clk) begin
-    for (int e = 0; e < DEPTH; e++) begin
+  // Give each entry's sums and mask a clock gate of their own, enabled in exactly the cycles in which
+  // they load. The sums drew 2.589 mW while toggling in 2.0% of cycles (Power analysis of the released
+  // layouts, tile).
+  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
+    logic entry_clk;
+
+    gb_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (write_i[e] | write_j[e]),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    // Keep the write condition under the gate, so that with every gate open the entry loads as in revision B
+    always_ff @(posedge entry_clk) begin
       if (write_i[e]) begin
         sums[e] <= result_i;
       end else if (write_j[e]) begin
         sums[e] <= result_j;
       end
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    for (int e = 0; e < DEPTH; e++) begin
       if (write_i[e] | write_j[e]) begin
         mask[e] <= (fresh[e] ? 4'b0000 : mask[e]) | addend_mask;
       end
diff -ruN a/rtl/tile/gb_geometry.sv b/rtl/tile/gb_geometry.sv
--- a/rtl/tile/gb_geometry.sv
+++ b/rtl/tile/gb_geometry.sv
@@ -5,6 +5,7 @@
   input  logic            rst_n,
   input  logic            scan_en,
   input  logic            run_next,
+  input  logic [3:0]      valid,
   input  logic [2:0][23:0] position_i,
   input  logic [2:0][23:0] position_j,
   output logic [23:0]     r2q,
@@ -12,16 +13,26 @@
   output logic [2:0][17:0] distance
 );
 
-  logic front_clk;
-  logic back_clk;
+  // Each stage loads only with a valid beat, on a gate of its own
+  logic [4:1] stage_clk;
+  logic       front_run;
+  logic       back_run;
 
   gb_lane_section u_front (
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
-    .gated_clk (front_clk)
+    .valid     (valid[0]),
+    .run       (front_run),
+    .gated_clk (stage_clk[1])
+  );
+
+  gb_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (front_run & valid[1]),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk[2])
   );
 
   gb_lane_section u_back (
@@ -29,8 +40,16 @@
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
-    .gated_clk (back_clk)
+    .valid     (valid[2]),
+    .run       (back_run),
+    .gated_clk (stage_clk[3])
+  );
+
+  gb_clock_gate u_stage4_gate (
+    .clk         (clk),
+    .enable      (back_run & valid[3]),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk[4])
   );
 
   logic [2:0][23:0] delta;
@@ -43,14 +62,14 @@
   logic [35:0]      r2;
 
   // periodic differences, stage 1
-  always_ff @(posedge front_clk) begin
+  always_ff @(posedge stage_clk[1]) begin
     for (int axis = 0; axis < 3; axis++) begin
       delta[axis] <= position_i[axis] - position_j[axis];
     end
   end
 
   // Test the range and take magnitudes, stage 2. The range is open, so -2^17 is out.
-  always_ff @(posedge front_clk) begin
+  always_ff @(posedge stage_clk[2]) begin
     for (int axis = 0; axis < 3; axis++) begin
       axis_near[axis] <= (delta[axis][23:17] == 7'h00) || (delta[axis][23:17] == 7'h7f && delta[axis][16:0] != 17'd0);
       magnitude[axis] <= delta[axis][23] ? 17'(-delta[axis][16:0]) : delta[axis][16:0];
@@ -59,7 +78,7 @@
   end
 
   // squares, stage 3
-  always_ff @(posedge back_clk) begin
+  always_ff @(posedge stage_clk[3]) begin
     for (int axis = 0; axis < 3; axis++) begin
       square[axis] <= magnitude[axis] * magnitude[axis];
     end
@@ -70,7 +89,7 @@
   // squared distance and sphere test, stage 4
   assign r2 = 36'(square[0]) + 36'(square[1]) + 36'(square[2]);
 
-  always_ff @(posedge back_clk) begin
+  always_ff @(posedge stage_clk[4]) begin
     in_range <= box_near && r2[35:34] == 2'b00;
     r2q <= r2[33:10];
     distance <= distance_3;
diff -ruN a/rtl/tile/gb_interp.sv b/rtl/tile/gb_interp.sv
--- a/rtl/tile/gb_interp.sv
+++ b/rtl/tile/gb_interp.sv
@@ -5,6 +5,7 @@
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic               run_next,
+  input  logic [12:8]        valid,
   input  logic [4:0]         scale,
   input  logic [63:0]        entry,
   input  logic [15:0]        fraction,
@@ -12,27 +13,51 @@
   output logic signed [22:0] slope
 );
 
-  logic front_clk;
-  logic back_clk;
+  logic        front_clk;
+  logic        front_run;
+  logic        back_run;
+  logic [13:9] stage_clk;
 
+  // The scale code of stages 1 to 8 stays on the run copy alone, because five bits a stage do not
+  // pay for a gate. Stages 9 to 13 load only with a valid beat.
   gb_lane_section u_front (
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
+    .valid     (1'b1),
+    .run       (front_run),
     .gated_clk (front_clk)
   );
 
+  for (genvar stage = 9; stage <= 10; stage++) begin : g_front_gate
+    gb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (front_run & valid[stage - 1]),
+      .test_enable (scan_en),
+      .gated_clk   (stage_clk[stage])
+    );
+  end
+
   gb_lane_section u_back (
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
-    .gated_clk (back_clk)
+    .valid     (valid[10]),
+    .run       (back_run),
+    .gated_clk (stage_clk[11])
   );
 
+  for (genvar stage = 12; stage <= 13; stage++) begin : g_back_gate
+    gb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (back_run & valid[stage - 1]),
+      .test_enable (scan_en),
+      .gated_clk   (stage_clk[stage])
+    );
+  end
+
   // scale code, stages 1 to 12
   logic [12:1][4:0] scale_code;
 
@@ -40,14 +65,14 @@
     scale_code[1] <= scale;
   end
 
-  for (genvar stage = 2; stage <= 10; stage++) begin : g_scale_front
+  for (genvar stage = 2; stage <= 8; stage++) begin : g_scale_front
     always_ff @(posedge front_clk) begin
       scale_code[stage] <= scale_code[stage - 1];
     end
   end
 
-  for (genvar stage = 11; stage <= 12; stage++) begin : g_scale_back
-    always_ff @(posedge back_clk) begin
+  for (genvar stage = 9; stage <= 12; stage++) begin : g_scale_back
+    always_ff @(posedge stage_clk[stage]) begin
       scale_code[stage] <= scale_code[stage - 1];
     end
   end
@@ -73,7 +98,7 @@
   logic signed [29:0] value_scaled;
 
   // t * c2 in two parts, stage 9
-  always_ff @(posedge front_clk) begin
+  always_ff @(posedge stage_clk[9]) begin
     curve_low <= fraction * entry[53:44];
     curve_high <= $signed({1'b0, fraction}) * $signed(entry[63:54]);
     offset_9 <= entry[23:0];
@@ -86,7 +111,7 @@
   assign linear_sum = (37'(linear_9) <<< 16) + (37'(curve_high) <<< 10) + 37'(curve_low);
   assign slope_sum = (37'(linear_9) <<< 15) + (37'(curve_high) <<< 10) + 37'(curve_low);
 
-  always_ff @(posedge front_clk) begin
+  always_ff @(posedge stage_clk[10]) begin
     linear_term <= linear_sum[36:16];
     slope_raw <= slope_sum[36:15];
     offset_10 <= offset_9;
@@ -98,7 +123,7 @@
 
   assign slope_product = slope_raw * $signed({1'b0, scale_code[10]});
 
-  always_ff @(posedge back_clk) begin
+  always_ff @(posedge stage_clk[11]) begin
     value_low <= fraction_10 * linear_term[10:0];
     value_high <= $signed({1'b0, fraction_10}) * $signed(linear_term[20:11]);
     slope_11 <= slope_product[26:4];
@@ -108,7 +133,7 @@
   // value, stage 12
   assign value_sum = (41'(offset_11) <<< 16) + (41'(value_high) <<< 11) + 41'(value_low);
 
-  always_ff @(posedge back_clk) begin
+  always_ff @(posedge stage_clk[12]) begin
     value_raw <= value_sum[40:16];
     slope_12 <= slope_11;
   end
@@ -116,7 +141,7 @@
   // scaled value, stage 13
   assign value_scaled = value_raw * $signed({1'b0, scale_code[12]});
 
-  always_ff @(posedge back_clk) begin
+  always_ff @(posedge stage_clk[13]) begin
     value <= value_scaled[29:4];
     slope <= slope_12;
   end
diff -ruN a/rtl/tile/gb_lane.sv b/rtl/tile/gb_lane.sv
--- a/rtl/tile/gb_lane.sv
+++ b/rtl/tile/gb_lane.sv
@@ -35,13 +35,17 @@
   logic input_clk;
   logic front_clk;
   logic back_clk;
+  logic input_run;
+  logic front_run;
+  logic back_run;
 
   gb_lane_section u_input_section (
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
+    .valid     (1'b1),
+    .run       (input_run),
     .gated_clk (input_clk)
   );
 
@@ -50,7 +54,8 @@
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
+    .valid     (1'b1),
+    .run       (front_run),
     .gated_clk (front_clk)
   );
 
@@ -59,7 +64,8 @@
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
-    .run       (),
+    .valid     (1'b1),
+    .run       (back_run),
     .gated_clk (back_clk)
   );
 
@@ -78,6 +84,20 @@
     end else begin
       stage_valid[0] <= in_valid;
     end
+  end
+
+  // The stage registers of the lane load only with a valid beat. Their stages held no valid pair in
+  // 32.7% of the workload (Power analysis of the released layouts, tile).
+  logic record_clk;
+
+  gb_clock_gate u_record_gate (
+    .clk         (clk),
+    .enable      (input_run & in_valid),
+    .test_enable (scan_en),
+    .gated_clk   (record_clk)
+  );
+
+  always_ff @(posedge record_clk) begin
     record_i <= in_record_i[123:0];
     record_j <= in_record_j[123:0];
     slot_i[0] <= in_slot_i;
@@ -88,6 +108,7 @@
   // valid bits and slots along the pipeline
   for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_control
     logic stage_clk;
+    logic slot_clk;
 
     assign stage_clk = stage <= LAST_STAGE / 2 ? front_clk : back_clk;
 
@@ -97,6 +118,16 @@
       end else begin
         stage_valid[stage] <= stage_valid[stage - 1];
       end
+    end
+
+    gb_clock_gate u_slot_gate (
+      .clk         (clk),
+      .enable      ((stage <= LAST_STAGE / 2 ? front_run : back_run) & stage_valid[stage - 1]),
+      .test_enable (scan_en),
+      .gated_clk   (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
       slot_i[stage] <= slot_i[stage - 1];
       slot_j[stage] <= slot_j[stage - 1];
     end
@@ -117,6 +148,7 @@
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .run_next   (run_next),
+    .valid      (stage_valid[3:0]),
     .position_i (record_i[71:0]),
     .position_j (record_j[71:0]),
     .r2q        (r2q),
@@ -137,6 +169,7 @@
     .run_next     (run_next),
     .pass         (pass),
     .read_request (stage_valid[6]),
+    .entry_valid  (stage_valid[7]),
     .descreen_arg (descreen_arg),
     .kernel_arg   (kernel_arg),
     .table_write  (table_write),
@@ -156,6 +189,7 @@
     .rst_n    (rst_n),
     .scan_en  (scan_en),
     .run_next (run_next),
+    .valid    (stage_valid[12:8]),
     .scale    (scale),
     .entry    (entry),
     .fraction (fraction),
@@ -169,6 +203,7 @@
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .run_next     (run_next),
+    .valid        (stage_valid[19:0]),
     .pass         (pass),
     .charge_i     (record_i[87:72]),
     .charge_j     (record_j[87:72]),
diff -ruN a/rtl/tile/gb_lane_section.sv b/rtl/tile/gb_lane_section.sv
--- a/rtl/tile/gb_lane_section.sv
+++ b/rtl/tile/gb_lane_section.sv
@@ -5,6 +5,7 @@
   input  logic rst_n,
   input  logic scan_en,
   input  logic run_next,
+  input  logic valid,
   output logic run,
   output logic gated_clk
 );
@@ -20,7 +21,7 @@
 
   gb_clock_gate u_gate (
     .clk         (clk),
-    .enable      (run),
+    .enable      (run & valid),
     .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
diff -ruN a/rtl/tile/gb_pair_math.sv b/rtl/tile/gb_pair_math.sv
--- a/rtl/tile/gb_pair_math.sv
+++ b/rtl/tile/gb_pair_math.sv
@@ -7,6 +7,7 @@
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic               run_next,
+  input  logic [19:0]        valid,
   input  logic [1:0]         pass,
   input  logic signed [15:0] charge_i,
   input  logic signed [15:0] charge_j,
@@ -27,7 +28,8 @@
   output logic [31:0]        energy
 );
 
-  // sections: one for each stage, and one more for the operands carried past the wide stages
+  // sections: one for each stage, and one more for the operands carried past the wide stages. Each
+  // loads only when a valid beat enters its stage.
   logic [20:1]  stage_clk;
   logic [19:14] carry_clk;
 
@@ -37,6 +39,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .run_next  (run_next),
+      .valid     (valid[stage - 1]),
       .run       (),
       .gated_clk (stage_clk[stage])
     );
@@ -48,6 +51,7 @@
       .rst_n     (rst_n),
       .scan_en   (scan_en),
       .run_next  (run_next),
+      .valid     (valid[stage - 1]),
       .run       (),
       .gated_clk (carry_clk[stage])
     );
diff -ruN a/rtl/tile/gb_tables.sv b/rtl/tile/gb_tables.sv
--- a/rtl/tile/gb_tables.sv
+++ b/rtl/tile/gb_tables.sv
@@ -9,6 +9,7 @@
   input  logic        run_next,
   input  logic [1:0]  pass,
   input  logic        read_request,
+  input  logic        entry_valid,
   input  logic [23:0] descreen_arg,
   input  logic [23:0] kernel_arg,
   input  logic        table_write,
@@ -24,15 +25,25 @@
   always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;
 
   logic run;
-  logic stage_clk;
+  logic fraction_clk;
+  logic entry_clk;
 
+  // Stages 7 and 8 load only with a valid beat; the read and the hold register stay on the run copy
   gb_lane_section u_section (
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .run_next  (run_next),
+    .valid     (read_request),
     .run       (run),
-    .gated_clk (stage_clk)
+    .gated_clk (fraction_clk)
+  );
+
+  gb_clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (run & entry_valid),
+    .test_enable (scan_en),
+    .gated_clk   (entry_clk)
   );
 
   logic        kernel_pass;
@@ -60,21 +71,23 @@
   assign kernel_addr = table_write ? table_addr : kernel_arg[23:16];
 
   gb_sram_256x64 u_descreen (
-    .clk    (clk),
-    .enable (descreen_enable),
-    .write  (table_write && !table_select),
-    .addr   (descreen_addr),
-    .wdata  (table_data),
-    .rdata  (descreen_data)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (descreen_enable),
+    .write   (table_write && !table_select),
+    .addr    (descreen_addr),
+    .wdata   (table_data),
+    .rdata   (descreen_data)
   );
 
   gb_sram_256x64 u_kernel (
-    .clk    (clk),
-    .enable (kernel_enable),
-    .write  (table_write && table_select),
-    .addr   (kernel_addr),
-    .wdata  (table_data),
-    .rdata  (kernel_data)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (kernel_enable),
+    .write   (table_write && table_select),
+    .addr    (kernel_addr),
+    .wdata   (table_data),
+    .rdata   (kernel_data)
   );
 
   // The macro output is valid only in the cycle after a read, but stage 7 can
@@ -95,12 +108,12 @@
   end
 
   // table argument fraction, stage 7
-  always_ff @(posedge stage_clk) begin
+  always_ff @(posedge fraction_clk) begin
     fraction_7 <= kernel_pass ? kernel_arg[15:0] : descreen_arg[15:0];
   end
 
   // table entry, stage 8
-  always_ff @(posedge stage_clk) begin
+  always_ff @(posedge entry_clk) begin
     entry <= table_word;
     fraction <= fraction_7;
   end
