Cluster power grid for the static drop
======================================

These runs rebuild the cluster from the synthesized netlist of ``b2e312e``
through the floorplan, placement, clock tree, routes, slew repair and final
layout with four grid designs in ``flow/gb_cluster/pdn.tcl``, and judge each
with the sign-off command's drop check alone. The tile's views, floorplan and
GDS are those of its recorded run, and the tile's flow was not run. The
cluster's netlist and its first layout are the same byte for byte as those of
the cluster's whole run in *First full pass of both levels* (final DEF
``2e44b880``). Four threads were used.

Commands, for each design::

    make gb_cluster-place NUM_CORES=4 && make gb_cluster-final NUM_CORES=4
    python3 scripts/power_sources.py build/gb_cluster/final/gb_cluster.def --height 144.18
    signoff run signoff/gb_cluster.toml --only ir --out build/signoff/ir_N -j 4

The feed points printed by ``scripts/power_sources.py`` replace those in the
``[power]`` table of ``signoff/gb_cluster.toml`` before each check. The feed
model is unchanged: the chip's straps every 50 um in three rows, each joined
to every M7 strap of its net that it crosses.

What the drop check counts
--------------------------

A run with ``--only ir`` first runs what the drop needs: the final netlist
and parasitics from the DEF, the workload on the final netlist and the power
of every instance, which take most of its 13 to 17 minutes. A register file counts
5.9 mW from its Liberty plus the requirements' 1.2 mW. A tile counts the
power figure of its own sign-off run, read from that run's report under
``build/signoff/gb_tile``. It does not read ``runs/signoff.csv``. In a build
folder without that report each tile counted 0 W (run ``ir_0``, the
``u_tile*`` entries of ``ir/VDD.tcl``). With the report of the tile's whole
run (SIGNOFF PASS, 47.64 mW) copied there, each tile counted 0.04764 W, and
the total power in the drop check went from 175 mW to 366 mW (runs ``ir_1``
to ``ir_4``). The next whole run of the cluster will count the same.

Cause and fix
-------------

In the first grid the register files took their supply from one core M5
strap of each net, which crossed the 44 M4 supply pins of that net at one
point each, 0.8 um from the centre of the register file. The current of a register file
(about 10 mA) came down from a single M7 strap through 2.9 um of 0.288 um M6,
one M5-M6 via array and that M5 strap. In ``ir_0`` that M6 span alone
carried 2.1 mA with about 8 mV across it, and the worst point was the
register file g_bank[3].u_bank.u_low_high, 16 um from a feed row. The cells
in the 5.4 um channels between bank columns were nearly as bad (24.3 mV at a
clock buffer), since a channel holds at most one core M5 strap of each net and
their M2 rails cannot reach past the macros.

The grid now has:

* M7 straps of each net every 5.4 um instead of 10.8 um, which halves the M6
  span to the nearest M7 strap and doubles the feed points (480 for each net);
* a grid of its own for the register files with six M5 straps of each net,
  0.216 um wide and 1.152 um apart, that cross every M4 supply pin, kept
  0.6 um clear of both edges where the signal pins lie;
* a halo of 0.3 um beside the pin edges of the register files and none above
  and below them, so that the core straps of the channels and of the rows
  above and below the columns remain;
* core M5 straps every 2.7 um instead of 5.4 um, so that a cell in a channel
  has a strap of either net within about 1.4 um of M2 rail.

Results
-------

