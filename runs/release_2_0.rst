Release 2.0
===========

The release run is ``make release`` from a clean clone of commit
``d15945d`` with an empty build folder, at eight threads
(``SIGNOFF_JOBS=8``), started at 23:12 UTC on 2026-12-25. Release 1.1 (run
record *Release 1.1*) took 5 h 14 min for five configurations, and seven
would not fit in 5 h as that run was laid out. Release 2.0 therefore takes
the second way of its plan: it builds every revision again, signs off
revision D's two configurations (``gb_tile_revd`` and ``gb_cluster_revd``)
with the sign-off command's release bars, runs revision D's flat timing,
equivalence, lock-step check and every check of the project's own, and shows
that the five configurations of release 1.1 came out as that release signed
them off. ``make signoff``, and ``make release`` with ``SIGNOFF_SCOPE=all``,
still run all seven sign-off runs (``scripts/signoff.sh``).

Release 1.1's layouts
---------------------

``runs/release_1_1/layouts.tsv`` holds the SHA-256 of the final DEF and GDS
of each of release 1.1's five configurations, from the build of that
release's run, written by ``scripts/layout_digest.py write`` from the
configurations' own ``[files]``. The GDS writer stamps the time of writing
into the library header and into every structure header (BGNLIB and BGNSTR
records, 266 in the tile's stream), so two streams of one layout written at
different times differ in those bytes and nowhere else; a GDS's digest is
therefore taken a second time with those date fields set to zero. The
release run's step ``released-layouts`` (``scripts/layout_digest.py compare
runs/release_1_1/layouts.tsv``, 51 s) found:

