// Energy sum

module gb_energy_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        add,
  input  logic [31:0] term,
  output logic [31:0] energy
);

  // Accumulate with wrap-around
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (clear) begin
      energy <= '0;
    end else if (add) begin
      energy <= energy + term;
    end
  end

endmodule
