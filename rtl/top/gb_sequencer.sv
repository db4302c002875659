// Evaluation sequencer

module gb_sequencer
  import gb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            eval_start,
  input  logic            eval_abort,
  input  logic            atoms_done,
  input  logic            clear_done,
  input  logic            end_of_pass,
  input  logic [3:0]      tile_drained,
  input  logic            bank_quiet,
  input  logic            radius_busy,
  input  logic            chain_busy,
  input  logic            energy_busy,
  input  logic            stream_done,
  output logic [2:0]      phase,
  output logic            pass_open,
  output logic            ctrl_start,
  output logic [3:0]      tile_start,
  output logic [3:0][1:0] tile_pass,
  output logic [3:0]      tile_drain,
  output logic            energy_clear,
  output logic            radius_start,
  output logic            chain_start,
  output logic            stream_start,
  output logic [31:0]     eval_cycles,
  output logic [31:0]     eval_count
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  localparam int GAP = 4;

  typedef enum logic [2:0] {
    STEP_START,
    STEP_RUN,
    STEP_SETTLE,
    STEP_DRAIN,
    STEP_FLUSH
  } step_t;

  logic [1:0]  ctrl_pass;
  logic        ctrl_drain;
  logic [2:0]  phase_next;
  step_t       step;
  step_t       step_next;
  logic [2:0]  wait_count;
  logic [2:0]  wait_next;
  logic [3:0]  repeat_drained;
  logic [3:0]  drained;
  logic        is_pass;
  logic        is_pass_next;
  logic        started;
  logic        started_next;
  logic        finish;
  logic        active;
  logic [31:0] cycles;

  // Register the drained flags on the way in and at the edge of the sequencer
  // The flags are not cycle-exact, so the two stages only delay the drain step. A flag is
  // low until its tile has seen the drain request, so no stale flag can end the step early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_drained <= 4'd0;
      drained <= 4'd0;
    end else begin
      repeat_drained <= tile_drained;
      drained <= repeat_drained;
    end
  end

  assign is_pass = phase == PHASE_PASS1 || phase == PHASE_PASS2 || phase == PHASE_PASS3;
  assign is_pass_next = phase_next == PHASE_PASS1 || phase_next == PHASE_PASS2 || phase_next == PHASE_PASS3;

  // Step through the phases
  always_comb begin
    phase_next = phase;
    step_next = step;
    wait_next = wait_count;
    started_next = started;
    finish = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        if (eval_start) begin
          phase_next = PHASE_LOAD;
          step_next = STEP_RUN;
          wait_next = 3'd0;
        end
      end
      PHASE_LOAD: begin
        if (eval_abort) begin
          phase_next = PHASE_IDLE;
        end else if (atoms_done && clear_done) begin
          if (wait_count == 3'(GAP)) begin
            phase_next = PHASE_PASS1;
            step_next = STEP_START;
            wait_next = 3'd0;
          end else begin
            wait_next = wait_count + 3'd1;
          end
        end
      end
      PHASE_PASS1, PHASE_PASS2, PHASE_PASS3: begin
        case (step)
          STEP_START: begin
            step_next = STEP_RUN;
          end
          STEP_RUN: begin
            if (end_of_pass) begin
              step_next = STEP_SETTLE;
              wait_next = 3'd0;
            end
          end
          STEP_SETTLE: begin
            if (wait_count == 3'(GAP)) begin
              step_next = STEP_DRAIN;
            end else begin
              wait_next = wait_count + 3'd1;
            end
          end
          STEP_DRAIN: begin
            if (&drained) begin
              step_next = STEP_FLUSH;
              wait_next = 3'd0;
            end
          end
          default: begin
            if (!bank_quiet) begin
              wait_next = 3'd0;
            end else if (wait_count == 3'(GAP)) begin
              phase_next = phase + 3'd1;
              step_next = STEP_START;
              wait_next = 3'd0;
            end else begin
              wait_next = wait_count + 3'd1;
            end
          end
        endcase
      end
      PHASE_RADIUS, PHASE_CHAIN: begin
        case (step)
          STEP_START: begin
            step_next = STEP_RUN;
            started_next = 1'b0;
          end
          STEP_RUN: begin
            started_next = 1'b1;
            if (started && !radius_busy && !chain_busy && !energy_busy) begin
              step_next = STEP_SETTLE;
              wait_next = 3'd0;
            end
          end
          default: begin
            if (wait_count == 3'(GAP)) begin
              phase_next = phase + 3'd1;
              step_next = STEP_START;
              wait_next = 3'd0;
            end else begin
              wait_next = wait_count + 3'd1;
            end
          end
        endcase
      end
      default: begin
        if (step == STEP_START) begin
          step_next = STEP_RUN;
        end else if (stream_done) begin
          phase_next = PHASE_IDLE;
          finish = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_START;
      wait_count <= 3'd0;
      started <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      wait_count <= wait_next;
      started <= started_next;
    end
  end

  // Register the controls toward the tiles and the units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      ctrl_start <= 1'b0;
      ctrl_pass <= PASS_DESCREEN;
      ctrl_drain <= 1'b0;
      energy_clear <= 1'b0;
      radius_start <= 1'b0;
      chain_start <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      pass_open <= is_pass_next && (step_next == STEP_START || step_next == STEP_RUN || step_next == STEP_SETTLE);
      ctrl_start <= is_pass_next && step_next == STEP_START;
      if (is_pass_next) begin
        ctrl_pass <= phase_next == PHASE_PASS1 ? PASS_DESCREEN : (phase_next == PHASE_PASS2 ? PASS_ENERGY : PASS_CHAIN);
      end
      ctrl_drain <= is_pass_next && step_next == STEP_DRAIN;
      energy_clear <= phase == PHASE_IDLE && eval_start;
      radius_start <= phase_next == PHASE_RADIUS && step_next == STEP_START;
      chain_start <= phase_next == PHASE_CHAIN && step_next == STEP_START;
      stream_start <= phase_next == PHASE_UNLOAD && step_next == STEP_START;
    end
  end

  // Repeat the controls once per tile
  // Every tile gets the same delay, so the tiles still open, close and drain together.
  for (genvar tile = 0; tile < 4; tile++) begin : g_repeat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_start[tile] <= 1'b0;
        tile_pass[tile] <= PASS_DESCREEN;
        tile_drain[tile] <= 1'b0;
      end else begin
        tile_start[tile] <= ctrl_start;
        tile_pass[tile] <= ctrl_pass;
        tile_drain[tile] <= ctrl_drain;
      end
    end
  end

  // Count the cycles of the evaluation, header and last beat included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycles <= 32'd0;
      eval_cycles <= 32'd0;
      eval_count <= 32'd0;
    end else begin
      if (phase == PHASE_IDLE && eval_start) begin
        active <= 1'b1;
        cycles <= 32'd3;
      end else if (active) begin
        cycles <= cycles + 32'd1;
      end
      if (phase == PHASE_LOAD && eval_abort) begin
        active <= 1'b0;
      end
      if (finish) begin
        active <= 1'b0;
        eval_cycles <= cycles;
        eval_count <= eval_count + 32'd1;
      end
    end
  end

  // Keep ctrl_start to one cycle and the drain inside a pass
  a_start_pulse : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) ctrl_start |=> !ctrl_start);
  a_drain_in_pass : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) ctrl_drain |-> is_pass);

  // Check that a drain step ends only on flags raised under its own request
  a_drained_requested : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) step == STEP_DRAIN && &drained |-> $past(ctrl_drain, 5));

endmodule
