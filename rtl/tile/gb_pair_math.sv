// Pair math of the three passes

module gb_pair_math
  import gb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run_next,
  input  logic [1:0]         pass,
  input  logic signed [15:0] charge_i,
  input  logic signed [15:0] charge_j,
  input  logic [11:0]        descreen_i,
  input  logic [11:0]        descreen_j,
  input  logic [23:0]        word_i,
  input  logic [23:0]        word_j,
  input  logic [23:0]        r2q,
  input  logic               in_range,
  input  logic [2:0][17:0]   distance,
  input  logic signed [25:0] value,
  input  logic signed [22:0] slope,
  output logic [23:0]        descreen_arg,
  output logic [23:0]        kernel_arg,
  output logic [127:0]       update_i,
  output logic [127:0]       update_j,
  output logic [3:0]         mask,
  output logic [31:0]        energy
);

  // sections: one for each stage, and one more for the operands carried past the wide stages
  logic [20:1]  stage_clk;
  logic [19:14] carry_clk;

  for (genvar stage = 1; stage <= 20; stage++) begin : g_stage
    gb_lane_section u_section (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .run_next  (run_next),
      .run       (),
      .gated_clk (stage_clk[stage])
    );
  end

  for (genvar stage = 14; stage <= 19; stage++) begin : g_carry
    gb_lane_section u_section (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .run_next  (run_next),
      .run       (),
      .gated_clk (carry_clk[stage])
    );
  end

  // operands carried along the pipeline
  logic [12:1][17:0]      weight;
  logic [16:1][23:0]      charge_product;
  logic [15:1][15:0]      root_i;
  logic [15:1][15:0]      root_j;
  logic [13:3][24:0]      operand;
  logic [13:7][23:0]      kernel_u;
  logic [17:5][2:0][17:0] distance_carry;
  logic [19:5]            range_carry;
  logic [18:15][25:0]     descreen_update_i;
  logic [18:15][25:0]     descreen_update_j;

  for (genvar stage = 2; stage <= 12; stage++) begin : g_carry_front
    always_ff @(posedge stage_clk[stage]) begin
      weight[stage] <= weight[stage - 1];
    end
  end

  for (genvar stage = 2; stage <= 13; stage++) begin : g_carry_charge
    always_ff @(posedge stage_clk[stage]) begin
      charge_product[stage] <= charge_product[stage - 1];
      root_i[stage] <= root_i[stage - 1];
      root_j[stage] <= root_j[stage - 1];
    end
  end

  for (genvar stage = 14; stage <= 16; stage++) begin : g_carry_charge_back
    always_ff @(posedge carry_clk[stage]) begin
      charge_product[stage] <= charge_product[stage - 1];
    end
  end

  for (genvar stage = 14; stage <= 15; stage++) begin : g_carry_root_back
    always_ff @(posedge carry_clk[stage]) begin
      root_i[stage] <= root_i[stage - 1];
      root_j[stage] <= root_j[stage - 1];
    end
  end

  for (genvar stage = 4; stage <= 13; stage++) begin : g_carry_operand
    always_ff @(posedge stage_clk[stage]) begin
      operand[stage] <= operand[stage - 1];
    end
  end

  for (genvar stage = 8; stage <= 13; stage++) begin : g_carry_kernel
    always_ff @(posedge stage_clk[stage]) begin
      kernel_u[stage] <= kernel_u[stage - 1];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    distance_carry[5] <= distance;
    range_carry[5] <= in_range;
  end

  for (genvar stage = 6; stage <= 13; stage++) begin : g_carry_geometry
    always_ff @(posedge stage_clk[stage]) begin
      distance_carry[stage] <= distance_carry[stage - 1];
      range_carry[stage] <= range_carry[stage - 1];
    end
  end

  for (genvar stage = 14; stage <= 17; stage++) begin : g_carry_distance_back
    always_ff @(posedge carry_clk[stage]) begin
      distance_carry[stage] <= distance_carry[stage - 1];
    end
  end

  for (genvar stage = 14; stage <= 19; stage++) begin : g_carry_range_back
    always_ff @(posedge carry_clk[stage]) begin
      range_carry[stage] <= range_carry[stage - 1];
    end
  end

  for (genvar stage = 16; stage <= 18; stage++) begin : g_carry_descreen_update
    always_ff @(posedge carry_clk[stage]) begin
      descreen_update_i[stage] <= descreen_update_i[stage - 1];
      descreen_update_j[stage] <= descreen_update_j[stage - 1];
    end
  end

  // s_i * s_j, q_i * q_j and c * d, stage 1
  logic [31:0]        root_product;
  logic signed [31:0] charge_full;
  logic signed [35:0] chain_product_i;
  logic signed [35:0] chain_product_j;

  assign root_product = word_i[15:0] * word_j[15:0];
  assign charge_full = charge_i * charge_j;

  always_ff @(posedge stage_clk[1]) begin
    weight[1] <= root_product[31:14];
    charge_product[1] <= charge_full[31:8];
    chain_product_i <= $signed(word_i) * $signed({1'b0, descreen_j});
    chain_product_j <= $signed(word_j) * $signed({1'b0, descreen_i});
    // Pass 1 needs d where pass 2 needs s, so one carry serves both.
    root_i[1] <= pass == PASS_DESCREEN ? 16'(descreen_i) : word_i[15:0];
    root_j[1] <= pass == PASS_DESCREEN ? 16'(descreen_j) : word_j[15:0];
  end

  // m and cs, stage 2. The square of an 18-bit w shifted by 12 is below 2^24, so m never saturates.
  logic [35:0]        weight_full;
  logic signed [36:0] chain_full;
  logic [23:0]        weight_square;
  logic signed [24:0] chain_sum;

  assign weight_full = weight[1] * weight[1];
  assign chain_full = 37'(chain_product_i) + 37'(chain_product_j);

  always_ff @(posedge stage_clk[2]) begin
    weight_square <= weight_full[35:12];
    chain_sum <= chain_full[36:12];
  end

  // Select the pass's factor of ps, stage 3. Pass 2 multiplies ps by m, pass 3 by cs.
  always_ff @(posedge stage_clk[3]) begin
    operand[3] <= pass == PASS_ENERGY ? $signed({1'b0, weight_square}) : chain_sum;
  end

  // r2q * m in two parts, stage 5
  logic [35:0] kernel_low;
  logic [35:0] kernel_high;
  logic [23:0] r2q_5;

  always_ff @(posedge stage_clk[5]) begin
    kernel_low <= r2q * operand[4][11:0];
    kernel_high <= r2q * operand[4][23:12];
    r2q_5 <= r2q;
  end

  // (r2q * m) >> 16, stage 6
  logic [47:0] kernel_full;
  logic [31:0] kernel_scaled;

  assign kernel_full = {kernel_high, 12'd0} + 48'(kernel_low);

  always_ff @(posedge stage_clk[6]) begin
    kernel_scaled <= kernel_full[47:16];
    descreen_arg <= r2q_5;
  end

  // saturate u, read in stage 7
  assign kernel_arg = kernel_scaled[31:24] != 8'd0 ? 24'hff_ffff : kernel_scaled[23:0];

  always_ff @(posedge stage_clk[7]) begin
    kernel_u[7] <= kernel_arg;
  end

  // Select the factors of vs, stage 13. Pass 1 multiplies vs by d_j and d_i, pass 2 by the halves of w.
  logic [11:0] value_factor_low;
  logic [11:0] value_factor_high;

  always_ff @(posedge stage_clk[13]) begin
    value_factor_low <= pass == PASS_DESCREEN ? root_j[12][11:0] : 12'(weight[12][8:0]);
    value_factor_high <= pass == PASS_DESCREEN ? root_i[12][11:0] : 12'(weight[12][17:9]);
  end

  // vs * d or w * vs, ps * m or ps * cs, and u * ps, stage 14
  logic signed [37:0] energy_low;
  logic signed [37:0] energy_high;
  logic signed [34:0] force_low;
  logic signed [35:0] force_high;
  logic signed [34:0] gradient_low;
  logic signed [34:0] gradient_high;
  logic signed [25:0] value_14;

  always_ff @(posedge stage_clk[14]) begin
    energy_low <= value * $signed({1'b0, value_factor_low});
    energy_high <= value * $signed({1'b0, value_factor_high});
    force_low <= slope * $signed({1'b0, operand[13][11:0]});
    force_high <= slope * $signed(operand[13][24:12]);
    gradient_low <= slope * $signed({1'b0, kernel_u[13][11:0]});
    gradient_high <= slope * $signed({1'b0, kernel_u[13][23:12]});
  end

  always_ff @(posedge carry_clk[14]) begin
    value_14 <= value;
  end

  // (w * vs) >> 16, (m * ps) >> 16 or (cs * ps) >> 16, and gk, stage 15
  logic signed [43:0] energy_weight_full;
  logic signed [47:0] force_weight_full;
  logic signed [49:0] gradient_full;
  logic signed [27:0] energy_weight;
  logic signed [31:0] force_weight;
  logic signed [26:0] gradient;

  assign energy_weight_full = (44'(energy_high) <<< 9) + 44'(energy_low);
  assign force_weight_full = (48'(force_high) <<< 12) + 48'(force_low);
  assign gradient_full = (50'(value_14) <<< 23) + (50'(gradient_high) <<< 12) + 50'(gradient_low);

  always_ff @(posedge stage_clk[15]) begin
    energy_weight <= energy_weight_full[43:16];
    force_weight <= force_weight_full[47:16];
    gradient <= gradient_full[49:23];
  end

  always_ff @(posedge carry_clk[15]) begin
    descreen_update_i[15] <= energy_low[37:12];
    descreen_update_j[15] <= energy_high[37:12];
  end

  // qq * energy weight, qq * force weight in two parts, and s * gk, stage 16
  logic signed [37:0] energy_part_low;
  logic signed [37:0] energy_part_high;
  logic signed [39:0] force_part_low;
  logic signed [39:0] force_part_high;
  logic signed [42:0] radius_full_i;
  logic signed [42:0] radius_full_j;
  logic signed [26:0] radius_term_i;
  logic signed [26:0] radius_term_j;
  logic signed [31:0] force_weight_16;

  assign radius_full_i = $signed({1'b0, root_j[15]}) * gradient;
  assign radius_full_j = $signed({1'b0, root_i[15]}) * gradient;

  always_ff @(posedge stage_clk[16]) begin
    energy_part_low <= $signed(charge_product[15]) * $signed({1'b0, energy_weight[13:0]});
    energy_part_high <= $signed(charge_product[15]) * $signed(energy_weight[27:14]);
    force_part_low <= $signed(charge_product[15]) * $signed({1'b0, force_weight[15:0]});
    force_part_high <= $signed(charge_product[15]) * $signed(force_weight[31:16]);
    radius_term_i <= radius_full_i[42:16];
    radius_term_j <= radius_full_j[42:16];
  end

  always_ff @(posedge carry_clk[16]) begin
    force_weight_16 <= force_weight;
  end

  // Form the energy term, f and qq * radius term in two parts, stage 17. f is
  // registered once for each axis to keep its load off the stage 18 products.
  logic [47:0]        energy_full;
  logic signed [55:0] force_full;
  logic [31:0]        energy_term;
  logic [2:0][38:0]   pair_force;
  logic signed [37:0] radius_part_low_i;
  logic signed [36:0] radius_part_high_i;
  logic signed [37:0] radius_part_low_j;
  logic signed [36:0] radius_part_high_j;

  assign energy_full = {energy_part_high[33:0], 14'd0} + 48'(energy_part_low);
  assign force_full = (56'(force_part_high) <<< 16) + 56'(force_part_low);

  always_ff @(posedge stage_clk[17]) begin
    energy_term <= energy_full[47:16];
    for (int axis = 0; axis < 3; axis++) begin
      pair_force[axis] <= pass == PASS_ENERGY ? force_full[54:16] : 39'(force_weight_16);
    end
    radius_part_low_i <= $signed(charge_product[16]) * $signed({1'b0, radius_term_i[13:0]});
    radius_part_high_i <= $signed(charge_product[16]) * $signed(radius_term_i[26:14]);
    radius_part_low_j <= $signed(charge_product[16]) * $signed({1'b0, radius_term_j[13:0]});
    radius_part_high_j <= $signed(charge_product[16]) * $signed(radius_term_j[26:14]);
  end

  // f * dx in four parts for each axis, stage 18. Only the low 48 bits of a product reach the update.
  logic [2:0][28:0]   force_axis_low;
  logic [2:0][28:0]   force_axis_middle;
  logic [2:0][27:0]   force_axis_upper;
  logic [2:0][18:0]   force_axis_high;
  logic [47:0]        radius_full_update_i;
  logic [47:0]        radius_full_update_j;
  logic [31:0]        radius_update_i;
  logic [31:0]        radius_update_j;
  logic [31:0]        energy_term_18;

  always_ff @(posedge stage_clk[18]) begin
    for (int axis = 0; axis < 3; axis++) begin
      force_axis_low[axis] <= pair_force[axis][19:0] * distance_carry[17][axis][8:0];
      force_axis_middle[axis] <= $signed({1'b0, pair_force[axis][19:0]}) * $signed(distance_carry[17][axis][17:9]);
      force_axis_upper[axis] <= $signed(pair_force[axis][38:20]) * $signed({1'b0, distance_carry[17][axis][8:0]});
      force_axis_high[axis] <= $signed(pair_force[axis][38:20]) * $signed(distance_carry[17][axis][17:9]);
    end
  end

  assign radius_full_update_i = {radius_part_high_i[33:0], 14'd0} + 48'(radius_part_low_i);
  assign radius_full_update_j = {radius_part_high_j[33:0], 14'd0} + 48'(radius_part_low_j);

  always_ff @(posedge carry_clk[18]) begin
    radius_update_i <= radius_full_update_i[47:16];
    radius_update_j <= radius_full_update_j[47:16];
    energy_term_18 <= energy_term;
  end

  // force of i, stage 19
  logic [2:0][47:0] force_sum;
  logic [2:0][31:0] force_i;
  logic [31:0]      aux_i;
  logic [31:0]      aux_j;
  logic [31:0]      energy_term_19;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      force_sum[axis] = 48'(force_axis_low[axis]) + ({{19{force_axis_middle[axis][28]}}, force_axis_middle[axis]} << 9)
                      + (48'(force_axis_upper[axis]) << 20) + (48'(force_axis_high[axis]) << 29);
    end
  end

  always_ff @(posedge stage_clk[19]) begin
    for (int axis = 0; axis < 3; axis++) begin
      force_i[axis] <= force_sum[axis][47:16];
    end
  end

  // aux of the pass
  always_ff @(posedge carry_clk[19]) begin
    case (pass)
      PASS_DESCREEN: begin
        aux_i <= 32'($signed(descreen_update_i[18]));
        aux_j <= 32'($signed(descreen_update_j[18]));
      end
      PASS_ENERGY: begin
        aux_i <= radius_update_i;
        aux_j <= radius_update_j;
      end
      default: begin
        aux_i <= 32'd0;
        aux_j <= 32'd0;
      end
    endcase
    energy_term_19 <= energy_term_18;
  end

  // updates, stage 20
  logic force_enable;
  logic energy_enable;

  assign force_enable = range_carry[19] && pass != PASS_DESCREEN;
  assign energy_enable = range_carry[19] && pass == PASS_ENERGY;

  always_ff @(posedge stage_clk[20]) begin
    update_i[127:96] <= range_carry[19] ? aux_i : 32'd0;
    update_j[127:96] <= range_carry[19] ? aux_j : 32'd0;
    for (int axis = 0; axis < 3; axis++) begin
      update_i[32 * axis +: 32] <= force_enable ? force_i[axis] : 32'd0;
      update_j[32 * axis +: 32] <= force_enable ? -force_i[axis] : 32'd0;
    end
    energy <= energy_enable ? energy_term_19 : 32'd0;
    case (pass)
      PASS_DESCREEN: mask <= 4'b1000;
      PASS_ENERGY:   mask <= 4'b1111;
      default:       mask <= 4'b0111;
    endcase
  end

endmodule
