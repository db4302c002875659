Release 2.0
===========

Release 2.0 of ``gb_cluster`` is the hardened generalized-Born solvation
cluster in ASAP7 at 1.067 GHz, with four copies of the hardened tile
``gb_tile`` and 33 SRAM macros, in four revisions:

* Revision A is the layout as placed and routed, spare cells included.
* Revision B differs from it in metal only: the tile takes a pair one cycle
  after ``pair_ready`` was high, and ``STATUS`` bit 1 flags an accumulator
  field that overflowed (the specification, section Revision B). Revision
  B's register map awaits the customer's approval.
* Revision C is revision B with the cluster's scan chains restitched in
  metal only, so that the nine ``clk`` chains hold 5,457 to 5,555
  flip-flops instead of up to 11,214 (section Revision C).
* Revision D, new in this release, is a full-layer respin of both levels
  for power, with revision B's function, revision C's scan balance made at
  stitching, fresh spares, and revision A's outline, pins, pin order and
  macro placement, so that it takes revision A's slot (section Revision D).
  Clock gates on the SRAMs, the combining buffer's entries and the lane's
  stages take the tile from 48.0 to 35.46 mW and the cluster with its tiles
  from 366.9 to 243.32 mW on the workload at TT.

The release is built and signed off from commit ``d15945d``, tagged
``v2.0``. From a clean checkout of it, ``make release`` built both levels
in all four revisions to GDS, ran the sign-off command with its release
bars on ``gb_tile_revd`` and ``gb_cluster_revd``, each ending SIGNOFF PASS,
ran revision D's flat timing, equivalence, lock-step check and the
project's own checks, and found the layouts of release 1.1's five
configurations equal to those that release 1.1 signed off: every final DEF
bit for bit, every GDS byte for byte but for the dates that the stream
writer stamps into its headers. It passed 30 of 30 steps in 2 h 35 min
(run record *Release 2.0*). Revisions A, B and C are therefore release
1.1's, signed off in its run (*Release 1.1*), and revision D's layouts came
out bit for bit those of its recorded runs. The views below were written in
the same build.

Revision A's ready mend, after release 2.0
-------------------------------------------

