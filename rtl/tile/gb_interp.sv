// Table interpolator

module gb_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run_next,
  input  logic [4:0]         scale,
  input  logic [63:0]        entry,
  input  logic [15:0]        fraction,
  output logic signed [25:0] value,
  output logic signed [22:0] slope
);

  logic front_clk;
  logic back_clk;

  gb_lane_section u_front (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run_next  (run_next),
    .run       (),
    .gated_clk (front_clk)
  );

  gb_lane_section u_back (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run_next  (run_next),
    .run       (),
    .gated_clk (back_clk)
  );

  // scale code, stages 1 to 12
  logic [12:1][4:0] scale_code;

  always_ff @(posedge front_clk) begin
    scale_code[1] <= scale;
  end

  for (genvar stage = 2; stage <= 10; stage++) begin : g_scale_front
    always_ff @(posedge front_clk) begin
      scale_code[stage] <= scale_code[stage - 1];
    end
  end

  for (genvar stage = 11; stage <= 12; stage++) begin : g_scale_back
    always_ff @(posedge back_clk) begin
      scale_code[stage] <= scale_code[stage - 1];
    end
  end

  logic signed [23:0] offset_9;
  logic signed [19:0] linear_9;
  logic [15:0]        fraction_9;
  logic [25:0]        curve_low;
  logic signed [25:0] curve_high;
  logic signed [36:0] linear_sum;
  logic signed [36:0] slope_sum;
  logic signed [23:0] offset_10;
  logic [15:0]        fraction_10;
  logic signed [20:0] linear_term;
  logic signed [21:0] slope_raw;
  logic signed [23:0] offset_11;
  logic [26:0]        value_low;
  logic signed [25:0] value_high;
  logic signed [22:0] slope_11;
  logic signed [40:0] value_sum;
  logic signed [24:0] value_raw;
  logic signed [22:0] slope_12;
  logic signed [29:0] value_scaled;

  // t * c2 in two parts, stage 9
  always_ff @(posedge front_clk) begin
    curve_low <= fraction * entry[53:44];
    curve_high <= $signed({1'b0, fraction}) * $signed(entry[63:54]);
    offset_9 <= entry[23:0];
    linear_9 <= entry[43:24];
    fraction_9 <= fraction;
  end

  // Add c1 ahead of each shift, stage 10. Adding c1 << n before the shift
  // gives the same floor as adding c1 after it.
  assign linear_sum = (37'(linear_9) <<< 16) + (37'(curve_high) <<< 10) + 37'(curve_low);
  assign slope_sum = (37'(linear_9) <<< 15) + (37'(curve_high) <<< 10) + 37'(curve_low);

  always_ff @(posedge front_clk) begin
    linear_term <= linear_sum[36:16];
    slope_raw <= slope_sum[36:15];
    offset_10 <= offset_9;
    fraction_10 <= fraction_9;
  end

  // t * (c1 + a) in two parts and the scaled slope, stage 11
  logic signed [26:0] slope_product;

  assign slope_product = slope_raw * $signed({1'b0, scale_code[10]});

  always_ff @(posedge back_clk) begin
    value_low <= fraction_10 * linear_term[10:0];
    value_high <= $signed({1'b0, fraction_10}) * $signed(linear_term[20:11]);
    slope_11 <= slope_product[26:4];
    offset_11 <= offset_10;
  end

  // value, stage 12
  assign value_sum = (41'(offset_11) <<< 16) + (41'(value_high) <<< 11) + 41'(value_low);

  always_ff @(posedge back_clk) begin
    value_raw <= value_sum[40:16];
    slope_12 <= slope_11;
  end

  // scaled value, stage 13
  assign value_scaled = value_raw * $signed({1'b0, scale_code[12]});

  always_ff @(posedge back_clk) begin
    value <= value_scaled[29:4];
    slope <= slope_12;
  end

endmodule
