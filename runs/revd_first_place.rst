Revision D through placement
============================

Revision D's tile was synthesized and placed in ``build/revd`` with the flow
of ``flow/revd.mk``, eight threads, on the sources of ``make revd-src`` at
``b7a42b4``. No patch stood in ``eco/revd`` then, so the RTL is revision
B's and the netlist is the one that revision B's synthesis gives (52,087
cells, 9,472 registers). The clock gates of revision D are not in it yet.

Commands::

    make gb_tile-revd-synth gb_tile-revd-place NUM_CORES=8
    make gb_tile-revd-report gb_tile-revd-check gb_tile-revd-macros NUM_CORES=8
    python3 scripts/check_floorplan.py build/revd/gb_tile/place/gb_tile.def \
        build/revd/gb_tile/floorplan/floorplan.json --lef ... --chains 8 --spare-clock clk

The run of ``5378faa`` is the one in the table. A later run of ``0d5665e``,
with the pins drawn as rectangles, wrote the same placed database
(``3_5_place_dp`` sha1 ``71c117feb720``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (release build)
     - Revision D
   * - Cells after synthesis
     - 52,298, 9,466 registers
     - 52,087, 9,472 registers
   * - Cells after placement (without taps and fill)
     - 57,279, 14.6% SLVT
     - 57,134, 17.4% SLVT
   * - Utilization, placed cells over the core less the macros
     - 51.8%
     - 51.8% (8,817 um2 over 17,029 um2)
   * - Spares
     - 2.02%, 116 spare flops
     - 2.02%, 116 spare flops, all in a chain
   * - Setup at SS after global placement (3_3)
     -
     - WNS -339.6 ps
   * - Setup at SS after repair and detailed placement (3_place)
     - WNS +32.9 ps
     - WNS +40.3 ps, TNS 0
   * - Hold after placement
     -
     - +15.9 ps at SS, +0.7 ps at FF
   * - Run time
     -
     - synthesis 13.5 s, floorplan and placement 2 min 14 s

The placed pins equal revision A's to the nanometre, and the three SRAMs
stand where revision A has them (``make gb_tile-revd-macros``).
``signoff run signoff/gb_tile_revd.toml --only frozen -D stage=place`` passed
ports, pins, pin order and outline against revision A's final DEF, with
54,311 cells moved, so the freeze of the sign-off configuration judges pin
compatibility without asking for revision A's placement.

Cluster on the placed tile's views
----------------------------------

``make gb_cluster-revd-place REVD_TILE_VIEWS_FROM=place`` took the cluster
through placement on views of the placed tile, as CI does for revision A.
Its figures hold for those views only, since the final views will carry the
routed tile's clock latency. The run of ``ca6d3e1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 38,887, 11,155 registers
   * - Utilization of the top's own cells over the die less the blocks
     - 30.4% (9,856 um2 over 32,434 um2), spares 2.00%
   * - Setup at SS after placement
     - WNS -359.3 ps, TNS -3.10 ns
   * - Hold after placement
     - +19.9 ps at SS, +4.8 ps at FF
   * - Core-clock chains 0 to 8, spare flops included
     - 5,494 to 5,545 flops, mean 5,507.3 (+0.68% and -0.21%)
   * - Run time of floorplan and placement
     - 2 min 12 s

Pins and macro placement equal revision A's, ``scripts/check_floorplan.py``
finds all 129 spare flops clocked and in a chain, and the freeze of ports,
pins, pin order and outline passed on the placed DEF of ``0d5665e`` with a
copy of the configuration that names it. The stitch left each of the nine
chains at 5,493 flops, and the 129 spare flops that join the nearest chain
after it make the spread above.

In this run the worst path runs from ``u_tile3/clk`` to the relay register
``u_energy.repeat_energy[105]`` beside ``u_tile2``, across the inner tile.
Over three stitch orders the worst setup slack at placement moved from
+27.1 ps to -101.3 ps and -359.3 ps, so the cluster's placement is not
settled yet. Revision A's cluster placement, on the routed tile's views, gave -159.6 ps.

Causes and fixes
----------------

Placed by centre and size, the cluster's 69 nm pins came out 70 nm long.
Each pin is now drawn as revision A's exact rectangle and fixed
(``f8a2290``).

With the channel registers first and last on the top's own chain, its last
link ran 450 um through 16 buffers to ``scan_out[8]``, and the floorplan
check found 53 spare flops in no chain, since it follows at most 12 buffers.
The chain now runs up and back each channel and ends near its scan output.
Its longest link is 175 um (``ca6d3e1``).

Spares and patch nets
---------------------

The spare cells are revision A's, with the same settings: 124 groups in the
tile, 8 of them of the logic kit beside the addend registers, and 116 spare
flops. Revision B's tap list is not held in revision D's layout
(``GB_PATCH_TAPS=/dev/null``, 0 nets held), because revision D carries the
overflow flag in its RTL. Synthesis still keeps the list's 22 nets
(``Kept 22 nets for the patch``), because the synthesis rule names the list
for every tile and a change there would change revision A's synthesis hash.

Not run
-------

The clock tree, the routes, the threshold swaps, the final layouts and the
sign-off runs of revision D. The SRAM clock handling of
``flow/revd/macro_clocks.tcl`` was tried on a copy of the placed tile with
one clock gate put ahead of the cache SRAM by hand: that SRAM stayed below
its gate, the other two were taken off the tree as before, and the gated net
joined the tree builder's nets. The common step alone took that SRAM off too
and noted no register on its gate's net, where the repair after the tree
looks for one. By reading ``flow/common/cts_repair.tcl``, that stage would
then stop; it was not run.
