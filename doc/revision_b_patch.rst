Revision B patch plan
=====================

Revision B is made from revision A's routed tile by connecting placed spare
cells in metal only. No cell is added, moved or resized, and every layer
through M1 stays as it is. This plan gives, for each of the two changes of
the plan's "Revision B" section, the gates it takes from the spare kit, the
nets of revision A that it taps, and its gate count. The limit is 30 gates
for each change.

Every register of the tile is a scan flip-flop (``SDFHx1``), which has only
an inverted output ``QN``. The plan therefore taps each register at ``QN``
and chooses gates whose inputs take the complement where that saves a gate.
``Q(x)`` below means the value of register ``x`` and ``QN(x)`` its
complement, which is the net on the register's output pin.

Spare kit
---------

The spares are placed after global placement, about 2% of the tile's cell
area, each group with its own tie-low cell on its inputs:

* General groups, spread over the core, a quarter of them beside the pin
  registers, ``lane_run``, ``tile_ready`` and the register block:
  ``SDFHx1``, ``AOI22x1``, ``OA21x2``, ``AO21x1``, ``AND4x1``, ``NOR3x1``,
  ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR3x1``, ``INVx1``, ``BUFx2``.
* One adder group beside the addend sign register of each of the eight
  entry adders: ``XOR2x1``, ``XNOR2x1``, ``AOI222xp33``, ``NAND3x1``,
  ``INVx1``.

The spare flip-flop of each general group is a scan flop whose clock pin is
a leaf of the ungated core clock tree, whose scan enable is on the
``scan_en`` tree, whose data input is tied low, and which is stitched into
the nearest scan chain. A patch that takes it keeps its clock, scan enable
and chain links and only moves its data input from the tie to the new
logic.

Nets that synthesis keeps
-------------------------

Synthesis flattens the tile and would absorb the signals below into larger
gates. The synthesis script keeps them as nets of the final netlist by name
(``flow/gb_tile/revb_taps.txt`` lists them with the register pins that the
patch taps):

* ``u_buffer.next_free[5:0]``, the free count after the cycle's
  allocations and evictions.
* ``u_buffer.g_field[f].u_add_i.carry_sign`` and ``..u_add_j.carry_sign``
  for ``f`` = 0 to 3, the carry into bit 31 of each entry adder.
* ``u_buffer.operand_i[32f+31]`` and ``u_buffer.operand_j[32f+31]``, the
  augend signs.

The addend signs are registers (``u_buffer.addend_i[32f+31]``,
``u_buffer.addend_j[32f+31]``), and so are ``u_input.run``,
``u_input.pin_ready``, ``u_buffer.tile_ready``, ``tile_rst_n`` and the
register block's ``request``, ``request_write``, ``request_addr``,
``request_data[0]`` and ``reg_rdata[1]``. The list also holds the port
``reg_wdata[1]``, which the first plan tapped and the present one leaves
alone; the list stays as revision A was built with it.
Registers keep their names through synthesis and layout.

Change 1: ready at four free entries and the new acceptance rule
----------------------------------------------------------------

``tile_ready`` is loaded with ``pass_open & ~closing & (next_free > 4)``
instead of ``> 2``. Because ``next_free > 4`` implies ``next_free > 2``,
the new data input is revision A's data input ANDed with ``next_free > 4``,
so the logic that forms ``pass_open & ~closing`` and the reset stays.

The second ready register ``pin_ready_last`` holds the returned ready one
cycle longer and loads with the pin registers. The pin registers sit behind
the section's clock gate, which is enabled by ``u_input.run``; the spare
flop is on the ungated clock, so it takes a multiplexer that holds its value
while ``run`` is low. It stores the value itself, so that its ``QN`` has the
polarity of ``QN(pin_ready)``, and every reader of ``QN(pin_ready)`` but the
next scan flop moves to ``QN(pin_ready_last)``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - Gate
     - Cell
     - Inputs
     - Output
   * - C1
     - ``OA21x2``
     - ``next_free[1]``, ``next_free[0]``; ``next_free[2]``
     - ``t = next_free[2] & (next_free[1] | next_free[0])``
   * - C2
     - ``OR3x1``
     - ``next_free[5]``, ``next_free[4]``, ``next_free[3]``
     - ``u = next_free[5:3] != 0``
   * - C3
     - ``OA21x2``
     - ``u``, ``t``; D net of ``tile_ready``
     - new D of ``tile_ready``
   * - C4
     - ``INVx1``
     - ``QN(run)``
     - ``run``
   * - C5
     - ``AOI22x1``
     - ``run``, ``QN(pin_ready)``; ``QN(run)``, ``QN(pin_ready_last)``
     - D of the spare flop ``pin_ready_last``
   * - F1
     - ``SDFHx1``
     - spare flop of a general group
     - ``QN(pin_ready_last)`` to the acceptance logic

