Power analysis of the released layouts
======================================

What was run
------------

``make power-analysis`` on the build of release 1.1 (``make release`` from a
clean clone of ``7db5583``, record ``release_1_1.rst``), reading the
sign-off command's power check of two configurations: ``gb_tile_revb``
(revision B's tile) and ``gb_cluster_revc`` (revision C's cluster with four
revision-B tiles). Its steps:

- ``flow/power/leakage.tcl`` (OpenSTA 3.1.0, one corner a session): each
  instance's leakage on the run's final netlist with the workload's duties,
  at TT (0.7 V, 25 C) and at SS (0.63 V, 100 C). Tile 67,010 instances,
  cluster 74,907, none without Liberty; 55 s for the four sessions side by
  side.
- ``scripts/power_breakdown.py`` (20 s for both levels): the groups of the
  power check rebuilt from the run's ``power/instances.tsv`` and compared
  with its figures, leakage by threshold class, each unit's share, each
  SRAM's clock-pin power against its enables' duty from the run's
  ``activity/activity.tcl``, the register groups, and the five largest
  consumers that the design can change. Its tests
  (``scripts/test_power_breakdown.py``) see it fail on a figure that the
  groups miss, on a missing enable activity and on a line that does not
  parse.

The whole output of each level is in ``power_analysis/``, with the sign-off
command's power check of the same run beside it. Every figure below is from
those files. Power is at TT on the locked workload (``+test=workload``,
34,236 ns, ``clk`` at 0.937 ns), 100% of the pins annotated.

How the power check counts
--------------------------

The check's figure adds, to the cells' and SRAMs' Liberty power, the fixed
power that the locked limits give each SRAM for the static drop
(``[power] macro_mw``: 2.5 mW for each ``fakeram_256x128``, 1.8 for each
``fakeram_256x64``, 1.2 for each ``fakeregfile_128x64``, 1.0 for the
``fakeram7_256x34``), and at the top each tile's own run's power. The fixed
part (tile 6.1 mW, top 30.2 mW) does not depend on the design and cannot be
recovered. Every SRAM's Liberty states its clock-pin energy (1.345 pJ an edge
on ``clk``, and on each of ``rclk`` and ``wclk`` of the register file) with
no condition on its enables, so an SRAM draws its clock power in every cycle
whether or not it is accessed. The grouping of the rebuilt figures matches
the run's within 0.2% in every group (clock network: cells of the clock tree
and the clock gates).

Tile, ``gb_tile_revb``: 48.02 mW
--------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock network (672 tree buffers, 36 clock gates)
     - 8.665
     - 18.0%
   * - Registers (9,582 flip-flops)
     - 14.788
     - 30.8%
   * - Combinational logic
     - 9.405
     - 19.6%
   * - SRAMs by Liberty (three macros)
     - 9.065
     - 18.9%
   * - SRAMs, fixed power of the limits
     - 6.100
     - 12.7%
   * - I/O (no pads)
     - 0.000
     - 0%

Internal 30.79 mW, switching 10.62 mW, leakage 0.513 mW.

Leakage by threshold class (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - TT, 25 C
     - SS, 100 C
   * - SLVT
     - 0.0995
     - 0.6042
   * - LVT
     - 0.0211
     - 0.2083
   * - RVT
     - 0.0055
     - 0.0720
   * - SRAMs (one Liberty view, at every corner)
     - 0.3867
     - 0.3867
   * - Total
     - 0.5128
     - 1.2712

Units (combinational cells take the unit of the nearest register or SRAM
that they feed; clock buffers and gates that of most of their loads), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Combinational
     - SRAMs
     - Total
     - Share
   * - Multiplier pipeline (``u_lane.u_pair_math``)
     - 4.554
     - 7.320
     - 6.577
     -
     - 18.451
     - 38.4%
   * - Combining buffer
     - 1.952
     - 3.794
     - 1.058
     -
     - 6.804
     - 14.2%
   * - Tables (two SRAMs)
     - 0.173
     - 0.273
     - 0.089
     - 6.015
     - 6.550
     - 13.6%
   * - Atom cache (one SRAM)
     - 0.262
     - 0.202
     - 0.083
     - 3.050
     - 3.597
     - 7.5%
   * - Lane: interpolation, geometry, operand and section registers
     - 1.185
     - 2.363
     - 1.323
     -
     - 4.871
     - 10.1%
   * - Pair input, tile registers, energy sum, spares, the level's own
       cells
     - 0.539
     - 0.836
     - 0.275
     -
     - 1.651
     - 3.4%

SRAM enables (share of cycles with ``ce_in`` high) and the clock-pin power
drawn in the other cycles: atom cache 0.715, 0.819 mW; descreening table
0.455, 1.564 mW; kernel table 0.231, 2.207 mW; 4.590 mW in all.

Registers: the combining buffer's 16 entries of 128 bits (``sums``, 2,048
flip-flops) draw 2.589 mW while their outputs toggle in 2.0% of cycles. The
lane's stage registers load in every cycle, also in the 32.7% of the
workload in which their stage holds no valid pair (``stage_valid`` low).
The 181 register groups whose outputs toggle in under 5% of cycles hold
3,540 bits and draw 4.475 mW.

Five largest consumers that the design can change:

