Revision A's ready mend
=======================

Revision A's tile lost the word after a new-``i`` word when its own stall
supplied the empty slot after it (run record *Empty slot after a stall*).
The RTL is mended in ``rtl/tile/gb_combine_buffer.sv`` and
``rtl/tile/gb_pair_input.sv``: ``tile_ready`` is loaded with ``(lane_run |
~new_i_held) & pass_open & ~closing & (next_free > READY_FREE)``, where
``new_i_held`` is high while the pin registers hold a taken new-``i`` word
that the tile accepts. After a stall that held such a word, ready rises one
cycle after the lane, so the pins load one cycle with ``pair_ready`` low as
the word's empty slot. After any other stall ready rises with the lane, as
before the mend. Revision A's layout is brought to the mended RTL in metal
only, from the placed spare cells of its routed tile, in the way revision B
was made. The layouts of both levels are still built from the sources
before the mend (``make reva-base``, ``eco/reva/base.patch``), and
revisions B, C and D are made from those sources and layouts as before, so
none of them changes.

The first form of the mend held ready low in the cycle after every stall.
It cost the benchmark 904 cycles and missed 0.8 pairs per cycle on 7 of 360
legal draws. The refined rule costs the cycle only where the slot is owed.
The first form and its recorded run at commit ``c3644b0`` are in the run
record *Revision A's first ready mend*.

Every figure below comes from the whole run ``SIGNOFF_SCOPE=reva make
signoff`` of commit ``74f5883`` at eight threads, which made the mend,
signed off ``gb_tile`` and ``gb_cluster`` with ``--record`` and ran revision
A's own checks, unless the text names another run. The run used the build
folder in which the layouts of the same sources had been built from an
empty folder a little earlier, so its layout steps found their stages up to
date. The final DEF of the tile before the mend is bit for bit release
1.1's (SHA-256 ``806b7ba2cef43bbf...``).

The mend
--------

``make gb_tile-reva`` reads the routed tile before the mend and runs
``flow/gb_tile/reva_mend.tcl``. The first stage's data pins of
``first_valid`` and ``first_new_i`` are both high exactly when the pins hold
a taken new-``i`` word that the tile accepts, so the script takes the free
spare NAND gate nearest to the midpoint of those two registers, the free
spare inverter nearest to ``lane_run``'s register and the free spare OR-AND
gate nearest to ``tile_ready``'s register. The NAND gate reads both data
nets, the inverter turns ``QN(lane_run)`` into ``lane_run``, and the OR-AND
gate passes the register's old data while ``lane_run`` or the NAND output
is high. The ten touched nets are routed again from M2, with twice the
spacing on M3 to M5 as revision B's patch does. The final report and GDS
are then written by the flow's last stage, as for revision B.

::

    reva: NAND2x1 takes spare_85_NAND2x1, 6.6 um away
    reva: INVx1 takes spare_105_INVx1, 1.4 um away
    reva: OA21x2 takes spare_104_OA21x2, 2.1 um away
    reva: 3 spare cells used
    reva: 10 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The two first-stage registers lie 52 um apart, so the NAND gate's nets are
the longest of the mend. The path from the reset register through the
first stage's data, the NAND and the OR-AND gate into ``tile_ready`` has
271 ps of setup slack at SS on the sign-off extraction (a report of the
path through the OR-AND gate, read in the layout tool), and the tile's
worst paths are elsewhere.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist difference (``make gb_tile-reva-diff``)
     - 0 cells added, removed or resized of 67,010; change ``ready`` 3
       gates (limit 30); one other cell rewired, ``tile_ready``'s register
   * - Base-layer XOR against the tile before the mend (``make reva-xor``)
     - 0 differences on 18 layers
   * - Equivalence with the mended RTL, two steps
       (``make gb_tile-reva-equivalence``)
     - exit 0 (19 s) and exit 0 (21 s)
   * - The same on a copy whose OR-AND gate takes ``QN(lane_run)``
       (``make gb_tile-reva-equivalence-bad``)
     - exit 1 (22 s), a difference on ``pair_tile_ready``
   * - Frozen ports, placement, base layers, clock tree, pins, pin order and
       outline against the tile before the mend (sign-off command)
     - 7 of 7 passed
   * - Floorplan check of the mended tile
     - PASS: spares 1.82%, 116 of 116 spare flops clocked and chained, 0 M1
       wires on 552 spare and tapped nets
   * - Scan capture of the mended tile against the mended RTL's synthesis
     - 64 patterns, 613,248 bits, 0 wrong; ``make capture-bad`` fails on
       both bad copies
   * - Ready rule in every tile over the bench's runs (``make tile-ready
       tile-ready-bad``)
     - 277 stalls with a held new-``i`` word and 2,616 without judged, 0
       wrong; fails on ready held low after every stall and on the rule
       before the mend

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
     - 31,405, 0.8838
   * - Setup SS, TT, FF (function mode)
     - +3.6, +66.4, +96.0 ps
     - +3.6, +66.4, +96.0 ps
   * - Setup SS, TT, FF (shift mode)
     - +6,733, +6,814, +6,854 ps
     - +6,733, +6,814, +6,854 ps
   * - Hold SS, TT, FF
     - +35.4, +17.4, +4.9 ps
     - +35.4, +17.4, +4.9 ps
   * - Static drop VDD, VSS
     - 0.49%, 0.60%
     - 0.49%, 0.60%
   * - Power on the workload at TT
     - 48.7 mW
     - 48.78 mW
   * - Cells after synthesis (the size check, buffers and ties aside)
     - 52,295 (``synth_cells``)
     - 52,081 (``synth_cells`` 52,201), from the mended RTL's synthesis,
       which only the equivalence and the sign-off's logic checks read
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
     - 31,405, 0.8838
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
     - 370.9 mW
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