``pin_ready_last`` has no reset, as in revision B's RTL. ``run`` resets to 1
and ``pin_ready`` to 0, so within three clocks of the reset's start (one more
when the reset starts during a stall, since ``pin_ready`` sits behind the
section's clock gate) it holds 0, well inside the specification's minimum
reset length.

Change 1 takes 5 gates and 1 spare flop. C3's output replaces the net on
``tile_ready``'s data pin; the old net keeps its other readers.

Change 2: sticky overflow flag
------------------------------

An entry add overflows when both operands have one sign and the sum the
other. With ``a`` the augend sign, ``b`` the addend sign and ``c`` the carry
into bit 31, the sum sign is ``a ^ b ^ c``, and the add overflows exactly
when ``(a ^ c) & (b ^ c)``.

The term needs no valid qualifier. The entry registers that select the
augends (``read_i``, ``read_j``) are loaded every cycle with the lookup's
hits, and with zero in a cycle in which the buffer takes no update, a stall
included. An add is therefore performed exactly once, in the cycle after its
lookup, and an adder whose entry was not hit adds to zero, which never
overflows.

The carry arrives late in the cycle, and the four fields lie up to 90 um
apart, so the flag is set in two steps. Each field's AND-OR-invert gate sits
beside its two adders and loads a spare flop next to it at the end of the
add's cycle. The flop stores the gate's output, so its ``QN`` is the field's
overflow with no inverter. In the next cycle an ``OR3`` and a ``NOR2`` join
the four ``QN`` outputs, which are registers, so the flag's path starts at a
clock edge and has the whole cycle to cross the buffer.

The clear is a ring write to ``EVICTIONS`` (address 3) with bit 0 set. The
register block already registers bit 0 of the written data for the error
bit's clear, so the change needs no flop and no new path from a port. The
status read goes through ``reg_rdata[1]``, whose data input in revision A
reads 0 for the status register; the patch ORs the flag into it for an
access at address 0.

The register block loads ``request_data`` from ``reg_wdata`` in every cycle
out of reset, whatever the access and its address, so bit 0 is the write
data of the access that ``request`` marks.

The tile's own reset ``tile_rst_n`` is a register, so the patch taps its
complement ``QN(tile_rst_n)``, the active-high reset, and uses gates that
take it as it is. Synthesis and layout drive it through a tree of buffers; the
patch stage follows that tree from the register's ``QN`` through buffers only,
so every copy has the same polarity, and gives each gate the nearest copy.

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - Gate
     - Cell
     - Inputs
     - Output
   * - O1 to O8
     - ``XOR2x1``
     - augend sign ``a``, carry ``c`` of each adder
     - ``a ^ c``
   * - O9 to O16
     - ``XNOR2x1``
     - ``QN(addend sign)``, carry ``c`` of each adder
     - ``b ^ c``
   * - O17 to O20
     - ``AOI22x1``
     - ``A1`` and ``A2`` from adder ``i``'s XOR2 and XNOR2, ``B1`` and ``B2``
       from adder ``j``'s, beside the field's two adders
     - no overflow in this field, D of the field's spare flop
   * - O21
     - ``OR3x1``
     - ``QN`` of the flops of fields 0, 1 and 2
     - overflow in field 0, 1 or 2
   * - O22
     - ``NOR2x1``
     - O21, ``QN`` of the flop of field 3
     - no overflow registered
   * - O23
     - ``NOR3x1``
     - ``QN(request)``, ``QN(request_write)``, ``QN(request_data[0])``
     - write with bit 0 set
   * - O24
     - ``NOR2x1``
     - ``QN(request_addr[1])``, ``QN(request_addr[0])``
     - ``request_addr == 3``
   * - O25
     - ``AO21x1``
     - O23, O24; ``QN(overflow)``
     - ``clear_overflow | ~overflow``
   * - O26
     - ``AOI22x1``
     - O22, O25; a copy of ``QN(tile_rst_n)`` on both ``B`` pins
     - D of the spare flop ``overflow``
   * - O27
     - ``AND2x2``
     - ``QN(request_addr[1])``, ``QN(request_addr[0])``
     - ``request_addr == 0``
   * - O28
     - ``NOR3x1``
     - ``QN(request)``, ``QN(overflow)``, a copy of ``QN(tile_rst_n)``
     - ``request & overflow``, out of reset
   * - O29
     - ``AO21x1``
     - O28, O27; D net of ``reg_rdata[1]``
     - new D of ``reg_rdata[1]``
   * - F2 to F5
     - ``SDFHx1``
     - spare flop of a general group beside each field, D from O17 to O20
     - ``field_in_range[3:0]``
   * - F6
     - ``SDFHx1``
     - spare flop of a general group, D from O26
     - ``overflow``

