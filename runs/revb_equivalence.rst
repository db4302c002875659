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
rejects the copy, but it ends with no answer instead of a difference. Its wrong term reaches a port only through
the field flop, the overflow flag and a status read, and the golden may power
up in whatever state serves, so the checker finds no trace.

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
