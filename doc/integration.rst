Chip integration
================

``gb_cluster`` is one of the 32 generalized-Born solvation clusters of the
accelerator, a hardened strip that computes the implicit-solvent energy,
forces and Born radii of up to 1,024 atoms from a neighbor list. It holds
four copies of the hardened pair-pipeline tile ``gb_tile`` and runs at
1.067 GHz in ASAP7.

Formats, registers and protocols are in the specification and the
interface description. Unless the text names another run, the figures below
come from release 1.1's run (run record *Release 1.1*): ``make release``
from a clean checkout of commit ``7db5583``, in which the sign-off command's
whole runs of ``gb_tile`` and ``gb_cluster`` in revisions A and B, and of
``gb_cluster`` in revision C, ended SIGNOFF PASS under the release bars.
Revisions A and B are release 1.0's layouts, rebuilt bit for bit. Their main
figures lie within the record check's bounds of ``runs/signoff.csv``, and
the timing, drop and power figures below are equal to the recorded ones.
Release 2.0's run (run record *Release 2.0*, commit ``d15945d``) rebuilt
those layouts equal to release 1.1's and signed off revision D, whose
figures are in the section Revision D below. Revision A's tile is the tile
after its ready mend, a metal change of three spare cells, and ``gb_tile``
and ``gb_cluster`` passed the sign-off command on it in the recorded run of
commit ``74f5883`` (run record *Revision A's ready mend*). Where a figure of
revision A changed with the mend, the table gives the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile``
     - ``gb_cluster``
   * - Setup, function mode, SS, TT, FF
     - +3.6, +66.4, +96.0 ps
     - +25.9, +160.0, +229.9 ps
   * - Hold, SS, TT, FF
     - +35.4, +17.4, +4.9 ps
     - +29.1, +18.7, +9.4 ps
   * - Static drop, VDD and VSS
     - 0.49%, 0.60%
     - 1.71%, 1.74%
   * - Power on the workload at TT
     - 48.78 mW
     - 370.9 mW, the four tiles included
   * - Placed cells, cell area
     - 67,007, 9,703.9 um2
     - 74,882, 10,223.2 um2

On the benchmark workload the cluster's testbench gives 31,405 cycles for an
evaluation and 0.8838 pairs per cycle in both runs, against the limits of
36,000 cycles and 0.8 pairs per cycle.

Deliverables
------------

``make handoff`` writes the views of both levels and every revision into
``build/handoff/LEVEL/REVISION/`` (``revA``, ``revB`` and ``revD`` of both
levels, and ``revC`` of the cluster) from their final routed layouts, and it
never rebuilds a layout. The views of every revision in release 2.0 were
written in its release run's build, from the same layouts that its sign-off
runs read, and every manifest names commit ``d15945d``; those of revisions
A, B and C came out as in release 1.1. Revision A's views now come from the
tile after its ready mend. They were written and checked at commit
``74f5883`` (run record *Revision A's ready mend*): within 0.63 ps of the
mended tile's layout and 1.60 ps of the cluster's, with the tile's LEF byte
for byte the one before the mend. Revision B's tile is made
from revision A's routed tile in metal only (``make gb_tile-revb``), and
revision B's cluster is revision A's layout with the patched tile merged
into its GDS (``make gb_cluster-revb``). Revision C's cluster is revision
A's layout with its scan chains restitched in metal and revision B's tile
merged in (``make gb_cluster-revc``). Revision D's layouts come from
``make gb_tile-revd-vt`` and ``make gb_cluster-revd-skew``. Build all four
before the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - ``gb_tile``
     - ``gb_cluster``
   * - GDS
     - ``gb_tile.gds``
     - ``gb_cluster.gds``, with the tiles' GDS of the same revision merged in
   * - LEF
     - ``gb_tile.lef``
     - ``gb_cluster.lef``
   * - Liberty, SS, TT and FF
     - ``gb_tile_SS.lib``, ``gb_tile_TT.lib``, ``gb_tile_FF.lib``
     - ``gb_cluster_SS.lib``, ``gb_cluster_TT.lib``, ``gb_cluster_FF.lib``
   * - Netlist
     - ``gb_tile.v``
     - ``gb_cluster.v``, with the tiles as blocks
   * - SPEF, SS, TT and FF
     - ``gb_tile_SS.spef``, ``gb_tile_TT.spef``, ``gb_tile_FF.spef``
     - ``gb_cluster_SS.spef``, ``gb_cluster_TT.spef``, ``gb_cluster_FF.spef``
   * - SDC, function and scan shift modes
     - ``gb_tile.func.sdc``, ``gb_tile.shift.sdc``
     - ``gb_cluster.func.sdc``, ``gb_cluster.shift.sdc``
   * - Manifest
     - ``manifest.txt``
     - ``manifest.txt``

Each manifest lists every file of its folder with its SHA-256 checksum, the
commit and the make target that wrote it. The SPEF files come from the
router's final extraction. The kit has one set of extraction rules, so the
three corners' SPEF files of a level are equal, and the manifest says so.
The cluster's netlist, SPEF and SDC are the same in both revisions, since
its own layout is frozen. The SDC files source the sign-off command's helper
for the registers' mean clock arrival, so read them where that helper is
installed.

Each Liberty view is written in a session with its corner alone, from the
final layout with the router's extraction, with every clock propagated and
``scan_en`` left free, so that one view holds the arcs of both modes. The
constraints are read from a copy without ``set_driving_cell``, because a
driver would count into every arc. The cluster's views read the tile's views
of the same revision, so revision B's cluster views carry the patched
tile's timing. The LEF is written at SS, with every routing layer that the
level uses obstructed over the whole die, M1 to M5 for the tile and M1 to
M7 for the cluster. The cluster's M7 supply pins reach 9 nm, and its
obstructions 23 nm, past its south and north edges, as its straps do in the
layout, so allow for that where you abut clusters.

Read the views as follows, because this is how they match their layouts:

* Apply your derates to the views as to your own cells. A view's setup and
  hold constraints already hold the level's derates (5% early and late, and
  10% on the macros), and its clock-to-output arcs take the derates of the
  design that reads it.
* Time the inputs from a driver of your own. A view's arcs are indexed by
  the input transition, and the comparisons below were made at an ideal
  one.
* The asynchronous resets have bounds instead of budgets (see *Clocks and
  port budgets* below). In a view they appear as setup and hold arcs against
  their clock, with the clock latency counted. A bound that ignores the
  clock latency can't be carried by a view, so it stays a property of the
  level's own sign-off.

``make handoff-check`` compares every Liberty view with the port timing of
its own layout and every LEF with its DEF. In the release run's build (run
record *Release 1.1*), as in the run record *Hand-off views of both levels
and revisions*, every view of every revision came within 1.60 ps of its
layout at SS, 0.89 ps at TT and 0.70 ps at FF, the tile's within 0.63 ps,
and every LEF matched its DEF pin for pin.

