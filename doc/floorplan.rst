Floorplan
=========

The cluster is a strip with an aspect ratio of 6:1 between the neighbor-list
builder to the north and the integrator to the south. Four copies of the
hardened tile stand in it, west to east ``u_tile0``, ``u_tile1``, the top's
own region, ``u_tile2`` and ``u_tile3``. Tiles 2 and 3 are mirrored about the
vertical axis (MY), so that the fill, eviction, sequencer and register pins
of every tile face the top's region. The floorplan generator
(``flow/floorplan.py``) derives every size below from the synthesized tile
netlist and the macros' LEF, and the floorplan check compares the placed DEF
with what it wrote.

The figures in this guide come from the runs *Tile with SLVT through
placement* and *Cluster through placement*, but for the tile's utilization
after placement, which comes from the run *Tile with a scan enable tree and
repair after placement*, the figures on fences, which come from the run
*Cluster with relay registers through placement*, and the bank columns and
congestion, which come from the run *Cluster with bank passages through
placement*. The records are kept with the other runs.

Tile outline
------------

You size the tile at 53% utilization, counted as the placed standard-cell
area over the core less the macros' footprints. The synthesized area is
raised by the scan swap and by 8% for taps, spares and repair buffers before
the target is applied.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis
     - 52,811 cells, 7,667 um2
   * - Scan swap
     - 689 um2
   * - Placed estimate (x 1.08)
     - 9,024 um2
   * - Macros (cache 16.72 x 84, two tables 16.72 x 42)
     - 2,809 um2
   * - Core area, macros plus the estimate at 53%
     - 19,836 um2
   * - Core height, from the strip
     - 136.62 um
   * - Die, with a 1.08 um margin on every side
     - 147.37 x 138.78 um
   * - Utilization after placement
     - 52.5% (8,947 um2 over 17,029 um2)

The tables stand in the outer column and the cache in the next one, each
column 84 um tall, with their pins toward the logic. The tile's height is the
strip's height, so the tile's width follows from its area.

Strip height
------------

The tallest column of the top is a bank column of three register files
(fakeregfile_128x64, 33.6 um each). The strip must also leave passages of
one register file's height in all, above and below that column and free on
every layer, for the wires that cross the bank columns. With a 1.08 um halo above and below the
column and the 1.08 um core margin, the height is
3 x 33.6 + 33.6 + 2 x 1.08 + 2 x 1.08 = 138.72 um.

The passages are sized by the crossing demand. In the run *Cluster with
relay registers through placement*, about 2,500 nets crossed the west bank
columns, and the M6 tracks over a column's height give about 1,400 of them
at the trial route's adjustment of 0.3. At that adjustment, 33.6 um of
passage adds about 490 M4 tracks and 650 M2 tracks, which covers the
difference. The generator also solves the 6:1 outline for the tiles' area,
four channels and the top's region (its record, bank and radius columns with
their halos, and 16,000 cells at 53%), and takes the larger of the two
heights, rounded up to two rows. At the present tile area the column and its
passage decide, and the tile is 138.78 um tall, as it was when the column
was four register files high.

The strip adds 2.7 um between the tiles and the die's north and south
edges. No pin can be placed where a block touches the die's edge, and the
ports above and below the tiles need rows for their buffers: after the
1.08 um row halo, six rows remain there.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die height, tile plus 2 x 2.7 um
     - 144.18 um
   * - Die width, 6 x height
     - 865.08 um
   * - Tiles (R0, R0, MY, MY) at x
     - 1.08, 153.85, 563.87, 716.63 um
   * - Top's region
     - 306.61 to 558.47 um (251.9 um wide)

Channels and halos
------------------

The channels between neighboring tiles, and between the inner tiles and the
top's region, are 5.4 um wide, which is within the 10 um that the
requirements allow and leaves 20 rows of 0.27 um for the repeaters of the
nets that cross them.

Every macro has a halo on its pin edge of 4.32 um, a soft keep-out that holds
the room for hold buffers. The fakeram inputs need about 50 ps of hold at
every corner, about five buffers each, and these must stand next to the pins.
The other edges have hard halos of 1.08 um (four rows), which is also the
distance by which the rows are cut around a macro.

The top's region holds, from each side inward, two atom-record columns
(fakeram_256x128), then three bank columns of fakeregfile_128x64 with three,
three and two register files. Every record and bank column has its pins
toward the middle, and every column is centred on the strip, so that its
passages line up with the ends of the records. A column of three leaves
about 19.4 um below it and 19.3 um above it, and the inner column of two
leaves about 36 um at each end. The crossbar, atom loader and result
streamer stand in the middle, near the south pins, and the radius table
(fakeram7_256x34) sits at the north end of the middle beside the sequencer,
just east of the pair handshake pins.

