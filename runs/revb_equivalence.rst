Equivalence of revision B's tile
================================

Revision B's tile is revision A's routed tile with spare cells connected in
metal (*Revision B patch plan*, Change 1 and Change 2). Its netlist holds
revision A's synthesis, the layout's buffers and the patch, and the six flops
of revision B's new registers are spare flops that keep their spare names.
The patch stage lists them in ``registers.txt``:

.. list-table::
   :header-rows: 1

   * - Register of revision B's RTL
     - Spare flop
   * - ``u_input.pin_ready_last``
     - ``spare_88_SDFHx1``
   * - ``u_regs.overflow``
     - ``spare_69_SDFHx1``
   * - ``u_buffer.field_in_range[0]`` to ``[3]``
     - ``spare_27_SDFHx1``, ``spare_9_SDFHx1``, ``spare_59_SDFHx1``,
       ``spare_78_SDFHx1``

``make gb_tile-revb-equivalence`` proves the patched tile equal to revision
B's RTL, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides, in
two steps. The first step proves the RTL against revision B's synthesized
netlist (``make revb-synth``), guided by the synthesis stages. The second
proves that netlist against the patched tile, in which each spare flop of the
table takes the instance name that synthesis gave its register. Each step shows
that every power-up of its candidate acts as some power-up of its golden,
which is transitive, so the two steps together cover the patched tile against the RTL. Neither job
lets anything off beyond what revision A's proof assumes: ``scan_en`` held at
0, the golden free to power up in any state, and the macros compared at
their pins.

Results
-------

All runs are on the rebuilt patch of revision B (``registers.txt`` as above)
with revision A's layout, on 4 threads.
``make gb_tile-revb-equivalence-bad gb_tile-revb-equivalence-bad-carry``
gave the rows below; the out folders are under
``build/revb/gb_tile/equivalence``.

.. list-table::
   :header-rows: 1

   * - Step (out folder)
     - Golden
     - Candidate
     - Exit
     - Time
   * - ``rtl``
     - revision B's RTL
     - revision B's synthesized netlist
     - 0
     - 33 s
   * - ``patch``
     - revision B's synthesized netlist
     - patched tile, spare flops renamed
     - 0
     - 36 s
   * - ``bad/ready``
     - revision B's synthesized netlist
     - patched tile, one acceptance gate on ``QN(pin_ready)``
     - 1
     - 43 s
   * - ``bad/carry``
     - revision B's synthesized netlist
     - patched tile, field 0's first overflow gate on the ``j`` adder's carry
     - 2
     - 226 s

The checker's summary lines of these runs are kept as a log excerpt in
``tools/revb_equivalence.log``.

The bad copies are made by ``scripts/rewire_netlist.py`` from the renamed
patched netlist. The acceptance case is revision A's rule left on one of the
two gates that form ``pin_taken``, and the checker shows the difference on a
port. The carry case is a listed weakness: it does not pass, so the check
rejects the copy, but it ends with no answer instead of a difference. Its
wrong term reaches a port only through the field flop, the overflow flag and
a status read. The next section gives the attempts to reach a verdict on it
and the simulation that shows the copy wrong.

The carry copy
--------------

The carry copy was rerun in its own build folder on a copy of the present
patch and revision B's synthesis (``make gb_tile-revb-equivalence``, then
``make -o gb_tile-revb-equivalence gb_tile-revb-equivalence-bad-carry``). The
real steps gave exit 0 after 32 s and 39 s, and the
carry copy exit 2 after 240 s, with no answer, no trace and 140 registers of
the golden unknown, as before.

Each attempt below adds keys to the patch step's job and was run twice, on
the carry copy and on the real patched tile, with the same inputs as the
patch step, on 4 threads, each by hand in a folder of its own under
``build/revb/gb_tile/equivalence/try/`` (``a1`` to ``a3`` for the copy,
``real_a1`` to ``real_a3`` for the patched tile). The next run of
``make gb_tile-revb-equivalence`` clears that folder, so the keys and the
checker's summary lines are kept in ``tools/``. The unchanged patch step still proves the full claim, so each attempt
is an extra proof of the real tile and its job never replaces the
patch step's job.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Why
     - Carry copy: exit, time
     - Patched tile: exit, time
     - What the checker reported on the copy
   * - 1. Both sides from a reset of ``rst_n = 0`` for 4 cycles, the golden
       still free to power up as it likes
     - The checker's own verdict asks for the reset, since without it the
       candidate may start in a state that the golden lacks
     - 2, 582 s
     - 0, 56 s
     - The rewired gate, the AOI gate and the field 0 flop among the
       suspects. The search
       for a register relation used up its share of the budget at 579 s,
       no trace
   * - 2. The same reset, with both sides compared after it and every
       register that the reset leaves unset powering up alike in both
       (paired by name)
     - The golden can then no longer pick a power-up that masks the wrong
       term
     - 2, 596 s
     - 0, 55 s
     - The same suspects. The relation search used up its share at 593 s,
       no trace
   * - 3. As attempt 2, with the reset held for 1 cycle
     - After the full reset the buffer's read targets are clear, so an
       overflow needs two updates of one entry through the lane. A short
       reset leaves the shared power-up state to the adders, and the flag
       can reach a status read within a few cycles
     - 2, 594 s
     - 0, 53 s
     - The same suspects and ``pin_ready_last``'s clock. The relation search
       used up its share at 591 s, no trace

No attempt gave a difference. The diagnosis improved once a reset was given,
from 5,199 points that differ under pairing by name to three, and its
suspects held the rewired gate, its AOI gate and the field 0 flop, but the checker's bounded search found no trace to a port in
any of them, and 140 registers of the golden stayed unknown each time. A
larger budget was not tried, because the budget that ran out was the
relation search's share, and no relation exists for a wrong copy. The
checker's verdict on the carry copy therefore stays open, and
``make gb_tile-revb-equivalence-bad-carry`` still fails as a listed miss.

