Cluster with three-high bank columns through placement
======================================================

This run takes the cluster of the run *Cluster with relay registers through
placement*, with the same synthesized netlist and the same tile views,
through the floorplan and placement again with new bank columns
(``73a14ef``). Four threads were used.

Commands::

    make -o gb_tile-abstract gb_cluster-place gb_cluster-report
    python3 scripts/check_floorplan.py build/gb_cluster/place/gb_cluster.def \
        build/gb_cluster/floorplan/floorplan.json --lef ... --chains 10

The ``-o gb_tile-abstract`` keeps the tile's floorplan, placement and views
as built, since the floorplan generator is shared with the tile.

Cause and fix
-------------

A column of four register files is 134.4 um tall in a core of 142 um, so it
closes M2 to M4 over the whole strip and every wire between the middle and
the record side, and every wire of the outer tiles, crosses the bank
columns on M6 alone. Each side now has three bank columns of at most three
register files, two, three and three from the records inward, each centred
on the strip. A column of three leaves 19.4 um below and 19.3 um above it,
and the outer column of two leaves about 36 um at each end. The middle
narrows from 111.5 um to 83.9 um. The strip's height and the tile's outline
are unchanged, and the tile's floorplan written by the new generator is the
same byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Columns of four
     - This run
   * - Setup at SS after global placement, WNS and TNS
     - -44.3 ps, -183.4 ps
     - +13.3 ps, 0
   * - Setup at SS after placement, WNS and TNS
     - -6.9 ps, -22.6 ps
     - -6.2 ps, -6.2 ps
   * - Hold after placement, SS and FF
     - +20.8 ps, +4.8 ps
     - +20.0 ps, +4.5 ps
   * - Trial global route, after global placement and after placement
     - 7,993 and 10,112 tracks
     - 475 and 2,821 tracks
   * - Overflow after placement over the bank columns
     - 9,551 tracks
     - 2,296 tracks
   * - Overflow after placement on M6
     - 8,062 tracks
     - 2,235 tracks
   * - Utilization, die less tiles and macros
     - 30.1%
     - 29.9% (9,686 um2 over 32,434 um2)
   * - SLVT share after placement
     - 4.4% of 67,470
     - 4.3% of 66,729

Worst paths after placement::

    u_records.read_data[244]  u_chain.low3[47]/D    -6.2
    u_records.read_data[244]  u_chain.low3[54]/D    +0.1
    u_records.read_data[502]  u_chain.high3[101]/D  +1.5

What is left lies over the inner columns (x 360 to 390 and 470 to 500 um),
at the height of the register files, since every crossing passes the inner
column and there it has only the passages of a column of three. The next
run gives the inner column two register files instead of the outer one.

Checks
------

The floorplan check first failed on this DEF with one cell in the keep-out
of ``bank0`` and of ``bank15``. Both abut the halo's edge, and the check had
compared the edges in floating point; it now compares them to half a
database unit. The clock tree and the early sign-off run were not run.