.. list-table::
   :header-rows: 1

   * - Column, west side
     - x (um)
     - Register files, bottom to top
   * - Outer
     - 351.97
     - Bank 0 ``low_low``, ``low_high``, ``high_low``
   * - Middle
     - 365.74
     - Bank 0 ``high_high``, bank 1 ``low_low``, ``low_high``
   * - Inner
     - 379.51
     - Bank 1 ``high_low``, ``high_high``

The east side mirrors the west side at 504.74, 490.97 and 477.20 um, with
banks 3 and 2 in place of banks 0 and 1 and each bank's register files in
the reverse order. The middle spans 393.28 to 477.22 um.

Every wire between the middle and the outer bank columns, the records and
the outer tiles crosses the inner column, so the inner column holds two
register files and has the widest passages. With the outer column of two
instead, the inner columns kept most of the overflow (2,296 of 2,821 tracks
after placement in the run *Cluster with three-high bank columns through
placement*). A bank column of four
register files is 134.4 um tall and leaves no passage, so every such wire
crossed it on M6 alone. Pairs of columns back to back with their pins facing
outward tripled the overflow in a trial of the run *Cluster with relay
registers through placement*, because each outer bank's logic spread across
its wall, so every bank column faces the middle.

In the run *Cluster with bank passages through placement*, the trial global
route leaves 18 tracks of overflow after global placement and 911 after
placement. Only 196 of them lie over the bank columns, against 9,551 with
columns of four. The rest lies in the rows above ``u_tile1`` and ``u_tile2``,
where the repeaters of the nets that cross those tiles are placed.

The radius table's inputs need 50 ps of hold, like every memory here. In
the run *Cluster with shared outer channels through placement* it stood
just west of the handshake pins, the loader's write data registers were
placed at its pins, and the fast corner missed hold by 4.4 ps, so the table
now stands east of them.

The channel beside each tile's interface pins is a fence for the top's
registers that belong to that tile:

.. list-table::
   :header-rows: 1

   * - Channel
     - Registers
   * - Beside ``u_tile0`` and ``u_tile3``
     - The crossbar's edge registers of the tile
   * - Beside ``u_tile1`` and ``u_tile2``
     - The crossbar's edge registers of the tile, and the relay registers of
       the outer tile next to it (the crossbar's repeater, the fill, the
       register bridge in both directions, the energy and the sequencer's
       handshake)

The relays of the inner tiles are left to the placer, which puts them
between the tile's channel and the middle (from 301 to 444 um for
``u_tile1``). A channel holds about 530 registers on
rows 3.24 um wide, about 43% of its area.

The fill and register nets of the outer tiles cross the inner tiles, so
their repeaters stand in the rows above and below ``u_tile1`` and
``u_tile2`` and at the ends of the outer tiles' channels. In the run
*Cluster with the widest passages inside through placement*, a fill net of
``u_tile0`` reached its pin through a buffer at the channel's south end and
140 um of wire, and missed setup by 63 ps. Letting other cells into that
channel did not bring the repeaters in (run *Cluster with shared outer
channels through placement*), so these paths stay open to such a miss.

Port budgets of the tile
------------------------

The tile's constraints take the cluster's budgets and leave the top its
share of each path. Every tile port is registered next to its pin, so the
tile needs little of the cycle at its edge.

.. list-table::
   :header-rows: 1

   * - Tile port
     - Budget outside the tile
     - Derivation
   * - ``pair_valid``, ``pair_word``
     - 660 ps input
     - 380 ps outside the cluster and 280 ps for the top's wire of up to
       300 um from the north pins to the tile
   * - ``pair_ready`` in, ``pair_tile_ready`` out
     - 700 ps each
     - The ready loop through the top's AND of four readies
   * - Fill, sequencer and register inputs, eviction and register outputs
     - 700 ps
     - Paths from and to the top's registers across the region and over a
       neighboring tile
   * - ``tile_id``
     - whole cycle
     - Tied off in the top

With 28 ps of setup uncertainty, a 700 ps budget leaves the tile 209 ps
between its pin and its register.

Static drop
-----------

Each rail may drop 3% of the 0.7 V supply at which the drop check runs. The
tile takes 1% (7.0 mV) and the top 2% (14.0 mV). The tile's grid is its M1
and M2 rails with M5 straps at a 5.4 um pitch, which are its supply pins. The
top adds M6 and M7 straps, each at a 5.4 um pitch, over the whole strip
(run *Cluster power grid for the static drop*), and joins the tiles' M5
straps from M6. The memories join the M5 straps from their M4 pins.