1. Multiplier pipeline, registers: 7.320 mW (15.2%)
2. Multiplier pipeline, combinational logic: 6.577 mW (13.7%)
3. Tables, SRAMs: 6.015 mW (12.5%)
4. Multiplier pipeline, clock network: 4.554 mW (9.5%)
5. Combining buffer, registers: 3.794 mW (7.9%)

Cluster, ``gb_cluster_revc``: 366.9 mW with its tiles
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Four tiles, each at its own run's 48.02 mW
     - 192.096
     - 52.4%
   * - SRAMs of the top by Liberty (21 macros)
     - 109.481
     - 29.8%
   * - SRAMs of the top, fixed power of the limits
     - 30.200
     - 8.2%
   * - Registers (11,284 flip-flops)
     - 15.928
     - 4.3%
   * - Combinational logic
     - 11.440
     - 3.1%
   * - Clock network
     - 7.788
     - 2.1%
   * - I/O (no pads)
     - 0.000
     - 0%

Internal 129.07 mW, switching 12.75 mW, leakage 2.813 mW (top only).

Leakage by threshold class (mW), tiles from the tile's own analysis:

.. list-table::
   :header-rows: 1

   * - Class
     - TT, 25 C
     - SS, 100 C
   * - SLVT
     - 0.0864
     - 0.5365
   * - LVT
     - 0.0122
     - 0.1226
   * - RVT
     - 0.0094
     - 0.1315
   * - SRAMs of the top (one Liberty view)
     - 2.7069
     - 2.7069
   * - Four tiles
     - 2.0511
     - 5.0850
   * - Total
     - 4.8660
     - 8.5824

Units of the top, mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Combinational
     - SRAMs
     - Total
     - Share
   * - Accumulator banks (16 register files)
     - 2.127
     - 3.689
     - 4.407
     - 94.447
     - 104.670
     - 28.5%
   * - Atom records (four SRAMs)
     - 0.207
     - 0.640
     - 0.205
     - 12.034
     - 13.086
     - 3.6%
   * - Crossbar
     - 1.684
     - 2.753
     - 4.393
     -
     - 8.830
     - 2.4%
   * - Radius table (one SRAM)
     - 1.322
     - 2.888
     - 0.952
     - 3.000
     - 8.162
     - 2.2%
   * - Chain factor
     - 1.096
     - 2.134
     - 0.479
     -
     - 3.709
     - 1.0%
   * - Fill multiplexer
     - 0.421
     - 1.450
     - 0.268
     -
     - 2.138
     - 0.6%
   * - Sequencer
     - 0.056
     - 0.181
     - 0.010
     -
     - 0.247
     - 0.1%
   * - Streamer, bridge, energy, loader, ring, fan-out, registers, reset
       synchronizers, spares, the tiles' input logic, the level's own cells
     - 0.874
     - 2.192
     - 0.725
     -
     - 3.793
     - 1.0%

SRAM enables and the clock-pin power drawn while they are low: each bank
register file reads in 35.4% to 37.1% of cycles and writes in 35.1% to
36.7%, and draws 3.63 to 3.73 mW of its 5.89 to 5.92 mW in the other
cycles; the four record SRAMs are enabled in 2.8% of cycles (2.791 mW each
idle), the radius table in 3.5% (2.770 mW idle); 72.968 mW in all.

Registers: the banks' and crossbar's data registers (``sum_data``,
``read_data``, ``read_stage_data``, ``add_data``, ``update_data``,
``edge_data``, ``repeat_data``, 512 bits each) draw 0.82 to 0.87 mW each;
268 groups whose outputs toggle in under 5% of cycles hold 6,197 bits and
draw 7.776 mW.

Five largest consumers of the top that the design can change:

1. Accumulator banks, SRAMs: 94.447 mW (25.7% of the cluster)
2. Atom records, SRAMs: 12.034 mW (3.3%)
3. Accumulator banks, combinational logic: 4.407 mW (1.2%)
4. Crossbar, combinational logic: 4.393 mW (1.2%)
5. Accumulator banks, registers: 3.689 mW (1.0%)

The four tiles (192.1 mW) are changed in the tile.

SRAM margins
------------

``make power-sram-margins`` (``flow/power/sram_margins.tcl``, OpenSTA, one
corner a session, 116 s for the four) reports the worst setup and hold
slack at each SRAM's enable, address and data pins and the worst setup slack
from its outputs, on the same final netlists with their extracted
parasitics and the function-mode constraints. The tables are in
``power_analysis/`` (``*_sram_margins_*.tsv``). Worst over the level's SRAMs,
in ps:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Enable setup
     - Address setup
     - Data setup
     - Read data setup
     - Input hold
   * - Tile, SS
     - 232.5
     - 206.7
     - 417.4
     - 401.8
     - 61.9
   * - Tile, FF
     - 506.5
     - 522.4
     - 632.8
     - 518.4
     - 14.5
   * - Cluster, SS
     - 138.7
     - 119.2
     - 128.8
     - 216.4
     - 87.6
   * - Cluster, FF
     - 480.8
     - 443.4
     - 453.6
     - 436.3
     - 14.0

What was not analysed
---------------------

Glitch power (the workload's activity comes from a run without cell
delays). The SRAMs' leakage at SS, which their single Liberty view does not
give apart from TT's. The ring clock's share of the top's clock network,
which the groups do not split from ``clk``'s.
