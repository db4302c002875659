Revision D tile
===============

Revision D's tile was laid out from the sources of ``make revd-src`` with
the flow of ``flow/revd.mk`` at eight threads (``make gb_tile-revd-place
gb_tile-revd-vt``), and signed off with ``signoff run
signoff/gb_tile_revd.toml``. The RTL is revision B's with the three clock
gating changes of the specification's section Revision D: SRAM clock gates
(D1), combining-buffer entry gates (D2) and lane stages gated on valid
(D3). The figures are those of commit ``6addf55``.

First layout and what it showed
-------------------------------

The first layout (lane patch of ``b2b7b67``) reached the sign-off command
with two errors. The RTL check read the combining buffer's ``sums`` and
``mask`` as a memory with sixteen write clocks, which it cannot map, and the
entries loaded ``result_j`` whenever their gate was open, so with every gate
held open they would not load as revision B's. The patch now keeps each
entry's write condition under its gate and declares both arrays packed
(``f428152``). The same run's mutant check failed because a copy of the
sources was remade under it; that run was not repeated.

The second layout missed setup at SS by 2.0 ps on two port paths
(``fill_data[5]`` into ``fill_value[5]``). The port budgets are taken from the
mean clock arrival of the tile's registers, and behind the new gates that
mean lies about 58 ps later than the arrival at the ungated fill registers.
The threshold swaps had no logic gate left on those paths, only hold
buffers. A scripted stage after them (``flow/revd/eco_ports.tcl``) swaps the
hold buffers on the paths below 3 ps to their faster twins, and the hold
session at FF that follows checks every hold again: 36 hold buffers, worst
hold at FF +3.5 ps in its own timing, worst setup +3.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Revision D
   * - Cells after synthesis
     - 51,936
     - 52,630, 9,472 registers, 83 clock gates (39 and 44 new)
   * - Utilization at placement (placed cells over core less macros)
     - 51.8% (revision A)
     - 52.2% (8,886 um2 over 17,029 um2)
   * - Spares at placement
     - 1.82%, 116 flops
     - 2.02%, 117 flops, all on the ungated tree and in a chain
   * - Setup at SS after placement
     - +32.9 ps (revision A)
     - +8.1 ps
   * - Threshold swaps after routing
     - 
     - 89 cells, then 36 hold buffers
   * - Run time, synthesis to the final layout
     -
     - 8 min (placement 2 min, clock tree to final 2.5 min, swaps 6 min)

Sign-off
--------

``signoff run signoff/gb_tile_revd.toml --record`` (38 min at the default
threads, beside a cluster run): **SIGNOFF PASS, 29 passed** (not applicable:
antenna, rebuilt, levels, faults, record), and its figures are in
``runs/signoff.csv``; the summary lines are in
``revd/gb_tile_revd_signoff.txt``. A first run of the same layout into a
folder of its own had passed the same 29 checks, with only ``record``
failing, since ``runs/signoff.csv`` had no row for the new configuration
yet. Excerpt of that first run::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        ...  35.46 mW on the run test=workload,cases=cases, mode func, corner TT
    PASS  goals        2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for gb_tile_revd: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (release 1.1)
     - Revision D
   * - Power on the workload at TT
     - 48.02 mW
     - 35.46 mW (goal at most 43.2)
   * - Clock network, registers, logic, SRAMs
     - 8.67, 14.79, 9.41, 15.17 mW
     - 5.81, 10.20, 8.89, 10.56 mW
   * - Leakage
     - 0.513 mW
     - 0.510 mW
   * - Setup SS, TT, FF (function mode)
     - +1.9, +66.3, +96.1 ps
     - +10.7, +71.0, +99.1 ps
   * - Hold SS, TT, FF
     - +35.4, +17.4, +5.0 ps
     - +27.3, +12.7, +1.9 ps
   * - Shift setup SS, TT, FF
     - +6,732, +6,814, +6,854 ps
     - +6,742, +6,815, +6,853 ps
   * - Static drop
     - 0.49% VDD, 0.60% VSS
     - 0.25%
   * - Evaluation, pair rate
     - 33,911 cycles, 0.8097
     - 33,911 cycles, 0.8097
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 90.0%, 95.0%

Where the power went (``scripts/power_breakdown.py`` on the same run, mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision B
     - Revision D
     - Change
   * - SRAMs by Liberty (D1)
     - 9.065
     - 4.458
     - -4.61
   * - Combining buffer (D2)
     - 6.804
     - 3.441
     - -3.36
   * - Multiplier pipeline (D3)
     - 18.451
     - 14.558
     - -3.89
   * - Lane: geometry, interpolation, operands (D3)
     - 4.871
     - 4.173
     - -0.70

The breakdown's column of clock-pin power while an enable is low assumes an
ungated pin, so it does not apply to revision D's SRAMs.

Coverage: lines 100% (493 of 493), branches 98.7% (148 of 150). The branch
left out in the combining buffer is an entry's hold under its gate (neither
write), which opens only with a write in function mode.

Mutants: 27 of 30 caught, 2 set aside (an SRAM gate's enable stuck at 1, and
a constant of the fill register's reset), and three survived:

* the tables' ``read_pending`` stuck at 1: the stage then always takes the
  macro's output, which in revision D holds after a cycle without a read, so
  the word it takes is the held one;
* the reset value of stage 20's run copy inverted: the gate is closed in the
  reset cycles alone, when the stage holds no valid pair;
* an entry's write condition inverted inside its gate, for the entry's mask:
  the bench's cases do not fill the buffer up to the entries that the
  mutant reaches.

Of the 20 control mutants 19 were caught and one set aside (an entry's
write stuck at 1, for its mask); entry 14's match stuck at 0 survived, for
the same reason as the last above.

The bench is locked, so no test was added for them; they stand as listed
survivors.

The project's own checks
------------------------

Run on the final layout and the signed-off netlist (``flow/revd_checks.mk``,
here pointed at the sign-off run's folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, routed (``scripts/check_floorplan.py --routed``)
     - PASS: 436 pins, 8 chains end at a scan flop, spares 1.83% of the cell
       area, 117 of 117 spare flops on the ungated tree and in a chain, 0 M1
       on 499 spare and tapped nets, utilization 57.5% on the final layout
   * - SLVT share (``scripts/vt_share.py``)
     - PASS, 14.3% of 67,302 cells
   * - Scan shift on the signed-off netlist
     - PASS, 8 chains of 1,190 to 1,214 flops (chains 0, 2, 4 inverted), 0
       bits wrong, 22 s
   * - Scan capture against revision D's synthesized netlist
     - PASS, 64 patterns, 613,696 bits, 0 wrong, 0 unknown, 168 s
   * - Four-state reset of revision D's RTL of both levels and the tile's
       netlist
     - PASS, 8 s
