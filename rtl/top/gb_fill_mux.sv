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

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    logic radius_here;

    assign radius_here = radius_valid && radius_tile == 2'(tile);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[tile] <= 1'b0;
      end else begin
        fill_valid[tile] <= load_valid[tile] | radius_here | chain_valid;
      end
    end

    // Select the one source that is active in this phase
    always_ff @(posedge clk) begin
      if (chain_valid) begin
        fill_target[tile] <= FILL_CACHE;
        fill_address[tile] <= chain_slot[tile];
        fill_data[tile] <= chain_data[tile];
      end else if (radius_here) begin
        fill_target[tile] <= FILL_CACHE;
        fill_address[tile] <= radius_slot;
        fill_data[tile] <= radius_data;
      end else begin
        fill_target[tile] <= load_target;
        fill_address[tile] <= load_address;
        fill_data[tile] <= load_data;
      end
    end

    a_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({load_valid[tile], radius_here, chain_valid}));
  end

endmodule
