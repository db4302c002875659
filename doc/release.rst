Release 1.1
===========

Release 1.1 of ``gb_cluster`` is the hardened generalized-Born solvation
cluster in ASAP7 at 1.067 GHz, with four copies of the hardened tile
``gb_tile`` and 33 SRAM macros, in three revisions:

* Revision A is the layout as placed and routed, spare cells included.
* Revision B differs from it in metal only: the tile takes a pair one cycle
  after ``pair_ready`` was high, and ``STATUS`` bit 1 flags an accumulator
  field that overflowed (the specification, section Revision B). Revision
  B's register map awaits the customer's approval.
* Revision C is revision B with the cluster's scan chains restitched in
  metal only from the top's spare buffers, so that the nine ``clk`` chains
  hold 5,457 to 5,555 flip-flops instead of up to 11,214 (the specification,
  section Revision C). The function, the pins and every layer through M1
  are revision B's.

The release is built and signed off from commit ``7db5583``. From a clean
checkout of it, ``make release`` built both levels and every revision to
GDS and ran the sign-off command with its release bars on ``gb_tile``,
``gb_cluster``, ``gb_tile_revb``, ``gb_cluster_revb`` and
``gb_cluster_revc``. Each ended SIGNOFF PASS, and flat timing of all three
revisions and the project's own checks passed, 36 of 36 steps (run record
*Release 1.1*). Revisions A and B are those of release 1.0: their final
DEFs came out bit for bit equal to release 1.0's. The views below were
written in the same build.

Changes from release 1.0
------------------------

* Revision C of the cluster, with its own sign-off configuration, patch
  stage, netlist difference, chain check, equivalence proof against revision
  A's top, base-layer XOR and flat timing, all steps of ``make release``.
* Scan capture is simulated on the final netlists of every revision (16
  patterns at the cluster, 64 at the tile, 0 bits wrong), and seen to fail
  on a flip-flop whose scan select is wrong and on a clock gate whose enable
  is wrong.
* The integration notes give each revision's chains, lengths, polarity and
  shift time, and revision C's obligations on the builder.

Deliverables
------------

``make handoff`` writes the views of each level and revision into
``build/handoff/LEVEL/REVISION/`` from the final routed layouts (``revA``
and ``revB`` of both levels, ``revC`` of the cluster), and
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
links differ from revision A's, and its tile views are revision B's. The
integration notes (*Chip integration*) give the outline, pins by edge,
layers, the power feed that the static drop assumes, clock latency and
skew, port budgets, resets, scan and the builder's obligations in each
revision.

Sign-off figures
----------------

All figures are from the release run. Slack is at SS, TT and FF in the
function mode, the drop is static on the workload, and power is at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile`` A
     - ``gb_tile`` B
     - ``gb_cluster`` A
     - ``gb_cluster`` B
     - ``gb_cluster`` C
   * - Verdict
     - PASS, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 30 passed
   * - Setup, function mode, SS, TT, FF (ps)
     - +3.6, +66.4, +96.0
     - +1.9, +66.3, +96.1
     - +25.9, +160.0, +229.9
     - +25.9, +160.0, +229.9
     - +26.0, +159.8, +229.8
   * - Hold, both modes, SS, TT, FF (ps)
     - +35.4, +17.4, +4.9
     - +35.4, +17.4, +5.0
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
   * - Static drop, VDD and VSS
     - 0.49%, 0.60%
     - 0.49%, 0.60%
     - 1.71%, 1.74%
     - 1.70%, 1.73%
     - 1.70%, 1.73%
   * - Power on the workload at TT
     - 48.7 mW
     - 48.0 mW
     - 370.6 mW
     - 366.9 mW
     - 366.9 mW
   * - Evaluation cycles, pairs per cycle
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 33,911, 0.8097
   * - Longest scan chain, shift at 10 ns
     - 1,209, 12.1 us
     - 1,209, 12.1 us
     - 11,214, 112.1 us
     - 11,214, 112.1 us
     - 5,555, 55.6 us

Flat timing of the cluster with its tiles gives setup +16.3, +157.0 and
+227.8 ps and hold +29.1, +18.7 and +9.4 ps in the function mode with the
tiles of revision A or B, and setup +15.9, +156.8 and +227.6 ps with the
same hold in revision C (0.4 ps less on the same worst path, from coupling
to the rerouted scan nets). Through revision C's 17 scan joins the worst
setup is +168.9 ps and the worst hold +70.3 ps. Every one of the 49,645
registers is timed in both modes in every revision. Every Liberty view lies
within 1.60 ps of its layout's port timing, and every LEF equals its DEF pin
for pin (``make handoff-check``). Scan capture on the final netlists of
every revision compared 613,248 bits at the tile and 793,728 at the cluster
with 0 wrong and no unknown.

Tools
-----

The tools and versions that built these views, and the step that each tool
runs, are listed in the tools guide (``tools/README.rst``). The sign-off
command is version 1.6d.

Open items
----------

Nothing that the sign-off command checks is open. These items are outside
it and stay open:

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
  ``EVICTIONS``), which revision C keeps, awaits the customer's approval.
* The sign-off command's lock check is not applicable in the clean clone,
  which stands apart from the locked limits. ``signoff lock`` in the working
  tree passed on the same limits files.

Release 1.0
-----------

Release 1.0 (commit ``d696d88``) held revisions A and B of both levels,
signed off by ``make release`` in 24 steps (run record *Release 1.0*). Its
layouts, views and figures are those of revisions A and B in release 1.1.
