// Clock-gate cell for the proof

// The gate passes every edge. It clocks only the addend registers, which no
// property reads.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  assign GCLK = CLK;

endmodule
