Revision D cluster
==================

Revision D's cluster was laid out from the sources of ``make revd-src`` on
the views of revision D's signed-off tile (``runs/revd_tile.rst``), with
``make gb_tile-revd-abstract gb_tile-revd-chains gb_cluster-revd-place
gb_cluster-revd-final`` at six threads (10 min through placement, 28 min
from the clock tree to the final layout), at commit ``6addf55``. A sign-off
run of the timing, layout, deck and logic groups followed (``signoff run
signoff/gb_cluster_revd.toml --only timing,layout,decks,logic``, into a
folder of its own). The function group (bench, coverage, mutants, gate-level
bench) and the project group (levels, goals, record) were not run, so this
is not a sign-off.

Scan chains
-----------

The stitch of ``flow/revd/gb_cluster_scan.tcl`` first placed the top's
registers into bands by height across the region. That pulled the relay
registers of the outer tiles' energy outputs away from their pins: the
placed cluster's worst setup slack was -221.4 ps, on
``u_tile0/ctrl_energy[0]`` into ``u_energy.repeat_energy[0]``, which stood at
the bottom of its channel (y = 5.4 um) where revision A has it at the top
(y = 124.5 um). The stitch now keeps revision A's order of the top's chain
and takes a stretch of it out, in its own order, where it crosses the region
between the inner tiles, as revision C does in metal: 5,592 flops from link
141 of chain 8, all of them between the inner tiles, cut into eight
segments of 675 to 715 flops. The nine ``clk`` chains then hold 5,491 to
5,493 flops (mean 5,491.2).

Placement and clock tree
------------------------

Setup at SS after placement, with ideal clocks, was -180.6 ps, again on the
outer tiles' energy relays (``u_tile0/ctrl_energy[9]``), since the relays of
``u_energy.repeat_energy`` still sit low in their channels. The repair after
the clock tree, with propagated clocks, left +8.8 ps of setup and +10.0 ps of
hold at SS in the flow's own timing.

Sign-off groups run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, corners, parasitics, electrical, sdc, constrained, exceptions
     - PASS (slack 42 of 42): setup +29.7, +168.5, +240.3 ps at SS, TT, FF
       in function mode and +255.0, +478.7, +605.4 ps in shift mode; hold
       +28.6, +18.7, +10.6 ps
   * - clocks
     - FAIL: port skew at SS 48.6 ps against at most 46.85 ps, on
       ``u_crossbar.edge_data[83]`` (clock at 0.5408 ns, mean 0.4922 ns), one
       of 772 port registers
   * - equiv, rtl, structure, crossings, size, frozen
     - PASS
   * - placement, macros, grid, routing
     - PASS
   * - power, ir
     - PASS: 243.32 mW on the workload, each tile at its own run's 35.46 mW;
       static drop 0.87% VDD, 1.25% VSS (at most 2%)
   * - drc, lvs
     - PASS (drc 258 rules, 56 min for the whole run)

Power, from the run's ``power/instances.tsv``: the top's cells and SRAMs
draw 71.29 mW by Liberty (revision C 144.64 mW), of which the sixteen bank
register files draw 35.40 mW (94.45 mW), the four record SRAMs 0.85 mW
(12.03 mW) and the radius table 0.23 mW (3.00 mW). With the limits' fixed
SRAM power (30.2 mW) and four tiles at 35.46 mW, the power check gives
243.32 mW on the workload, against 366.9 mW in revision C and the goal of at
most 330.2 mW. The verdict of the run was SIGNOFF FAIL, 21 passed, failed:
clocks (summary lines in ``revd/gb_cluster_revd_partial.txt``).

Port skew: a clock-buffer swap on the routed layout
---------------------------------------------------

The one register over the port skew limit, ``u_crossbar.edge_data[83]``,
hangs on the leaf buffer ``clkbuf_leaf_290_clk_region`` (BUFx12, LVT, four
sinks) at the end of a branch of five single-fanout BUFx12 stages. In a
timing session on the run's SS extraction, its SLVT twin, which has the same
footprint and pins, brought that register's clock 5.0 ps earlier; hold from
its four sinks at FF went from +31.3 to +30.0 ps, and the worst hold of the
cluster stayed +10.6 ps. The swap is a scripted stage after the final one
(``make gb_cluster-revd-skew``: ``flow/revd_eco.mk``,
``flow/revd_eco/clock_swaps.tcl``, the list with its reason in
``flow/revd_eco/gb_cluster_clock_swaps.txt``). It keeps every wire, writes
the final report and the GDS again (54 s), and its DEF differs from the
final stage's in that one component line. Revision D's cluster configuration
reads this layout. A change to the tree itself would have meant a new clock
tree and route for one register 1.8 ps over.

Sign-off
--------