.. list-table::
   :header-rows: 1

   * - Revision B view
     - Target
     - State
   * - Tile GDS and DEF, patched from spares
     - ``make gb_tile-revb``
     - Copied by ``make handoff``
   * - Tile LEF and Liberty, SS, TT and FF
     - ``make handoff``
     - Written from the patched tile; ``make gb_tile-revb-abstract`` writes
       the copy that the cluster's revision-B sign-off reads
   * - Cluster GDS with revision B's tiles
     - ``make gb_cluster-revb``
     - Copied by ``make handoff``
   * - Cluster LEF and Liberty, SS, TT and FF
     - ``make handoff``
     - Written from revision A's layout with revision B's tile views
   * - Cluster netlist, SPEF and SDC
     - none
     - Revision A's, unchanged, since the cluster's own layout is frozen
   * - Timing of the patched tile
     - the tile's revision-B whole sign-off run
     - SIGNOFF PASS in the release run: setup +1.9 / +66.3 / +96.1 ps and
       hold +35.4 / +17.4 / +5.0 ps at SS / TT / FF, drop 0.49% VDD and
       0.60% VSS, 48.0 mW (*Release 1.1*)
   * - Sign-off of the cluster with revision-B tiles
     - the cluster's revision-B whole sign-off run
     - SIGNOFF PASS in the release run: the same slack as revision A's
       cluster, drop 1.70% VDD and 1.73% VSS with each tile at its run's
       48.02 mW, 366.9 mW (*Release 1.1*)

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Routing layers
     - Supply pins
   * - ``gb_cluster``
     - 865.08 x 144.18, core the whole die
     - M1 rails, M2 to M7 signals, and only M6 and M7 over the tiles
     - 160 M7 straps of each net, 0.544 um wide at a 5.4 um pitch (VDD at
       x = 3.404 um plus multiples of 5.4 um, VSS at x = 2.700 um plus the
       same)
   * - ``gb_tile``
     - 147.366 x 138.78, core 145.206 x 136.62 at (1.08, 1.08)
     - M1 rails, M2 to M5 signals
     - 27 M5 straps of each net, 0.12 um wide at a 5.4 um pitch (VDD at
       x = 1.572 um, VSS at x = 1.380 um, plus multiples of 5.4 um)

The layers and straps are those of the hand-off LEF of revision A. Its
obstructions cover every layer that the level uses over the whole die, and
the routing check of each release run found no net above the level's top
layer (M5 in the tile, M7 in the cluster). Nothing of the cluster lies above
M7, so you can route and place your straps over it from M8 up. The cluster's
LEF also has short VDD and VSS pin shapes on M1, M2 and M6 at its west and
east edges, where its rails and M6 straps end.

The tiles stand west to east with their lower left corners at x = 1.104,
153.888, 563.874 and 716.658 um and y = 2.736 um in the cluster's final DEF.
The floorplan guide plans them at 1.08, 153.85, 563.87 and 716.63 um and
2.7 um from the south edge, and the figures here are the DEF's. Tiles 2 and
3 are mirrored about the vertical axis, so that the interface edge of every
tile faces the top's region in the middle (306.61 to 558.47 um).

Pins
----

The pins are placed by the layout inside the regions that the floorplan
generator gives each interface. A rebuild of a level can move a pin within
its region, so take the positions from the views of the build that you
integrate. The spans below are read from revision A's hand-off LEF of each
level, whose pins equal those of the final DEF that the recorded sign-off
run read. Revision B keeps every pin. x is measured from the die's west edge
and y from its south edge.

.. list-table:: ``gb_cluster``
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - Pair list, lane ``k`` above tile ``k``
     - ``pair_data[24k+23:24k]``
     - north
     - M7
     - x 58.4 to 136.4, 211.1 to 288.5, 576.3 to 654.0, 728.7 to 806.7
   * - Pair handshake
     - ``pair_valid``, ``pair_ready``
     - north
     - M7
     - x 431.5 to 431.6
   * - Atom stream
     - ``atom_in_*``
     - south
     - M7
     - x 394.2 to 428.4
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M7
     - x 430.5 to 432.3
   * - Result stream
     - ``result_out_*``
     - south
     - M7
     - x 436.6 to 474.1
   * - Scan inputs of the tile chains
     - ``scan_in[7:0]``
     - south
     - M7
     - x 58.4 to 136.6, under ``u_tile0``
   * - Scan outputs of the tile chains
     - ``scan_out[7:0]``
     - south
     - M7
     - x 723.8 to 806.7, under ``u_tile3``
   * - Scan enable and the top's chains
     - ``scan_en``, ``scan_in[9:8]``, ``scan_out[9:8]``
     - south
     - M7
     - x 306.7 to 393.2
   * - Ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - west
     - M6
     - y 60.3 to 60.4
   * - Ring in
     - ``ring_in_valid``, ``ring_in_data[7:0]``
     - west
     - M6
     - y 81.0 to 82.1
   * - Ring out
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - east
     - M6
     - y 81.0 to 82.1

