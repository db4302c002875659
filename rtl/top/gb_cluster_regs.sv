// Cluster registers

module gb_cluster_regs
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic [2:0]  phase,
  input  logic        loader_error,
  input  logic [31:0] eval_cycles,
  input  logic [31:0] eval_count
);

  logic error_flag;

  // Set the loader error, and clear it on a write of 1
  // A new error in the cycle of the clear wins, so no error is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (loader_error) begin
      error_flag <= 1'b1;
    end else if (access && write && address == 8'h01 && write_data[8]) begin
      error_flag <= 1'b0;
    end
  end

  // Decode the read, before any write of the same access
  always_comb begin
    case (address)
      8'h00: read_data = CLUSTER_ID;
      8'h01: read_data = {23'd0, error_flag, 5'd0, phase};
      8'h02: read_data = eval_cycles;
      8'h03: read_data = eval_count;
      default: read_data = 32'd0;
    endcase
  end

endmodule
