Cluster through placement
=========================

This is the first run of the cluster top, as committed at ``d9a1225``,
through synthesis, the generated strip floorplan, the scan swap and stitch,
spares and placement. The four tiles are macros given by the views of the
placed tile from the run *Tile with SLVT through placement* (LEF, and
Liberty at SS for synthesis and at SS and FF for placement). Four threads
were used throughout.

Commands::

    make gb_cluster-report gb_cluster-picture gb_cluster-check -o gb_tile-abstract
    python3 scripts/check_floorplan.py build/gb_cluster/place/gb_cluster.def \
        build/gb_cluster/floorplan/floorplan.json --lef ... --chains 10
    signoff run signoff/gb_cluster.toml --early build/gb_cluster/place/gb_cluster.def

Results
-------

The figures are those of the last build, on the RTL as committed at
``d6a9f93`` (the sequencer's bank-quiet flag registered) and on the tile's
views from the ``ci-flow`` build of the tile, at a placement density of 0.60.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 35,513 (9,414 registers), against the estimate of 16,000
   * - SLVT share after synthesis and after placement
     - 6.1%, and 3.6% of 64,873
   * - Outline
     - 865.08 x 144.18 um (6.00:1), channels 5.4 um
   * - Utilization, die less tiles and macros
     - 28.2% (9,134 um2 over 32,434 um2)
   * - Spares
     - 204 groups of 7 cells, 173 um2
   * - Scan
     - 9,410 flops swapped; chain 8 of 9,344 ``clk`` flops, chain 9 of 66
       ``ring_clk`` flops; chains 0 to 7 leave from ``u_tile3``
   * - Setup at SS after global placement, WNS and TNS
     - -80.6 ps, -1.88 ns
   * - Setup at SS after placement, WNS and TNS
     - -157.5 ps, -0.92 ns
   * - Hold at SS after placement
     - +22.7 ps
   * - Trial global route, after global placement and after placement
     - 23.4% of resources; 5,986 and 7,286 tracks of overflow
   * - Run time
     - synthesis 8 s, floorplan 11 s, placement 65 s; with reports, picture
       and gate 3 minutes

Worst paths after placement::

    scan_en                     u_tile3/scan_en                  -157.5
    u_bridge.tile_write_data[0] u_tile3/reg_wdata[0]             -121.6
    u_tile0/evict_data[103]     u_crossbar.edge_data[103]/D       -82.2
    u_tile3/evict_data[100]     u_crossbar.edge_data[484]/D       -68.1

By interface, the worst pair-list input (``pair_data[93]`` to
``u_fanout.end_of_pass``) has +68.7 ps, and the paths into the tiles'
``pair_word`` pins have more; the worst path to ``pair_ready`` starts at
``rst_n`` with +573.6 ps, and ``rst_n`` to ``u_tile0/pair_ready`` has
+281.2 ps. The fill port has -14.3 ps at worst. ``scan_en`` reaches 9,400
flops and four tiles with no buffer tree yet, and it is timed in this flow
only because the scan enable is left free for hold repair; sign-off holds it
at 0 in function mode. The register bridge's and the crossbar's paths to and
from ``u_tile3`` and ``u_tile0`` cross a neighboring tile, about 300 um.
After global placement the chain factor and the radius map's own stages
follow the scan enable (-42 ps in ``u_chain.high3``).

A lower placement density, tried on the same tile views and the RTL at
``d9a1225``, was worse on both counts, with five times the overflow:

.. list-table::
   :header-rows: 1

   * - Density
     - WNS, TNS after placement
     - Overflow after placement
   * - 0.60 (kept)
     - -172.0 ps, -1.37 ns
     - 6,675 tracks, 23.4% of resources
   * - 0.45
     - -193.3 ps, -4.65 ns
     - 33,711 tracks, 27.7% of resources

Cause and fix
-------------

Two earlier attempts of this run failed or missed by far. The first stopped
in pin placement (PPL-0076): the tiles touched the die's north and south
edges, and no pin slot is given where a block touches the edge. The tiles
now stand 2.7 um inside those edges. The second placed, but the pair-list
inputs missed by up to 749 ps: their buffers found no rows above the tiles
and went into the channels, and the lane pins spanned the whole tile while
the tile's pins sit on part of its edge. The tap step had cut the rows again
at its own default halo of 2 um; it now takes the row halo of 1.08 um, and
each lane's pins stand right above its tile's pins, mirrored for tiles 2
and 3.

The reset also gates the ready and valid outputs, and the one-period bound
from the reset ports left those paths -1.6 ns, since the output delay is
counted against it. Each such output now has its own bound, the core period
plus its output delay, and one ring period for ``ring_out_valid``.

Checks
------

The layout gate passed: no unconstrained endpoint, no constraint that
matches nothing, 25 macros inside the die without overlap and every supply
pin on a supply net.

The early sign-off run passed lock, placement (taps), constrained and
exceptions, and failed sdc: the cluster's limits give no budget for the
scan ports in function mode (the SDC has 0.3 ns, and 1.5 ns for chain 9)
nor for any port in shift mode (3 ns). Those entries are the
specification's to give. It noted that ``rst_n`` and ``ring_rst_n`` are
timed by their set_max_delay alone. The floorplan check passed with ten chains. The
layout picture is ``build/gb_cluster/place/gb_cluster.png``.

Open: the congestion in the middle of the region, where the placer packs the
crossbar and the streams between the bank columns while the record columns'
sides stay nearly empty; the scan enable's tree; the clock trunk along the
strip's centre line with taps for the four tiles and the region, which is not
built; the feed points of the grid at the pitch of the chip's grid, which are
the sign-off configuration's to give; the fast corner.
