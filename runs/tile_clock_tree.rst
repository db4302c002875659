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
clock pins off ``clk``. Once the tree stands, each pin gets a BUFx12 of its
own beside it, fed from the net above the leaf of the nearest register that
sat on ``clk`` itself (``flow/common/cts_macro_clocks.tcl`` and
``cts_repair.tcl``). A leaf behind a clock gate is never taken, because it
would gate the SRAM as well. The tree is built of BUFx12 (LVT), and clock
wires are estimated on M5.

The port budgets count from the registers' mean clock arrival, which the
constraints can give only on a built tree. The stage does no repair of its own
and reads the constraints again after the tree, with the tree marked as built.
It then repairs setup and hold with both corners loaded and a hold margin of
10 ps, and legalizes.

In the first version of the stage each SRAM clock pin was hung on that
register leaf itself. The sign-off clock check of the routed tile then failed
on clock slew at TT. The kernel SRAM's clock pin of 25 fF sat on a leaf with
14 pins and about 5 fF of flop clock pins, and five registers on the far
branch of that leaf saw 61 to 66 ps, over the limit of 60 ps::

    OPEN  clocks       8 of 10 items passed, 1240 s
            fail slew/func/TT: 65.716 ps (at most 60), u_lane.u_tables.u_section.run$_DFF_P_/CLK; 5 of 9466 pins over [open: no clock tree yet]

The buffer of its own keeps the SRAM's load off the register leaves.

Results
-------

The tree figures are the tree builder's. The timing figures were read after
the stage, each corner in a session of its own with only that corner's
Liberty, on the placement estimate of the wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (ideal clock)
     - Tree, SRAMs on register leaves
     - Tree, SRAMs on buffers of their own
   * - Setup at SS, WNS and TNS
     - +29.2 ps, 0
     - -0.5 ps, -0.6 ps
     - -1.9 ps, -2.9 ps
   * - Hold at SS and FF
     - +14.7 ps, +0.8 ps
     - +16.4 ps, +9.7 ps
     - +16.4 ps, +9.2 ps
   * - Hold buffers inserted
     -
     - 3,355
     - 3,263
   * - Cells
     - 57,905
     - 61,708
     - 61,851
   * - Utilization, core less macros
     - 52.5%
     - 54.8% (9,332 um2 over 17,029 um2)
     - 54.9% (9,350 um2)

The tree is the same in both versions, since the SRAM pins are off ``clk``
while it is built. The tree builder gives 590 BUFx12 buffers (407 at the
leaves), 9 to 11 levels and 22,131 um of clock wire. The registers see 323.5
to 356.8 ps of latency, 33.3 ps of skew and at most 37.8 ps of clock slew. The
stage takes about a minute, and the two corner reports 10 s.

In the version on buffers the three SRAM clock pins hang as follows::

    cts: u_cache.u_sram.u_macro/clk on clkbuf_macro_0 from clknet_8_2__f_clk, beside the leaf of u_lane.u_pair_math.g_stage\[7\].u_section.run$_DFF_P_
    cts: u_lane.u_tables.u_descreen.u_macro/clk on clkbuf_macro_1 from clknet_8_3__f_clk, beside the leaf of u_lane.u_tables.held_word\[35\]$_DFFE_PP_
    cts: u_lane.u_tables.u_kernel.u_macro/clk on clkbuf_macro_2 from clknet_8_2__f_clk, beside the leaf of u_lane.u_tables.u_section.run$_DFF_P_

Before the repair the worst hold slack was -43.3 ps, and 2,576 endpoints lay
under the 10 ps margin. In the version on buffers the repair took out 430
timing buffers, put in 373 and resized 26,605 cells. The two worst endpoints
at SS are input paths of the fill port, whose budget of 700 ps now counts from
the mean arrival::

    fill_data[5]  fill_value[5]$_DFF_P_  -1.9
    fill_data[0]  fill_value[0]$_DFF_P_  -1.1

Not checked
-----------

The skew report names the gating check of the pair math's clock gates (a
register at 369 ps against its gate at 142 ps), which is the gate's own place
near the root and not a skew between registers. The tree was not timed in
shift mode. The 3,263 hold buffers are many for 9,466 sinks. The tree was not
built with the SRAMs left on ``clk``, so what the move gains is not measured
here. The run did not try a smaller hold margin, nor look at how many of them
sit on scan shift paths, which the flow leaves free of case analysis so that
they get hold repair.