For reference, the tile as drawn (R0), from its hand-off LEF of revision A:

.. list-table:: ``gb_tile``
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - Lane word
     - ``pair_word[23:0]``
     - north
     - M5
     - x 57.2 to 126.5
   * - Pair handshake
     - ``pair_valid``, ``pair_ready``, ``pair_tile_ready``
     - north
     - M5
     - x 135.4 to 135.6
   * - Clock and reset
     - ``clk``, ``rst_n``
     - east
     - M4
     - y 72.2 to 72.3
   * - Fill, eviction, sequencer and register ports, tile number
     - ``fill_*``, ``evict_*``, ``ctrl_*``, ``reg_*``, ``tile_id``
     - east
     - M4
     - y 2.0 to 136.7
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x 57.2 to 140.2

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift mode
     - Uncertainty, setup and hold
   * - ``clk``
     - 0.937 ns (1.067 GHz)
     - 10 ns
     - 28 ps and 8 ps
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - 28 ps and 8 ps

A port budget is the part of the cycle that lies outside the cluster. It
counts from the mean clock arrival at the cluster's registers, not from the
clock pin. For an input it is the latest arrival that you may deliver, and
for an output the time that you need after the pin. Every minimum is 0.
Each input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output
with a 5 fF load. The budgets are those of ``constraints/gb_cluster.func.sdc``
and the cluster's sign-off limits.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``pair_valid``, ``pair_data``; ``pair_ready``
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``atom_in_*``; ``atom_in_tready``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``result_out_tready``; ``result_out_*``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``scan_in[8:0]``; ``scan_out[8:0]``
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``scan_in[9]``; ``scan_out[9]``
     - ``ring_clk``
     - 1,500 ps
     - 1,500 ps
   * - ``ring_in_*``; ``ring_out_*``
     - ``ring_clk``
     - 2,500 ps
     - 2,500 ps
   * - ``scan_en``
     - ``clk``
     - none, the whole cycle is inside; hold it at 0 in function mode
     -
   * - Every port, scan shift mode
     - 10 ns clocks
     - 3,000 ps
     - 3,000 ps

The resets are asynchronous and have bounds instead of budgets: 937 ps from
``rst_n`` and ``ring_rst_n`` to any register, 1,317 ps from ``rst_n`` to
``pair_ready``, 1,357 ps from ``rst_n`` to ``atom_in_tready`` and
``result_out_tvalid``, and 5,000 ps from ``ring_rst_n`` to
``ring_out_valid``. In scan shift mode the bounds to the outputs are
3,937 ps from ``rst_n`` and 10,000 ps from ``ring_rst_n``. Hold is not
checked on either reset.

A budget counts from the mean arrival, so a port register that is clocked
earlier or later than the mean takes the difference from the cluster's side
of the cycle. The sign-off limit on that spread is 46.85 ps for ``clk``
(5% of its period) and 250 ps for ``ring_clk``. The release runs give:

.. list-table::
   :header-rows: 1

   * - Port registers, largest distance from the mean
     - SS
     - TT
     - FF
   * - ``gb_cluster``, 772 registers on ``clk``
     - 44.5 ps
     - 41.1 ps
     - 38.9 ps
   * - ``gb_cluster``, 58 registers on ``ring_clk``
     - 5.6 ps
     - 3.7 ps
     - 2.6 ps
   * - ``gb_tile``, 401 registers on ``clk``
     - 14.7 ps
     - 12.2 ps
     - 10.8 ps

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the budgets count from the cluster's registers, your clock must
reach the cluster's clock pin earlier than your own registers by the
cluster's insertion delay below, or your timing must give the pin that
latency. These are the mean arrivals from the pin at the flip-flops, in
flat timing of both levels' sign-off netlists and extractions
(``make flat-timing``, summaries in ``runs/flat_timing/``, run record
*Closure pass of revision A and the revision-B patch*, repeated with equal
figures in the release run) and, for
``ring_clk``, in the cluster's release run. The cluster's release run
gives the same mean for the top's ``clk`` registers (540.1, 401.6 and
324.0 ps).

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - Top, ``clk``, mean (spread)
     - 540.1 ps (55.9)
     - 401.6 ps (54.4)
     - 324.0 ps (53.4)
   * - Tiles 0 to 3, ``clk``, mean
     - 544.0, 542.9, 544.1, 545.5 ps
     - 407.8, 404.4, 404.6, 407.3 ps
     - 329.1, 326.6, 325.8, 328.5 ps
   * - All registers, ``clk``, earliest and latest
     - 524.9 and 585.2 ps
     - 391.3 and 445.7 ps
     - 313.6 and 367.0 ps
   * - Top, ``ring_clk``, mean
     - 285.0 ps
     - 221.2 ps
     - 184.9 ps
   * - ``gb_tile`` alone, from its own clock pin (the tile's release run)
     - 312.0 ps
     - 234.2 ps
     - 190.1 ps

The clock balance aims each tile's registers at the mean of the top's at SS
and FF within 5 ps, measured with the tile views' latency. On the routed
layout it left the largest miss at 3.3 ps at SS and 1.2 ps at FF (*Closure
pass of revision A and the revision-B patch*). Flat timing puts the tiles
1.8 to 5.4 ps after the top's registers, which is above 5 ps for
``u_tile3`` at SS (5.4 ps) and ``u_tile0`` at FF (5.1 ps), because the
views' latency is a few picoseconds shorter than flat timing finds (*Cluster
clock balance on the routed layout*). TT is not balanced, and there the
tiles come 2.8 to 6.2 ps late.

