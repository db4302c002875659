Tile RTL through placement
==========================

This is the first run of the tile RTL (``rtl/tile``, as committed at
``889eb5f``) through synthesis, the generated floorplan, the scan swap and
stitch, spares and placement, at 937 ps with 28 ps of setup uncertainty and
5% derates (10% on the macros). The flow and its settings are those of the
stand-in run (``runs/tile_standin_place.rst``), unchanged. Four threads were
used throughout.

Commands::

    make gb_tile-place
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
     - 57,164 (56,615 without buffers), 9,766 flip-flops
   * - SLVT share
     - 0% (LVT and RVT only)
   * - Outline
     - 163.84 x 130.41 um die, core 161.68 x 128.25 um
   * - Utilization, core less macros
     - 52.1% (9,344 um2 over 17,926 um2, taps and spares included)
   * - Spares
     - 216 groups of 7 cells, 183 um2 (2.0%)
   * - Scan
     - 9,766 flops swapped and stitched into 8 chains
   * - Setup at SS after global placement (3_3)
     - WNS -97.1 ps, TNS -346.9 ps
   * - Setup at SS after repair and detailed placement (3_place)
     - WNS -89.9 ps, TNS -168.2 ps, 4 failing endpoints
   * - Hold at SS (3_place)
     - +16.2 ps
   * - Trial global route
     - 32.7% of resources used, 6 tracks of overflow left
   * - Run time
     - synthesis about 20 s, floorplan 16 s, placement 63 s

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_lane.u_interp.value_raw[3]``
     - ``u_lane.u_interp.value[9]``
     - -89.9
   * - ``u_lane.u_interp.value_raw[3]``
     - ``u_lane.u_interp.value[13]``
     - -39.3
   * - ``u_lane.u_interp.value_raw[3]``
     - ``u_lane.u_interp.value[10]``
     - -33.1
   * - ``u_lane.u_pair_math.force_axis_high[5]``
     - ``u_lane.u_pair_math.force_j[11]``
     - -5.9

Diagnosis
---------

Timing is limited by one stage of the interpolator, from ``value_raw`` to
``value``, and not by wires or congestion: the next endpoint outside that
stage has +4.9 ps. Synthesis had already called the clock missed by 62 ps,
with its worst path on the energy output (``ctrl_energy[18]``), which passed
after placement. The stage needs either a split or a faster mapping (SLVT on
that cone, within the 25% share) before the clock tree is built.

The tile has 57,000 cells against the planned 26,000, and 9,766 registers, so
the outline at 53% is 163.84 x 130.41 um rather than the 100 um height that
the planned size gives. The strip height follows from the tile, so the
cluster will be taller than planned.

Not done: the layout picture (openroad's ``save_image`` failed to write the
file), the fast corner, the views of the tile and the cluster.
