Tile stand-in through placement
===============================

The first run of the tile flow was made on a stand-in of ``gb_tile`` (the real
port list, the cache and both tables through their wrappers, an eight-stage
pair pipeline and a 16-entry combining buffer), because the tile RTL had not
landed. It exercised synthesis, the generated floorplan, the scan swap and
stitch, spares and placement at the full clock of 937 ps with 28 ps of setup
uncertainty and 5% derates (10% on the macros, which have a typical view
only).

Commands::

    make gb_tile-place TILE_RTL="rtl/gb_pkg.sv rtl/lib/gb_clock_gate.sv \
        rtl/lib/gb_sram_256x128.sv rtl/lib/gb_sram_256x64.sv STANDIN/gb_tile.sv"
    make gb_tile-report   (the timing reports on 3_3 and 3_place)
    python3 scripts/check_floorplan.py build/gb_tile/place/gb_tile.def \
        build/gb_tile/floorplan/floorplan.json --lef ... --chains 8

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 41,657 (41,433 without buffers), 4,027 flip-flops
   * - SLVT share
     - 0% (LVT and RVT only)
   * - Outline
     - 134.73 x 113.67 um die, core 132.57 x 111.51 um
   * - Utilization, core less macros
     - 52.7% (6,311 um2 over 11,974 um2, taps and spares included)
   * - Spares
     - 146 groups of 7 cells, 123 um2 (2.0%)
   * - Scan
     - 4,027 flops swapped, 8 chains of 499 to 504 flops
   * - Setup at SS after global placement (3_3)
     - WNS -361.6 ps, TNS -14.36 ns
   * - Setup at SS after repair and detailed placement (3_place)
     - WNS -123.3 ps, TNS -12.42 ns
   * - Hold at SS (3_place)
     - +15.9 ps
   * - Trial global route
     - 36% of resources used, 1150 tracks of overflow on 989 gcell edges
   * - Run time
     - synthesis 15 s, floorplan 20 s, placement 39 s (4 threads)

The worst paths run from ``wp[*]`` to ``f[*]`` and ``wv[*]`` to ``e[*]``, a
24 by 24 bit product in one stage of the stand-in, mapped by synthesis to
chains of ``FAx1`` full adders. They say nothing about the real tile, whose
stages follow from timing, but they show that the flow reports at the full
clock and that a product of that width needs two stages at SS.

Before the scan-enable budget was fixed, the worst endpoints were the SE pins
of the scan flops, because ``scan_en`` reached 4,027 pins with no buffer tree
at global placement and had the 700 ps budget of the other inputs. It now has
the whole cycle in the flow's function-mode timing, since it is steady around
every capture and its tree is timed in shift mode.

The floorplan check passed on the placed DEF and failed, as it should, on the
floorplan DEF, whose chains are not stitched yet (exit status 1, ten
findings, such as ``scan_out[3] is not driven by a scan flop``).

Not done in this run: the layout picture (openroad's ``save_image`` failed to
write the file under ``-gui -exit``), timing at the fast corner, the views of
the tile, and any run of the cluster.
