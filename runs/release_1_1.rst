Release 1.1
===========

The release run is ``make release`` from a clean clone of commit
``7db5583`` with an empty build folder, at eight threads
(``SIGNOFF_JOBS=8``), started at 10:23 UTC on 2026-12-25. It builds both
levels from their sources to GDS, patches revision B's tile and revision
C's cluster in metal, runs the sign-off command with ``--release`` on the
five configurations, and runs flat timing of the three revisions and the
project's own checks, scan capture included. The same script without
``SIGNOFF_MODE=release`` is ``make signoff``, which records the figures
instead. Release 1.0 (commit ``d696d88``) is the run record *Release 1.0*.

Every final DEF came out bit for bit equal to that of the build from which
``runs/signoff.csv`` was recorded, which for revisions A and B is release
1.0's build (SHA-256
``806b7ba2...`` for the tile, ``5229bcb7...`` for revision B's tile,
``36b3b769...`` for the cluster and ``cb12c1eb...`` for revision C's
cluster).

Verdicts
--------

``make release`` passed 36 of 36 steps in 18,847 s (5 h 14 min) of wall
time. The layouts went first, then the sign-off runs two at a time beside
the other steps (``scripts/signoff.sh``). ``make handoff`` and
``make handoff-check`` ran in the same clone beside the release run, from
12:45 and 13:51 UTC (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - Step
     - What it ran and gave
     - Time
   * - ``tile-layout``
     - Tile, synthesis to GDS
     - 691 s
   * - ``revb-source``
     - Revision B sources and synthesis
     - 14 s
   * - ``tile-views``
     - Tile views for the cluster
     - 27 s
   * - ``revb-tile``
     - Revision B tile: patch, netlist difference (ready 5 gates and 1 spare flop, flag 29 gates and 5 spare flops, 0 cells added, removed or resized), views
     - 81 s
   * - ``cluster-layout``
     - Cluster, synthesis to GDS
     - 1,749 s
   * - ``pictures``
     - Layout pictures
     - 29 s
   * - ``tile-signoff``
     - ``gb_tile``, SIGNOFF PASS, 28 passed
     - 2,565 s
   * - ``revb-cluster``
     - Cluster GDS with revision-B tiles
     - 71 s
   * - ``revc-cluster``
     - Revision C: trace, plan equal to the committed plan, patch (17 cuts, 17 joins, 7 spare buffers), netlist difference (0 cells added, removed or resized of 74,907; 31 connections on 24 cells), chain order against the plan
     - 136 s
   * - ``cluster-signoff``
     - ``gb_cluster``, SIGNOFF PASS, 29 passed
     - 4,569 s
   * - ``revb-tile-signoff``
     - ``gb_tile_revb``, SIGNOFF PASS, 29 passed
     - 5,069 s
   * - ``flat-timing``
     - Flat timing, revision A, both modes, SS, TT, FF
     - 2,410 s
   * - ``revb-equivalence``
     - Equivalence of the patched tile with revision B's RTL, two steps, exit 0 and 0
     - 58 s
   * - ``revb-xor``
     - Base-layer XOR against revision A, 0 differences on 18 layers (tile) and 19 (cluster)
     - 704 s
   * - ``tile-floorplan``
     - Floorplan check of the tile, PASS
     - 15 s
   * - ``revb-tile-floorplan``
     - Floorplan check of revision B's tile, PASS
     - 15 s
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
   * - ``tile-capture``
     - Scan capture of the tile, 64 patterns, 0 bits wrong; the two bad copies fail
     - 56 s
   * - ``revb-tile-capture``
     - Scan capture of revision B's tile, 64 patterns, 0 bits wrong
     - 28 s
   * - ``cluster-capture``
     - Scan capture of the cluster, 16 patterns, 0 bits wrong
     - 295 s
   * - ``revb-cluster-signoff``
     - ``gb_cluster_revb``, SIGNOFF PASS, 29 passed
     - 4,152 s
   * - ``revb-flat-timing``
     - Flat timing with revision-B tiles, both modes, SS, TT, FF
     - 2,055 s
   * - ``revb-cluster-capture``
     - Scan capture of the cluster with revision-B tiles, 16 patterns, 0 bits wrong
     - 471 s
   * - ``revc-equivalence``
     - Equivalence of revision C's top with revision A's (exit 0), and of the bad copy (exit 1, as expected)
     - 14 s
   * - ``revc-xor``
     - Base-layer XOR of revision C against revision A, 0 differences on 19 layers
     - 737 s
   * - ``revc-cluster-floorplan``
     - Floorplan check of revision C's cluster, PASS
     - 26 s
   * - ``revc-cluster-signoff``
     - ``gb_cluster_revc``, SIGNOFF PASS, 30 passed
     - 4,089 s
   * - ``revc-cluster-scan``
     - Scan shift simulation of revision C's final netlists at the new lengths, 0 bits wrong
     - 12 s
   * - ``revc-cluster-capture``
     - Scan capture of revision C, 16 patterns, 0 bits wrong
     - 205 s
   * - ``revc-flat-timing``
     - Flat timing of revision C, both modes, SS, TT, FF, with the 17 joins reported
     - 2,074 s

The sign-off command's output of each run and the main lines of the own
checks are kept in ``runs/release_1_1/``.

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
   * - Setup, shift mode, SS, TT, FF (ps)
     - +6,733, +6,814, +6,854
     - +6,732, +6,814, +6,854
     - +513.7, +649.2, +720.1
     - +513.7, +649.2, +720.1
     - +513.7, +649.1, +720.1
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
   * - Cells (size check)
     - 52,153
     - 51,936
     - 38,810
     - 38,810
     - 38,810
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.2%, 97.8%
     - 99.2%, 97.9%
     - 99.2%, 97.9%
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%
   * - Evaluation cycles, pairs per cycle
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 31,549, 0.8793
     - 33,911, 0.8097
     - 33,911, 0.8097

DRC, LVS and the routing check pass in all five runs with 0 violations. TNS
is 0 in every mode and corner. Revisions A and B give every figure of
release 1.0.

Flat timing
-----------

Flat timing reads the final netlists and the router's parasitics of the top
and of the tiles of each revision, and fails on any register that it does
not time.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function mode setup, SS, TT, FF (ps)
     - Hold, SS, TT, FF (ps)
     - Shift mode setup, SS, TT, FF (ps)
     - Registers timed
   * - A
     - +16.3, +157.0, +227.8
     - +29.1, +18.7, +9.4
     - +280.7, +465.4, +570.4
     - 49,645 of 49,645
   * - B (revision-B tiles)
     - +16.3, +157.0, +227.8
     - +29.1, +18.7, +9.4
     - +280.7, +465.4, +570.4
     - 49,645 of 49,645
   * - C (revision C's top, revision-B tiles)
     - +15.9, +156.8, +227.6
     - +29.1, +18.7, +9.4
     - +280.6, +465.3, +570.4
     - 49,645 of 49,645

Revision C's function-mode setup is 0.4 ps below revision B's at SS on the
same worst path (``atom_in_tdata[8]`` to ``u_loader.atom_count[6]``), from
coupling to the rerouted scan nets, as in the run record *Revision C: the
cluster's scan chains restitched in metal*. Through the 17 joins of
revision C the worst setup is +168.9 ps (function mode, SS), the worst hold
+70.3 ps (FF), and shift-mode setup +9,240 ps or more. Every summary and
join table of revision C's flat timing in this run is byte for byte equal
to the committed ones in ``runs/flat_timing_revc/``.

Scan
----

The scan shift simulation traced the tile's eight chains at 1,193 to 1,209
flip-flops in both revisions, the cluster's ten chains of revisions A and B
at 4,772 to 4,836 (chains 0 to 7), 11,214 (chain 8) and 66 (chain 9), and
revision C's at 5,479, 5,525, 5,553, 5,457, 5,462, 5,516, 5,459, 5,555 (chains 0 to 7, the first four and chains 6 and 7 inverted), 5,536 (chain 8) and 66 (chain 9), each with two patterns and 0 bits wrong.

Scan capture (specification, *Capture*; test scripts, section Scan capture
check) loaded random states by shift, applied one functional clock with
``scan_en`` low, unloaded, and compared every flip-flop with the synthesized
netlist before scan, seed 1, on four simulator threads:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Patterns
     - Bits compared
     - Wrong, unknown
     - Flops changed by capture
     - Time
   * - ``gb_tile``, revision A
     - 64
     - 613,248
     - 0, 0
     - 176,203
     - 31 s
   * - ``gb_tile``, revision B
     - 64
     - 613,248
     - 0, 0
     - 176,172
     - 27 s
   * - ``gb_cluster``, revision A
     - 16
     - 793,728
     - 0, 0
     - 257,655
     - 295 s
   * - ``gb_cluster``, revision-B tiles
     - 16
     - 793,728
     - 0, 0
     - 257,664
     - 471 s
   * - ``gb_cluster``, revision C
     - 16
     - 793,728
     - 0, 0
     - 256,018
     - 205 s

Both bad copies of the tile failed as they must (8 patterns each, 11 s
each): the copy with one flip-flop's scan select on ``rst_n`` gave 6 bits
wrong, first at ``drain$_SDFF_PP0_``, and the copy with one clock gate's
enable wrong gave 252, first at ``u_lane.stage_valid[17]$_DFF_P_``.

Hand-off views
--------------

``make -j2 NUM_CORES=2 handoff`` (146 s, from 12:45 UTC) and ``make -j2 -k
handoff-check`` (684 s, from 13:51 UTC) ran in the same clone while the
release run went on, so every manifest names commit ``7db5583``. Every
Liberty view lies within 0.63 ps of its layout's port timing for the tile
(both revisions) and 1.60 ps (SS), 0.89 ps (TT) and 0.70 ps (FF) for the
cluster in all three revisions, and every LEF equals its DEF pin for pin
(tile 436 pins with 488 shapes, cluster 405 pins with 883 shapes, revision
C's included). ``make handoff-check-bad handoff-test`` passed there too (2 and 14 tests, 24 s), so both comparisons still fail on a view with one pin moved and one arc late.

.. code-block:: text

    hand-off timing: largest difference per view (ps), differences over 3 ps, other faults
    gb_tile revA SS 0.63 0 0
    gb_tile revA TT 0.41 0 0
    gb_tile revA FF 0.26 0 0
    gb_tile revB SS 0.63 0 0
    gb_tile revB TT 0.41 0 0
    gb_tile revB FF 0.26 0 0
    gb_cluster revA SS 1.60 0 0
    gb_cluster revA TT 0.89 0 0
    gb_cluster revA FF 0.70 0 0
    gb_cluster revB SS 1.60 0 0
    gb_cluster revB TT 0.89 0 0
    gb_cluster revB FF 0.70 0 0
    gb_cluster revC SS 1.60 0 0
    gb_cluster revC TT 0.89 0 0
    gb_cluster revC FF 0.70 0 0
    hand-off LEF: pins, pin shapes and faults per view
    gb_tile revA 436 488 0
    gb_tile revB 436 488 0
    gb_cluster revA 405 883 0
    gb_cluster revB 405 883 0
    gb_cluster revC 405 883 0

What was not run
----------------

The bad copies of revision B's equivalence proof (``make
gb_tile-revb-equivalence-bad gb_tile-revb-equivalence-bad-carry``), the
gate-level overflow runs (``make gb_tile-revb-gate-overflow``) and the
chain check's bad plan (``make gb_cluster-revc-chains-bad``) are not steps
of the release. They and the listed weakness of the carry copy are in the
run records *Equivalence of revision B's tile* and *Revision C: the
cluster's scan chains restitched in metal*. ``make signoff`` in its
recording mode was not run at this commit; the release run's record check
compares every main figure with ``runs/signoff.csv``. No test patterns were
made, since no pattern generator for the chip's tester is on the machine.
