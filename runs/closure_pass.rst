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

The second layout's revision-B run (``--only slack,electrical,frozen``)
passed the freeze and the electrical checks and still missed setup by
227 ps: the carry arrives at 1.01 ns against a required 1.20 ns, and the
field's ``AOI22x1`` into a 14 fF wire, the ``AND4x1`` and the last two gates
take 0.42 ns. Hold on the clear bit improved from -55 to -28.5 ps. Four gate
stages across fields 90 um apart cannot fit the cycle after the carry, so a
third layout would register each field's term beside it and set the flag one
cycle later, as the plan's fallback says. That changes revision B's
specification and RTL, and with the present kit it needs an inverter per
field (34 gates), so it also needs an ``AO22`` in revision A's adder groups.
It was not built in this pass.

Cluster, revision A
-------------------

The cluster was rebuilt with the new spares, the tile's new views, a wider
grid (M7 straps every 5.4 um, M5 every 2.7 um in the top's region, six M5
straps of each net over every register file; *Cluster power grid*) and the
clock balance on the routed layout (*Clock balance on the routed cluster*).
The balance stage left the largest tile miss at 3.3 ps at SS and 1.2 ps at
FF. Global route ended with 493 tracks of overflow over the reserve, against
182 before the wider grid; detailed route ended with no violation.

The whole run (74 min 13 s at 8 threads) passed every check, and failed
only on the three rows of ``signoff/pending`` that no longer covered a
failure (the drop, the levels check and the record). The rows are removed;
the run wrote its figures into ``runs/signoff.csv``. Its rerun under the
emptied pending list was stopped unfinished, so the cluster has no SIGNOFF
PASS yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - This pass
   * - Static drop VDD, VSS (tiles' recorded power counted)
     - 3.61%, 3.73% (tiles at 0 mW)
     - 1.71%, 1.74%
   * - Setup SS, TT, FF (function mode)
     - +2.6, +153.5, +222.9 ps
     - +25.9, +160.0, +229.9 ps
   * - Hold SS, TT, FF
     - +21.2, +14.3, +6.8 ps
     - +29.1, +18.7, +9.4 ps
   * - Port skew at SS (limit 46.9 ps)
     - 60.1 ps (own level's skew)
     - 44.5 ps
   * - Power on the workload
     - 175.2 mW
     - 370.6 mW
   * - Mutants, all and control
     - 93.3%, 90.0%
     - 96.7%, 100%
   * - Coverage, lines and branches
     - 98.8%, 97.2%
     - 99.2%, 97.8%

Flat timing
-----------

``make flat-timing`` on both levels' sign-off netlists and extractions timed
every register in both modes (11,305 at the top and 9,585 in each tile),
since the shift mode now holds ``scan_en`` at the flops' scan enables and
not at the clock gates (*Flat timing in shift mode*). Function mode: setup
+16.3, +157.0, +227.8 ps and hold +29.1, +18.7, +9.4 ps at SS, TT and FF;
shift mode: setup +280.7, +465.4, +570.4 ps, hold the same. The thin margins
of the first pass (flat setup +0.9 ps at SS, tile hold +0.5 ps at FF) are
now +16.3 ps and +4.9 ps. Mean clock arrival at SS: top 540.1 ps, tiles
544.0, 542.9, 544.1 and 545.5 ps; at FF: top 324.0 ps, tiles 329.1, 326.6,
325.8 and 328.5 ps.

Not run
-------

``make signoff`` as one command; the cluster's recorded rerun; whole runs of
revision B at either level after the second layout; the cluster with
revision-B tiles beyond its GDS merge; flat timing with revision-B tiles;
the base-layer XOR of the cluster's merged revision-B GDS.
