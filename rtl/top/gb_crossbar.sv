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

  logic [3:0]        edge_valid;
  logic [3:0][7:0]   edge_row;
  logic [3:0][3:0]   edge_mask;
  logic [3:0][127:0] edge_data;
  logic [1:0]        edge_phase;
  logic [3:0][1:0]   source;

  // Count the schedule from the release of the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= 2'd0;
    end else begin
      schedule <= schedule + 2'd1;
    end
  end

  // Register each eviction port at the edge of the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 4'd0;
    end else begin
      edge_valid <= evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_row <= evict_row;
    edge_mask <= evict_mask;
    edge_data <= evict_data;
  end

  // Rotate the edge registers onto the banks
  // The tile counter lags the schedule by one cycle and the edge register by one more, so an
  // edge entry of tile t is for bank (t + schedule - 2) mod 4. Each bank keeps its own copy of
  // the source tile next to its mux, to avoid one select net across the whole strip.
  assign edge_phase = schedule - 2'd2;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source[bank] <= 2'(bank) + 2'd2;
      end else begin
        source[bank] <= source[bank] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_valid[bank] <= 1'b0;
      end else begin
        update_valid[bank] <= edge_valid[source[bank]];
      end
    end

    always_ff @(posedge clk) begin
      update_row[bank] <= edge_row[source[bank]];
      update_mask[bank] <= edge_mask[source[bank]];
      update_data[bank] <= edge_data[source[bank]];
    end

    a_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) source[bank] == 2'(bank) - edge_phase);
  end

  assign busy = |edge_valid | |update_valid;

  // Check that every row stays with the tile that owns it
  for (genvar tile = 0; tile < 4; tile++) begin : g_owner
    a_row_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) evict_valid[tile] |-> evict_row[tile][7:6] == 2'(tile));
  end

endmodule