Change 2 takes 29 gates and 5 spare flops. O26 gives
``~((no_set & (clear_overflow | ~overflow)) | reset)``, which is
``overflow_set | (overflow & ~clear_overflow)`` out of reset, so a set wins
over a clear and the flag resets with the tile's other registers. The field
flops have no reset, as in revision B's RTL. From the reset's second cycle
the adders add to zero, so they hold 0 long before the specification's
minimum reset of 32 cycles ends. A status read in the cycle of a set or a
clear returns the value before it, as for the error bit.

Gate count
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Spare flops
     - Limit
   * - Ready at four free entries, acceptance rule
     - 5
     - 1
     - 30
   * - Sticky overflow flag
     - 29
     - 5
     - 30

The limit counts gates; the spare flops are the changes' new registers and
are listed apart, because the requirements take new flops from the spares on
clock leaves and in scan chains, apart from the gate limit. Counted
as cells with their flops, the changes take 6 and 34. The counting rule is
to be confirmed with the register map, which awaits the customer's approval. The first plan set the flag in the add's own cycle, from an
``AND4`` over the four fields' gates, and took the clear from a new flop on
``reg_wdata[1]``. Its layout missed setup at SS by 227 ps, because four gate
stages and the wires between fields ran after a carry that arrives at
1.01 ns, and hold by 28.5 ps on the new flop's port path (*Closure pass of
revision A and the revision-B patch*). The plan above registers each field
beside its adders, which takes the gates and wires across the buffer out of
the add's cycle, and clears through a written bit that revision A already
registers, which removes the clear flop, its port buffer and the port's hold
path. It needs four more spare flops and no cell that revision A's kit
lacks, so revision A's layout stays as it is.

Decision on the kit
-------------------

The flag's set moved a cycle later before revision A was released, so the
kit could still have changed. It did not need to. Counted on paper, the
registered set needs per field one ``AOI22x1`` and one spare flop near it,
and for the merge an ``OR3x1`` and a ``NOR2x1``, all of which the general
groups hold; the clear at ``EVICTIONS`` needs a ``NOR3x1``, a ``NOR2x1`` and
an ``AO21x1``, and no flop. The change takes 29 gates, within the limit
with one gate to spare. Every spare of a general group that the patch stage
chose lies within 10.7 um of the signals it reads, and every gate of an adder
group within 18.3 um. On the patched layout the field flops
meet setup at SS by 60.6 ps or more and hold at FF by 32.1 ps or more, and
the whole tile meets setup by 1.9 ps at SS and hold by 5.0 ps at FF
(*Revision B's overflow flag, set a cycle later*). Revision A's layout, its
spares and its sign-off therefore stand as they are.

Routing layers
--------------

Every connection that the patch changes, the ties on the spares' inputs and
the tapped nets, lies on M2 and above. The router's lowest layer is M2, and
the routed tile is checked for M1 wires and patches on these nets
(``scripts/check_floorplan.py --routed``), so that the patch can be routed
without a change below M2.

The patch reroutes each net that it touches in full, the tapped nets of
revision A included. Those wires take twice the usual spacing on M3 to M5,
so that a rerouted net does not run on the track next to one of revision A's
wires and slow it: without the rule, one tapped net ran 11.5 um beside an
input port's net and took 2 ps from its path (*Revision B's overflow flag,
set a cycle later*).
