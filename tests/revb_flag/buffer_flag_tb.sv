// Combining-buffer overflow probe

module buffer_flag_tb;
  localparam int N = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         update_valid = 1'b0;
  logic [7:0]   update_slot_i = '0;
  logic [7:0]   update_slot_j = '0;
  logic [127:0] update_i = '0;
  logic [127:0] update_j = '0;
  logic         take;
  logic         run_next;
  logic         lane_run;
  logic         tile_ready;
  logic         evict_valid;
  logic [7:0]   evict_row;
  logic [3:0]   evict_mask;
  logic [127:0] evict_data;
  logic         empty;
  logic         overflow;
  logic [279:0] stimulus [N];

  always #1 clk = ~clk;

  gb_combine_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tile_id       (2'd1),
    .drain         (1'b0),
    .pass_open     (1'b1),
    .closing       (1'b0),
    .update_valid  (update_valid),
    .update_slot_i (update_slot_i),
    .update_slot_j (update_slot_j),
    .update_i      (update_i),
    .update_j      (update_j),
    .update_mask   (4'hF),
    .take          (take),
    .run_next      (run_next),
    .lane_run      (lane_run),
    .tile_ready    (tile_ready),
    .evict_valid   (evict_valid),
    .evict_row     (evict_row),
    .evict_mask    (evict_mask),
    .evict_data    (evict_data),
    .empty         (empty),
    .overflow      (overflow)
  );

  // Apply one row a cycle on the falling edge; bit 276 resets the buffer
  initial begin
    $readmemh("buffer.hex", stimulus);
    repeat (4) @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < N; k++) begin
      rst_n = ~stimulus[k][276];
      {update_valid, update_slot_i, update_slot_j, update_i, update_j} = stimulus[k][272:0];
      @(posedge clk);
      #0.5;
      $display("C %0d %0d %0d", k, overflow, lane_run);
      @(negedge clk);
    end
    $display("buffer probe: %0d cycles done", N);
    $finish;
  end
endmodule
