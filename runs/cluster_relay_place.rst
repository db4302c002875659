Cluster with relay registers through placement
===============================================

This run takes the cluster RTL with the crossbar's repeater stage
(``9a5ed1b``), the radius map's split charge product (``6f52a5c``) and the
per-tile relay registers of the fill, register and control paths
(``e86b55f``) through synthesis, the strip floorplan, the scan swap and
stitch, spares and placement. The tiles are macros given by the views of the
run *Tile with a scan enable tree and repair after placement*. Four threads
were used throughout.

Commands::

    make gb_cluster-place gb_cluster-report gb_cluster-picture gb_cluster-check
    python3 scripts/check_floorplan.py build/gb_cluster/place/gb_cluster.def \
        build/gb_cluster/floorplan/floorplan.json --lef ... --chains 10

Cause and fix
-------------

The scan enable limited the first placement for two reasons. The tile's view
asked for it 645 ps before the clock, which the tile's own tree now brings
to 468 ps. At the top it reached its flops (11,151 on this RTL) and four
tiles through timing repeaters alone. The same tree is now built at the top, with the tiles'
pins on the root net, so that repair buffers that net's long runs along the
rows under the tiles. A leaf whose loads stand in a fence joins that fence.

The overflow lies over the bank columns, horizontal and almost all on M6
(6,187 of 7,286 tracks in the first run). A column of four register files
is 134.4 um tall and closes M2 to M4, so every wire between the record side
of the region and the middle, and every wire of the outer tiles, crosses it
on M6. By the cells' positions about 2,500 nets spanned the west bank
columns in the first run, against about 1,400 M6 tracks over a column's
height at the trial route's adjustment of 0.3. The outer column's pins face
the back of the inner column, so its data and address nets (about 400)
cross the inner column to the bank's logic in the middle. The sides of the
records stayed empty because every unit there reads or writes the middle.

One arrangement that faced the outer bank column and the outer record
outward, into new gaps beside the records, was tried on this RTL. It
tripled the overflow after global placement (20,839 tracks, against 6,546
in a trial with the columns as in the first run),
since each outer bank's logic spread over both sides of its wall, and it
was dropped. The columns stand as in the first run.

The fixes that were kept are these:

* The crossbar's edge registers of each tile are fenced into the channel
  beside its interface pins. The relay registers of tiles 0 and 3 are
  fenced into the channel beside tiles 1 and 2, which lies on their way to
  the middle. The relays of tiles 1 and 2 are left free.
* The top's chain of 11,085 ``clk`` flops ran up the west half of the strip
  and down the east half, in the order of y alone. It now snakes through
  columns of 10.8 um. On this run's flop positions the old order would hop
  310 mm in all, and the snake hops about 2 um a link.
* A setup repair with a 10 ps margin follows detailed placement, as in the
  tile. Before it set the dont-use list itself, one trial of this run used
  hold buffers as repeaters and ended at -229 ps after placement, from
  -1.6 ps after global placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Cells after synthesis
     - 35,513
     - 38,852
   * - SLVT share after synthesis and after placement
     - 6.1%, and 3.6% of 64,873
     - 5.6%, and 4.4% of 67,470
   * - Utilization, die less tiles and macros
     - 28.2% (9,134 um2 over 32,434 um2)
     - 30.1% (9,772 um2 over 32,434 um2)
   * - Setup at SS after global placement, WNS and TNS
     - -80.6 ps, -1.88 ns
     - -44.3 ps, -183.4 ps
   * - Setup at SS after placement, WNS and TNS
     - -157.5 ps, -0.92 ns
     - -6.9 ps, -22.6 ps
   * - Hold after placement, SS and FF
     - +22.7 ps, not run
     - +20.8 ps, +4.8 ps
   * - Trial global route, after global placement and after placement
     - 5,986 and 7,286 tracks of overflow
     - 7,993 and 10,112 tracks of overflow

Each hold figure was read in a session with only that corner's Liberty
loaded.

Worst paths after placement::

    scan_en                     u_tile3/scan_en               -6.9
    u_records.read_data[118]    u_chain.low3[28]/D            -5.8
    u_records.read_data[118]    u_chain.low3[25]/D            -3.4
    u_radius.charge11[1]        u_radius.cross_low12[21]/D    +1.7

No path of the crossbar, the fill, the register bridge or the sequencer's
handshake is among the 20 worst endpoints of the core clock, which reach
+8.4 ps. The paths from ``scan_en`` into the tiles are timed only because
the flow leaves the enable free. After global placement the worst path was
``u_records.read_data[245]`` to ``u_chain.high3[54]`` at -44.3 ps.

Checks
------

The layout gate passed: no unconstrained endpoint, no constraint that
matches nothing, 25 macros inside the die without overlap and every supply
pin of 75,620 instances on a supply net. The floorplan check passed with ten
chains, the aspect of 6.00 and channels of 5.42 um. The placed tile that
gave the views passed its own checks in ``make ci-flow``.

The electrical report after placement lists one slew above its limit
(356.6 ps against 320 ps, at ``load_slew29745/A``). In an earlier trial of
this run, before a leaf of the scan enable tree joined its fence, 20 scan
enable pins in the channels of tiles 1 and 2 were at up to 472 ps.

Open
----

The overflow over the bank columns is not removed. The demand across them
is set by the plan's order of columns: the outer tiles, the records and the
outer bank columns all talk to the middle. A column of at most three
register files, which leaves a passage on every layer, would change the
strip's height derivation, since that height comes from the column of four.
Of the overflow after placement, 9,551 of 10,112 tracks lie over the bank
columns, 8,062 of them on M6. The previous trial of this run, whose only
difference was that the scan enable tree's leaves were not cut by fence,
had 8,431 tracks, so a small change moves the overflow by about 20% here.

Not run: the clock tree, so the figures use ideal clocks, and the early
sign-off run on this DEF. The fast corner's hold figure comes from a
placement without hold repair.