The same flat timing, with 11,305 registers of the top and 9,585 of each
tile timed in both modes and TNS 0 everywhere, gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, SS, TT, FF
     - Hold WNS, SS, TT, FF
   * - Function
     - +16.3, +157.0, +227.8 ps
     - +29.1, +18.7, +9.4 ps
   * - Scan shift
     - +280.7, +465.4, +570.4 ps
     - +29.1, +18.7, +9.4 ps

Flat timing with revision B's tiles gives the same figures, and with
revision C's top setup +15.9, +156.8 and +227.6 ps in the function mode and
+280.6, +465.3 and +570.4 ps in the scan shift mode, with the same hold, in
the release run (*Release 1.1*).

Power feed and static drop
--------------------------

The static drop of the cluster was computed with the supplies fed from the
chip's grid above it. That grid is taken as horizontal straps of both rails
every 50 um, in three rows centred on the strip at y = 22.09, 72.09 and
122.09 um. Each of these straps is joined by vias to every M7 strap of its
net that it crosses. With 160 M7 straps of each net this gives 480 feed
points for each rail, and the cluster's release run reads them all.
``scripts/power_sources.py`` writes these points into the cluster's sign-off
configuration from the final DEF. Each feed point is taken at the nominal
supply, so the drop of your grid down to these points is not part of the
cluster's share.

You must therefore provide, over the whole strip, straps of VDD and VSS
above M7 at these three rows or more densely, each with vias down to every
M7 strap of its own net that it crosses. Fewer feed points raise the drop.
In the first full pass, on the earlier grid, the cluster's region dropped
12.2% when fed at 34 single points for each rail.

The limits are shares of the 0.7 V supply at which the drop check runs.
The tile's drop is computed with ideal supplies on its 27 M5 straps of each
net, and the cluster's with each tile drawing the 48.72 mW of the tile's
release run. A tile's current flows through the cluster's grid first, so
the two levels' drops add on every rail.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``gb_tile``
     - 1% (7.0 mV)
     - 0.49% (3.41 mV)
     - 0.60% (4.21 mV)
     - The tile's release run
   * - ``gb_cluster``, its own grid
     - 2% (14.0 mV)
     - 1.71% (11.9 mV), at a register file of ``g_bank[1]``
     - 1.74% (12.1 mV), at a register file of ``g_bank[2]``
     - The cluster's release run
   * - Sum of the two worst points
     - 3% (21.0 mV)
     - 2.19% (15.3 mV)
     - 2.34% (16.4 mV)
     - Both runs

The sum adds the worst points of the two levels, which lie in different
places, so it is an upper bound. At the tiles' own pins the cluster's drop
is at most 6.78 mV on VDD and 11.99 mV on VSS (the drop check's voltage
tables of the cluster's release run), which with the tile's own drop gives
1.46% on VDD and 2.31% on VSS.

On the workload, the cluster's release run gives 370.6 mW at TT, of which
194.9 mW are the four tiles at the 48.72 mW of the tile's release run.
In revision B the tile's release run gives 48.0 mW and a drop of 0.49% on
VDD and 0.60% on VSS, and the cluster's, with each tile at 48.02 mW,
366.9 mW and 1.70% and 1.73%. The sums of the worst points are 2.19% and
2.33%.

Resets
------

Both resets are active low. You may assert them at any time and release them
at any time, since the cluster asserts them asynchronously and releases them
through two-stage synchronizers of its own. Each tile registers the top's
synchronized core reset once more.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles
     - ``atom_in_tready`` rises right after the second rising edge of
       ``clk``. ``pair_ready`` stays low until the next pass opens.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring node takes bytes from the third rising edge of
       ``ring_clk`` and drops any byte sampled earlier.

While ``rst_n`` is low, ``pair_ready``, ``atom_in_tready`` and
``result_out_tvalid`` are held low from the assertion on, data in flight is
lost and every ring access gets an error response. The contents of the
memories, and so the tables, are kept. While ``ring_rst_n`` is low,
``ring_out_valid`` is low and bytes on ``ring_in`` are dropped, and the core
runs on. Hold both resets inactive during scan shift. In revision B a core
reset also clears every tile's overflow flag, and an overflowing add in the
last cycle before the tile's registers enter the reset, or during it, is
lost.

Register ring
-------------

The ring enters on the west edge and leaves on the east edge, so that you
join the ``ring_out`` pins of one cluster to the ``ring_in`` pins of its
eastern neighbor. Bytes move on ``ring_clk`` in packets of six, one byte
in each cycle in which ``valid`` is high, and a node forwards each byte one
``ring_clk`` cycle after it arrives. The ring controller must keep at most
one packet on the ring and send the next only after the last response has
come back. The budgets of 2,500 ps on each side leave half of the ring
period to each neighbor, so the wire between two clusters and the
difference between their ``ring_clk`` arrivals must fit in them.

The neighbor-list builder
-------------------------

The pair list carries one word per lane in every beat. The builder that
drives it must keep these rules, which the tiles check and count as protocol
errors where they can.

.. list-table::
   :header-rows: 1

   * - Rule
     - Revision A
     - Revision B
   * - A beat is taken when
     - ``pair_valid`` and ``pair_ready`` are high in the same cycle
     - ``pair_valid`` is high and ``pair_ready`` was high in the cycle
       before. The builder registers its valid once more, shows a beat one
       cycle after it has seen ``pair_ready`` high, and counts it as sent.
   * - Empty beats after the end-of-pass beat
     - one
     - two
   * - Empty slot after a word with ``new_i``
     - the lane's next slot
     - the same

The end-of-pass flag ``eop`` is set in all four lanes of the last beat of a
pass. In revision B the builder may leave ``pair_valid`` high on a beat
that is not taken, but such a beat must not carry ``eop``. A beat offered
in the cycle in which the core reset is asserted, with ``pair_ready`` high
in the cycle before, counts as sent in revision B and is lost with the pass.
A cycle in which the builder sends nothing, because ``pair_ready`` was low,
serves as the empty slot after a new-``i`` word. Revision A's tile as laid
out before its ready mend keeps this rule only when another tile lowered
``pair_ready``, so use the mended tile. It holds ``pair_tile_ready`` low
for one cycle after a stall in which its pins held a taken new-``i`` word,
and raises it with the lane after any other stall. The first valid word of
each pass must have ``new_i`` set, and a word must never carry
equal ``slot_i`` and ``slot_j``. Lane ``k`` carries only pairs of atoms in
region ``k``, and no pair may join two regions.

Within a group of one atom ``i``, the builder must send the second atoms in
ascending slot order, as a cell-list builder produces them. The results do
not depend on the order, but the throughput does. On the benchmark the
cluster's testbench measures 0.8838 pairs per cycle in revision A and 0.8097
in revisions B, C and D, and in random order revision B runs at 0.7282 in
the cycle model, below the requirement of 0.8. The rate also depends on the
draw. Over 3,000 legal draws of the benchmark's generator (seeds 1 to
1,000) and of a cell-list builder (cell lists 1 to 2,000; run record *Pair
rate over workload draws*), revisions B, C and D run at 0.7706 to 0.8262
pairs per cycle in the cycle model and miss 0.8 on 1,708 draws, with every
evaluation within 36,000 cycles (at most 35,446). Revision A runs at 0.7554
to 0.9045 in the RTL and misses 0.8 on 13 cell lists, and on cell list 645
an evaluation takes 36,145 cycles, above the limit of 36,000. These ranges
are those of the named draws alone; other legal neighbor lists can fall
outside them.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - ``clk`` 0.937 ns, ``ring_clk`` 5 ns
     - as needed
   * - ``shift``
     - 1, which also opens every clock gate
     - both 10 ns
     - held inactive