.. list-table::
   :header-rows: 1

   * - Configuration
     - DEF, SHA-256
     - GDS, SHA-256 with the header dates masked
   * - ``gb_tile``
     - ``806b7ba2cef43bbf...``, bit for bit
     - ``9dbeebc97f0d01dc...``, equal; the raw digest differs in the dates
   * - ``gb_tile_revb``
     - ``5229bcb7451bf621...``, bit for bit
     - ``e32224654d4fef92...``, equal; the same
   * - ``gb_cluster``
     - ``36b3b769655bbba4...``, bit for bit
     - ``13b2cb3bba30ee44...``, equal; the same
   * - ``gb_cluster_revb``
     - ``36b3b769655bbba4...`` (revision A's layout), bit for bit
     - ``fbfb07fc75a9e33a...``, equal; the same
   * - ``gb_cluster_revc``
     - ``cb12c1eb890ec1e3...``, bit for bit
     - ``3cb5eb612c53495b...``, equal; the same

So every DEF is bit for bit release 1.1's, and every GDS is release 1.1's
byte for byte outside the writer's dates; a byte for byte equal GDS cannot
come from a build at another time, since the flow's stream writer has no
setting that leaves the dates out. The masked digest of revision A's tile
is also equal across release 1.0's, release 1.1's and a third build's
stream. ``scripts/test_layout_digest.py`` sees the comparison fail on a
moved shape, a changed DEF, a missing file, a truncated stream and a bad
table row, and pass on a stream with other dates. The sign-off runs of
these five configurations are release 1.1's and were not repeated.

Revision D's layouts came out bit for bit equal to those of its recorded
runs (*Revision D tile*, *Revision D cluster*): tile DEF ``34ef3458...``,
cluster DEF ``2eef8ec5...``. Each revision D sign-off run's figures equal
the recorded ones, all but the bench's run time.

Verdicts
--------

``make release`` passed 30 of 30 steps in 9,331 s (2 h 35 min) of wall
time, within the 5 h that the release is given. Three groups ran side by
side (``scripts/signoff.sh``): revision A's and B's layouts and revision C's
patch at eight and four threads, revision D's tile at eight threads and its
cluster at six, as their recorded layouts were built, and revision D's tile
sign-off at four threads beside the layouts. Revision D's cluster sign-off
(eight threads) then ran beside revision D's own checks, and flat timing
(three cases at a time) beside the cluster's scan steps. The machine has 15
cores, and twice the groups asked for more: 16 threads for about 8 minutes,
while revision A's and revision D's tiles were laid out side by side, and 18
threads for about 18 minutes, while revision A's and revision D's clusters
were laid out beside revision D's tile sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - What it ran and gave
     - Started
     - Time
   * - ``revb-source``
     - Revision B sources and synthesis
     - 0 s
     - 10 s
   * - ``tile-layout``
     - Tile, revision A, synthesis to GDS
     - 0 s
     - 506 s
   * - ``revd-source``
     - Revision D sources (``make revd-src``) and their lint
     - 10 s
     - 5 s
   * - ``revd-tile``
     - Revision D tile: synthesis to GDS, threshold and hold-buffer swaps on the sign-off extraction, views and chain lengths
     - 15 s
     - 539 s
   * - ``tile-views``
     - Tile views for the cluster, revision A
     - 506 s
     - 20 s
   * - ``revb-tile``
     - Revision B tile: patch, netlist difference, views
     - 510 s
     - 55 s
   * - ``cluster-layout``
     - Cluster, revision A, synthesis to GDS
     - 526 s
     - 1,108 s
   * - ``revd-cluster``
     - Revision D cluster at six threads: synthesis to GDS on revision D's tile views, and the clock-buffer swap
     - 554 s
     - 1,246 s
   * - ``revd-tile-signoff``
     - ``gb_tile_revd`` at four threads, SIGNOFF PASS, 29 passed
     - 554 s
     - 3,306 s
   * - ``pictures``
     - Layout pictures, revision A
     - 1,634 s
     - 19 s
   * - ``revb-cluster``
     - Cluster GDS with revision-B tiles
     - 1,636 s
     - 39 s
   * - ``revc-cluster``
     - Revision C: trace, plan equal to the committed plan, patch, netlist difference, chain order
     - 1,675 s
     - 79 s
   * - ``released-layouts``
     - Release 1.1's five layouts against ``runs/release_1_1/layouts.tsv``: 5 DEFs bit for bit, 5 GDS equal but for the writer's dates
     - 1,754 s
     - 51 s
   * - ``revd-pictures``
     - Layout pictures, revision D
     - 1,800 s
     - 20 s
   * - ``revd-macros``
     - Macro and block placement of both levels against revision A's
     - 3,860 s
     - 3 s
   * - ``revd-cluster-signoff``
     - ``gb_cluster_revd``, SIGNOFF PASS, 30 passed
     - 3,860 s
     - 3,759 s
   * - ``revd-tile-floorplan``
     - Floorplan check of revision D's tile, PASS
     - 3,863 s
     - 15 s
   * - ``revd-tile-slvt``
     - SLVT share of revision D's tile, 14.3%
     - 3,878 s
     - 1 s
   * - ``revd-cluster-floorplan``
     - Floorplan check of revision D's cluster, PASS
     - 3,879 s
     - 22 s
   * - ``revd-cluster-slvt``
     - SLVT share of revision D's top, 6.3%
     - 3,901 s
     - 2 s
   * - ``revd-cluster-chains``
     - Chains of the final cluster, 5,496 to 5,561 flops, within 5% of their mean
     - 3,903 s
     - 1 s
   * - ``revd-tile-scan``
     - Scan shift of revision D's tile netlist, 8 chains, 0 bits wrong
     - 3,904 s
     - 4 s
   * - ``revd-four-state``
     - Four-state reset of revision D's RTL of both levels and its tile netlist
     - 3,908 s
     - 3 s
   * - ``revd-tile-capture``
     - Scan capture of revision D's tile, 64 patterns, 0 bits wrong
     - 3,911 s
     - 30 s
   * - ``revd-lockstep``
     - Lock-step check of revisions B and D on the 18 directed tests, and five bad copies failing
     - 3,941 s
     - 471 s
   * - ``revd-tile-equivalence``
     - Revision D's tile RTL against its netlist, exit 0; a bad copy exit 1
     - 4,412 s
     - 72 s
   * - ``revd-cluster-equivalence``
     - Revision D's top RTL against its netlist, exit 0
     - 4,484 s
     - 23 s
   * - ``revd-flat-timing``
     - Flat timing of revision D, both modes, SS, TT, FF
     - 7,619 s
     - 1,712 s
   * - ``revd-cluster-scan``
     - Scan shift of revision D's cluster netlists, 10 chains, 0 bits wrong
     - 7,619 s
     - 10 s
   * - ``revd-cluster-capture``
     - Scan capture of revision D's cluster, 16 patterns, 0 bits wrong
     - 7,629 s
     - 218 s

The sign-off command's output of both runs and the main lines of the own
checks are kept in ``runs/release_2_0/``.

Each sign-off run marks lock as not applicable, because the clean clone
stands where no locked limits can be found. The limits files of the commit
are the locked ones: ``signoff lock`` in the working tree, whose
``signoff/`` folder equals the commit's, printed ``LOCK PASS`` (0 of 11
locked files missing or changed, 0 pending rows).

Revision D's figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile_revd``
     - ``gb_cluster_revd``
   * - Verdict
     - SIGNOFF PASS, 29 passed (not applicable: lock, antenna, rebuilt,
       levels, faults); record 16 of 16
     - SIGNOFF PASS, 30 passed (not applicable: lock, antenna, rebuilt,
       faults); record 17 of 17, levels: the tile's run PASS
   * - Power on the workload at TT (goal)
     - 35.46 mW (at most 43.2)
     - 243.32 mW (at most 330.2)
   * - Setup, function mode, SS, TT, FF
     - +10.7, +71.0, +99.1 ps
     - +29.7, +168.5, +240.3 ps
   * - Setup, shift mode, SS, TT, FF
     - +6,742, +6,815, +6,853 ps
     - +529.2, +657.0, +725.5 ps
   * - Hold, both modes, SS, TT, FF
     - +27.3, +12.7, +1.9 ps
     - +28.6, +18.7, +10.6 ps
   * - Port skew at SS, TT, FF
     - 14.8, 8.7, 8.2 ps
     - 43.97, 42.09, 39.89 ps (at most 46.85)
   * - Static drop, VDD and VSS
     - 0.25%, 0.22%
     - 0.87%, 1.25%
   * - Evaluation, pair rate
     - 33,911 cycles, 0.8097
     - 33,911 cycles, 0.8097
   * - Coverage, lines and branches
     - 100%, 98.7%
     - 99.2%, 97.2%
   * - Mutants, all and control
     - 90.0%, 95.0%
     - 96.7%, 95.0%
   * - Frozen against revision A
     - ports, pins, pin order, outline: 0 changes
     - the same
   * - Cells (size check), timed endpoints
     - 52,627, 39,286
     - 39,315, 50,466

