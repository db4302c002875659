Closure pass of revision A and the revision-B patch
===================================================

This pass rebuilt both levels of revision A with spare cells that revision B
can use, closed the cluster's static drop and its clock balance across
levels, and built revision B from revision A's final tile by a metal-only
patch. The layouts come from the files of the commit that records this run
in the README. Figures are the sign-off command's unless a row names a
project script.

Spares fit for revision B
-------------------------

Revision A's first full pass made its spare flip-flops plain ``DFFHQNx1``
cells with every input, the clock included, on the tie-low net, created
after the scan stitch. The routed netlist showed it: no spare flop was on a
clock leaf or in a chain, so revision B's two new registers had no legal
source. The spare script now creates each spare flop as a scan flop
(``SDFHx1``) on the clock port's net, with its scan enable on ``scan_en`` and
its data input tied, and splices it into the chain of its clock after the
nearest stitched flop. The tree builder then takes it as a sink of the
ungated core tree. The tile's kit follows the gate-level patch plan
(*Revision B patch plan*), with a group of XOR gates beside each entry
adder's addend sign, and the nets that the patch taps are kept by synthesis
and held through repair.

.. list-table::
   :header-rows: 1

   * - Check (``scripts/check_floorplan.py`` on the final DEF)
     - Tile
     - Cluster
   * - Spare flops on the ungated tree of ``clk`` and in a chain
     - 116 of 116
     - 129 of 129
   * - M1 wires and patches on spare and tapped nets
     - 0 of 546 nets
     - 0 of 564 nets
   * - Spare share of the cell area
     - 1.82%
     - see the cluster's figures below

The check fails on a tied spare clock and on an M1 wire in its tests
(``scripts/test_check_floorplan.py``). The old final DEF, with its tied
``DFFHQNx1`` spares, fails it as well.

Keeping the tapped nets costs synthesis slack in the pair math, which the
nets do not touch: the worst synthesis path went from -91.6 ps to -163.4 ps
with all 22 nets kept, and the layout's repair recovered it.

Tile, revision A
----------------

The first route of the rebuilt tile missed setup by 2.5 ps on one input
port path (``fill_data[22]`` to ``fill_value[22]``, an input buffer, two hold
buffers and an AND gate) in the command's ``--only slack`` run, while the
flow's own extraction gave +5.3 ps. The final stage now reads the command's
extraction of the final layout and swaps the gates of each setup path below
12 ps to their faster threshold twins, which keeps every footprint and wire
(``flow/common/eco_vt.tcl``). It swapped 40 gates, and hold at FF stayed at
+9.4 ps on the same extraction.

The recorded whole run then ended SIGNOFF PASS (28 passed, 50 min 36 s at
8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first full pass)
     - After
   * - Setup SS, TT, FF (function mode)
     - +9.6, +74.4, +105.7 ps
     - +3.6, +66.4, +96.0 ps
   * - Hold SS, TT, FF
     - +16.8, +6.5, +0.5 ps
     - +35.4, +17.4, +4.9 ps
   * - Static drop VDD, VSS
     - 0.48%
     - 0.49%, 0.60%
   * - Power on the workload
     - 47.6 mW
     - 48.7 mW
   * - Cells (size check), placed cells, SLVT
     - 52,811; 65,858; 13.7%
     - 52,153; 67,007; 14.3%
   * - Mutants caught, all and control
     - 93.3%, 85.0%
     - 93.3%, 85.0%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Clock skew at the port registers (SS), clock-pin slew
     - 37.4 ps, 27.0 ps
     - 14.7 ps, 26.5 ps

The hold margin at FF grew from +0.5 to +4.9 ps; it is on the
``fill_data[55]`` input, whose budget sets both ends of the window.

Revision B of the tile
----------------------

The patch stage (``flow/gb_tile/revb_patch.tcl``, ``make gb_tile-revb``)
reads revision A's final tile, takes for each gate of the plan the nearest
free spare of its cell, rewires the tapped nets, moves the readers of
``pin_ready`` to the new ``pin_ready_last`` and reroutes the touched nets.
The netlist difference (``scripts/netlist_diff.py``) shows no cell added,
removed or resized, and the XOR of the GDS's layers through M1 against
revision A's shows no difference on any of 18 layers (``make revb-xor``).

The first layout of the flag took 26 gates as the plan drew them: two
``AOI222xp33`` merged adders of different fields, which lie up to 90 um
apart. The revision-B whole run failed setup by 360 ps on the path from the
entry adders' carry through the flag's gates (a 252 ps ``AOI222xp33`` stage
on a 367 ps slew), hold by 55 ps on the bare port ``reg_wdata[1]`` into the
clear bit, and the freeze's M1 layer list on 81 new VIA12s. The base-layer
XOR showed the VIA12s' M1 enclosures inside their pins, so the configuration
now compares the layers through M1 by the XOR. The second layout merges each
field's two adders in an ``AOI22x1`` beside them, the four fields at their
centre, takes each reset tap from the nearest buffer of the reset tree, and
puts a spare buffer between the port and the clear bit: 29 gates for the
flag and 5 for the ready rule, each with its spare flops (2 and 1) apart.

Equivalence of the patched tile with revision B's RTL in the equivalence
checker ended undecided (exit 2): it found no partner for the three new
registers, whose spare flops keep their spare names, and left 320 registers
unpaired. The same checker proves revision A's final tile equal to its RTL
(exit 0). The sign-off command's ``rtl`` check of revision B passed, with
1,188 of 29,011 points resting on random runs.