The whole run took 5,239 s (87 min) and passed 20 of 20 steps; its step
lines are in ``runs/reva/make_signoff.log``, and short excerpts of both
sign-off runs in ``runs/reva/``. ``make rtl-rates rtl-rates-bad`` was added
to the run's steps after it (21 in the scope now) and ran on its own at
commit ``a0c6d2f`` with the same RTL.

The benchmark now takes 144 cycles fewer than before the mend and 1,048
fewer than with the first form of the mend. Over the 360 legal draws of the
pair-rate run, revision A meets 0.8 pairs per cycle on every one in the RTL
(``make rtl-rates``, 0.8009 on the worst, run record *Pair rate over
workload draws*).

The hand-off views of revision A's two levels were written and checked at
commit ``74f5883`` in the same build (``make handoff handoff-check
HANDOFF_LEVELS="gb_tile/revA gb_cluster/revA"``, 7 min): the mended tile's
views lie within 0.63, 0.41 and 0.26 ps of its layout's port timing at SS,
TT and FF, the cluster's within 1.60, 0.89 and 0.70 ps, each LEF equals its
DEF (436 pins with 488 shapes, 405 with 883), and the mended tile's LEF is
byte for byte that of the tile's views before the mend
(``build/gb_tile/abstract/gb_tile.lef``).

Run under the release bars from a clean clone
---------------------------------------------

A clean clone of commit ``6cd4491``, which holds this run's
``runs/signoff.csv``, ran the same scope with an empty build folder under
the sign-off command's release bars (``SIGNOFF_SCOPE=reva make release``,
eight threads). It passed 21 of 21 steps in 6,237 s (104 min), the last 20
minutes beside a CI run. ``gb_tile`` ended SIGNOFF PASS with 29 passed and
its record check 16 of 16 (every main figure within 2% of
``runs/signoff.csv``), and ``gb_cluster`` SIGNOFF PASS with 29 passed and
its record check 17 of 17. The lock check is not applicable in a clone that
stands apart from the locked limits. The final DEFs came out bit for bit
those of the recorded run: the tile before the mend (SHA-256
``806b7ba2cef43bbf...``, release 1.1's), the mended tile
(``24a1a2180d39a3e0...``) and the cluster (``36b3b769655bbba4...``,
release 1.1's). The six flat-timing summaries are byte for byte those in
``runs/flat_timing/``, and ``make rtl-rates`` gave the figures above. The
step lines and the verdicts are in ``runs/reva/release_bars.log``.

The proof of the combining buffer's free-count invariants
(``tb/formal/run.sh``) passes on the mended RTL by k-induction, with
``new_i_held`` a free input of the buffer.

What was not run: ``make signoff`` (all revisions) and ``make release``
(release 2.0's scope) as whole commands, the hand-off of revisions B, C and
D in this build, and the sign-off of revisions B, C and D. Revisions B, C
and D are made from revision A before the mend, whose sources and final
tile are unchanged, and their benches passed with the regenerated bench
patch (revisions B and C 16 of 16 items, revision D's tile 15 of 15, at
33,911 cycles and 0.8097, ``signoff run ... --only lock,design,bench``).
