// Tile fill registers

module gb_fill_mux
  import gb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        load_valid,
  input  logic [1:0]        load_target,
  input  logic [7:0]        load_address,
  input  logic [127:0]      load_data,
  input  logic              radius_valid,
  input  logic [1:0]        radius_tile,
  input  logic [7:0]        radius_slot,
  input  logic [127:0]      radius_data,
  input  logic              chain_valid,
  input  logic [3:0][7:0]   chain_slot,
  input  logic [3:0][127:0] chain_data,
  output logic [3:0]        fill_valid,
  output logic [3:0][1:0]   fill_target,
  output logic [3:0][7:0]   fill_address,
  output logic [3:0][127:0] fill_data
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic         radius_here;
    logic         select_valid;
    logic [1:0]   select_target;
    logic [7:0]   select_address;
    logic [127:0] select_data;

    assign radius_here = radius_valid && radius_tile == 2'(tile);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= load_valid[tile] | radius_here | chain_valid;
      end
    end

    // Select the one source that is active in this phase
    always_ff @(posedge clk) begin
      if (chain_valid) begin
        select_target <= FILL_CACHE;
        select_address <= chain_slot[tile];
        select_data <= chain_data[tile];
      end else if (radius_here) begin
        select_target <= FILL_CACHE;
        select_address <= radius_slot;
        select_data <= radius_data;
      end else begin
        select_target <= load_target;
        select_address <= load_address;
        select_data <= load_data;
      end
    end

    // Repeat the fill on its way to the tile
    // The outer tiles are up to 300 um from the sources in the middle. The extra cycle is
    // harmless because every pass opens several cycles after its last fill.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[tile] <= 1'b0;
      end else begin
        fill_valid[tile] <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      fill_target[tile] <= select_target;
      fill_address[tile] <= select_address;
      fill_data[tile] <= select_data;
    end

    a_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) $onehot0({load_valid[tile], radius_here, chain_valid}));
  end

endmodule
