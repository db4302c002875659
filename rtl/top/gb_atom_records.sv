// Atom records

module gb_atom_records (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        enable,
  input  logic [3:0]        write,
  input  logic [3:0][7:0]   address,
  input  logic [3:0][127:0] write_data,
  output logic [3:0][127:0] read_data
);

  logic [3:0][127:0] macro_data;
  logic [3:0]        read_pending;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    gb_sram_256x128 u_sram (
      .clk   (clk),
      .enable(enable[macro]),
      .write (write[macro]),
      .addr  (address[macro]),
      .wdata (write_data[macro]),
      .rdata (macro_data[macro])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[macro] <= 1'b0;
      end else begin
        read_pending[macro] <= enable[macro] & ~write[macro];
      end
    end

    // Capture the record in the cycle after its read
    always_ff @(posedge clk) begin
      if (read_pending[macro]) begin
        read_data[macro] <= macro_data[macro];
      end
    end
  end

endmodule
