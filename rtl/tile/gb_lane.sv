// Tile lane

module gb_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run_next,
  input  logic [1:0]   pass,
  input  logic         in_valid,
  input  logic [127:0] in_record_i,
  input  logic [127:0] in_record_j,
  input  logic [7:0]   in_slot_i,
  input  logic [7:0]   in_slot_j,
  input  logic [4:0]   in_scale,
  input  logic         table_write,
  input  logic         table_select,
  input  logic [7:0]   table_addr,
  input  logic [63:0]  table_data,
  output logic         out_valid,
  output logic [7:0]   out_slot_i,
  output logic [7:0]   out_slot_j,
  output logic [127:0] out_update_i,
  output logic [127:0] out_update_j,
  output logic [3:0]   out_mask,
  output logic [31:0]  out_energy,
  output logic         busy
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  localparam int LAST_STAGE = 20;

  logic input_clk;
  logic front_clk;
  logic back_clk;

  gb_lane_section u_input_section (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run_next  (run_next),
    .run       (),
    .gated_clk (input_clk)
  );

  gb_lane_section u_front_section (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run_next  (run_next),
    .run       (),
    .gated_clk (front_clk)
  );

  gb_lane_section u_back_section (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run_next  (run_next),
    .run       (),
    .gated_clk (back_clk)
  );

  // input register, stage 0
  logic [123:0] record_i;
  logic [123:0] record_j;
  logic [4:0]   scale;

  logic [LAST_STAGE:0] stage_valid;
  logic [LAST_STAGE:0][7:0] slot_i;
  logic [LAST_STAGE:0][7:0] slot_j;

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
    record_i <= in_record_i[123:0];
    record_j <= in_record_j[123:0];
    slot_i[0] <= in_slot_i;
    slot_j[0] <= in_slot_j;
    scale <= in_scale;
  end

  // valid bits and slots along the pipeline
  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_control
    logic stage_clk;

    assign stage_clk = stage <= LAST_STAGE / 2 ? front_clk : back_clk;

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
      slot_i[stage] <= slot_i[stage - 1];
      slot_j[stage] <= slot_j[stage - 1];
    end
  end

  assign busy = |stage_valid;
  assign out_valid = stage_valid[LAST_STAGE];
  assign out_slot_i = slot_i[LAST_STAGE];
  assign out_slot_j = slot_j[LAST_STAGE];

  // geometry, stages 1 to 4
  logic [23:0]      r2q;
  logic             in_range;
  logic [2:0][17:0] distance;

  gb_geometry u_geometry (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run_next   (run_next),
    .position_i (record_i[71:0]),
    .position_j (record_j[71:0]),
    .r2q        (r2q),
    .in_range   (in_range),
    .distance   (distance)
  );

  // tables, read in stage 7
  logic [23:0] descreen_arg;
  logic [23:0] kernel_arg;
  logic [63:0] entry;
  logic [15:0] fraction;

  gb_tables u_tables (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_next     (run_next),
    .pass         (pass),
    .read_request (stage_valid[6]),
    .descreen_arg (descreen_arg),
    .kernel_arg   (kernel_arg),
    .table_write  (table_write),
    .table_select (table_select),
    .table_addr   (table_addr),
    .table_data   (table_data),
    .entry        (entry),
    .fraction     (fraction)
  );

  // interpolation, stages 9 to 13
  logic signed [25:0] value;
  logic signed [22:0] slope;

  gb_interp u_interp (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .run_next (run_next),
    .scale    (scale),
    .entry    (entry),
    .fraction (fraction),
    .value    (value),
    .slope    (slope)
  );

  // pair math, stages 1 to 20
  gb_pair_math u_pair_math (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_next     (run_next),
    .pass         (pass),
    .charge_i     (record_i[87:72]),
    .charge_j     (record_j[87:72]),
    .descreen_i   (record_i[99:88]),
    .descreen_j   (record_j[99:88]),
    .word_i       (record_i[123:100]),
    .word_j       (record_j[123:100]),
    .r2q          (r2q),
    .in_range     (in_range),
    .distance     (distance),
    .value        (value),
    .slope        (slope),
    .descreen_arg (descreen_arg),
    .kernel_arg   (kernel_arg),
    .update_i     (out_update_i),
    .update_j     (out_update_j),
    .mask         (out_mask),
    .energy       (out_energy)
  );

  // The two force updates of a pair cancel, and a field outside the mask is 0.
  for (genvar axis = 0; axis < 3; axis++) begin : g_check_force
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) out_valid |-> out_update_j[32 * axis +: 32] == 32'(-out_update_i[32 * axis +: 32]));
  end

  for (genvar field = 0; field < 4; field++) begin : g_check_mask
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) out_valid && !out_mask[field] |-> out_update_i[32 * field +: 32] == 32'd0 && out_update_j[32 * field +: 32] == 32'd0);
  end

endmodule