Revision A as released loses the word after a new-``i`` word when the tile
of that word stalls right after taking it, because its pin registers hold
through every cycle with ``pair_ready`` low and never see the empty slot
that such a cycle gives. The tile then sets its error bit and the pair is
not evaluated. Revisions B, C and D do not have the fault. The RTL is
mended: after a stall in which the pins held a taken new-``i`` word,
``tile_ready`` rises one cycle after ``lane_run``, and after any other
stall with it. The routed tile is brought to the mended RTL in metal from
three spare cells (``make gb_tile-reva``), with no cell added, removed or
resized and no change through M1. ``gb_tile`` and ``gb_cluster`` end
SIGNOFF PASS on the mended tile, with 29 passed each, in the recorded run
of commit ``74f5883`` (run record *Revision A's ready mend*). The benchmark
takes 31,405 cycles at 0.8838 pairs per cycle, 144 fewer than before the
mend; over other legal draws revision A misses both targets on some (see
*Open items*). Power is 48.78 mW for the tile and 370.9 mW for the
cluster; slack, drop and skew are those of the table below. The same scope
passed under the release bars from a clean clone of ``6cd4491``
(``SIGNOFF_SCOPE=reva make release``, 21 of 21 steps), with every final DEF
bit for bit that of the recorded run. No release of all revisions has been cut
since the mend, so the revision A columns below are the layouts as
released, before the mend. Use the mended tile for revision A: ``make handoff`` now writes
revision A's tile views from it.

Changes from release 1.1
------------------------

* Revision D of both levels, with its sign-off configurations
  ``gb_tile_revd`` and ``gb_cluster_revd`` (power goals of at most 43.2 and
  330.2 mW), its own floorplan, threshold, chain, scan shift, capture and
  four-state checks, flat timing, equivalence of its RTL with its netlists,
  the lock-step check against revision B, and views in the hand-off.
* ``make release`` signs off revision D's two configurations and compares
  release 1.1's five layouts with that release's (``runs/release_1_1/
  layouts.tsv``); ``make signoff`` still builds and signs off all seven
  configurations, and ``SIGNOFF_SCOPE=all`` gives ``make release`` the same
  scope.
* The power analysis of the released layouts (run record *Power analysis of
  the released layouts*) with its scripts.

Deliverables
------------

``make handoff`` writes the views of each level and revision into
``build/handoff/LEVEL/REVISION/`` from the final routed layouts (``revA``,
``revB`` and ``revD`` of both levels, ``revC`` of the cluster), and
``make handoff-check`` compares them with those layouts. Each folder holds
a ``manifest.txt`` with the commit, the target and the SHA-256 sum of every
file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The cluster's holds its four tiles' GDS.
   * - ``LEVEL.lef``
     - Abstract with pins and obstructions
   * - ``LEVEL.v``
     - Final netlist, flat, with the tile as a block in the cluster's
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics from the router's extraction. The kit has one set of
       extraction rules, so the three files are equal.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the function and scan shift modes
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views, each written in a session with its corner alone
   * - ``manifest.txt``
     - Commit, target and checksums

Revision C's cluster folder has its own netlist and SPEF, since its scan
links differ from revision A's, and its tile views are revision B's.
Revision D's folders hold its own layouts, and its cluster's views read its
tile's; both LEFs are byte for byte revision A's. The
integration notes (*Chip integration*) give the outline, pins by edge,
layers, the power feed that the static drop assumes, clock latency and
skew, port budgets, resets, scan and the builder's obligations in each
revision.

Sign-off figures
----------------

Slack is at SS, TT and FF in the function mode, the drop is static on the
workload, and power is at TT. Revisions A, B and C are those of release 1.1
(run record *Release 1.1*), whose layouts this release rebuilt; revision
D's figures are those of its sign-off runs in this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile`` A
     - ``gb_tile`` B
     - ``gb_tile`` D
     - ``gb_cluster`` A
     - ``gb_cluster`` B
     - ``gb_cluster`` C
     - ``gb_cluster`` D
   * - Verdict
     - PASS, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 30 passed
     - PASS, 30 passed
   * - Setup, function mode, SS, TT, FF (ps)
     - +3.6, +66.4, +96.0
     - +1.9, +66.3, +96.1
     - +10.7, +71.0, +99.1
     - +25.9, +160.0, +229.9
     - +25.9, +160.0, +229.9
     - +26.0, +159.8, +229.8
     - +29.7, +168.5, +240.3
   * - Hold, both modes, SS, TT, FF (ps)
     - +35.4, +17.4, +4.9
     - +35.4, +17.4, +5.0
     - +27.3, +12.7, +1.9
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
     - +28.6, +18.7, +10.6
   * - Static drop, VDD and VSS
     - 0.49%, 0.60%
     - 0.49%, 0.60%
     - 0.25%, 0.22%
     - 1.71%, 1.74%
     - 1.70%, 1.73%
     - 1.70%, 1.73%
     - 0.87%, 1.25%
   * - Power on the workload at TT
     - 48.7 mW
     - 48.0 mW
     - 35.46 mW
     - 370.6 mW
     - 366.9 mW
     - 366.9 mW
     - 243.32 mW
   * - Evaluation cycles, pairs per cycle
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 33,911, 0.8097
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 33,911, 0.8097
     - 33,911, 0.8097
   * - Longest scan chain, shift at 10 ns
     - 1,209, 12.1 us
     - 1,209, 12.1 us
     - 1,214, 12.1 us
     - 11,214, 112.1 us
     - 11,214, 112.1 us
     - 5,555, 55.6 us
     - 5,561, 55.6 us

Flat timing of the cluster with its tiles gives setup +16.3, +157.0 and
+227.8 ps and hold +29.1, +18.7 and +9.4 ps in the function mode with the
tiles of revision A or B, setup +15.9, +156.8 and +227.6 ps with the same
hold in revision C, and setup +22.7, +173.7 and +238.0 ps with hold +28.6,
+18.7 and +5.1 ps in revision D. Every register is timed in both modes in
every revision (49,645 in revisions A to C, 49,673 in revision D). Every
Liberty view lies within 1.60 ps of its layout's port timing, and every LEF
equals its DEF pin for pin (``make handoff-check``). Scan capture on the
final netlists compared 613,248 bits at the tile and 793,728 at the cluster
in revisions A to C, and 613,696 and 794,176 in revision D, with 0 wrong
and no unknown.

Tools
-----

The tools and versions that built these views, and the step that each tool
runs, are listed in the tools guide (``tools/README.rst``). The sign-off
command is version 1.6d.

Open items
----------

Nothing that the sign-off command checks is open. These items are outside
it and stay open:

* The pair rate over workloads other than the benchmark, in every
  revision, and revision A's evaluation cycles on one of them. Over 3,000
  legal draws of the benchmark's generator (seeds 1 to 1,000) and of a
  cell-list builder (cell lists 1 to 2,000; run record *Pair rate over
  workload draws*), revisions B, C and D run at 0.7706 to 0.8262 pairs per
  cycle in the cycle model and miss 0.8 on 1,708 draws (202 of the first
  360), against 0.8097 on the benchmark, with every evaluation within
  36,000 cycles. Revision A with its refined ready mend runs at 0.7554 to
  0.9045 in the RTL and misses 0.8 on 13 cell lists, and cell list 645
  takes 36,145 cycles, above 36,000; the rule before the mend missed on 13
  cell lists as well, and no change of revision A was tried for them. On
  the first 360 draws revision A meets 0.8 on all, 0.8009 on the worst.
  These ranges are those of the named draws alone. Neither change of the
  kind that metal can make meets 0.8 on every draw of revision B. A ready
  from the next pair's entry count meets it on every one of the first 360
  draws in revision D, but revision D keeps revision B's cycle counts, so
  it is proposed and not built.

* Revision D's equivalence proof against revision B's RTL with every clock
  gate held open is decided for the SRAM gates only; with the lane patch's
  44 new gates its paired step ends with no answer (``tools/README.rst``).
  The lock-step check of revisions B and D on all 18 directed tests stands
  in for it, and fails on five bad copies.
* Six mutants of revision D survive the locked bench: four in the tile (run
  record *Revision D tile*) and two in the cluster, gate enables stuck at 1
  that only power sees (*Revision D cluster*). The bench is locked, so they
  stand as listed survivors; both mutant bars are met.
* One bad input of revision B's equivalence proof, a copy of the patched
  tile with field 0's first overflow gate on the wrong adder's carry, ends
  with no answer instead of a difference, so
  ``make gb_tile-revb-equivalence-bad-carry`` fails. The copy does not pass.
  Revision B's overflow runs of the testbench on the gate netlists show it
  wrong, and the patched tile passes them (run record *Equivalence of
  revision B's tile*).
* No test patterns are delivered in any revision, since no pattern
  generator for the chip's tester is on the machine. Shift and capture are
  simulated on the release's netlists with 0 bits wrong.
* Revision B's register map (``STATUS`` bit 1 and the clear through
  ``EVICTIONS``), which revisions C and D keep, awaits the customer's
  approval.
* The sign-off command's lock check is not applicable in the clean clone,
  which stands apart from the locked limits. ``signoff lock`` in the working
  tree passed on the same limits files.
* ``make signoff``, which signs off all seven configurations, was not run
  whole with revision D; each of its sign-off runs was run on its own.

Release 1.1
-----------

Release 1.1 (commit ``7db5583``, tag ``v1.1``) held revisions A, B and C,
signed off by ``make release`` in 36 steps (run record *Release 1.1*). Its
layouts, views and figures are those of revisions A, B and C in release
2.0.

Release 1.0
-----------

Release 1.0 (commit ``d696d88``) held revisions A and B of both levels,
signed off by ``make release`` in 24 steps (run record *Release 1.0*). Its
layouts, views and figures are those of revisions A and B in release 1.1.