.. list-table::
   :header-rows: 1

   * - Chain
     - Input and output
     - Clock
     - Flip-flops
   * - 0 to 7, through ``u_tile0`` to ``u_tile3`` in turn
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 4,812, 4,780, 4,784, 4,784, 4,772, 4,780, 4,836 and 4,780
   * - 8, the top's ``clk`` registers
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 11,214
   * - 9, the top's ``ring_clk`` registers
     - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - 66

The lengths are those that the scan shift simulation traced in the final
netlists of the release run, spare flip-flops included (116 in each tile and
129 in the top). Each tile's eight chains hold 1,203, 1,195, 1,196, 1,196,
1,193, 1,195, 1,209 and 1,195 flip-flops, and revision B's tile has the same
chains. The simulation shifted two patterns through every chain of both
levels with 0 bits wrong. Every scan flop has only an inverted output, and
at the cluster's ports every chain of revisions A and B returns the pattern as it
went in (revision C below inverts six chains).
Chain 8 sets the shift length, 112.1 us at 10 ns. The chains are stitched
in the layout, so the RTL drives ``scan_out`` with 0 and only the netlists
of the hand-off shift. The four reset synchronizer
stages of the top are on no chain. A capture simulation on the final
netlists of every revision compares every flip-flop with the synthesized
netlist (Scan and reset test scripts, section Scan capture check). The
hand-off holds no test patterns.

Revision B
----------

Revision B changes the tile in metal only, from spare cells placed in
revision A. No cell is added, moved or resized, nothing changes on M1, and
the tile keeps its outline, pins, placement and clock tree. The cluster
keeps its whole layout and takes the patched tile's GDS. At the pins and
registers you see these changes. Revision B's register map awaits the
customer's approval, so the two register rows below may still change.

.. list-table::
   :header-rows: 1

   * - Change
     - Revision A
     - Revision B
   * - Free entries at or below which a tile lowers its ready
     - 2
     - 4
   * - Acceptance rule and empty beats after an end of pass
     - as in the builder's table
     - as in the builder's table
   * - Tile ``STATUS`` bit 1 (tile register 0, ring address
       0x10 + 4t)
     - reserved, reads 0
     - sticky overflow flag of the combining buffer's adders, read only.
       For an add in cycle ``t`` it reads 1 from cycle ``t + 2``. A core
       reset clears it, and a set wins over a clear in the same cycle.
       Awaiting the customer's approval.
   * - Tile ``EVICTIONS`` write (tile register 3, ring address
       0x13 + 4t)
     - ignored
     - a write with bit 0 set clears the overflow flag. The counter keeps
       its value. Awaiting the customer's approval.

A builder that follows revision A's rule fails on revision B's tiles, so
the builder must match the revision of the tiles. In a probe of the
cluster's RTL with a revision-B builder, the benchmark ran at 0.8097 pairs
per cycle in 33,911 cycles (run record *Revision B RTL: lint, simulation
and synthesis*). In four-state RTL simulation, ``STATUS`` bit 1 reads X
after a reset until it is cleared by a write to ``EVICTIONS`` with bit 0
set, made once the lane has carried a pair and two more cycles have passed,
as the specification explains in section Revision B's RTL.

The patch follows *Revision B patch plan* and is recorded in *Revision B's
overflow flag, set a cycle later*:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Gates and spare flops, ready rule and acceptance
     - 5 and 1 (limit 30 gates)
     - Netlist difference of the patched tile
   * - Gates and spare flops, overflow flag
     - 29 and 5 (limit 30 gates)
     - Netlist difference of the patched tile
   * - Cells added, removed, resized
     - 0, 0, 0 of 67,010 cells, 101 nets rerouted with 0 violations
     - Netlist difference and patch stage
   * - Setup, function mode, SS, TT, FF
     - +1.9, +66.3, +96.1 ps
     - The sign-off command's slack check on the second layout
   * - Hold, SS, TT, FF
     - +35.4, +17.4, +5.0 ps
     - The same
   * - Setup of the new field flops at SS, hold at FF
     - +60.6 ps and +32.1 ps or more
     - ``make gb_tile-revb-paths`` on the same extraction
   * - Equivalence with revision B's RTL
     - proved in two steps (exit 0, 33 s and 36 s). The sign-off command's
       equiv check proves 9,576 of 9,576 next states
     - *Equivalence of revision B's tile*
   * - Base-layer XOR through M1 and V0 against revision A
     - no difference on 18 layers of the tile
     - *Closure pass of revision A and the revision-B patch*, on an earlier
       layout of the patch

