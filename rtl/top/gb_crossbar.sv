// Tile-to-bank crossbar

module gb_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        evict_valid,
  input  logic [3:0][7:0]   evict_row,
  input  logic [3:0][3:0]   evict_mask,
  input  logic [3:0][127:0] evict_data,
  output logic [1:0]        schedule,
  output logic [3:0]        update_valid,
  output logic [3:0][7:0]   update_row,
  output logic [3:0][3:0]   update_mask,
  output logic [3:0][127:0] update_data,
  output logic              busy
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  logic [3:0]        edge_valid;
  logic [3:0][7:0]   edge_row;
  logic [3:0][3:0]   edge_mask;
  logic [3:0][127:0] edge_data;
  logic [3:0]        repeat_valid;
  logic [3:0][7:0]   repeat_row;
  logic [3:0][3:0]   repeat_mask;
  logic [3:0][127:0] repeat_data;
  logic [1:0]        repeat_phase;
  logic [3:0][1:0]   source;

  // Count the schedule from the release of the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= 2'd0;
    end else begin
      schedule <= schedule + 2'd1;
    end
  end

  // Register each eviction port beside its tile, then once more on the way to the banks
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_valid[tile] <= 1'b0;
        repeat_valid[tile] <= 1'b0;
      end else begin
        edge_valid[tile] <= evict_valid[tile];
        repeat_valid[tile] <= edge_valid[tile];
      end
    end

    always_ff @(posedge clk) begin
      edge_row[tile] <= evict_row[tile];
      edge_mask[tile] <= evict_mask[tile];
      edge_data[tile] <= evict_data[tile];
      repeat_row[tile] <= edge_row[tile];
      repeat_mask[tile] <= edge_mask[tile];
      repeat_data[tile] <= edge_data[tile];
    end
  end

  // Rotate the repeaters onto the banks
  // The tile counter lags the schedule by one cycle, and the edge register and the repeater
  // add one each, so a repeater entry of tile t is for bank (t + schedule - 3) mod 4. Each
  // bank keeps its own copy of the source tile next to its mux, to avoid one select net
  // across the whole strip.
  assign repeat_phase = schedule - 2'd3;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source[bank] <= 2'(bank) + 2'd3;
      end else begin
        source[bank] <= source[bank] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid[bank] <= 1'b0;
      end else begin
        update_valid[bank] <= repeat_valid[source[bank]];
      end
    end

    always_ff @(posedge clk) begin
      update_row[bank] <= repeat_row[source[bank]];
      update_mask[bank] <= repeat_mask[source[bank]];
      update_data[bank] <= repeat_data[source[bank]];
    end

    a_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) source[bank] == 2'(bank) - repeat_phase);
  end

  assign busy = |edge_valid | |repeat_valid | |update_valid;

  // Check that every row stays with the tile that owns it
  for (genvar tile = 0; tile < 4; tile++) begin : g_owner
    a_row_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) evict_valid[tile] |-> evict_row[tile][7:6] == 2'(tile));
    a_repeat_row_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) repeat_valid[tile] |-> repeat_row[tile][7:6] == 2'(tile));
  end

endmodule
