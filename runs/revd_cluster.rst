Revision D cluster, first layout
================================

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

Open
----

The port skew miss at SS, the function and project groups, the recorded
whole run, flat timing of both levels in both modes, and the project's own
checks of the final cluster (floorplan, SLVT, chain balance on the final
layout, scan shift and capture).