Revision B's whole sign-off runs of the tile and of the cluster ended
SIGNOFF PASS in the release run, and so did flat timing with revision-B
tiles and the base-layer XOR of the patch (0 differences on 18 layers of the
tile and 19 of the cluster). One bad input of the equivalence proof (an
overflow gate on the wrong carry) ends with no answer instead of a
difference, which stays a listed miss. Revision B's gate-level testbench
runs show that copy wrong (run record *Equivalence of revision B's tile*).

Revision C
----------

Revision C changes the cluster's scan chains in metal only, from the top's
placed spare buffers, and takes revision B's tiles unchanged. The cluster
keeps revision B's function, its ports and pins, its outline, placement and
clock tree, and every layer through M1 of revision A. What changes for you
is the test access.

.. list-table::
   :header-rows: 1

   * - Chain
     - Revisions A and B
     - Revision C
     - Output in revision C
   * - 0 to 3
     - 4,812, 4,780, 4,784, 4,784
     - 5,479, 5,525, 5,553, 5,457
     - inverted
   * - 4, 5
     - 4,772, 4,780
     - 5,462, 5,516
     - as it entered
   * - 6, 7
     - 4,836, 4,780
     - 5,459, 5,555
     - inverted
   * - 8
     - 11,214
     - 5,536
     - as it entered
   * - 9 (``ring_clk``)
     - 66
     - 66
     - as it entered
   * - Shift length at 10 ns
     - 11,214 cycles, 112.1 us
     - 5,555 cycles, 55.6 us
     -

In revision C each chain ``k`` from 0 to 7 passes, after ``u_tile1`` and
ahead of ``u_tile2``, a segment of the top's ``clk`` flip-flops, and chain 8
holds the rest of them. The lengths are those that the scan shift
simulation traced in revision C's final netlists, 0 bits wrong. Six chains
hold an odd number of flip-flops, and since every scan flip-flop has only an
inverted output, they return the complement of what entered. The patch
plan's file ``flow/gb_cluster/revc_plan.txt`` names every segment's first and
last flip-flop, and the traced order of every chain is checked link by link
against it (``make gb_cluster-revc-chains``).

The restitch follows *Revision C patch plan* and is recorded in *Revision C:
the cluster's scan chains restitched in metal*. The figures below are those
of the release run (*Release 1.1*), equal to that record's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cells added, removed, resized
     - 0, 0, 0 of 74,907 cells; 31 connections changed on 24 cells, 7 of
       129 spare buffers used, 31 nets routed again with 0 violations
     - Netlist difference and patch stage of the release run
   * - Layers through M1 against revision A
     - 0 differences on 19 layers
     - Base-layer XOR of the merged GDS in the release run
   * - Setup, function mode, SS, TT, FF
     - +26.0, +159.8, +229.8 ps
     - Sign-off run of ``gb_cluster_revc`` in the release run, SIGNOFF PASS
   * - Hold, both modes, SS, TT, FF
     - +29.1, +18.7, +9.4 ps
     - The same
   * - Static drop, power
     - 1.70% VDD, 1.73% VSS; 366.9 mW
     - The same
   * - Worst join, setup and hold
     - +168.9 ps (function mode, SS), +70.3 ps (FF)
     - Flat timing of revision C in the release run
   * - Flat timing, function and shift mode
     - setup +15.9 and +280.6 ps at SS, hold +9.4 ps at FF, every
       register timed
     - The same
   * - Equivalence of the top with revision A's
     - proved register by register (exit 0); a copy with one input moved
       fails (exit 1)
     - ``make gb_cluster-revc-equivalence gb_cluster-revc-equivalence-bad``
       in the release run
   * - Views against the layout
     - 1.60, 0.89 and 0.70 ps at SS, TT and FF; LEF equal to DEF
     - ``make handoff-check`` in the release run's build

When you integrate revision C:

* Generate the tester program from revision C's netlist and chains, not
  from revision A's or B's. The chains' order, lengths and polarity differ,
  and a pattern of revision A loads the wrong flip-flops.
* Take revision C's cluster views (``build/handoff/gb_cluster/revC/``),
  whose netlist and SPEF carry the new scan links. Its tile views are
  revision B's.
* Change ``scan_en`` with both clocks low, at least one shift period ahead
  of the next rising edge, and capture ``clk`` and ``ring_clk`` in separate
  cycles (specification, *Capture*). No timing mode of the cluster times
  ``scan_en``'s own tree.
* Treat the SRAM macros' outputs as unknown at the capture edge, unless
  your pattern generator models the shift, because shift can write to
  them.

The scan capture check ran 16 patterns on revision C's final netlists with
0 of 793,728 bits wrong and no unknown, in the release run as in the run
record *Scan capture on the final netlists*. No pattern generator for the chip's tester is on the
machine, so the hand-off holds no test patterns in any revision.

Revision D
----------

Revision D is a full-layer respin of both levels for power (specification,
section Revision D). It has revision B's function and register map, the
scan balance of revision C made at stitching, and revision A's outline,
pins, pin order and macro placement, so it drops into revision A's slot:
the frozen checks of both sign-off runs found 0 changes of ports, pins, pin
order and outline against revision A, and both hand-off LEFs are byte for
byte revision A's. Every cell, wire and threshold is new. The RTL adds
clock gates: on every SRAM clock (3 in the tile, 37 in the top), on each of
the combining buffer's 16 entries, and on the lane stages that load only on
a valid beat (83 gates in the tile). The figures below are those of the
recorded sign-off runs (run records *Revision D tile* and *Revision D
cluster*), and release 2.0's run (*Release 2.0*) gave the same from the
same layouts, rebuilt bit for bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile`` revision D
     - ``gb_cluster`` revision D
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Power on the workload at TT
     - 35.46 mW (revision B 48.0)
     - 243.32 mW with its tiles (revision C 366.9)
   * - Setup, function mode, SS, TT, FF
     - +10.7, +71.0, +99.1 ps
     - +29.7, +168.5, +240.3 ps
   * - Hold, both modes, SS, TT, FF
     - +27.3, +12.7, +1.9 ps
     - +28.6, +18.7, +10.6 ps
   * - Static drop, VDD and VSS
     - 0.25% (1.73 mV), 0.22% (1.52 mV)
     - 0.87% (6.08 mV), 1.25% (8.72 mV), from the same 480 feed points a
       rail; with the tile's worst points added, 1.12% and 1.46% (at most
       3%)
   * - Port registers, largest distance from the mean, SS, TT, FF
     - 14.8, 8.7, 8.2 ps (400 registers)
     - 43.97, 42.09, 39.89 ps (772 registers on ``clk``); 1.7, 1.0, 0.7
       ps (59 on ``ring_clk``)
   * - Mean clock arrival at the registers, SS, TT, FF
     - 336.3, 249.4, 200.2 ps from the tile's clock pin
     - top ``clk`` 492.2, 365.4, 294.3 ps; ``ring_clk`` 310.6, 241.4,
       202.0 ps
   * - Evaluation, pair rate
     - 33,911 cycles, 0.8097, as revision B
     - the same

