Revision A's first ready mend
=============================

This is the record of the first form of revision A's ready mend and of its
recorded run at commit ``c3644b0``. The refined mend replaced it (run
record *Revision A's ready mend*, and *Why the refined mend replaced it*
below). The first form's script is kept as
``eco/reva/first_mend.tcl``, outside the build and CI; at commit
``c3644b0`` it is ``flow/gb_tile/reva_mend.tcl``, which ``make
gb_tile-reva`` runs there. The text below describes the tree of that
commit.

Revision A's tile lost the word after a new-``i`` word when its own stall
supplied the empty slot after it (run record *Empty slot after a stall*).
The RTL is mended in ``rtl/tile/gb_combine_buffer.sv``: ``tile_ready`` is
loaded with ``lane_run`` as well, so it rises one cycle after the lane and
the pin registers load one cycle with ``pair_ready`` low after every stall.
Revision A's layout is brought to the mended RTL in metal only, from the
placed spare cells of its routed tile, in the way revision B was made. The
layouts of both levels are still built from the sources before the mend
(``make reva-base``, ``eco/reva/base.patch``), and revisions B, C and D are
made from those sources and layouts as before, so none of them changes.

Every figure below comes from the whole run ``SIGNOFF_SCOPE=reva make
signoff`` of commit ``c3644b0`` at eight threads, which rebuilt both levels,
made the mend, signed off ``gb_tile`` and ``gb_cluster`` with ``--record``
and ran revision A's own checks, unless the text names another run.

The mend
--------

``make gb_tile-reva`` reads the routed tile before the mend and runs
``flow/gb_tile/reva_mend.tcl``. It takes the free spare inverter nearest to
``lane_run``'s register and the free spare AND gate nearest to
``tile_ready``'s register, wires ``QN(lane_run)`` through the inverter and
the register's old data with it through the AND gate into the register, and
routes the six touched nets again from M2, with twice the spacing on M3 to
M5 as revision B's patch does. The final report and GDS are then written by
the flow's last stage, as for revision B.

