// Pair fan-out

module gb_pair_fanout (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            async_rst_n,
  input  logic            pass_open,
  input  logic            ctrl_start,
  input  logic            pair_valid,
  input  logic [95:0]     pair_data,
  output logic            pair_ready,
  input  logic [3:0]      tile_ready,
  output logic [3:0][23:0] lane_word,
  output logic            end_of_pass
);

  logic ready_last;
  logic eop_present;
  logic eop_held;

  // Wire each lane straight from the pins to its tile
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_word[lane] = pair_data[24*lane +: 24];
  end

  // Hold ready low from the assertion of the core reset
  assign pair_ready = async_rst_n & rst_n & (&tile_ready);

  // Find the end-of-pass beat in either acceptance rule
  // A beat with eop offered while ready is low but was high a cycle earlier has been taken
  // in revision B and is still held by the builder in revision A. It is marked held, and
  // counts once ready rises (A) or once the builder withdraws it (B).
  assign eop_present = pair_valid & (pair_data[21] | pair_data[45] | pair_data[69] | pair_data[93]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
      eop_held <= 1'b0;
      end_of_pass <= 1'b0;
    end else begin
      ready_last <= pair_ready;
      if (ctrl_start || !pass_open) begin
        eop_held <= 1'b0;
        end_of_pass <= 1'b0;
      end else begin
        eop_held <= eop_present && !pair_ready && ready_last;
        end_of_pass <= (eop_present && pair_ready) || (eop_held && !eop_present);
      end
    end
  end

endmodule
