// Cluster port assertions

module gb_port_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         pair_ready,
  input logic         atom_in_tready,
  input logic         result_out_tvalid,
  input logic         result_out_tready,
  input logic [127:0] result_out_tdata,
  input logic         result_out_tlast,
  input logic         ring_out_valid,
  input logic [7:0]   ring_out_data
);

  // Track the first release of each reset
  logic core_started = 1'b0;
  logic ring_started = 1'b0;

  always @(posedge clk) begin
    if (rst_n) core_started <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_started <= 1'b1;
  end

  // Hold a stalled result beat
  result_held: assert property (@(posedge clk) disable iff (!rst_n)
      result_out_tvalid && !result_out_tready |=>
      result_out_tvalid && $stable(result_out_tdata) && $stable(result_out_tlast))
    else $error("result_out_tvalid fell or its beat changed before the transfer");

  // Keep control outputs known once out of reset
  core_known: assert property (@(posedge clk) core_started |->
      !$isunknown({pair_ready, atom_in_tready, result_out_tvalid}))
    else $error("X on a core control output");

  result_known: assert property (@(posedge clk) core_started && result_out_tvalid |->
      !$isunknown({result_out_tlast, result_out_tdata}))
    else $error("X on a valid result beat");

  ring_known: assert property (@(posedge ring_clk) ring_started |->
      !$isunknown(ring_out_valid) && (!ring_out_valid || !$isunknown(ring_out_data)))
    else $error("X on the ring output");

  // Accept nothing while in reset
  core_quiet: assert property (@(posedge clk) !rst_n |->
      !pair_ready && !atom_in_tready && !result_out_tvalid)
    else $error("core handshake output high during rst_n");

  ring_quiet: assert property (@(posedge ring_clk) !ring_rst_n |-> !ring_out_valid)
    else $error("ring_out_valid high during ring_rst_n");

endmodule
