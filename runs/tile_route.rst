Tile through routing
====================

This run takes the tile from its clock tree (the run *Tile clock tree*)
through global route, detailed route, filler cells and the final DEF and GDS,
with the settings in ``flow/gb_tile/closing.mk``. These are the
``gb_tile-grt``, ``gb_tile-route`` and ``gb_tile-final`` stages of
``flow/tile_route.mk``, run with eight threads, followed by
``gb_tile-route-picture``.

Cause and fix
-------------

The first global route cleared its own congestion to 1 track over the reserve
for detailed routing, on one gcell edge. The repairs that follow it on the
global-route parasitics then added 248 buffers and 1,220 hold buffers, and the
flow routed only the nets that these touched. That left 13 tracks over the
reserve on 13 gcell edges. The first seven in its report are horizontal edges
between (43.9, 111.2) and (50.2, 115.1) um. The stage now routes every net
again once the repairs are done (``flow/common/route_again.tcl``), with 50
congestion passes. Detailed routing takes its guides from that route, and the
guide file, which the corner reports read, is written again from it.

The route then ends with 1 track over the reserve on one M4 edge at (44.5,
119.7) to (46.7, 122.0) um. No edge is short of tracks, and M4, the fullest
layer, is 40.3% used. In the 7 um square around it, 58 of the 248 cells placed
after the tree are full adders (FAx1), and 62 are AO222 or OA222 cells. The
router puts that area at 106% of what detailed routing can fill, and 0.1% of
the die above 100%. Detailed routing was started on that route, since the
slack was met at SS and hold held at both corners, and a change of the
placement for one track would also have changed the tile's views, which the
cluster reads.

Results
-------

The global-route figures were read after the stage, each corner in a session
of its own, on the global-route parasitics. The routed figures are those of
the sign-off run below, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, incremental
     - Global route, routed again
     - Routed
   * - Overflow over the reserve
     - 13 tracks on 13 edges
     - 1 track on 1 edge
     -
   * - Setup at SS, WNS and TNS
     - +8.6 ps, 0
     - +9.2 ps, 0
     - +15.3 ps
   * - Hold at SS and FF
     - +8.7 ps, +3.6 ps
     - +8.2 ps, +2.5 ps
     - +7.0 ps, +2.2 ps
   * - Router violations
     -
     -
     - 0
   * - Wire length
     -
     - 451,806 um (global)
     - 330,180 um, 597,497 vias
   * - Utilization, core less macros
     - 55.5%
     - 55.5%
     -
   * - Stage time
     - 37 s
     - 43 s
     - detailed route 35 s, fill 4 s, final report and GDS 37 s

Detailed routing went from 5,152 markers after its first pass to 0 after the
sixth. Antenna repair after it found nothing, because the kit has no antenna
rules. The worst hold paths at FF after routing are the input paths of the
fill port and of the scan chains, whose budget of 0 ps counts from the mean
arrival::

    fill_data[107]  fill_value[107]$_DFF_P_                         0.0022
    fill_data[30]   fill_value[30]$_DFF_P_                          0.0026
    fill_addr[3]    fill_index[3]$_DFF_P_                           0.0030
    scan_in[1]      u_lane.u_pair_math.distance_carry[9][19]$_DFF_P_ 0.0035

The worst setup paths at SS start at the pair records::

    u_lane.record_i[48]$_DFF_P_  u_lane.u_geometry.delta[71]$_DFF_P_            0.0153
    u_lane.record_i[91]$_DFF_P_  u_lane.u_pair_math.chain_product_j[30]$_DFF_P_ 0.0222

Sign-off
--------

``signoff run signoff/gb_tile.toml --only slack,electrical,routing,antenna``
read ``build/gb_tile/final/gb_tile.def`` and took 6 min 48 s. Every item of
the four checks passed but the pending rows, which still say that the flow
ends after placement::

    FAIL  antenna      0 of 1 items passed, 25 s
            fail pending/*: nothing fails under the pending row gb_*:antenna: remove the row
            note: the kit has no antenna rules
    FAIL  electrical   13 of 14 items passed, 368 s
            fail pending/*: nothing fails under the pending row gb_*:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        36 of 37 items passed, 369 s
            fail pending/*: nothing fails under the pending row gb_*:slack: remove the row
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    FAIL  routing      6 of 7 items passed, 405 s
            fail pending/*: nothing fails under the pending row gb_*:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=3.3018e+05 period_ns=0.937 setup_slack_ns=0.015319 hold_slack_ns=0.002227

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.3 ps
     - +80.4 ps
     - +109.0 ps
     - +7.0 ps
     - +3.5 ps
     - +2.2 ps
   * - shift
     - +6,763 ps
     - +6,832 ps
     - +6,865 ps
     - +7.0 ps
     - +3.5 ps
     - +2.2 ps

Not checked
-----------

The four pending rows cover the cluster too, which is not routed, so they
stay until the rows name the levels apart. The run left out the other checks,
among them drc, lvs, power, ir, parasitics, corners and the equivalence of
the routed netlist. Hold at FF ends 2.2 ps above zero although the repair
aimed at 10 ps. The flow repairs with both corners in one session, where the
port budgets take one reference register for both corners, and its hold
reading at FF was 3.8 ps better than the session with the fast corner alone.
The tile's views in ``build/gb_tile/abstract`` were not written again from
the routed tile.
