// Tile ready rule check

module gb_ready_checks (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  tile_id,
  input logic        pair_valid,
  input logic [23:0] pair_word,
  input logic        pair_ready,
  input logic        pair_tile_ready,
  input logic        lane_run,
  input logic        pass_open,
  input logic        closing,
  input int          next_free
);

  localparam int SHOWN = 4;

  // Judge nothing until a reset has acted, since flip-flops start at random
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  // Pin registers as the specification keeps them, loaded only while the lane runs
  logic        pin_valid = 1'b0;
  logic [23:0] pin_word = '0;
  logic        pin_ready = 1'b0;
  logic        after_new_i = 1'b0;

  // Taken, accepted new-i word in the pins
  // A word is dropped when the pass is closed, when its slots are equal, or
  // when it lands in the empty slot that follows a new-i word.
  logic taken;
  logic accepted;
  logic new_i_word;

  assign taken      = pin_valid & pin_ready & pin_word[23];
  assign accepted   = taken & pass_open & ~after_new_i & (pin_word[20:13] != pin_word[12:5]);
  assign new_i_word = accepted & pin_word[22];

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      pin_word    <= '0;
      pin_ready   <= 1'b0;
      after_new_i <= 1'b0;
    end else if (lane_run) begin
      pin_valid   <= pair_valid;
      pin_word    <= pair_word;
      pin_ready   <= pair_ready;
      after_new_i <= new_i_word;
    end
  end

  // Note the last stalled cycle
  logic ran_before = 1'b1;
  logic held_before = 1'b0;
  logic open_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || !started) begin
      ran_before  <= 1'b1;
      held_before <= 1'b0;
      open_before <= 1'b0;
    end else begin
      ran_before  <= lane_run;
      held_before <= new_i_word;
      open_before <= pass_open & ~closing & (next_free > gb_pkg::READY_FREE);
    end
  end

  // Judge the first cycle with the lane running again
  int held = 0;
  int other = 0;
  int skipped = 0;
  int wrong = 0;

  always @(posedge clk) begin
    if (rst_n && started && !ran_before && lane_run) begin
      if (held_before) begin
        held++;
        if (pair_tile_ready) begin
          wrong++;
          if (wrong <= SHOWN)
            $display("[%0t] ERROR tile %0d: tile_ready high in the first cycle after a stall with a new-i word %06h held in the pins",
                     $time, tile_id, pin_word);
        end
      end else if (open_before) begin
        other++;
        if (!pair_tile_ready) begin
          wrong++;
          if (wrong <= SHOWN)
            $display("[%0t] ERROR tile %0d: tile_ready low in the first cycle after a stall with no new-i word held",
                     $time, tile_id);
        end
      end else begin
        skipped++;
      end
    end
  end

  // Report the counts, and fail a workload run that judged no stall
  final begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("tile %0d ready rule: %0d stalls judged, %0d with a new-i word held, %0d without; %0d not judged; %0d wrong",
             tile_id, held + other, held, other, skipped, wrong);
    if (wrong > 0)
      $display("ERROR tile %0d: %0d stalls broke the ready rule", tile_id, wrong);
    if (test_name == "workload" && held + other == 0)
      $display("ERROR tile %0d: no stall judged in the workload", tile_id);
  end

endmodule

bind gb_tile gb_ready_checks u_ready_checks (
  .clk             (clk),
  .rst_n           (tile_rst_n),
  .tile_id         (tile_id),
  .pair_valid      (pair_valid),
  .pair_word       (pair_word),
  .pair_ready      (pair_ready),
  .pair_tile_ready (pair_tile_ready),
  .lane_run        (lane_run),
  .pass_open       (pass_open),
  .closing         (closing),
  .next_free       (int'(u_buffer.next_free))
);