Flat timing of revision D's two sign-off netlists and extractions gives
setup +22.7, +173.7 and +238.0 ps and hold +28.6, +18.7 and +5.1 ps in the
function mode, and setup +255.0, +478.4 and +579.1 ps with the same hold in
scan shift, with all 49,673 registers and memories timed (11,305 in the top,
9,592 in each tile) and no exception added. The tiles' registers lie 1.6 to
3.7 ps after the top's at SS, 2.1 to 6.3 ps at TT and 1.6 to 7.7 ps at FF.

What changes for you:

* The cluster's insertion delay is shorter: the top's ``clk`` registers see
  the clock 492.2 ps after the pin at SS, against 540.1 ps in revision A, so
  the latency that your timing gives the clock pin changes with the
  revision. The tile's mean arrival is 336.3 ps at SS, against 304.7 ps in
  revision A, since most of its registers now sit behind a clock gate; the
  port budgets count from that mean, as before.
* The scan chains are new. The nine ``clk`` chains hold 5,503, 5,503,
  5,499, 5,496, 5,509, 5,505, 5,496, 5,498 and 5,561 flip-flops, and chain 9
  (``ring_clk``) 66; chains 0, 1, 2, 4, 5 and 8 return their pattern
  inverted. Shift takes 5,561 cycles, 55.6 us at 10 ns. Each chain 0 to 7
  passes the tiles 0 and 1, a stretch of the top's flip-flops between the
  inner tiles, and then tiles 2 and 3. The tile's eight chains hold 1,190 to
  1,214 flip-flops. Generate the tester program from revision D's netlists.
* Every clock gate's test enable is ``scan_en``, so every gate is open
  while the chains shift; in the capture cycle, with ``scan_en`` low, each
  gate follows its functional enable, and a pattern generator must model
  the gates. The capture rules of revision C (``scan_en`` changed with both
  clocks low, SRAM outputs unknown at the capture edge) apply unchanged.
  The scan capture check ran 16 patterns on revision D's final netlists with
  0 of 794,176 bits wrong and no unknown, the gates simulated as cells.
* Take revision D's views (``build/handoff/gb_tile/revD/`` and
  ``build/handoff/gb_cluster/revD/``); the cluster's views read revision D's
  tile views. They lie within 0.62 ps (tile) and 1.52, 1.09 and 0.81 ps
  (cluster, SS, TT, FF) of their layouts.
* The cluster's layout ends with one clock buffer swapped to its SLVT twin
  of the same footprint after routing, for the port skew at SS (run record
  *Revision D cluster*); the DEF, GDS and views include it.

Revision D's RTL is proved equal to its own netlists by the equivalence
tool. The proof against revision B's RTL with every clock gate held open is
decided for the SRAM gates only; for the lane and buffer gates it ends with
no answer, an open item, and the lock-step simulation of revisions B and D
on all 18 directed tests stands in for it (``make revd-lockstep``, seen to
fail on five bad copies).

Size by unit
------------

The final netlists are flat and give their gates made-up names, while
registers keep their module paths. The split by unit below therefore comes
from a synthesis of the RTL with every module kept, with the libraries,
constraints and settings of the build, optimized across module borders as
the flat build is. Logic at a border can then count in the unit on either
side, and the inverters between modules count at the top level. This
synthesis gives 52,100 tile cells and 38,822 top cells. The sign-off
command's size check counts 52,295 and 38,822 cells in the flat syntheses
of the present layouts (``synth_cells`` in ``runs/signoff.csv``), or 52,153
and 38,810 with buffers and ties aside. The run record *Closure pass of
revision A and the revision-B patch* gives the tile's 52,153, which is the
second count. The totals and the split by origin below come from the
present final layouts, the DEF files that the release run read (bit for bit
those of the recorded runs),
and every unit has the same flip-flops there as in this synthesis. Only the
spare flip-flops are added.

