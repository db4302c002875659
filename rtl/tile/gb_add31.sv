// Entry adder

module gb_add31 (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum,
  output logic        carry_sign
);

  logic [30:0] low_sum;

  // Add the magnitude bits; the carry into the sign bit stays a named net
  assign {carry_sign, low_sum} = {1'b0, augend[30:0]} + {1'b0, addend[30:0]};

  // Form the sign bit
  assign sum[31]   = augend[31] ^ addend[31] ^ carry_sign;
  assign sum[30:0] = low_sum;

endmodule
