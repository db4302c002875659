Cluster with shared outer channels through placement
====================================================

This run repeats the run *Cluster with the widest passages inside through
placement* with two changes, on the same netlist and tile views, with the
same commands:

* The channels beside ``u_tile0`` and ``u_tile3`` take other cells besides
  the tiles' edge registers (``9ad7566``). They hold 141 registers each,
  12% of their rows at global placement. The fence is made inclusive rather
  than exclusive.
* The radius table stands just west of the pair handshake pins, at x
  413.26 um, instead of against the west inner bank column (``ee848d5``).

Cause and fix
-------------

The previous run missed setup on two fill paths of ``u_tile0`` because the
repeaters of those nets were kept out of the channel beside the tile's pins
and went to the channel's ends. Letting other cells into that channel did
not bring them in. After placement, 207 cells other than edge registers
stood in the channel (197 in the previous run), nearly all repair buffers
of the edge registers' own nets. Of the 129 repeaters of 16 fill bits of
``u_tile0``, traced back from the tile's pins, none stood in the channel and
83 stood in the rows above and below the tiles (0 and 98 of 139 in the
previous run). The fill paths met setup in this run, but their cause is not
removed. The run *Cluster with bank passages through placement* placed
the same to the cell with and without the setting, and dropped it.

The radius table had closed the exit of the west inner column's north
passage. After placement, the overflow between x 390 and 410 um fell from
201 tracks to none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Setup at SS after global placement, WNS and TNS
     - -0.6 ps, -0.6 ps
     - -96.1 ps, -2,193.3 ps
   * - Setup at SS after placement, WNS and TNS
     - -63.3 ps, -122.1 ps
     - +3.5 ps, 0
   * - Hold after placement, SS and FF
     - +19.9 ps, +4.8 ps
     - +20.3 ps, -4.4 ps
   * - Trial global route, after global placement and after placement
     - 123 and 1,384 tracks
     - 17 and 844 tracks
   * - Overflow after placement over the bank columns
     - 637 tracks
     - 354 tracks
   * - Utilization, die less tiles and macros
     - 30.4%
     - 29.9% (9,703 um2 over 32,434 um2)
   * - SLVT share after placement
     - 4.4% of 68,095
     - 4.6% of 66,901

The worst path after global placement, before any repair, runs from the
core reset synchronizer to ``u_crossbar.repeat_valid[0]`` (-96.1 ps). After
placement the worst paths are the record read into the chain factor
(``u_records.read_data[502]`` to ``u_chain.low3[115]``, +3.5 ps).

The fast corner missed hold at the radius table::

    u_loader.beat_data[0]/QN       37.9
    _44425_/Y (INVx3)              12.7    50.6
    u_radius.u_table.u_macro/wd_in[0]       53.6 arrival
    library hold time              50.0    58.0 required
    slack                                  -4.4

The loader's write data register stood at (429.0, 109.6) um, next to the
table's pins at x 422.2 um. The flow repairs no hold before the clock tree,
so the next run moves the table east of the handshake pins, away from
where the loader's registers are placed.
