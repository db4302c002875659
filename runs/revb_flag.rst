Revision B's overflow flag, set a cycle later
=============================================

The first patch set the overflow flag in the cycle of the add, from an
``AND4`` over the four fields' gates, and took the clear from a new flop on
``reg_wdata[1]``. Its layout missed setup at SS by 227 ps and hold at FF by
28.5 ps (*Closure pass of revision A and the revision-B patch*). The carry
into bit 31 arrives at 1.01 ns, and four gate stages and the wires between
fields up to 90 um apart did not fit behind it.

Revision B's specification now registers each field's overflow term in a
spare flop beside the field and sets the flag from those four flops one cycle
later, and the clear takes bit 0 of the written data at the address of
``EVICTIONS``, which revision A already registers (*Revision B patch plan*).
The patch is built on revision A's final tile of the closure pass, which is
unchanged. Scripts of commit ``9b17596`` for the first layout below, and of
the commit that adds this record for the second.

Commands::

    make gb_tile-revb gb_tile-revb-diff NUM_CORES=4
    signoff run signoff/gb_tile_revb.toml --only slack -j 6 --out build/signoff/revb_slack3
    make gb_tile-revb-paths REVB_PATHS_RUN=build/signoff/revb_slack3 NUM_CORES=2

Gates
-----

The netlist difference of the patched tile against revision A's final tile
(``scripts/netlist_diff.py``):

.. code-block:: text

    netlist_diff: 67010 cells before, 67010 after
    netlist_diff: 0 cells added
    netlist_diff: 0 cells removed
    netlist_diff: 0 cells resized
    netlist_diff: change ready: 5 gates (limit 30) and 1 spare flops
    netlist_diff: change overflow: 29 gates (limit 30) and 5 spare flops
    netlist_diff: 4 other cells rewired: \u_buffer.tile_ready$_DFF_P_ \u_regs.reg_rdata[1]$_DFF_P_ _063278_ _063286_
    netlist_diff: PASS

The router rerouted 101 nets with 0 violations. The four other cells are
the two registers whose data inputs move to the new logic and the two
readers of ``pin_ready`` that move to ``pin_ready_last``.

First layout: a port path 0.2 ps short
--------------------------------------

The flag's own paths met timing with tens of picoseconds to spare, but the
tile missed setup at SS by 0.2 ps on an input port:

.. code-block:: text

    Startpoint: fill_data[52] (input port clocked by clk)
    Endpoint: fill_value[52]$_DFF_P_
         1    7.3180    0.0255    0.0257    1.1041 v input211/Y (BUFx3_ASAP7_75t_SL)
         1    0.5645    0.0150    0.0494    1.1535 v hold7658/Y (BUFx4_ASAP7_75t_R)
                                           -0.0002   slack (VIOLATED)

Revision A's final tile met this path by 3.6 ps. Two things moved it. The
patch reroutes every tapped net in full, and the new route of
``u_buffer.operand_j[127]`` ran 11.5 um beside the port's net ``net211`` on
M4, which raised that net's capacitance from 6.54 to 7.32 fF and the two
stages behind it by 2.0 ps. The register that the port budgets count from,
the one nearest to the mean clock arrival, also came out 1.7 ps later
(334.2 against 335.9 ps) although the mean itself moved by 0.01 ps
(311.99 and 312.01 ps, read with the SDC's own helper in OpenSTA on both
extractions), so every port path lost about 1.7 ps.

The second layout gives every net that the patch routes twice the spacing on
M3 to M5 (a non-default rule in ``flow/gb_tile/revb_patch.tcl``), so that a
rerouted net keeps a track free beside revision A's wires.

.. list-table::
   :header-rows: 1

   * - Sign-off slack of the patched tile
     - First layout
     - Second layout
   * - Setup, function mode, SS / TT / FF (ps)
     - -0.2 / +66.0 / +96.0
     - +1.9 / +66.3 / +96.1
   * - Hold, function mode, SS / TT / FF (ps)
     - +35.4 / +17.2 / +5.0
     - +35.4 / +17.4 / +5.0
   * - Setup, shift mode, SS / TT / FF (ps)
     - +6,731.5 / not read / not read
     - +6,731.5 / +6,813.5 / +6,854.2
   * - Router violations
     - 0
     - 0
   * - Sign-off slack check
     - fail
     - every item passes (the run failed only on the stale pending row)

New registers
-------------

``make gb_tile-revb-paths`` reads the sign-off extraction of the second
layout and reports the worst path into and out of each spare flop that holds
a new register (and fails on a negative slack). Setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup into, SS (ps)
     - Hold into, FF (ps)
     - Setup out of, SS (ps)
   * - ``u_buffer.field_in_range[0]``
     - +87.6
     - +32.1
     - +540.1
   * - ``u_buffer.field_in_range[1]``
     - +95.9
     - +38.9
     - +477.7
   * - ``u_buffer.field_in_range[2]``
     - +60.6
     - +35.2
     - +468.3
   * - ``u_buffer.field_in_range[3]``
     - +81.2
     - +44.4
     - +519.9
   * - ``u_regs.overflow``
     - +468.3
     - +47.7
     - +635.3
   * - ``u_input.pin_ready_last``
     - +639.9
     - +18.3
     - +150.8
   * - ``reg_rdata[1]`` (the status read)
     - +216.6
     - +59.7
     -

The field flops' setup paths start at the augend select registers and run
through the lookup, the add and two gates; their hold paths start at the
addend sign registers. The clear's old port path is gone, and no path of
the change starts or ends at a port. The slack figures of this table come
from the project's own script on the sign-off extraction, with the kit's
Liberty, and agree within 0.2 ps with the same paths read on the Liberty
copies that the command uses.

Not done in this run: the bench, equivalence and the other checks of the
whole run, which follow in the whole run of revision B.
