Tile clock tree
===============

This run builds the clock tree of the tile on the placement of the run *Tile
with a scan enable tree and repair after placement*, which it copies and
leaves as it is. It is the ``make -f Makefile -f flow/tile_route.mk
gb_tile-cts`` stage with eight threads, with the settings in
``flow/gb_tile/closing.mk``.

Cause and fix
-------------

Until this run the tile was timed on ideal clocks, so its slack, hold and
views left out the tree. The three SRAMs share ``clk`` with the registers and
the clock gates, which give the tree 9,466 sinks. A tree built over all of
them gives the SRAMs a macro tree of their own, clocked well ahead of the
registers. Before the tree is built, the stage therefore takes the SRAMs'
clock pins off ``clk``. Once the tree stands, each pin is hung on the leaf of
the nearest register that sat on ``clk`` itself
(``flow/common/cts_macro_clocks.tcl`` and ``cts_repair.tcl``). A leaf behind a
clock gate is never taken, because it would gate the SRAM as well. The tree is
built of BUFx12 (LVT), and clock wires are estimated on M5.

The port budgets count from the registers' mean clock arrival, which the
constraints can give only on a built tree. The stage does no repair of its own
and reads the constraints again after the tree, with the tree marked as built.
It then repairs setup and hold with both corners loaded and a hold margin of
10 ps, and legalizes.

Results
-------

The tree figures are the tree builder's. The timing figures were read after
the stage, each corner in a session of its own with only that corner's
Liberty, on the placement estimate of the wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (ideal clock)
     - After the tree and repair
   * - Setup at SS, WNS and TNS
     - +29.2 ps, 0
     - -0.5 ps, -0.6 ps
   * - Hold at SS and FF
     - +14.7 ps, +0.8 ps
     - +16.4 ps, +9.7 ps
   * - Tree buffers and levels
     -
     - 590 (407 at the leaves), 9 to 11 levels
   * - Latency at the registers, and skew between them
     -
     - 323.5 to 356.8 ps, 33.3 ps
   * - Largest clock slew at a register
     -
     - 37.8 ps
   * - Clock wire
     -
     - 22,131 um
   * - Cells
     - 57,905
     - 61,708
   * - Utilization, core less macros
     - 52.5%
     - 54.8% (9,332 um2 over 17,029 um2)
   * - Stage time
     -
     - 56 s, and 10 s for the two reports

The SRAM clock pins went on leaves beside registers 4.9 to 18.9 um away::

    cts: u_cache.u_sram.u_macro/clk on clknet_leaf_27_clk, beside u_lane.u_pair_math.g_stage\[7\].u_section.run$_DFF_P_, 10.43 um away
    cts: u_lane.u_tables.u_descreen.u_macro/clk on clknet_leaf_31_clk, beside u_lane.u_tables.held_word\[35\]$_DFFE_PP_, 4.868 um away
    cts: u_lane.u_tables.u_kernel.u_macro/clk on clknet_leaf_30_clk, beside u_lane.u_tables.u_section.run$_DFF_P_, 18.872 um away

Before the repair the worst hold slack was -43.3 ps, and 2,669 endpoints lay
under the 10 ps margin. The repair inserted 3,355 hold buffers, took out 381
timing buffers, put in 239 and resized 7,634 cells. The two endpoints that
still miss setup at SS are input paths of the fill port, whose budget of 700
ps now counts from the mean arrival::

    fill_data[4]  fill_value[4]$_DFF_P_  -0.5
    fill_data[5]  fill_value[5]$_DFF_P_  -0.1

Not checked
-----------

The skew report names the gating check of the pair math's clock gates (a
register at 369 ps against its gate at 142 ps), which is the gate's own
place near the root and not a skew between registers. The tree was not timed
in shift mode. The 3,355 hold buffers are many for 9,466 sinks. The tree
was not built with the SRAMs left on ``clk``, so what the move gains is
not measured here. The run did not try a smaller hold margin, nor look at how many of them sit on scan
shift paths, which the flow leaves free of case analysis so that they get
hold repair.
