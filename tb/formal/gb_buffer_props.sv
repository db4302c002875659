// Free-count invariants of the combining buffer

module gb_buffer_props (
  input logic        clk,
  input logic        rst_n,
  input logic        lane_run,
  input logic        take,
  input logic [15:0] live,
  input logic [15:0] committed,
  input logic [15:0] free,
  input logic [15:0] match_i,
  input logic [15:0] evict_pick,
  input logic [1:0]  idle_14
);

  function automatic int count_free(input logic [15:0] vector);
    count_free = 0;
    for (int e = 0; e < 16; e++) count_free += int'(vector[e]);
  endfunction

  // Start in reset
  logic past_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) past_reset <= 1'b1;
  end

  always @(*) begin
    if (!past_reset) assume (!rst_n);
  end

  always @(*) begin
    if (past_reset && rst_n) begin
      // The lane runs exactly when three or more entries are free
      free_count: assert (lane_run == (count_free(free) > 2));

      // Entry 15 is never taken, so its mask is never read
      entry_15: assert (!live[15] && !committed[15] && !evict_pick[15]);

      // Entry 14 is live only as a new second-atom entry in a held cycle
      entry_14: assert (!live[14] || (!lane_run && idle_14 == 2'd1));

      // No update can hit entry 14
      hit_14: assert (!(take && match_i[14]));
    end
  end

endmodule

bind gb_combine_buffer gb_buffer_props u_props (.*, .idle_14(idle[14]));
