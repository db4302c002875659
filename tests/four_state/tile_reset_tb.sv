// Tile reset from an unknown state

`timescale 1ns/1ps

module tile_reset_tb;

  localparam real CLK_PERIOD = 0.937;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [1:0]   tile_id = 2'd2;
  logic         pair_valid = 1'b0;
  logic [23:0]  pair_word = '0;
  logic         pair_ready = 1'b0;
  logic         pair_tile_ready;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_target = '0;
  logic [7:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         evict_valid;
  logic [7:0]   evict_row;
  logic [3:0]   evict_mask;
  logic [127:0] evict_data;
  logic [1:0]   ctrl_pass = '0;
  logic         ctrl_start = 1'b0;
  logic         ctrl_drain = 1'b0;
  logic         ctrl_drained;
  logic [31:0]  ctrl_energy;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [1:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  gb_tile dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  bit released;
  int errors = 0;
  int samples = 0;
  int responses = 0;

  task automatic report(string what, logic value);
    if (errors < 20)
      $display("four-state: %0.3f ns: %s is %b", $realtime, what, value);
    errors++;
  endtask

  // Sample between the edges
  always @(clk) begin
    #0.1;
    if (released) begin
      samples++;
      if ($isunknown(pair_tile_ready)) report("pair_tile_ready", pair_tile_ready);
      if ($isunknown(evict_valid)) report("evict_valid", evict_valid);
      if ($isunknown(ctrl_drained)) report("ctrl_drained", ctrl_drained);
      if ($isunknown(reg_rvalid)) report("reg_rvalid", reg_rvalid);
      if (clk && reg_rvalid === 1'b1) responses++;
    end
  end

  // Read one register after reset, so that reg_rvalid also rises once
  task automatic read_status();
    @(negedge clk);
    reg_valid = 1'b1;
    @(negedge clk);
    reg_valid = 1'b0;
  endtask

  initial begin
    $display("four-state: rst_n asserted at time 0, every register unknown");
    rst_n = 1'b0;
    #0.01;
    $display("four-state: at the start, pair_tile_ready %b, evict_valid %b, ctrl_drained %b, reg_rvalid %b",
             pair_tile_ready, evict_valid, ctrl_drained, reg_rvalid);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    $display("four-state: %0.3f ns: rst_n released", $realtime);
    repeat (8) @(posedge clk);
    read_status();
    repeat (RUN_CYCLES) @(posedge clk);
    if (!pair_tile_ready && !evict_valid && !ctrl_drained)
      $display("four-state: %0.3f ns: tile idle with its pass closed", $realtime);
    $display("four-state: %0d register response after one read", responses);
    if (responses != 1)
      errors++;
    $display("four-state: %0d samples, %0d errors", samples, errors);
    if (errors == 0)
      $display("four-state: PASS");
    else begin
      $error("four-state: %0d unknown control outputs", errors);
      $display("four-state: FAIL");
    end
    $finish;
  end

endmodule
