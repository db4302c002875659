Tile with a scan enable tree and repair after placement
=======================================================

This run takes the tile RTL as in the run *Tile with SLVT through placement*
through the same synthesis, floorplan and placement, with three changes to
the placement step. The figures are those of the ``make ci-flow`` build from
a clean folder, with the scripts as committed, followed by ``make gb_tile-report gb_tile-abstract
gb_tile-picture`` on the same placement. Four threads were used throughout.

Cause and fix
-------------

The cluster's worst path ran from ``scan_en`` into ``u_tile3``, and most of
it lay inside the tile: the tile's view asked for ``scan_en`` 645 ps before
the clock. Placement had left the enable of 9,374 scan flops as a chain of
timing repeaters, since its own slack in the tile was large. Before repair,
the placement step now takes those buffers and inverters out and builds a
tree (``flow/common/scan_tree.tcl``). The loads are halved across the
longer side of their spread until each part has at most 24, a BUFx6f drives
each part from its middle, and BUFx12f levels of at most 12 join them up to
one root at the port. The tree's cells and its leaf nets are kept from
repair, which had otherwise strung INVx1 pairs behind the leaves. The view
now asks for the enable 468 ps before the clock.

The worst slack after placement moved by about 20 ps between runs with
identical settings. After detailed placement a setup repair now aims at
10 ps, and it adds its own allowance for the wires of about 1% of the
period, so the placement ends near +20 ps rather than near zero
(``flow/common/place_repair.tcl``). That step sets the dont-use list
itself. Without it the repair had used the platform's hold buffers
(HB1xp67) as repeaters, which showed first in the cluster.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile with SLVT
     - This run
   * - Setup at SS after global placement, WNS and TNS
     - -4.9 ps, -5.5 ps
     - -8.5 ps, -14.2 ps
   * - Setup at SS after placement, WNS and TNS
     - -2.0 ps, -2.9 ps
     - +29.2 ps, 0
   * - Hold after placement, SS and FF
     - +14.2 ps, not run
     - +14.7 ps, +0.8 ps
   * - Trial global route after placement
     - 30.3%, 3 tracks of overflow
     - 30.4%, 4 tracks of overflow
   * - SLVT share after placement
     - 10.7% of 57,743 cells
     - 14.0% of 57,905 cells
   * - Utilization, core less macros
     - 52.2%
     - 52.5% (8,947 um2 over 17,029 um2)
   * - Setup of ``scan_en`` in the SS view
     - 645 ps
     - 468 ps
   * - ``make ci-flow``
     - 147 s
     - 166 s

Each hold figure was read in a session with only that corner's Liberty
loaded. The worst setup paths after placement are in the pair math::

    u_lane.u_pair_math.root_i[15][4]        u_lane.u_pair_math.radius_term_j[12]  +29.2
    u_lane.u_pair_math.energy_weight[3]     u_lane.u_pair_math.energy_part_low[24] +30.7

The worst path from ``scan_en`` has 405 ps of slack in the tile. Its
largest stage is a leaf of 19 flops whose wire reaches about 130 um, since
the parts are cut on the positions after global placement and the flops
move afterwards.

Checks
------

The equivalence check of the placed netlist ended with exit status 0
(EQUIVALENT, mode replace, ``scan_en`` held at 0). The layout gate passed
with 60,425 instances, and the floorplan check passed with eight chains.

Not checked: the hold figure at FF is +0.8 ps, so the hold repair after the
clock tree must keep its margin at the fast corner. The tree was not judged
in shift mode, where its skew against the clock matters; the clock tree is
not built yet.
