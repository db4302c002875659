Sign-off of both revisions
==========================

This pass recorded the cluster's whole run of revision A, built revision B's
flag at its new timing (*Revision B's overflow flag, set a cycle later*),
proved the patched tile equal to revision B's RTL (*Equivalence of revision
B's tile*) and ran the whole sign-off of revision B. Revision A's layouts are
those of the closure pass (layout scripts of commit ``2da7b3a``).

Clean checkout
--------------

A clean clone of commit ``022ec3b``, with an empty build folder, ran
``make signoff`` at eight threads beside other runs. Its build steps passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Tile, synthesis to GDS
     - 945 s
   * - Tile views
     - 29 s
   * - Cluster, synthesis to GDS
     - 2,632 s
   * - Pictures
     - 31 s
   * - Revision B sources and synthesis
     - 19 s
   * - Revision B tile (patch of that commit)
     - 112 s
   * - Revision B cluster GDS
     - 47 s

Both final DEFs came out bit for bit equal to those of the working build
(MD5 ``8f95906c...`` for the tile and ``8223faa6...`` for the cluster). The
GDS files differ in their bytes and were not compared further. The run was
stopped when it reached its first sign-off step, since its revision B was
the earlier patch, whose flag misses timing. ``make signoff`` was then
rewritten to run its steps in three side-by-side phases and to fail unless
all 24 steps ran and passed (a stub run showed both outcomes); that version
has not yet run to its end.

Cluster, revision A
-------------------

``signoff run signoff/gb_cluster.toml -j 6 --record``, 1 h 57 min beside
other runs, largest resident size of the command's own process 13.1 GB:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 3369 s
    PASS  drc          3 of 3 items passed, 7040 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=370.6 period_ns=0.937 setup_slack_ns=0.025854 hold_slack_ns=0.009391 ...
    SIGNOFF PASS gb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the closure pass and are in ``signoff.csv``.

Tile, revision B
----------------

``signoff run signoff/gb_tile_revb.toml -j 8 --record``, 49 min, largest
resident size 7.9 GB. Every check passed, the freeze (no cell added, moved or
resized; ports, placement, layers through M1, clock tree and pins as in
revision A) and the equivalence with the resynthesized revision-B RTL
included, and the run failed only on the pending row of its own record,
which it found stale:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 281 s
    PASS  slack        36 of 36 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 669 s
    PASS  bench        15 of 15 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 2930 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row gb_tile_revb:record: remove the row
    SIGNOFF FAIL gb_tile_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A tile
     - Revision B tile
   * - Setup, function mode, SS / TT / FF (ps)
     - +3.6 / +66.4 / +96.0
     - +1.9 / +66.3 / +96.1
   * - Hold, both modes, SS / TT / FF (ps)
     - +35.4 / +17.4 / +4.9
     - +35.4 / +17.4 / +5.0
   * - Static drop, VDD / VSS
     - 0.49% / 0.60%
     - 0.49% / 0.60%
   * - Power on the workload
     - 48.7 mW
     - 48.0 mW
   * - Evaluation cycles, pairs per cycle
     - 31,549, 0.8793
     - 33,911, 0.8097
   * - Mutants, all and control
     - 93.3%, 85.0%
     - 93.3%, 90.0%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The row was removed and the run repeated (50 min 52 s): ``SIGNOFF PASS
gb_tile_revb: 29 passed``, with the same figures, recorded in
``signoff.csv``.

Cluster, revision B
-------------------

The first whole run (``-j 8 --record``) started while the tile's run was
being repeated. It passed 28 checks, slack (the same figures as revision A's
cluster: setup +25.9 / +160.0 / +229.9 ps, hold +29.1 / +18.7 / +9.4 ps),
DRC, LVS, bench (33,911 cycles, 0.8097 pairs per cycle), equivalence and
mutants among them, and failed two:

.. code-block:: text

    ERROR frozen       0 of 1 items passed, 24 s
            error run: frozen.start is the final layout itself
    FAIL  levels       0 of 1 items passed, 0 s
            fail gb_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL gb_cluster_revb (not signed off): 28 passed; failed: frozen, levels

The top of revision B is revision A's final DEF, byte for byte, so the
freeze had nothing to compare; the configuration no longer asks for it, and
the tiles' freeze is judged in the tile's run and by ``make revb-xor``. The
levels check found no finished tile run, since the tile's run was being
repeated. That run also counted the tiles without their power (174.8 mW for
the top alone). A second run, started once the tile's run had passed, counted
each tile with the 48.02 mW of its own run, and was stopped after its drop
analysis, since it carried the same freeze setting: 1.70% on VDD (11.9 mV)
and 1.73% on VSS (12.1 mV), from the drop analysis's own log. With the tile's
0.49% and 0.60%, the two levels sum to 2.19% and 2.33% against 3%.

The first run wrote its figures to ``signoff.csv`` (rows ``gb_cluster_revb``,
power 174.8 mW without the tiles). The third run, with the corrected
configuration (``-j 8 --record``, 1 h 22 min), replaced them:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 2485 s
    PASS  drc          3 of 3 items passed, 4911 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=366.92 period_ns=0.937 setup_slack_ns=0.025854 hold_slack_ns=0.009391 ...
    SIGNOFF PASS gb_cluster_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its drop is 1.70% on VDD and 1.73% on VSS, each tile counted with the
48.02 mW of its own run.

Flat timing with revision-B tiles
---------------------------------

``make -j 3 flat-timing`` with ``FLAT_TILE_RUN`` and ``FLAT_TOP_RUN`` set to
the revision-B runs (summaries in ``flat_timing_revb/``): ``flat timing:
PASS``. Function mode setup +16.3 / +157.0 / +227.8 ps and hold +29.1 /
+18.7 / +9.4 ps at SS, TT and FF; shift mode setup +280.7 / +465.4 /
+570.4 ps; every register of both levels timed in both modes (11,305 top,
9,585 a tile). These equal revision A's figures to 0.1 ps.

CI
--

``.ci/run`` from a clean clone of commit ``847b5d6``, with an empty HOME:
12 of 12 steps passed in 23 min 49 s, beside the sign-off runs.

Base layers and floorplan checks
--------------------------------

``make revb-xor`` on the present patch: 0 differences on the 18 base layers
of the tile (120 s) and on the 19 of the cluster's merged GDS (1,008 s).
``scripts/check_floorplan.py --routed`` passes on revision A's tile (spares
1.82% of the cell area, 116 spare flops of 116 on the tree and in a chain,
0 M1 wires on the 546 spare and tapped nets), on revision B's tile (579
spare and tapped nets) and on the cluster (1.86%, 129 of 129, 0 M1 wires on
564 nets). The tile's utilization by the plan's definition is 51.8% at
placement and 57.4% on the final layout; ``scripts/vt_share.py`` gives
14.3% SLVT for the tile and 8.2% for the top.

Not run in this pass: ``make signoff`` to its end, and the release.