The simulator shows the copy wrong. ``make gb_tile-revb-gate-overflow``
writes the patched tile's netlist from its final layout, makes the same
carry copy of it, and runs revision B's cluster testbench with every tile
as that netlist, in four states with the platform's cell models. The run
(``make -o gb_tile-revb gb_tile-revb-gate-overflow``, out folders
``build/revb/gb_tile/gate_bench/patch`` and ``carry``) gave the results
below. The patch stage's stamp takes the make file's content, so the new
target renames it, and ``-o gb_tile-revb`` kept the copied patch, whose other
inputs are unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``+test=overflow_i``
     - ``+test=overflow_j``
   * - Patched tile
     - BENCH PASS, 814 checks, 0 errors, 6 s
     - BENCH PASS, 814 checks, 0 errors, 7 s
   * - Carry copy
     - BENCH FAIL, 814 checks, 1 error, 9 s
     - BENCH PASS, 814 checks, 0 errors, 5 s

The copy's failure is the flag check of tile 0, whose lane overflows
``fx`` through the first atom's adder::

    [4057.277 ns] ERROR tile 0 STATUS after an overflow of fx through the first atom's adder (register 10): expected e, seen c

Bit 1 of ``STATUS`` stays clear, because the first overflow gate of field 0
compares the first atom's operand sign with the second atom's carry. ``overflow_j``
passes on the copy, as it overflows the second atom's adder, whose gates are
untouched. The target passes only when both runs pass on the patched tile
and at least one fails on the copy. Its check that every run must pass was
seen to fail once, on the copy with ``overflow_i``.

Cause and fix
-------------

The previous run took revision A's synthesis stages as hints against revision B's RTL. Their register list
has no row for the new registers, and the spare flops' names match nothing,
so the run ended with exit 2 and 320 registers without a partner. The others
need none and reach no port: 151 bits that synthesis removed because nothing
reads them (low product bits such as ``u_lane.u_pair_math.radius_part_low_i[13:0]``,
as in revision A's proof) and the unused spare flops, whose data input is tied
low and whose output reaches only the scan chain, which ``scan_en = 0`` holds
off.

These attempts, each on the same netlist and RTL, did not pass:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Exit
     - Time
     - What the checker reported
   * - Revision B's stages, the register list's rows pointed at the spare flops
     - 2
     - 363 s
     - every point decided by the stages but one of ``pin_ready_last``
   * - The same, with clock gates taken as enables
     - 2
     - 306 s
     - the same point
   * - The same, with a reset of ``rst_n = 0`` for 4 cycles
     - 2
     - 895 s
     - the same point, wall budget used up
   * - The same, with one tick unseen after power-up
     - 2
     - 851 s
     - the same point, 592 points undecided
   * - RTL against the patched tile with the spare flops renamed, clock gates as enables
     - 2
     - 228 s
     - the same point
   * - Synthesized netlist against the patched tile, spare names kept
     - 2
     - 259 s
     - the spare flops have no partner
   * - Synthesized netlist against the patched tile, renamed, registers paired
     - 2
     - 23 s
     - ``pin_ready_last``'s clock differs

The last row gives the reason for the one point. The RTL clocks
``pin_ready_last`` through the input section's clock gate, and the patch
holds it in a flop on the ungated clock with a multiplexer on ``run``, so the
register can be matched only with free registers, and the RTL's stages did
not lead to it. Against the synthesized netlist, with the new flops under the
synthesized names, the checker matches it in mode replace with no further
key. A script in ``tools/`` writes the renamed copy from ``registers.txt`` and
the synthesis register list, and fails unless every kept register of that
list is in the copy.

Sign-off command's equiv check
------------------------------

``signoff run signoff/gb_tile_revb.toml --only equiv -j 4 --out
build/signoff/revb_equiv``, after ``make revb-src revb-synth`` on the same
patch, proved all it compares in 114 s:

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier run (first layout of the patch, earlier RTL patch)
     - This run
   * - registers
     - 27 of 9,576 next states undecided, 2,516 s
     - 9,576 of 9,576 proved
   * - outputs, clocks, resets, macros
     - passed
     - passed

The check failed only on its pending item, because the row
``gb_tile_revb:equiv`` covered nothing that fails. With the row removed, the
same command passed equiv, 6 of 6 items in 96 s (SIGNOFF PARTIAL, since
``--only`` leaves the other checks out). The 27
undecided bits were ``u_lane.u_pair_math.radius_term_i[26:0]``, the top bits
of the product of ``root_j`` and ``gradient``, which neither patch touches.
The check compares the synthesized netlist with the layout's netlist, whose
multiplier is revision A's. Counted over the cells in front of these
registers, the earlier synthesized netlist held 1,117 cells, revision A's
netlist 965 and the present one 986, so the earlier synthesis had built this
multiplier in another form, and two multipliers of different structure are a
hard case for a proof. The present synthesis is the same script and settings
with revision B's present RTL. None of the levers (register keeping, names,
patience) was needed, so no attempt was spent. The earlier netlist was not
rerun, because it holds the earlier RTL patch, so the cause rests on the
count and on which bits were undecided.

Not checked
-----------

The whole sign-off run of revision B, which waits for the overflow flag's
timing, was not run. The bad-input targets test the patch step alone; the
synthesis step reads no patched netlist.

The gate-level testbench ran only ``overflow_i`` and ``overflow_j``, in the
four-state simulator alone. In four states the bench does not read a
tile's ``STATUS`` before a pair has made its flag known, so the flag is not
checked clear before the evaluation there.
