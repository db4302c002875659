// Status overflow bit probe

module regs_flag_tb;
  localparam int N = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [1:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        upper_ones;
  logic        error_set = 1'b0;
  logic        overflow_set = 1'b0;
  logic        reset_row;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic [11:0] stimulus [N];

  always #1 clk = ~clk;

  gb_tile_regs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .clear        (1'b0),
    .error_set    (error_set),
    .overflow_set (overflow_set),
    .pass         (2'd0),
    .pass_open    (1'b0),
    .pair_taken   (1'b0),
    .stall        (1'b0),
    .eviction     (1'b0)
  );

  // Apply one row a cycle; print the flag and the read response after the edge
  initial begin
    $readmemh("regs.hex", stimulus);
    repeat (3) @(posedge clk);
    @(negedge clk);
    for (int k = 0; k < N; k++) begin
      {reset_row, reg_valid, reg_write, reg_addr, reg_wdata[1:0], upper_ones, error_set, overflow_set} = stimulus[k][9:0];
      reg_wdata[31:2] = {30{upper_ones}};
      rst_n = ~reset_row;
      @(posedge clk);
      #0.5;
      $display("R %0d %0d %0d %0h", k, dut.overflow, reg_rvalid, reg_rdata);
      @(negedge clk);
    end
    $display("register probe: %0d cycles done", N);
    $finish;
  end
endmodule
