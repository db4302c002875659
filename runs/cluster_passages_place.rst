Cluster with bank passages through placement
============================================

This run takes the cluster of the run *Cluster with relay registers through
placement*, with the same synthesized netlist (38,852 cells) and the same
tile views, through the floorplan and placement with the bank columns and
the radius table as committed at ``a273337``. It ends the series of runs
*Cluster with three-high bank columns*, *Cluster with the widest passages
inside* and *Cluster with shared outer channels*, each through placement.
Four threads were used.

Commands::

    make -o gb_tile-abstract gb_cluster-place gb_cluster-report \
        gb_cluster-picture gb_cluster-check
    python3 scripts/check_floorplan.py build/gb_cluster/place/gb_cluster.def \
        build/gb_cluster/floorplan/floorplan.json --lef ... --chains 10

Cause and fix
-------------

The bank columns of four register files closed M2 to M4 over the whole
strip, and about 2,500 nets crossed them on M6 alone. Each side now has three
bank columns of three, three and two register files from the records
inward, centred on the strip, with passages on every layer above and below
them. The inner column, which every crossing passes, holds two and has the
widest passages. The radius table stands at the north end of the middle just
east of the pair handshake pins (x 439.67 um), clear of both inner columns'
north passages and of the loader's write data registers.

The run was made twice. The first time (``7cca7b2``) the channels beside
the outer tiles still took other cells, as in the run *Cluster with shared
outer channels through placement*. The second time they were fenced for
their edge registers alone again, and the placement was the same to the
cell, only the fences' type in the DEF differing, so every figure below
holds for both. The setting is dropped, since the placer gives it no
effect.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Columns of four
     - This run
   * - Setup at SS after global placement, WNS and TNS
     - -44.3 ps, -183.4 ps
     - -76.7 ps, -2,035.8 ps
   * - Setup at SS after placement, WNS and TNS
     - -6.9 ps, -22.6 ps
     - -1.3 ps, -3.0 ps
   * - Hold after placement, SS
     - +20.8 ps
     - +20.4 ps
   * - Hold after placement, FF
     - +4.8 ps
     - +5.1 ps
   * - Trial global route after global placement
     - 7,993 tracks
     - 18 tracks
   * - Trial global route after placement
     - 10,112 tracks (M6 8,062)
     - 911 tracks (M6 224, M7 430)
   * - Overflow after placement over the bank columns
     - 9,551 tracks
     - 196 tracks
   * - Utilization, die less tiles and macros
     - 30.1% (9,772 um2)
     - 30.7% (9,968 um2 over 32,434 um2)
   * - SLVT share after synthesis and after placement
     - 5.6%, and 4.4% of 67,470
     - 5.6%, and 5.3% of 67,059

Each hold figure was read in a session with only that corner's Liberty
loaded. The worst hold paths at both corners run from ``atom_in_tdata`` to
the loader's beat registers.

Congestion report after placement::

    M2   733715  194010  26.44%  2 / 0 / 101
    M4   741645  355148  47.89%  3 / 0 / 153
    M6  1880594  444191  23.62%  2 / 0 / 224
    M7  1945250  242122  12.45%  0 / 2 / 430
    Total                23.58%  7 / 4 / 911
    Tightest area (174.4, 141.4) (176.7, 144.2) um: 102%

Worst paths after placement::

    u_records.read_data[502]  u_chain.low3[114]/D      -1.3
    u_records.read_data[502]  u_chain.low3[115]/D      -1.3
    u_records.read_data[502]  u_chain.low3[112]/D      -0.3
    u_radius.sum3[8]          u_radius.scaled4[14]/D  +12.9
    scan_en                   u_tile3/scan_en         +16.8

After global placement, before any repair, the radius map's own stages are
the worst (``u_radius.charge11[11]`` to ``u_radius.square_low12[29]``,
-76.7 ps), since the table and its logic now stand in the middle of the
region. The repairs after placement recover them.

The picture of the placed cluster is
``build/gb_cluster/place/gb_cluster.png``. It shows the six bank columns
with their passages and the middle, between them, filled up to the
passages.

Checks
------

The layout gate passed: no unconstrained endpoint, no constraint that
matches nothing, 25 macros inside the die without overlap and the supply
pins of 75,697 instances on supply nets. The floorplan check passed with ten chains, the aspect of 6.00, channels of
5.42 um, the 25 planned blocks on the site and row grid and every bank
column of at most three register files with passages of 38.76 um or more in
all. The placer moves a block by up to 0.048 um from its planned position, so
that its pins lie on the M4 tracks, and the check compares the placed
position with the plan within 0.2 um.

The early sign-off run on this DEF (``signoff run signoff/gb_cluster.toml
--early``) passed lock, placement (taps only), exceptions, constrained and
sdc, and ended SIGNOFF PARTIAL, since an early run leaves the other checks
out. It noted that ``rst_n`` and ``ring_rst_n`` are timed by their
set_max_delay alone::

    PASS  placement    2 of 2 items passed, 22 s
    PASS  constrained  19 of 19 items passed, 212 s
    PASS  sdc          21 of 21 items passed, 212 s
    figures: timed_endpoints=50134 exceptions=19 excepted_endpoints=372

The electrical report after placement lists four slews above the limit of
320 ps, the worst 373.3 ps at ``_65231_/A``, against one in the run with
columns of four.

Open
----

Of the 911 tracks of overflow after placement, 714 lie in the rows above
``u_tile1`` and ``u_tile2``, where the repeaters of the nets that cross
those tiles are placed (about 640 repair buffers between x 160 and 220 um
alone, among them chains of the fill nets of ``u_tile0``). This is not a matter of the bank columns, and it was between
490 and 740 tracks in each run of this series. Of the 160 repeaters of 16
fill bits of ``u_tile0``, 126 stand in the rows above and below the tiles
and none in the tile's channel, so the fill paths of the outer tiles can
still miss as they did in the run *Cluster with the widest passages inside
through placement*.

After global placement the WNS of -76.7 ps and the TNS of -2.04 ns are worse
than with columns of four. They vary from run to run of this series (+13.3
to -96.1 ps), since global placement is timed before any repair.

Not run: the clock tree, so the figures use ideal clocks, and hold repair.
The tile's floorplan and placement were not rebuilt. Their stamps hash the
shared floorplan generator, which changed, so the next build of the tile
will redo them, although the generator writes the same tile floorplan byte
for byte.
