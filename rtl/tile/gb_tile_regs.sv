// Tile registers

module gb_tile_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [1:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  input  logic        clear,
  input  logic        error_set,
  input  logic [1:0]  pass,
  input  logic        pass_open,
  input  logic        pair_taken,
  input  logic        stall,
  input  logic        eviction
);

  logic        request;
  logic        request_write;
  logic [1:0]  request_addr;
  logic [31:0] request_data;

  logic        error;
  logic        overflow;
  logic [31:0] status;
  logic [31:0] pairs;
  logic [31:0] stalls;
  logic [31:0] evictions;
  logic [31:0] read_value;
  logic        clear_error;

  // Register the access at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else begin
      request       <= reg_valid;
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_data  <= reg_wdata;
    end
  end

  // Error bit; a new error wins over a clear in the same cycle
  assign clear_error = request & request_write & (request_addr == 2'd0) & request_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= error_set | (error & ~clear_error);
    end
  end

  // Keep the read path of status bit 1, which has no function in this revision
  assign overflow = 1'b0;

  assign status = {27'd0, pass_open, pass, overflow, error};

  // Pass counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs     <= '0;
      stalls    <= '0;
      evictions <= '0;
    end else if (clear) begin
      pairs     <= '0;
      stalls    <= '0;
      evictions <= '0;
    end else begin
      pairs     <= pairs + 32'(pair_taken);
      stalls    <= stalls + 32'(stall);
      evictions <= evictions + 32'(eviction);
    end
  end

  // Read the value before any write of the same access
  always_comb begin
    case (request_addr)
      2'd0:    read_value = status;
      2'd1:    read_value = pairs;
      2'd2:    read_value = stalls;
      default: read_value = evictions;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reg_rvalid <= request;
      reg_rdata  <= request ? read_value : '0;
    end
  end

endmodule
