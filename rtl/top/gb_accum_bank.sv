// Accumulator bank

module gb_accum_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_valid,
  input  logic [7:0]   update_row,
  input  logic [3:0]   update_mask,
  input  logic [127:0] update_data,
  input  logic         read,
  input  logic [7:0]   read_row,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  output logic         update_write,
  output logic [7:0]   update_write_row,
  output logic         busy
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  logic         read_enable;
  logic [7:0]   read_address;
  logic         read_upper;
  logic         read_pending;
  logic [63:0]  rdata_low_low;
  logic [63:0]  rdata_low_high;
  logic [63:0]  rdata_high_low;
  logic [63:0]  rdata_high_high;

  logic         read_valid;
  logic [7:0]   read_stage_row;
  logic [3:0]   read_stage_mask;
  logic [127:0] read_stage_data;

  logic         add_valid;
  logic [7:0]   add_row;
  logic [3:0]   add_mask;
  logic [127:0] add_data;
  logic [127:0] add_sum;

  logic         sum_valid;
  logic [7:0]   sum_row;
  logic [127:0] sum_data;

  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_word;

  // Share the read port between updates and direct reads
  assign read_enable = update_valid | read;
  assign read_address = update_valid ? update_row : read_row;

  // Bank rows 0-127 sit in the lower pair of register files
  gb_regfile_128x64 u_low_low (
    .clk   (clk),
    .read  (read_enable & ~read_address[7]),
    .raddr (read_address[6:0]),
    .rdata (rdata_low_low),
    .write (write_enable & ~write_address[7]),
    .waddr (write_address[6:0]),
    .wdata (write_word[63:0])
  );

  gb_regfile_128x64 u_low_high (
    .clk   (clk),
    .read  (read_enable & ~read_address[7]),
    .raddr (read_address[6:0]),
    .rdata (rdata_low_high),
    .write (write_enable & ~write_address[7]),
    .waddr (write_address[6:0]),
    .wdata (write_word[127:64])
  );

  gb_regfile_128x64 u_high_low (
    .clk   (clk),
    .read  (read_enable & read_address[7]),
    .raddr (read_address[6:0]),
    .rdata (rdata_high_low),
    .write (write_enable & write_address[7]),
    .waddr (write_address[6:0]),
    .wdata (write_word[63:0])
  );

  gb_regfile_128x64 u_high_high (
    .clk   (clk),
    .read  (read_enable & read_address[7]),
    .raddr (read_address[6:0]),
    .rdata (rdata_high_high),
    .write (write_enable & write_address[7]),
    .waddr (write_address[6:0]),
    .wdata (write_word[127:64])
  );

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_upper <= read_address[7];
    read_stage_row <= update_row;
    read_stage_mask <= update_mask;
    read_stage_data <= update_data;
  end

  // Capture the read word behind a 2:1 mux
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_upper ? {rdata_high_high, rdata_high_low} : {rdata_low_high, rdata_low_low};
    end
  end

  // Align the update with its read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_row <= read_stage_row;
    add_mask <= read_stage_mask;
    add_data <= read_stage_data;
  end

  // Add each field under its mask bit
  for (genvar field = 0; field < 4; field++) begin : g_field
    assign add_sum[32*field +: 32] = read_data[32*field +: 32] + (add_mask[field] ? add_data[32*field +: 32] : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= add_row;
    sum_data <= add_sum;
  end

  // Share the write port between updates and direct writes
  assign write_enable = sum_valid | write;
  assign write_address = sum_valid ? sum_row : write_row;
  assign write_word = sum_valid ? sum_data : write_data;

  assign update_write = sum_valid;
  assign update_write_row = sum_row;
  assign busy = read_valid | add_valid | sum_valid;

  // Keep the direct ports off the update path
  a_read_port_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(update_valid && read));
  a_write_port_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(sum_valid && write));

  // Check that no update reads a row whose write is still in flight
  a_no_forwarding : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) update_valid |-> !(read_valid && read_stage_row == update_row) && !(add_valid && add_row == update_row) && !(sum_valid && sum_row == update_row));

endmodule