Flat timing
-----------

``make -j 3 flat-timing`` with revision D's two sign-off runs (step
``revd-flat-timing``, 1,712 s). Every summary is byte for byte the one
committed in ``runs/flat_timing_revd/`` from the recorded build:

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

All 49,673 registers and memories are timed in both modes (top 11,305,
each tile 9,592), TNS is 0, and no exception is added.

Scan and the project's own checks
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Macro placement against revision A (``revd-macros``)
     - 3 macros of the tile and 25 macros and blocks of the cluster, 0
       differences
   * - Floorplan, tile and cluster
     - PASS, 0 findings each: tile spares 1.83% of the cell area, 117 of 117
       spare flops clocked and in a chain, utilization 57.5% on the final
       layout, 0 M1 on 499 spare and tapped nets; cluster spares 1.80%, 129
       of 129, 0 M1 on 567 nets
   * - SLVT share
     - tile 14.3%, top 6.3% (at most 25%)
   * - Chains on the final cluster
     - 5,496 to 5,561 flops (mean 5,507.8, +0.97% and -0.21%), chain 9 66
   * - Scan shift on the signed-off netlists
     - tile 8 chains of 1,190 to 1,214 flops (0, 2 and 4 inverted); cluster
       10 chains, the longest 5,561 flops (0, 1, 2, 4, 5 and 8 inverted); 0
       bits wrong
   * - Scan capture (seed 1)
     - tile 64 patterns, 613,696 bits; cluster 16 patterns, 794,176 bits; 0
       wrong, 0 unknown (29 s and 217 s)
   * - Four-state reset
     - PASS on revision D's RTL of both levels and its tile netlist
   * - Equivalence of revision D's RTL with its netlists
     - tile exit 0 (18 s), a bad copy with an SRAM gate on its write enable
       exit 1 (45 s); top exit 0 (14 s)
   * - Lock-step check against revision B (``make revd-lockstep
       revd-lockstep-bad``)
     - all 18 directed tests pass, with the workload at 33,911 cycles and
       0.8097 pairs a cycle as revision B's; revision B against itself and
       the good copies pass, and the five bad copies fail

Hand-off views
--------------

``make handoff`` (2 min 37 s, from 23:54 UTC) and ``make handoff-check``
(29 min 9 s) ran in the same clone beside the release run, once every
layout was built, so every manifest names commit ``d15945d``. Revisions A,
B and C came out as in release 1.1; revision D's tile views lie within
0.62, 0.40 and 0.28 ps of its layout at SS, TT and FF, its cluster's within
1.52, 1.09 and 0.81 ps, and every LEF equals its DEF pin for pin (tile 436
pins with 488 shapes, cluster 405 with 883, revision D's included).
``make handoff-check-bad handoff-test`` passed there too (2 and 14 tests,
24 s).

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
    gb_tile revD SS 0.62 0 0
    gb_tile revD TT 0.40 0 0
    gb_tile revD FF 0.28 0 0
    gb_cluster revD SS 1.52 0 0
    gb_cluster revD TT 1.09 0 0
    gb_cluster revD FF 0.81 0 0
    hand-off LEF: pins, pin shapes and faults per view
    gb_tile revA 436 488 0
    gb_tile revB 436 488 0
    gb_cluster revA 405 883 0
    gb_cluster revB 405 883 0
    gb_cluster revC 405 883 0
    gb_tile revD 436 488 0
    gb_cluster revD 405 883 0

What was not run
----------------

The sign-off runs, flat timing and own checks of release 1.1's five
configurations are not steps of this release; their layouts are shown
equal to release 1.1's instead. ``make signoff``, which runs all seven
sign-off runs (58 steps), was not run at this commit. Revision D's
equivalence jobs with every clock gate held open (``make
gb_tile-revd-equivalence-open gb_cluster-revd-equivalence-open``) are not
steps of the release: with the lane patch they end with no answer (exit 2,
``tools/README.rst``), an open item for which the lock-step check stands
in, and so are the bad copies that need their results (``make
gb_tile-revd-equivalence-bad-adder gb_cluster-revd-equivalence-bad``). The
bad copies of revision B's proof, the gate-level overflow runs and revision
C's bad chain plan stay outside the release, as in release 1.1. No test
patterns were made, since no pattern generator for the chip's tester is on
the machine.
