// Radius map

module gb_radius_map (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [10:0]       atom_count,
  input  logic              table_write,
  input  logic [7:0]        table_address,
  input  logic [33:0]       table_data,
  input  logic [3:0][127:0] record_data,
  input  logic [3:0][127:0] bank_data,
  output logic [3:0]        record_enable,
  output logic [3:0]        record_write,
  output logic [3:0][7:0]   record_address,
  output logic [127:0]      record_write_data,
  output logic [3:0]        bank_read,
  output logic [7:0]        bank_read_row,
  output logic [3:0]        bank_write,
  output logic [7:0]        bank_write_row,
  output logic [127:0]      bank_write_data,
  output logic              fill_valid,
  output logic [1:0]        fill_tile,
  output logic [7:0]        fill_slot,
  output logic [127:0]      fill_data,
  output logic              eself_valid,
  output logic [31:0]       eself,
  output logic              busy
);

  localparam int DEPTH = 14;

  logic                running;
  logic [9:0]          atom;
  logic                table_read;
  logic [33:0]         table_out;

  logic [DEPTH:1]      valid;
  logic [9:0]          atom_stage1;
  logic [9:0]          atom_stage [2:DEPTH];

  logic [30:0]         sum3;
  logic [115:0]        record3;
  logic [23:0]         scaled4;
  logic [115:0]        record4;
  logic [17:0]         corr6;
  logic signed [15:0]  slope6;
  logic [15:0]         fraction6;
  logic [115:0]        record6;
  logic signed [32:0]  interpolation7;
  logic signed [24:0]  slope_kappa7;
  logic [17:0]         corr7;
  logic [115:0]        record7;
  logic signed [19:0]  radius8;
  logic signed [25:0]  slope_rho8;
  logic [115:0]        record8;
  logic [15:0]         inverse9;
  logic signed [11:0]  slope9;
  logic [115:0]        record9;
  logic signed [24:0]  charge_low10;
  logic signed [24:0]  charge_high10;
  logic [15:0]         inverse10;
  logic signed [11:0]  slope10;
  logic [115:0]        record10;
  logic signed [20:0]  charge11;
  logic [15:0]         inverse11;
  logic signed [11:0]  slope11;
  logic [115:0]        record11;
  logic signed [31:0]  square_low12;
  logic signed [30:0]  square_high12;
  logic signed [26:0]  cross_low12;
  logic signed [25:0]  cross_high12;
  logic [15:0]         inverse12;
  logic signed [11:0]  slope12;
  logic [115:0]        record12;
  logic signed [41:0]  square13;
  logic signed [36:0]  cross13;
  logic [15:0]         inverse13;
  logic signed [11:0]  slope13;
  logic [115:0]        record13;
  logic [31:0]         eself14;
  logic [31:0]         aux14;
  logic [15:0]         inverse14;
  logic signed [11:0]  slope14;
  logic [115:0]        record14;

  logic [1:0]          select2;
  logic signed [31:0]  sum2;
  logic [38:0]         scaled_full;
  logic [30:0]         scaled_shift;
  logic [7:0]          kappa6;
  logic [7:0]          rho7;
  logic [7:0]          kappa8;
  logic [18:0]         radius_positive;
  logic [26:0]         inverse_full;
  logic [19:0]         inverse_shift;
  logic signed [13:0]  slope_shift;
  logic signed [15:0]  charge9;
  logic signed [32:0]  charge_full;
  logic [9:0]          atom_write;
  logic [15:0]         fraction5;
  logic [115:0]        record5;
  logic signed [15:0]  charge_record11;

  // Walk the atoms in order, one per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      atom <= 10'd0;
    end else if (start) begin
      running <= 1'b1;
      atom <= 10'd0;
    end else if (running) begin
      running <= {1'b0, atom} != atom_count - 11'd1;
      atom <= atom + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], running};
    end
  end

  // Carry the atom number along the pipeline
  always_ff @(posedge clk) begin
    atom_stage1 <= atom;
    atom_stage[2] <= atom_stage1;
    for (int stage = 3; stage <= DEPTH; stage++) begin
      atom_stage[stage] <= atom_stage[stage-1];
    end
  end

  // Read the record and the descreening sum
  for (genvar macro = 0; macro < 4; macro++) begin : g_read
    assign bank_read[macro] = running && atom[1:0] == 2'(macro);
  end

  assign bank_read_row = atom[9:2];

  // Write back the record once its slope is known
  // The write comes 14 cycles after the read, when the read is 2 atoms on and in another
  // macro. Keep DEPTH off a multiple of 4, or the write meets a read of its own macro.
  assign atom_write = atom_stage[DEPTH];

  for (genvar macro = 0; macro < 4; macro++) begin : g_record
    assign record_write[macro] = valid[DEPTH] && atom_write[1:0] == 2'(macro);
    assign record_enable[macro] = bank_read[macro] | record_write[macro];
    assign record_address[macro] = record_write[macro] ? atom_write[9:2] : atom[9:2];
  end

  assign record_write_data = {slope14, record14};

  // Select the atom's macro and clamp the sum
  assign select2 = atom_stage[2][1:0];
  assign sum2 = bank_data[select2][127:96];

  always_ff @(posedge clk) begin
    sum3 <= sum2[31] ? 31'd0 : sum2[30:0];
    record3 <= record_data[select2][115:0];
  end

  // Scale the sum by rho
  assign scaled_full = sum3 * record3[107:100];
  assign scaled_shift = scaled_full[38:8];

  always_ff @(posedge clk) begin
    scaled4 <= |scaled_shift[30:24] ? 24'hff_ffff : scaled_shift[23:0];
    record4 <= record3;
  end

  // Look up the radius segment
  assign table_read = valid[4] | table_write;

  gb_sram_256x34 u_table (
    .clk   (clk),
    .enable(table_read),
    .write (table_write),
    .addr  (table_write ? table_address : scaled4[23:16]),
    .wdata (table_data),
    .rdata (table_out)
  );

  always_ff @(posedge clk) begin
    fraction5 <= scaled4[15:0];
    record5 <= record4;
  end

  always_ff @(posedge clk) begin
    corr6 <= table_out[17:0];
    slope6 <= table_out[33:18];
    fraction6 <= fraction5;
    record6 <= record5;
  end

  // Interpolate the radius and scale the slope by kappa
  assign kappa6 = record6[115:108];

  always_ff @(posedge clk) begin
    interpolation7 <= slope6 * $signed({1'b0, fraction6});
    slope_kappa7 <= slope6 * $signed({1'b0, kappa6});
    corr7 <= corr6;
    record7 <= record6;
  end

  assign rho7 = record7[107:100];

  always_ff @(posedge clk) begin
    radius8 <= $signed({2'b00, corr7}) + 20'(interpolation7 >>> 16);
    slope_rho8 <= (26'(slope_kappa7) >>> 7) * $signed({1'b0, rho7});
    record8 <= record7;
  end

  // Form s and the clamped slope
  assign kappa8 = record8[115:108];
  assign radius_positive = radius8[19] ? 19'd0 : radius8[18:0];
  assign inverse_full = radius_positive * kappa8;
  assign inverse_shift = inverse_full[26:7];
  assign slope_shift = slope_rho8[25:12];

  always_ff @(posedge clk) begin
    inverse9 <= |inverse_shift[19:16] ? 16'hffff : inverse_shift[15:0];
    if (slope_shift > 14'sd2047) begin
      slope9 <= 12'sd2047;
    end else if (slope_shift < -14'sd2048) begin
      slope9 <= -12'sd2048;
    end else begin
      slope9 <= slope_shift[11:0];
    end
    record9 <= record8;
  end

  // Scale the charge by s in two halves of s
  assign charge9 = record9[87:72];

  always_ff @(posedge clk) begin
    charge_low10 <= charge9 * $signed({1'b0, inverse9[7:0]});
    charge_high10 <= charge9 * $signed({1'b0, inverse9[15:8]});
    inverse10 <= inverse9;
    slope10 <= slope9;
    record10 <= record9;
  end

  assign charge_full = (33'(charge_high10) <<< 8) + 33'(charge_low10);

  always_ff @(posedge clk) begin
    charge11 <= charge_full[32:12];
    inverse11 <= inverse10;
    slope11 <= slope10;
    record11 <= record10;
  end

  // Split the wide products over two stages
  assign charge_record11 = record11[87:72];

  always_ff @(posedge clk) begin
    square_low12 <= charge11 * $signed({1'b0, charge11[10:0]});
    square_high12 <= charge11 * $signed(charge11[20:11]);
    cross_low12 <= charge_record11 * $signed({1'b0, charge11[10:0]});
    cross_high12 <= charge_record11 * $signed(charge11[20:11]);
    inverse12 <= inverse11;
    slope12 <= slope11;
    record12 <= record11;
  end

  always_ff @(posedge clk) begin
    square13 <= (42'(square_high12) <<< 11) + 42'(square_low12);
    cross13 <= (37'(cross_high12) <<< 11) + 37'(cross_low12);
    inverse13 <= inverse12;
    slope13 <= slope12;
    record13 <= record12;
  end

  // Negate the self energy and the radius derivative
  always_ff @(posedge clk) begin
    eself14 <= -square13[40:9];
    aux14 <= -32'(cross13 >>> 12);
    inverse14 <= inverse13;
    slope14 <= slope13;
    record14 <= record13;
  end

  // Write the bank row, the cached record and the energy term
  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign bank_write[bank] = valid[DEPTH] && atom_write[1:0] == 2'(bank);
  end

  assign bank_write_row = atom_write[9:2];
  assign bank_write_data = {aux14, 96'd0};

  assign fill_valid = valid[DEPTH];
  assign fill_tile = atom_write[9:8];
  assign fill_slot = atom_write[7:0];
  assign fill_data = {12'd0, inverse14, record14[99:0]};

  assign eself_valid = valid[DEPTH];
  assign eself = eself14;

  assign busy = running | |valid;

endmodule
