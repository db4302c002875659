Release 1.0
===========

Release 1.0 of ``gb_cluster`` is the hardened generalized-Born solvation
cluster in ASAP7 at 1.067 GHz, with four copies of the hardened tile
``gb_tile`` and 33 SRAM macros, in two revisions. Revision A is the layout
as placed and routed, spare cells included. Revision B differs from it in
metal only: the tile takes a pair one cycle after ``pair_ready`` was high,
and ``STATUS`` bit 1 flags an accumulator field that overflowed
(the specification, section Revision B). Revision B's register map awaits
the customer's approval.

The release is built and signed off from commit ``d696d88``. From a clean
checkout of it, ``make release`` built both levels and both revisions to
GDS and ran the sign-off command with its release bars on ``gb_tile``,
``gb_cluster``, ``gb_tile_revb`` and ``gb_cluster_revb``. Each ended SIGNOFF
PASS, and flat timing of both revisions and the project's own checks passed
(run record *Release 1.0*). The views below were written in the same build.

Deliverables
------------

``make handoff`` writes the views of each level and revision into
``build/handoff/LEVEL/REVISION/`` from the final routed layouts, and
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

The integration notes (*Chip integration*) give the outline, pins by edge,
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
   * - Verdict
     - PASS, 28 passed
     - PASS, 29 passed
     - PASS, 29 passed
     - PASS, 29 passed
   * - Setup (ps)
     - +3.6, +66.4, +96.0
     - +1.9, +66.3, +96.1
     - +25.9, +160.0, +229.9
     - +25.9, +160.0, +229.9
   * - Hold (ps)
     - +35.4, +17.4, +4.9
     - +35.4, +17.4, +5.0
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
   * - Static drop, VDD and VSS
     - 0.49%, 0.60%
     - 0.49%, 0.60%
     - 1.71%, 1.74%
     - 1.70%, 1.73%
   * - Power
     - 48.7 mW
     - 48.0 mW
     - 370.6 mW
     - 366.9 mW
   * - Evaluation cycles, pairs per cycle
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 31,549, 0.8793
     - 33,911, 0.8097

Flat timing of the cluster with its tiles gives setup +16.3, +157.0 and
+227.8 ps and hold +29.1, +18.7 and +9.4 ps in the function mode with the
tiles of either revision, and every one of the 49,645 registers is timed in
both modes. Every Liberty view lies within 1.60 ps of its layout's port
timing, and every LEF equals its DEF pin for pin (``make handoff-check``).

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
* Scan capture has not been simulated, and no test patterns are delivered.
  The scan shift simulation of the release's netlists passes on every chain.
* Revision B's register map (``STATUS`` bit 1 and the clear through
  ``EVICTIONS``) awaits the customer's approval.
* The sign-off command's lock check is not applicable in the clean clone,
  which stands apart from the locked limits. ``signoff lock`` in the working
  tree passed on the same limits files.