::

    tools/synth_units.tcl gb_tile build/units/gb_tile
    tools/synth_units.tcl gb_cluster build/units/gb_cluster build/gb_tile/abstract/gb_tile_SS.lib
    NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
    LIBS="$NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib* $NLDM/fake*.lib build/gb_tile/abstract/gb_tile_SS.lib"
    python3 scripts/area_by_unit.py build/units/gb_tile/gb_tile.units.v --lib $LIBS \
      --expand u_lane --merge 'u_lane clock sections=u_lane.u_*_section'
    python3 scripts/area_by_unit.py build/units/gb_cluster/gb_cluster.units.v --lib $LIBS \
      --merge 'g_bank[0..3] (banks)=g_bank*' --merge 'reset synchronizers=u_*_reset_sync'
    python3 scripts/area_by_unit.py build/signoff/gb_tile/layout/final.def --lib $LIBS --by-origin
    python3 scripts/area_by_unit.py build/gb_cluster/final/gb_cluster.def --lib $LIBS --by-origin

The cell area is that of the standard cells in the slow Liberty. Macros
are counted apart.

.. list-table:: ``gb_tile``, planned at 26,000 cells
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Macros
   * - ``u_lane.u_pair_math``, pair math
     - 29,085
     - 4,396
     - 4,129.5
     -
   * - ``u_buffer``, combining buffer and eviction port
     - 14,053
     - 2,805
     - 2,079.3
     -
   * - ``u_lane.u_interp``, interpolator
     - 3,011
     - 433
     - 417.5
     -
   * - ``u_lane.u_geometry``, geometry
     - 2,148
     - 418
     - 315.0
     -
   * - ``u_lane``, its own stage registers
     - 996
     - 610
     - 197.0
     -
   * - ``u_regs``, tile registers
     - 527
     - 135
     - 73.8
     -
   * - ``u_input``, pair input
     - 407
     - 200
     - 79.9
     -
   * - ``u_lane.u_tables``, tables
     - 381
     - 162
     - 69.1
     - 2 ``fakeram_256x64``
   * - ``u_energy``, energy sum
     - 234
     - 32
     - 29.1
     -
   * - ``u_cache``, atom cache
     - 210
     - 125
     - 41.3
     - 1 ``fakeram_256x128``
   * - ``u_lane``, section clock gates
     - 9
     - 3
     - 1.8
     -
   * - Top level, fill registers and inverters between modules
     - 1,039
     - 147
     - 103.8
     -
   * - Total, synthesis by unit
     - 52,100
     - 9,466
     - 7,537.2
     - 3, 2,751.9 um2
   * - Total, final layout of the tile in the release run
       (``build/gb_tile/final/gb_tile.def``)
     - 67,007
     - 9,582
     - 9,703.9
     - 3

.. list-table:: ``gb_cluster``'s own logic, planned at 16,000 cells
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Macros
   * - ``u_radius``, radius map
     - 8,986
     - 2,212
     - 1,331.9
     - 1 ``fakeram7_256x34``
   * - ``g_bank[0..3].u_bank``, accumulator banks
     - 7,408
     - 2,196
     - 1,125.8
     - 16 ``fakeregfile_128x64``
   * - ``u_chain``, chain factor
     - 6,017
     - 1,658
     - 947.8
     -
   * - ``u_crossbar``, crossbar with edge and repeater registers
     - 4,004
     - 1,700
     - 713.9
     -
   * - ``u_fill``, fill multiplexer and relays
     - 3,673
     - 1,112
     - 582.0
     -
   * - ``u_streamer``, result streamer
     - 1,738
     - 543
     - 281.4
     -
   * - ``u_records``, atom records
     - 1,656
     - 516
     - 284.9
     - 4 ``fakeram_256x128``
   * - ``u_bridge``, register bridge, core side
     - 954
     - 526
     - 188.6
     -
   * - ``u_energy``, energy sum
     - 698
     - 293
     - 124.4
     -
   * - ``u_sequencer``, sequencer
     - 606
     - 140
     - 82.1
     -
   * - ``u_loader``, atom loader
     - 335
     - 184
     - 68.5
     -
   * - ``u_ring``, ring node
     - 269
     - 66
     - 39.3
     -
   * - ``u_fanout``, pair fan-out
     - 11
     - 3
     - 1.6
     -
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``, reset synchronizers
     - 6
     - 4
     - 1.6
     -
   * - ``u_regs``, cluster registers
     - 5
     - 1
     - 0.6
     -
   * - Top level, inverters between modules and glue
     - 2,456
     - 1
     - 143.0
     -
   * - Total, synthesis by unit
     - 38,822
     - 11,155
     - 5,917.4
     - 21, 10,272.3 um2
   * - Total, final layout of the cluster's recorded sign-off run
       (``build/gb_cluster/final/gb_cluster.def``)
     - 74,882
     - 11,284
     - 10,223.2
     - 21

The tile's pair math alone exceeds the tile's planned size, because it holds
about twenty multipliers. The top's radius map, banks and chain factor give
more than half of its logic. The present final layouts add these cells to
what synthesis gave, counted by the names that the layout gives them
(``scripts/area_by_unit.py --by-origin`` on the DEF files above):

.. list-table::
   :header-rows: 1

   * - Cells in the final layout
     - ``gb_tile``
     - ``gb_cluster``
   * - Logic from synthesis
     - 50,994
     - 39,307
   * - Timing repair buffers and restructured gates
     - 3,788
     - 24,029
   * - Hold buffers
     - 9,011
     - 8,366
   * - Spare cells, with their flip-flops
     - 1,556 (116 flip-flops)
     - 1,677 (129 flip-flops)
   * - Clock tree
     - 672
     - 466
   * - Scan enable tree
     - 585
     - 665
   * - Port buffers
     - 401
     - 365
   * - Tie cells of the tiles' numbers
     -
     - 7
   * - Total
     - 67,007
     - 74,882

Most of what the layout adds is timing repair at the top and hold buffers
in the tile.
