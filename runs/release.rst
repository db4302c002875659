Release 1.0
===========

The release run is ``make release`` from a clean clone of commit
``d696d88`` with an empty build folder, at eight threads
(``SIGNOFF_JOBS=8``). It builds both levels from their sources to GDS,
patches revision B's tile in metal, runs the sign-off command with
``--release`` on the four configurations, and runs flat timing of both
revisions and the project's own checks. The same script without
``SIGNOFF_MODE=release`` is ``make signoff``, which records the figures
instead.

Both final DEFs came out bit for bit equal to those of the working build
from which ``runs/signoff.csv`` was recorded (SHA-256 ``806b7ba2...`` for
the tile and ``36b3b769...`` for the cluster).

Verdicts
--------

``make release`` passed 24 of 24 steps in 14,997 s (4 h 10 min) of wall
time. The layouts went first, then the sign-off runs two at a time beside
the other steps (``scripts/signoff.sh``), with CI's twelve steps and the
hand-off views running beside them for part of the time.

.. list-table::
   :header-rows: 1

   * - Step
     - What it ran and gave
     - Time
   * - ``tile-layout``
     - Tile, synthesis to GDS
     - 866 s
   * - ``tile-views``
     - Tile views for the cluster
     - 46 s
   * - ``revb-source``
     - Revision B sources and synthesis
     - 20 s
   * - ``revb-tile``
     - Revision B tile: patch, netlist difference (ready 5 gates and 1 spare flop, flag 29 gates and 5 spare flops, 0 cells added, removed or resized), views
     - 112 s
   * - ``cluster-layout``
     - Cluster, synthesis to GDS
     - 1,991 s
   * - ``pictures``
     - Layout pictures
     - 35 s
   * - ``tile-signoff``
     - ``gb_tile``, SIGNOFF PASS, 28 passed
     - 2,471 s
   * - ``revb-cluster``
     - Cluster GDS with revision-B tiles
     - 61 s
   * - ``cluster-signoff``
     - ``gb_cluster``, SIGNOFF PASS, 29 passed
     - 4,867 s
   * - ``revb-tile-signoff``
     - ``gb_tile_revb``, SIGNOFF PASS, 29 passed
     - 5,129 s
   * - ``revb-cluster-signoff``
     - ``gb_cluster_revb``, SIGNOFF PASS, 29 passed
     - 4,407 s
   * - ``flat-timing``
     - Flat timing, revision A, both modes, SS, TT, FF
     - 2,763 s
   * - ``revb-equivalence``
     - Equivalence of the patched tile with revision B's RTL, two steps, exit 0 and 0
     - 71 s
   * - ``revb-xor``
     - Base-layer XOR against revision A, 0 differences on 18 layers (tile) and 19 (cluster)
     - 769 s
   * - ``tile-floorplan``
     - Floorplan check of the tile, PASS
     - 16 s
   * - ``revb-tile-floorplan``
     - Floorplan check of revision B's tile, PASS
     - 16 s
   * - ``cluster-floorplan``
     - Floorplan check of the cluster, PASS
     - 36 s
   * - ``tile-slvt``
     - SLVT share of the tile, 14.3%
     - 1 s
   * - ``cluster-slvt``
     - SLVT share of the top, 8.2%
     - 1 s
   * - ``tile-scan``
     - Scan shift simulation of the tile's final netlist, 0 bits wrong
     - 5 s
   * - ``cluster-scan``
     - Scan shift simulation of the cluster's final netlists, 0 bits wrong
     - 14 s
   * - ``revb-tile-scan``
     - Scan shift simulation of revision B's tile, 0 bits wrong
     - 4 s
   * - ``four-state``
     - Four-state reset check
     - 4 s
   * - ``revb-flat-timing``
     - Flat timing with revision-B tiles, both modes, SS, TT, FF
     - 2,063 s

The sign-off command's output of each run and the main lines of the own
checks are kept in ``runs/release/``.

Each sign-off run marks lock as not applicable, because the clean clone
stands where no locked limits can be found. The limits files of the commit
are the locked ones: ``signoff lock`` in the working tree, whose
``signoff/`` folder equals the commit's, printed ``LOCK PASS`` (0 of 2
locked files missing or changed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile``
     - ``gb_tile_revb``
     - ``gb_cluster``
     - ``gb_cluster_revb``
   * - Setup, function mode, SS, TT, FF (ps)
     - +3.6, +66.4, +96.0
     - +1.9, +66.3, +96.1
     - +25.9, +160.0, +229.9
     - +25.9, +160.0, +229.9
   * - Setup, shift mode, SS, TT, FF (ps)
     - +6,733, +6,814, +6,854
     - +6,732, +6,814, +6,854
     - +513.7, +649.2, +720.1
     - +513.7, +649.2, +720.1
   * - Hold, both modes, SS, TT, FF (ps)
     - +35.4, +17.4, +4.9
     - +35.4, +17.4, +5.0
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
   * - Static drop, VDD and VSS
     - 0.49%, 0.60%
     - 0.49%, 0.60%
     - 1.71%, 1.74%
     - 1.70%, 1.73%
   * - Power on the workload at TT
     - 48.7 mW
     - 48.0 mW
     - 370.6 mW
     - 366.9 mW
   * - Cells (size check)
     - 52,153
     - 51,936
     - 38,810
     - 38,810
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.2%, 97.8%
     - 99.2%, 97.9%
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 96.7%, 100%
     - 96.7%, 100%
   * - Evaluation cycles, pairs per cycle
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 31,549, 0.8793
     - 33,911, 0.8097

DRC, LVS and the routing check pass in all four runs with 0 violations. TNS is
0 in every mode and corner. Flat timing gives the same figures with the
tiles of either revision, equal to the committed summaries in
``runs/flat_timing/`` and ``runs/flat_timing_revb/``: function mode setup
+16.3, +157.0 and +227.8 ps and hold +29.1, +18.7 and +9.4 ps, shift mode
setup +280.7, +465.4 and +570.4 ps, with all 49,645 registers timed.

The scan shift simulation traced the tile's eight chains at 1,193 to 1,209
flip-flops and the cluster's ten at 4,772 to 4,836 (chains 0 to 7), 11,214
(chain 8) and 66 (chain 9), each with two patterns and 0 bits wrong.

Hand-off views
--------------

After the release run, ``make -j2 NUM_CORES=2 handoff`` (110 s) and
``make -j2 -k handoff-check`` (812 s) ran in the same clone, so every
manifest names commit ``d696d88``. Every Liberty view lies within 0.63 ps of
its layout's port timing for the tile and 1.60 ps (SS), 0.89 ps (TT) and
0.70 ps (FF) for the cluster, in both revisions, and every LEF equals its
DEF pin for pin (tile 436 pins with 488 shapes, cluster 405 pins with 883
shapes). ``make handoff-check-bad handoff-test`` passed (2 and 14 tests), so
both comparisons still fail on a view with one pin moved and one arc late.

What was not run
----------------

The bad copies of the equivalence proof (``make
gb_tile-revb-equivalence-bad gb_tile-revb-equivalence-bad-carry``) and the
gate-level overflow runs (``make gb_tile-revb-gate-overflow``) are not steps
of the release. They and the listed weakness of the carry copy are in the
run record *Equivalence of revision B's tile*. Scan capture was not
simulated.

``make signoff`` in its recording mode was not run to its end. It runs the
same 24 steps with ``--record`` in place of ``--release``, and the release
run's record check found every main figure equal to those in
``runs/signoff.csv``.
