// Cluster reset from an unknown state

`timescale 1ns/1ps

module cluster_reset_tb;

  localparam real CLK_PERIOD = 0.937;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         pair_valid = 1'b0;
  logic         pair_ready;
  logic [95:0]  pair_data = '0;
  logic         atom_in_tvalid = 1'b0;
  logic         atom_in_tready;
  logic [127:0] atom_in_tdata = '0;
  logic         atom_in_tlast = 1'b0;
  logic         result_out_tvalid;
  logic         result_out_tready = 1'b1;
  logic [127:0] result_out_tdata;
  logic         result_out_tlast;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  gb_cluster dut (.*);

  // Keep the ring clock off the core clock's edges
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  logic [3:0] tile_ready;
  logic [3:0] evict_valid;
  logic [3:0] ctrl_drained;
  logic [3:0] reg_rvalid;
  assign tile_ready = {dut.u_tile3.pair_tile_ready, dut.u_tile2.pair_tile_ready,
                       dut.u_tile1.pair_tile_ready, dut.u_tile0.pair_tile_ready};
  assign evict_valid = {dut.u_tile3.evict_valid, dut.u_tile2.evict_valid,
                        dut.u_tile1.evict_valid, dut.u_tile0.evict_valid};
  assign ctrl_drained = {dut.u_tile3.ctrl_drained, dut.u_tile2.ctrl_drained,
                         dut.u_tile1.ctrl_drained, dut.u_tile0.ctrl_drained};
  assign reg_rvalid = {dut.u_tile3.reg_rvalid, dut.u_tile2.reg_rvalid,
                       dut.u_tile1.reg_rvalid, dut.u_tile0.reg_rvalid};

  bit core_in_reset;
  bit ring_in_reset;
  bit core_released;
  bit ring_released;
  int errors = 0;
  int samples = 0;

  task automatic report(string what, logic [3:0] value, int width = 1);
    string bits = "";
    for (int index = width - 1; index >= 0; index--)
      bits = {bits, $sformatf("%b", value[index])};
    if (errors < 20)
      $display("four-state: %0.3f ns: %s is %s", $realtime, what, bits);
    errors++;
  endtask

  // Sample on both edges of both clocks and right after each reset edge
  task automatic check();
    samples++;
    if (core_in_reset) begin
      if (pair_ready !== 1'b0) report("pair_ready in reset", pair_ready);
      if (atom_in_tready !== 1'b0) report("atom_in_tready in reset", atom_in_tready);
      if (result_out_tvalid !== 1'b0) report("result_out_tvalid in reset", result_out_tvalid);
    end
    if (ring_in_reset && ring_out_valid !== 1'b0) report("ring_out_valid in reset", ring_out_valid);
    if (core_released) begin
      if ($isunknown(pair_ready)) report("pair_ready", pair_ready);
      if ($isunknown(atom_in_tready)) report("atom_in_tready", atom_in_tready);
      if ($isunknown(result_out_tvalid)) report("result_out_tvalid", result_out_tvalid);
      if ($isunknown(result_out_tlast)) report("result_out_tlast", result_out_tlast);
      if ($isunknown(tile_ready)) report("pair_tile_ready of the tiles", tile_ready, 4);
      if ($isunknown(evict_valid)) report("evict_valid of the tiles", evict_valid, 4);
      if ($isunknown(ctrl_drained)) report("ctrl_drained of the tiles", ctrl_drained, 4);
      if ($isunknown(reg_rvalid)) report("reg_rvalid of the tiles", reg_rvalid, 4);
    end
    if (ring_released && $isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
  endtask

  always @(clk) #0.1 check();
  always @(ring_clk) #0.1 check();

  // Hold a reset for its minimum, counted in rising edges of both clocks
  task automatic hold_core_reset();
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    join
    #0.2;
  endtask

  initial begin
    $display("four-state: both resets asserted at time 0, every register unknown");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    #0.01 check();
    $display("four-state: at the start, pair_tile_ready %b, evict_valid %b, result_out_tlast %b",
             tile_ready, evict_valid, result_out_tlast);

    // Release the ring after its minimum and the core after its own
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.2;
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_released = 1'b1;
        $display("four-state: %0.3f ns: ring_rst_n released", $realtime);
      end
      begin
        hold_core_reset();
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_released = 1'b1;
        $display("four-state: %0.3f ns: rst_n released", $realtime);
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    $display("four-state: %0.3f ns: %0d cycles after both releases, %0d errors", $realtime, RUN_CYCLES, errors);

    // Assert the core reset alone and release it again
    @(negedge clk) #0.1;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_released = 1'b0;
    #0.01 check();
    $display("four-state: %0.3f ns: rst_n asserted alone", $realtime);
    hold_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_released = 1'b1;
    $display("four-state: %0.3f ns: rst_n released", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);

    // Assert the ring reset alone and release it again
    @(negedge ring_clk) #0.1;
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_released = 1'b0;
    #0.01 check();
    $display("four-state: %0.3f ns: ring_rst_n asserted alone", $realtime);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_released = 1'b1;
    $display("four-state: %0.3f ns: ring_rst_n released", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("four-state: %0d samples, %0d errors", samples, errors);
    if (errors == 0)
      $display("four-state: PASS");
    else begin
      $error("four-state: %0d unknown or ungated control outputs", errors);
      $display("four-state: FAIL");
    end
    $finish;
  end

endmodule