Worst points, each with its share of the 0.7 V supply. Register files,
tiles and cells are the worst instance of each kind in ``ir/NET.voltage.csv``.
Overflow is the global route's final figure, in tracks over the reserve.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 16

   * - Figure
     - First grid (``ir_0``)
     - A (``ir_1``)
     - B (``ir_2``)
     - C (``ir_3``)
     - D (``ir_4``), kept
   * - Tiles' power counted
     - no (175 mW in all)
     - yes (366 mW)
     - yes
     - yes
     - yes
   * - Drop, VDD
     - 3.61%, 25.3 mV
     - 1.92%, 13.5 mV
     - 2.51%, 17.6 mV
     - 1.42%, 9.95 mV
     - 1.84%, 12.9 mV
   * - Drop, VSS
     - 3.73%, 26.1 mV
     - 2.13%, 14.9 mV
     - 2.48%, 17.4 mV
     - 1.85%, 13.0 mV
     - 1.80%, 12.6 mV
   * - Register files, VDD and VSS
     - 25.3 and 26.1 mV
     - 13.4 and 13.4 mV
     - 12.2 and 12.4 mV
     - 9.6 and 11.2 mV
     - 11.9 and 12.1 mV
   * - Tiles, VDD and VSS
     - 0 W counted
     - 6.6 and 11.7 mV
     - 17.6 and 17.4 mV
     - 5.5 and 10.7 mV
     - 6.6 and 11.7 mV
   * - Cells, VDD and VSS
     - 23.4 and 24.3 mV
     - 13.5 and 14.9 mV
     - 12.5 and 13.5 mV
     - 9.95 and 13.0 mV
     - 12.9 and 12.6 mV
   * - Overflow at global route (M6, M7)
     - 182 (145, 0)
     - 230 (133, 39)
     - 219 (100, 10)
     - 210 (120, 2)
     - 250 (125, 14)
   * - Router violations after detailed route
     - 0
     - 0
     - 150
     - 5
     - 0
   * - Flow and drop check, minutes
     - 5.8 and 14.5
     - 13.7 and 12.9
     - 7.7 and 17.3
     - 8.2 and 16.1
     - 10.9 and 16.1

The designs, each on top of the one before unless stated:

* A (``24c755d``): M7 every 5.4 um, and six M5 straps of 0.12 um over each
  register file with a halo of 1.08 um beside its pin edges. The register
  files came down to 13.4 mV, but the wider halo took the core M5 straps out
  of the channels between bank columns, and clock buffers there became the
  worst points.
* B: the halo narrowed to 0.3 um, the register files' M5 straps widened to
  0.216 um, and M6 straps of 0.544 um in a grid of their own over the tiles.
  The tiles dropped 17.6 mV. Their M6 straps start from each tile's origin,
  2.736 um above the core's, so none lies at the feed row through the tiles'
  centres (y 72.09 um). That is the likely cause; it was not pursued.
  Where a core M7 strap straddles the west edge of u_tile1, the V6 arrays of
  both grids stood too close: 150 cut spacing violations on V6 at x 153.68 um.
* C: B without the tiles' M6 straps, and core M6 straps of 0.416 um instead
  of 0.288 um. It has the lowest drop, but detailed routing ended with 5
  violations: end-of-line, keep-out and minimum area on M6 between two signal
  nets at (653.7, 141.4) um over u_tile2 by the north edge, and one M2 spacing
  at a pin of u_records.g_macro[0] (307.7, 83.2) um.
* D: C with the core M6 straps back at 0.288 um and the core M5 straps every
  2.7 um. It routes with no violation and is the grid committed
  (``cc027c3``).

Lines from the drop check of D (``build/signoff/ir_4``)::

    drop/VDD pass 1.8394 % (at most 2), 12.9 mV at clkbuf_5_15__f_clk_region (487.188, 87.21)
    drop/VSS pass 1.8039 % (at most 2), 12.6 mV at clkbuf_5_15__f_clk_region (487.188, 86.94)
    note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 480 points of power.sources
    Total power      : 3.66e-01 W

With the tile's own 0.48%, the drop at the tiles' pins plus the tile's drop
is 1.43% on VDD and 2.15% on VSS. The cluster's worst point plus the tile's
drop is 2.32% on VDD and 2.28% on VSS. Both are within the 3% for each rail.

Open and unchecked
------------------

* The margin is small: 0.16 and 0.20 points. The worst points of D are clock
  buffers in the channel between the right-hand bank columns (x 485.6 to
  491.0 um). C holds 9.95 mV on VDD with wider M6 straps, which a route with
  no violation would need first.
* Only the drop check was run. The whole run of the cluster, with DRC on the
  new grid, timing and the levels check, is still to come. The slew repair's
  own report after the route of D gave setup +12.4 ps and hold +27.2 ps on
  its estimate (+5.8 and +23.0 ps on the first grid). The router reported no
  violation, which is not the DRC deck's verdict.
* The pending row for the drop in ``signoff/pending`` no longer covers a
  failure in these runs, so the check reports it with "nothing fails under
  the pending row". It is left until the whole run confirms the figures.
* The first grid was not judged with the tiles' power counted.
* The grids of B and C were not committed. Their figures come from the
  layouts that those files built in the same build folder.
