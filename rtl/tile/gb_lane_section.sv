// Lane section clock

module gb_lane_section (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run_next,
  output logic run,
  output logic gated_clk
);

  // copy of lane_run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b1;
    end else begin
      run <= run_next;
    end
  end

  gb_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
