Tile with SLVT through placement
================================

This run takes the tile RTL as committed at ``d9a1225`` through synthesis
with LVT, RVT and SLVT, the generated floorplan, the scan swap and stitch,
spares and placement, then writes the tile's views and runs the equivalence
check of the placed netlist. It follows the first tile placement, whose
settings it keeps but for the threshold flavours, the floorplan generator's
strip height and the SLVT cells that the generator now counts. Four threads
were used throughout.

Commands::

    make gb_tile-abstract gb_tile-report gb_tile-check gb_tile-picture
    make gb_tile-equivalence
    python3 scripts/check_floorplan.py build/gb_tile/place/gb_tile.def \
        build/gb_tile/floorplan/floorplan.json --lef ... --chains 8
    signoff run signoff/gb_tile.toml --early build/gb_tile/place/gb_tile.def

Cause and fix
-------------

The first placement missed the clock by 90 ps in one interpolator stage,
mapped in LVT and RVT only. Synthesis now also reads SLVT, priced at the
leakiest twin's default leak price, and gives it to 21.3% of the cells, so the
stage closes with the rest of the lane. Repair during placement swaps some of
them back, and the placed tile has 10.7% SLVT.

The first outline was sized without the SLVT cells, whose LEF the
generator did not read, and the placed tile came out at 59.7%. With that
LEF read, the outline is 147.37 x 138.78 um and the placed tile is at
52.2%. The height now comes from the cluster's tallest column (four banks),
which is taller than the 6:1 solution for the area.

Results
-------

The figures are those of the build that ``make ci-flow`` made from a clean
folder, after the tap step was given the row halo (see the run *Cluster
through placement*). The build before that change, otherwise the same, had
WNS -19.1 ps and TNS -98.6 ps after placement, so placement alone moves the
worst slack by about 20 ps here.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - Cells after synthesis
     - 57,164
     - 52,811 (9,466 registers)
   * - SLVT share after synthesis and after placement
     - 0%
     - 21.3%, and 10.7% of 57,743
   * - Outline
     - 163.84 x 130.41 um
     - 147.37 x 138.78 um
   * - Utilization, core less macros
     - 52.1%
     - 52.2% (8,883 um2 over 17,029 um2)
   * - Setup at SS after global placement, WNS and TNS
     - -97.1 ps, -346.9 ps
     - -4.9 ps, -5.5 ps
   * - Setup at SS after placement, WNS and TNS
     - -89.9 ps, -168.2 ps
     - -2.0 ps, -2.9 ps
   * - Hold at SS after placement
     - +16.2 ps
     - +14.2 ps
   * - Trial global route after placement
     - 32.7%, 6 tracks of overflow
     - 30.3%, 3 tracks of overflow on 3 gcell edges
   * - Run time
     - floorplan 16 s, placement 63 s
     - synthesis 10 s, floorplan 19 s, placement 48 s, views 27 s for
       three corners, equivalence 30 s

The two endpoints that still miss are in the pair math::

    u_lane.u_interp.slope[3]            u_lane.u_pair_math.gradient_high[23]   -2.0
    u_lane.u_pair_math.energy_weight[3] u_lane.u_pair_math.energy_part_low[37] -0.9

Checks
------

The equivalence check of the placed netlist against the RTL, with
``scan_en`` held at 0 and ``scan_out`` taken off both, ended with exit
status 0 (EQUIVALENT, mode replace, registers free) in 29 s, and again in
the ``ci-flow`` build. The same job on a copy of the
netlist with one AND2 gate changed into an OR2 ended with exit status 1
(NOT-EQUIVALENT).

The layout gate (``make gb_tile-check``) passed: no unconstrained endpoint,
no constraint that matches nothing, three macros inside the die without
overlap, every supply pin of 60,347 instances on a supply net. It failed, as
it should, on four bad inputs: a constraint on a port that does not exist
(STA-0366), the constraints without the ``ctrl_drained`` and
``ctrl_energy`` output delays (33 unconstrained endpoints), a table moved
onto the cache, and one cell's VDD pin disconnected.

The floorplan check passed with eight stitched chains. ``make ci-flow``
(clean folder, synthesis, floorplan, placement, the layout gate, the
threshold count, the equivalence check and the floorplan check) passed in
147 s. The threshold count
failed, as it should, on a netlist with an unknown cell and on a limit below
the share.

The early sign-off run passed lock, placement (taps), exceptions and
constrained, and failed sdc: the tile's limits have no ``[[timing.port]]``
entries, so none of the port budgets, drivers and loads that the
constraints set is accepted. That entry is the specification's to give.

Not done: the fast corner after placement and the clock tree. Because the
tree is not built, ``clk`` drives every register through one net, and the
views give its pin 1.6 pF and a ``min_pulse_width`` of 1,740 ps at SS
(1,187 ps at TT), longer than the period. The top's timing of these views is
therefore not final until the views are written from a tile with its tree.