::

    reva: INVx1 takes spare_105_INVx1, 1.4 um away
    reva: AND2x2 takes spare_104_AND2x2, 1.3 um away
    reva: 2 spare cells used
    reva: 6 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist difference (``make gb_tile-reva-diff``)
     - 0 cells added, removed or resized of 67,010; change ``ready`` 2
       gates (limit 30); one other cell rewired, ``tile_ready``'s register
   * - Base-layer XOR against the tile before the mend (``make reva-xor``)
     - 0 differences on 18 layers
   * - Equivalence with the mended RTL, two steps
       (``make gb_tile-reva-equivalence``)
     - exit 0 (13 s) and exit 0 (15 s)
   * - The same on a copy whose AND gate takes ``QN(lane_run)``
       (``make gb_tile-reva-equivalence-bad``)
     - exit 1 (20 s), a difference on ``pair_tile_ready``
   * - Frozen ports, placement, base layers, clock tree, pins, pin order and
       outline against the tile before the mend (sign-off command)
     - 7 of 7 passed
   * - Floorplan check of the mended tile
     - PASS: spares 1.82%, 116 of 116 spare flops clocked and chained, 0 M1
       wires on 549 spare and tapped nets
   * - Scan capture of the mended tile against the mended RTL's synthesis
     - 64 patterns, 613,248 bits, 0 wrong; ``make capture-bad`` fails on
       both bad copies

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile`` before the mend (release 1.1)
     - ``gb_tile`` mended
   * - Verdict
     - PASS, 28 passed
     - PASS, 29 passed (the freeze against the tile before the mend is new)
   * - Evaluation, pairs per cycle (``+test=workload``)
     - 31,549, 0.8793
     - 32,453, 0.8485
   * - Setup SS, TT, FF (function mode)
     - +3.6, +66.4, +96.0 ps
     - +3.6, +66.4, +96.0 ps
   * - Setup SS, TT, FF (shift mode)
     - +6,733, +6,814, +6,854 ps
     - +6,733, +6,813, +6,854 ps
   * - Hold SS, TT, FF
     - +35.4, +17.4, +4.9 ps
     - +35.4, +17.4, +4.9 ps
   * - Static drop VDD, VSS
     - 0.49%, 0.60%
     - 0.49%, 0.60%
   * - Power on the workload at TT
     - 48.7 mW
     - 48.37 mW
   * - Cells after synthesis (the sign-off command's ``synth_cells``)
     - 52,295
     - 52,447, from the mended RTL's synthesis, which only the equivalence
       and the sign-off's logic checks read
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0% (survivors 13, 20, 91 and 97)
   * - Port clock skew at SS
     - 14.7 ps
     - 14.7 ps

``gb_cluster`` is revision A's top layout, unchanged (its final DEF is bit
for bit release 1.1's), with the mended tile's views and its GDS merged
with the mended tile (``make gb_cluster-reva``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_cluster`` before the mend (release 1.1)
     - ``gb_cluster`` with the mended tiles
   * - Verdict
     - PASS, 29 passed
     - PASS, 29 passed
   * - Evaluation, pairs per cycle
     - 31,549, 0.8793
     - 32,453, 0.8485
   * - Setup SS, TT, FF (function mode)
     - +25.9, +160.0, +229.9 ps
     - +25.9, +160.0, +229.9 ps
   * - Setup SS, TT, FF (shift mode)
     - +513.7, +649.2, +720.1 ps
     - +513.7, +649.2, +720.1 ps
   * - Hold SS, TT, FF
     - +29.1, +18.7, +9.4 ps
     - +29.1, +18.7, +9.4 ps
   * - Static drop VDD, VSS (each tile at its own run's power)
     - 1.71%, 1.74%
     - 1.71%, 1.74%
   * - Port clock skew at SS
     - 44.5 ps
     - 44.5 ps
   * - Power on the workload at TT, the four tiles included
     - 370.6 mW
     - 369.2 mW
   * - Coverage, lines and branches
     - 99.2%, 97.8%
     - 99.2%, 97.8%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100% (survivor 25, a bank's read held at 1 in its read
       enable)

The project's own checks of the run all passed: the cluster's floorplan
check (129 of 129 spare flops clocked and chained, 0 M1 wires on 564 spare
and tapped nets), SLVT 14.3% in the tile and 8.2% in the top, scan shift on
both levels' final netlists (tile 8 chains of 1,193 to 1,209 flops, cluster
10 chains up to 11,214, 0 bits wrong), the four-state reset check on the
mended RTL (817 samples, 0 errors), and scan capture of the cluster (16
patterns, 793,728 bits, 0 wrong).

Flat timing of the cluster with the mended tiles (``make flat-timing`` on
both sign-off runs, each mode and corner in a session of its own) gave
setup +16.3, +157.0 and +227.8 ps and hold +29.1, +18.7 and +9.4 ps in the
function mode, setup +280.7, +465.4 and +570.4 ps in the shift mode, with
all 49,645 registers timed. Its six summaries are byte for byte those in
``runs/flat_timing/``, from the tile before the mend.

The whole run took 4,902 s (82 min) and passed 19 of 19 steps; its step
lines are in ``runs/reva_first/make_signoff.log``, and short excerpts of
both sign-off runs in ``runs/reva_first/``.

The mend costs the benchmark 904 cycles, 2.9%: the lane loses one more beat
after each of its stalls. Over other legal workloads the mended revision A
misses 0.8 pairs per cycle on some draws (run record *Pair rate over
workload draws*).

The hand-off views of revision A's two levels were written and checked at
commit ``d55d5bb`` in the same build (``make handoff handoff-check
HANDOFF_LEVELS="gb_tile/revA gb_cluster/revA"``, 31 s and 118 s): the
mended tile's views lie within 0.63, 0.41 and 0.26 ps of its layout's port
timing at SS, TT and FF, the cluster's within 1.60, 0.89 and 0.70 ps, each
LEF equals its DEF (436 pins with 488 shapes, 405 with 883), and the
mended tile's LEF is byte for byte the tile's before the mend.

Run under the release bars from a clean clone
---------------------------------------------

A clean clone of commit ``bcfc051`` with an empty build folder ran the same
scope under the sign-off command's release bars (``SIGNOFF_SCOPE=reva make
release``, eight threads). It passed 19 of 19 steps in 3,980 s (66 min).
``gb_tile`` ended SIGNOFF PASS with 29 passed and its record check 16 of 16
(every main figure within 2% of ``runs/signoff.csv``), and ``gb_cluster``
SIGNOFF PASS with 29 passed and its record check 17 of 17. The lock check is
not applicable in a clone that stands apart from the locked limits. The
mended tile's final DEF came out bit for bit that of the recorded run
(SHA-256 ``b7f4160be425fa8e...``), as did the cluster's
(``36b3b769655bbba4...``), and the six flat-timing summaries byte for byte
those in ``runs/flat_timing/``. The step lines and the verdicts are in
``runs/reva_first/release_bars.log``.

The proof of the combining buffer's free-count invariants
(``tb/formal/run.sh``) passes on the mended RTL by k-induction, since
``lane_run`` keeps its rule.

What was not run: ``make signoff`` (all revisions) and ``make release``
(release 2.0's scope) as whole commands,
the hand-off of revisions B, C and D in this build, and a sign-off run of
revision D's rebuilt layouts. Revisions B, C and D are made from revision A before the mend
and do not change. In this build the final layouts of release 1.1's five
configurations, revision A's before the mend among them, came out equal to
that release's (``scripts/layout_digest.py compare
runs/release_1_1/layouts.tsv``: every DEF bit for bit, every GDS but for
the writer's dates). Revision D's sources differ from release 2.0's only in
the comment above ``armed`` in the register bridge. Its two layouts were
built again at commit ``72e3718`` with the changed makefiles (``make
gb_tile-revd-vt gb_cluster-revd-skew`` at 8 and 6 threads, 282 s and 633
s): the tile's threshold swaps took 89 cells and its port stage 36 hold
buffers, as in the recorded run of revision D's tile. Release 2.0's run
wrote no digests of revision D's layouts, so these builds could not be
compared bit for bit. Their digests are now in ``runs/revd/layouts.tsv``
for the next build to compare with. The bench of revisions
B and D passed with the new case (run record *Empty slot after a stall*),
and the sign-off command's bench of revisions B and C (``signoff run
signoff/gb_cluster_revb.toml --only lock,design,bench`` at ``0e5e038``)
passed 16 of 16 items with 33,911 cycles at 0.8097 pairs per cycle, as
released.

Why the refined mend replaced it
--------------------------------

The first form held ``pair_ready`` low in the cycle after every stall,
although the empty slot is owed only where the pin registers held a taken
new-``i`` word through the stall. It cost the benchmark 904 cycles against
the rule before the mend (32,453 against 31,549), and over the 360 legal
draws of the pair-rate run it missed 0.8 pairs per cycle on seven cell
lists: 79, 101, 109, 130, 155, 165 and 176, the worst cell list 130 at
0.7747 in the RTL (run record *Pair rate over workload draws*). The refined
rule (RTL at commit ``e0ef1f3``, layout at ``74f5883``) spends the cycle
only where the slot is owed: the benchmark takes 31,405 cycles at 0.8838,
and all seven of those cell lists run above 0.8. Its metal change takes
three spares instead of two (a NAND gate of the first stage's ``first_valid``
and ``first_new_i`` data, the same inverter on ``lane_run`` and an OR-AND
gate in place of the AND gate), and its whole run is recorded at commit
``74f5883`` (run record *Revision A's ready mend*).