``signoff run signoff/gb_cluster_revd.toml -j 8 --record`` on the build of
commit ``9dc72a2`` (64 min): **SIGNOFF PASS, 30 passed** (not applicable:
antenna, rebuilt, faults, record), recorded in ``runs/signoff.csv``; summary
lines in ``revd/gb_cluster_revd_signoff.txt``. The level check read the
tile's PASS from ``gb_tile_revd``'s run, and the frozen check found 0
changes of ports, pins, pin order and outline against revision A.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (release 1.1)
     - Revision D
   * - Power on the workload at TT, with the tiles
     - 366.9 mW
     - 243.32 mW (goal at most 330.2)
   * - Setup SS, TT, FF (function mode)
     - +26.0, +159.8, +229.8 ps
     - +29.7, +168.5, +240.3 ps
   * - Setup SS, TT, FF (shift mode, 10 ns)
     - +513.7, +649.1, +720.1 ps
     - +529.2, +657.0, +725.5 ps
   * - Hold SS, TT, FF (both modes)
     - +29.1, +18.7, +9.4 ps
     - +28.6, +18.7, +10.6 ps
   * - Clock skew at the ports, SS, TT, FF
     - 44.5 ps at SS
     - 43.97, 42.09, 39.89 ps (at most 46.85)
   * - Static drop, each tile at its own run's power
     - 1.70% VDD, 1.73% VSS
     - 0.87% VDD, 1.25% VSS
   * - Evaluation, pair rate
     - 33,911 cycles, 0.8097
     - 33,911 cycles, 0.8097
   * - Coverage, lines and branches
     - 99.2%, 97.9%
     - 99.2% (1,208 of 1,218), 97.2% (453 of 466)
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7% (29 of 30), 95.0% (19 of 20)
   * - Cells of the top (size check), timed endpoints
     - 38,810
     - 39,315, 50,466

Two mutants survived, both in revision D's gate enables, and are listed:

* ``g_bank[3].u_bank.read`` stuck at 1 in ``update_valid | read``, the
  enable of a bank register file's read clock gate: the gate then also opens
  on an update without a read, which costs power but reads the same data, so
  no output of the bench can differ.
* In ``u_tile3``, the tables' ``read && !kernel_pass`` stuck at 1, the enable
  of the descreening table's SRAM clock gate (control mutant): the SRAM is
  then clocked in cycles whose read it does not need, again the same data.

Both are changes that only a power figure sees, not the locked bench.

The project's own checks
------------------------

On the final layout and the signed-off netlists (make targets in
``flow/revd_checks.mk``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``make gb_cluster-revd-floorplan-check``)
     - PASS, 0 findings: outline, macros and passages as revision A; 405
       pins; spares 1.80% of the cell area (190.0 of 10,531 um2), 129 spare
       flops, all clocked from ``clk`` and in a chain; 10 of 10 chains end at
       a scan flop; 0 M1 wires on the 567 spare and tapped nets; the top's
       utilization 33.5%
   * - SLVT share (``make gb_cluster-revd-slvt``)
     - PASS, 6.3% of 79,053 cells (LVT 9.8%, RVT 84.0%)
   * - Chains on the final layout (``make gb_cluster-revd-final-chains``)
     - PASS: the nine ``clk`` chains hold 5,496 to 5,561 flops (mean
       5,507.8, +0.97% and -0.21%), chains 0 to 7 through every tile with the
       top's stretch between ``u_tile1`` and ``u_tile2``
   * - Scan shift of the signed-off netlists (``make gb_cluster-revd-scan``)
     - PASS: 10 chains, the longest 5,561 flops (55.6 us at 10 ns), chain 9
       66; 0 bits wrong, 18 s
   * - Scan capture (``make gb_cluster-revd-capture``)
     - PASS: 16 patterns, 49,636 flops a pattern, 794,176 bits compared, 0
       wrong, 0 unknown, 260 s

Flat timing
-----------

``make flat-timing`` with both levels' revision D runs
(``FLAT_TILE_RUN=build/signoff/gb_tile_revd``,
``FLAT_TOP_RUN=build/signoff/gb_cluster_revd``, summaries in
``flat_timing_revd/``; 48 min at two cases at a time):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - Function
     - +22.7, +173.7, +238.0 ps
     - +28.6, +18.7, +5.1 ps
   * - Shift
     - +255.0, +478.4, +579.1 ps
     - +28.6, +18.7, +5.1 ps

Every one of the 49,673 registers and memories is timed in both modes (top
11,305, each tile 9,592), and no exception is added to the cluster's
constraints. The worst hold at FF lies inside ``u_tile0``, from
``fill_value[4]`` into the kernel table's SRAM.

Hand-off views
--------------

``make handoff handoff-check`` on the same build: revision D's tile views lie
within 0.62, 0.40 and 0.28 ps of its layout at SS, TT and FF, the cluster's
within 1.52, 1.09 and 0.81 ps (tolerance 3 ps), and both LEFs equal their
DEFs pin for pin (436 pins with 488 shapes, 405 with 883). The views of
revisions A, B and C came out as in release 1.1.
