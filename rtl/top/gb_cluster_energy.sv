// Cluster energy sum

module gb_cluster_energy (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            self_valid,
  input  logic [31:0]     self_energy,
  input  logic            collect,
  input  logic [3:0][31:0] tile_energy,
  output logic [31:0]     energy,
  output logic            busy
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  logic [3:0][31:0] repeat_energy;
  logic [3:0][31:0] captured;
  logic [2:0]       remaining;
  logic [1:0]       tile;

  // Capture the tile sums every cycle, through one repeater on the way in
  always_ff @(posedge clk) begin
    repeat_energy <= tile_energy;
    captured <= repeat_energy;
  end

  // Add the four tile sums one per cycle after a collect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      tile <= 2'd0;
    end else if (collect) begin
      remaining <= 3'd4;
      tile <= 2'd0;
    end else if (remaining != 3'd0) begin
      remaining <= remaining - 3'd1;
      tile <= tile + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      energy <= 32'd0;
    end else if (self_valid) begin
      energy <= energy + self_energy;
    end else if (remaining != 3'd0) begin
      energy <= energy + captured[tile];
    end
  end

  assign busy = remaining != 3'd0;

  a_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(self_valid && remaining != 3'd0));

endmodule
