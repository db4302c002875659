// Pair geometry

module gb_geometry (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            run_next,
  input  logic [2:0][23:0] position_i,
  input  logic [2:0][23:0] position_j,
  output logic [23:0]     r2q,
  output logic            in_range,
  output logic [2:0][17:0] distance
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

  logic [2:0][23:0] delta;
  logic [2:0][17:0] distance_2;
  logic [2:0][16:0] magnitude;
  logic [2:0]       axis_near;
  logic [2:0][17:0] distance_3;
  logic [2:0][33:0] square;
  logic             box_near;
  logic [35:0]      r2;

  // periodic differences, stage 1
  always_ff @(posedge front_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      delta[axis] <= position_i[axis] - position_j[axis];
    end
  end

  // Test the range and take magnitudes, stage 2. The range is open, so -2^17 is out.
  always_ff @(posedge front_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      axis_near[axis] <= (delta[axis][23:17] == 7'h00) || (delta[axis][23:17] == 7'h7f && delta[axis][16:0] != 17'd0);
      magnitude[axis] <= delta[axis][23] ? 17'(-delta[axis][16:0]) : delta[axis][16:0];
      distance_2[axis] <= delta[axis][17:0];
    end
  end

  // squares, stage 3
  always_ff @(posedge back_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      square[axis] <= magnitude[axis] * magnitude[axis];
    end
    box_near <= &axis_near;
    distance_3 <= distance_2;
  end

  // squared distance and sphere test, stage 4
  assign r2 = 36'(square[0]) + 36'(square[1]) + 36'(square[2]);

  always_ff @(posedge back_clk) begin
    in_range <= box_near && r2[35:34] == 2'b00;
    r2q <= r2[33:10];
    distance <= distance_3;
  end

endmodule
