// Combining buffer

module gb_combine_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   tile_id,
  input  logic         drain,
  input  logic         pass_open,
  input  logic         closing,
  input  logic         new_i_held,
  input  logic         update_valid,
  input  logic [7:0]   update_slot_i,
  input  logic [7:0]   update_slot_j,
  input  logic [127:0] update_i,
  input  logic [127:0] update_j,
  input  logic [3:0]   update_mask,
  output logic         take,
  output logic         run_next,
  output logic         lane_run,
  output logic         tile_ready,
  output logic         evict_valid,
  output logic [7:0]   evict_row,
  output logic [3:0]   evict_mask,
  output logic [127:0] evict_data,
  output logic         empty
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import gb_pkg::*;

  localparam int DEPTH       = COMBINE_DEPTH;
  localparam int IDLE_WIDTH  = $clog2(IDLE_LIMIT + 1);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1) + 1;

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] vector);
    lowest_one = vector & (~vector + 1'b1);
  endfunction

  // Entries
  logic [DEPTH-1:0]      live;
  logic [DEPTH-1:0]      committed;
  logic [DEPTH-1:0]      free;
  logic [7:0]            slot [DEPTH];
  logic [3:0]            mask [DEPTH];
  logic [IDLE_WIDTH-1:0] idle [DEPTH];
  logic [127:0]          sums [DEPTH];

  // Lookup, one cycle ahead of the add
  logic [DEPTH-1:0] match_i;
  logic [DEPTH-1:0] match_j;
  logic             miss_i;
  logic             miss_j;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [DEPTH-1:0] pick_i;
  logic [DEPTH-1:0] pick_j;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] commit;

  // Add stage
  logic             gated_clk;
  logic [DEPTH-1:0] read_i;
  logic [DEPTH-1:0] read_j;
  logic [DEPTH-1:0] write_i;
  logic [DEPTH-1:0] write_j;
  logic [DEPTH-1:0] fresh;
  logic [DEPTH-1:0] fresh_j;
  logic [DEPTH-1:0] young;
  logic [127:0]     addend_i;
  logic [127:0]     addend_j;
  logic [3:0]       addend_mask;
  logic [127:0]     operand_i;
  logic [127:0]     operand_j;
  logic [127:0]     result_i;
  logic [127:0]     result_j;
  logic [3:0]       carry_sign_i;
  logic [3:0]       carry_sign_j;

  // Eviction
  logic [1:0]       schedule;
  logic [1:0]       next_bank;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] evict_pick;
  logic [7:0]       evict_slot;
  logic [3:0]       evict_mask_next;
  logic [127:0]     evict_data_next;
  logic [1:0]       evict_bank;

  // Free count
  logic [COUNT_WIDTH-1:0] free_count;
  logic [COUNT_WIDTH-1:0] next_free;

  assign free = ~(live | committed);
  assign take = lane_run & update_valid;

  // Match both updates against the live entries
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match_i[e] = live[e] & (slot[e] == update_slot_i);
      match_j[e] = live[e] & (slot[e] == update_slot_j);
    end
  end

  assign miss_i = take & ~|match_i;
  assign miss_j = take & ~|match_j;

  // Allocate the lowest free entries to the misses
  assign first_free  = lowest_one(free);
  assign second_free = lowest_one(free & ~first_free);
  assign pick_i      = miss_i ? first_free : '0;
  assign pick_j      = miss_j ? (miss_i ? second_free : first_free) : '0;

  // Commit idle entries, and every entry on a drain, unless hit this cycle.
  // A second atom's new entry starts one step short of its idle limit, since
  // the second atoms of a group are all different.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      held[e]   = take & (match_i[e] | match_j[e]);
      commit[e] = live[e] & ~held[e] & (drain | (idle[e] == IDLE_WIDTH'(IDLE_LIMIT - 1)));
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        live[e]      <= 1'b0;
        committed[e] <= 1'b0;
        idle[e]      <= '0;
      end else if (pick_i[e] | pick_j[e]) begin
        live[e] <= 1'b1;
        idle[e] <= pick_j[e] ? IDLE_WIDTH'(IDLE_LIMIT - 1) : '0;
      end else if (evict_pick[e]) begin
        live[e]      <= 1'b0;
        committed[e] <= 1'b0;
      end else if (commit[e]) begin
        live[e]      <= 1'b0;
        committed[e] <= 1'b1;
      end else if (live[e]) begin
        idle[e] <= held[e] ? '0 : idle[e] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pick_i[e]) begin
        slot[e] <= update_slot_i;
      end else if (pick_j[e]) begin
        slot[e] <= update_slot_j;
      end
    end
  end

  // Register the targets of the add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_i  <= '0;
      read_j  <= '0;
      write_i <= '0;
      write_j <= '0;
      fresh   <= '0;
      fresh_j <= '0;
    end else begin
      read_i  <= take ? match_i : '0;
      read_j  <= take ? match_j : '0;
      write_i <= (take ? match_i : '0) | pick_i;
      write_j <= (take ? match_j : '0) | pick_j;
      fresh   <= pick_i | pick_j;
      fresh_j <= pick_j;
    end
  end

  // Own copy of lane_run gates the update registers
  gb_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    addend_i    <= update_i;
    addend_j    <= update_j;
    addend_mask <= update_mask;
  end

  // Add loop: entry select, add, write enable
  always_comb begin
    operand_i = '0;
    operand_j = '0;
    for (int e = 0; e < DEPTH; e++) begin
      operand_i = operand_i | ({128{read_i[e]}} & sums[e]);
      operand_j = operand_j | ({128{read_j[e]}} & sums[e]);
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_field
    gb_add31 u_add_i (
      .augend     (operand_i[32*f +: 32]),
      .addend     (addend_i[32*f +: 32]),
      .sum        (result_i[32*f +: 32]),
      .carry_sign (carry_sign_i[f])
    );

    gb_add31 u_add_j (
      .augend     (operand_j[32*f +: 32]),
      .addend     (addend_j[32*f +: 32]),
      .sum        (result_j[32*f +: 32]),
      .carry_sign (carry_sign_j[f])
    );
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_i[e]) begin
        sums[e] <= result_i;
      end else if (write_j[e]) begin
        sums[e] <= result_j;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_i[e] | write_j[e]) begin
        mask[e] <= (fresh[e] ? 4'b0000 : mask[e]) | addend_mask;
      end
    end
  end

  // Schedule counter, and the bank of the next cycle beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule  <= '0;
      next_bank <= tile_id + 2'd1;
    end else begin
      schedule  <= schedule + 1'b1;
      next_bank <= next_bank + 1'b1;
    end
  end

  // Choose the eviction for the next cycle's bank

  // A second atom's entry that is not hit in the cycle after its allocation
  // may leave at once; a hit keeps it, so repeated updates still combine.
  assign young = live & fresh_j & ~held;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      candidate[e] = (committed[e] | young[e]) & (slot[e][1:0] == next_bank);
    end
  end

  assign evict_pick = lowest_one(candidate);

  // A young entry's sum is being written in this cycle: take the addend,
  // which equals that sum.
  always_comb begin
    evict_slot      = '0;
    evict_mask_next = '0;
    evict_data_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      evict_slot      = evict_slot | ({8{evict_pick[e]}} & slot[e]);
      evict_mask_next = evict_mask_next | ({4{evict_pick[e] & ~fresh_j[e]}} & mask[e]);
      evict_data_next = evict_data_next | ({128{evict_pick[e] & ~fresh_j[e]}} & sums[e]);
    end
    if (|(evict_pick & fresh_j)) begin
      evict_mask_next = evict_mask_next | addend_mask;
      evict_data_next = evict_data_next | addend_j;
    end
  end

  // Eviction port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_row   <= '0;
      evict_mask  <= '0;
      evict_data  <= '0;
      evict_bank  <= '0;
    end else begin
      evict_valid <= |candidate;
      evict_row   <= {tile_id, evict_slot[7:2]};
      evict_mask  <= evict_mask_next;
      evict_data  <= evict_data_next;
      evict_bank  <= evict_slot[1:0];
    end
  end

  // Count the free entries after this cycle's allocations and evictions
  always_comb begin
    free_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      free_count = free_count + COUNT_WIDTH'(free[e]);
    end
  end

  assign next_free = free_count + COUNT_WIDTH'(|candidate) - COUNT_WIDTH'(miss_i) - COUNT_WIDTH'(miss_j);
  assign run_next  = next_free > COUNT_WIDTH'(STALL_FREE);

  // Lane run and tile ready. Where the pins hold a taken new-i word through a stall, ready rises one cycle after
  // the lane restarts, so that the pins load a cycle with pair_ready low as that word's empty slot; after any
  // other stall it rises with the lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_run   <= 1'b1;
      tile_ready <= 1'b0;
    end else begin
      lane_run   <= run_next;
      tile_ready <= (lane_run | ~new_i_held) & pass_open & ~closing & (next_free > COUNT_WIDTH'(READY_FREE));
    end
  end

  assign empty = (&free) & ~evict_valid;

  // Allocate only into a free entry
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    miss_i |-> |pick_i);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    miss_j |-> |pick_j);

  // Keep one live entry per slot
  for (genvar a = 0; a < DEPTH; a++) begin : g_unique
    for (genvar b = a + 1; b < DEPTH; b++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        !(live[a] & live[b] & (slot[a] == slot[b])));
    end
  end

  // Evict only for the bank of the cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    evict_valid |-> (evict_bank == tile_id + schedule));

endmodule
