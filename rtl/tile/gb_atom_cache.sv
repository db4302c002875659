// Atom cache

module gb_atom_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_write,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  input  logic         read,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
);

  logic         enable;
  logic [7:0]   address;
  logic [127:0] macro_data;
  logic         read_last;
  logic [127:0] held_data;

  // Give a fill the port; a pair read in the same cycle returns undefined data
  assign enable  = fill_write | read;
  assign address = fill_write ? fill_addr : read_addr;

  gb_sram_256x128 u_sram (
    .clk    (clk),
    .enable (enable),
    .write  (fill_write),
    .addr   (address),
    .wdata  (fill_data),
    .rdata  (macro_data)
  );

  // Capture every read's data on the free-running clock. The macro output is
  // valid only in the cycle after the read, and the reader can stall in that
  // cycle, so later cycles take the data from this register instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read & ~fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      held_data <= macro_data;
    end
  end

  // Select the fresh or the held data
  assign read_data = read_last ? macro_data : held_data;

endmodule
