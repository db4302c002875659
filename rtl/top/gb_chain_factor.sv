// Chain factor

module gb_chain_factor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [3:0][127:0] record_data,
  input  logic [3:0][127:0] bank_data,
  output logic [3:0]        record_enable,
  output logic [3:0][7:0]   record_address,
  output logic [3:0]        bank_read,
  output logic [3:0][7:0]   bank_row,
  output logic              fill_valid,
  output logic [3:0][7:0]   fill_slot,
  output logic [3:0][127:0] fill_data,
  output logic              busy
);

  logic              running;
  logic [7:0]        step;
  logic [5:1]        valid;
  logic [7:0]        step_stage [1:5];

  logic [3:0][28:0]  low3;
  logic [3:0][27:0]  high3;
  logic [3:0][99:0]  record3;
  logic [3:0][43:0]  product4;
  logic [3:0][99:0]  record4;
  logic [3:0][23:0]  factor5;
  logic [3:0][99:0]  record5;

  // Step through the diagonal schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 8'd0;
    end else if (running) begin
      running <= step != 8'd255;
      step <= step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], running};
    end
  end

  always_ff @(posedge clk) begin
    step_stage[1] <= step;
    for (int stage = 2; stage <= 5; stage++) begin
      step_stage[stage] <= step_stage[stage-1];
    end
  end

  // Read bank b and record macro b for tile (b - step) mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign bank_read[bank] = running;
    assign bank_row[bank] = {2'(bank) - step[1:0], step[7:2]};
    assign record_enable[bank] = running;
    assign record_address[bank] = bank_row[bank];
  end

  // Multiply aux by the slope in two halves
  for (genvar bank = 0; bank < 4; bank++) begin : g_multiply
    logic signed [31:0] aux;
    logic signed [11:0] slope;
    logic signed [31:0] shifted;

    assign aux = bank_data[bank][127:96];
    assign slope = record_data[bank][127:116];

    always_ff @(posedge clk) begin
      low3[bank] <= $signed({1'b0, aux[15:0]}) * slope;
      high3[bank] <= $signed(aux[31:16]) * slope;
      record3[bank] <= record_data[bank][99:0];
    end

    always_ff @(posedge clk) begin
      product4[bank] <= (44'($signed(high3[bank])) <<< 16) + 44'($signed(low3[bank]));
      record4[bank] <= record3[bank];
    end

    // Clamp c to 24 bits
    assign shifted = product4[bank][43:12];

    always_ff @(posedge clk) begin
      if (shifted > 32'sd8388607) begin
        factor5[bank] <= 24'h7f_ffff;
      end else if (shifted < -32'sd8388608) begin
        factor5[bank] <= 24'h80_0000;
      end else begin
        factor5[bank] <= shifted[23:0];
      end
      record5[bank] <= record4[bank];
    end
  end

  // Rotate the four results back onto their tiles
  for (genvar tile = 0; tile < 4; tile++) begin : g_fill
    logic [1:0] bank;

    assign bank = 2'(tile) + step_stage[5][1:0];
    assign fill_slot[tile] = {step_stage[5][7:2], bank};
    assign fill_data[tile] = {4'd0, factor5[bank], record5[bank]};
  end

  assign fill_valid = valid[5];
  assign busy = running | |valid;

endmodule
