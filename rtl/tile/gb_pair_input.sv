// Pair input

module gb_pair_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run_next,
  input  logic         pair_valid,
  input  logic [23:0]  pair_word,
  input  logic         pair_ready,
  input  logic         start,
  input  logic [1:0]   start_pass,
  output logic [1:0]   pass,
  output logic         pass_open,
  output logic         closing,
  output logic         new_i_held,
  output logic         protocol_error,
  output logic         pair_taken,
  output logic         cache_read,
  output logic [7:0]   cache_addr,
  input  logic [127:0] cache_data,
  output logic         lane_valid,
  output logic [127:0] lane_record_i,
  output logic [127:0] lane_record_j,
  output logic [7:0]   lane_slot_i,
  output logic [7:0]   lane_slot_j,
  output logic [4:0]   lane_scale,
  output logic         busy
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  logic        run;
  logic        gated_clk;

  logic        pin_valid;
  logic [23:0] pin_word;
  logic        pin_ready;
  logic        pin_taken;
  logic        pin_pair;
  logic        pin_eop;
  logic        follow_slot;
  logic        same_slot;
  logic        drop;
  logic        accept;

  logic        first_valid;
  logic        first_new_i;
  logic [7:0]  first_slot_i;
  logic [7:0]  first_slot_j;
  logic [4:0]  first_scale;

  logic        second_valid;
  logic        second_new_i;
  logic [7:0]  second_slot_i;
  logic [7:0]  second_slot_j;
  logic [4:0]  second_scale;

  logic [127:0] atom_i;

  // Own copy of lane_run and the section's clock gate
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

  // Pin registers, held while the lane stalls
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_word  <= '0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= pair_valid;
      pin_word  <= pair_word;
      pin_ready <= pair_ready;
    end
  end

  // Acceptance rule of revision A
  assign pin_taken = pin_valid & pin_ready;
  assign pin_pair  = pin_taken & pin_word[23];
  assign pin_eop   = pin_taken & pin_word[21];

  // Drop protocol errors
  assign follow_slot = first_valid & first_new_i;
  assign same_slot   = pin_word[20:13] == pin_word[12:5];
  assign drop        = pin_pair & (~pass_open | follow_slot | same_slot);
  assign accept      = pin_pair & ~drop;

  assign protocol_error = run & drop;
  assign pair_taken     = run & accept;
  assign closing        = pin_eop;

  // A taken new-i word in the pins, whose empty slot follows it when the pins next load
  assign new_i_held = accept & pin_word[22];

  // Open at start, close when the end-of-pass beat leaves the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      pass      <= '0;
    end else if (start) begin
      pass_open <= 1'b1;
      pass      <= start_pass;
    end else if (run & pin_eop) begin
      pass_open <= 1'b0;
    end
  end

  // First stage: a new-i word stays one more cycle for its second read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_new_i <= 1'b0;
    end else if (follow_slot) begin
      first_new_i <= 1'b0;
    end else begin
      first_valid <= accept;
      first_new_i <= pin_word[22];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!follow_slot) begin
      first_slot_i <= pin_word[20:13];
      first_slot_j <= pin_word[12:5];
      first_scale  <= pin_word[4:0];
    end
  end

  // Read atom i for a new-i word, else atom j
  assign cache_read = run & first_valid;
  assign cache_addr = first_new_i ? first_slot_i : first_slot_j;

  // Second stage, with the read data
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_new_i <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_new_i <= first_new_i;
    end
  end

  always_ff @(posedge gated_clk) begin
    second_slot_i <= first_slot_i;
    second_slot_j <= first_slot_j;
    second_scale  <= first_scale;
  end

  // Atom i's register
  always_ff @(posedge gated_clk) begin
    if (second_valid & second_new_i) begin
      atom_i <= cache_data;
    end
  end

  // Pair to the lane, held while it stalls
  assign lane_valid    = second_valid & ~second_new_i;
  assign lane_record_i = atom_i;
  assign lane_record_j = cache_data;
  assign lane_slot_i   = second_slot_i;
  assign lane_slot_j   = second_slot_j;
  assign lane_scale    = second_scale;

  assign busy = pin_pair | first_valid | second_valid;

  // Keep a taken word in the pins until the lane moves
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pin_taken & ~run |=> pin_taken & $stable(pin_word));

  // Transfer a beat only in a cycle in which the pins load
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pair_valid & pair_ready |-> run);

endmodule
