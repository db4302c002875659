Tile through routing
====================

This run takes the tile from its clock tree (the run *Tile clock tree*)
through global route, detailed route, filler cells and the final DEF and GDS,
with the settings in ``flow/gb_tile/closing.mk``. These are the
``gb_tile-grt``, ``gb_tile-route`` and ``gb_tile-final`` stages of
``flow/tile_route.mk``, run with eight threads, followed by
``gb_tile-route-picture``. It was run twice, first on the clock tree with the
SRAM clock pins on register leaves, then, after the sign-off clock check
failed on that layout, on the tree with the SRAMs on buffers of their own (see
the run *Tile clock tree*). The DEF and GDS in ``build/gb_tile/final`` are
those of the second layout.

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
     - Global route, SRAMs on buffers
     - Routed, SRAMs on buffers
   * - Overflow over the reserve
     - 13 tracks on 13 edges
     - 1 track on 1 edge
     -
     - 1 track on 1 edge
     -
   * - Setup at SS, WNS and TNS
     - +8.6 ps, 0
     - +9.2 ps, 0
     - +15.3 ps
     - +11.6 ps, 0
     - +23.4 ps
   * - Hold at SS and FF
     - +8.7 ps, +3.6 ps
     - +8.2 ps, +2.5 ps
     - +7.0 ps, +2.2 ps
     - +12.7 ps, +1.6 ps
     - +8.0 ps, +0.2 ps
   * - Router violations
     -
     -
     - 0
     -
     - 0
   * - Utilization, core less macros
     - 55.5%
     - 55.5%
     -
     - 55.6%
     -

The first routed layout has 330,180 um of signal wire and 597,497 vias. The
global route took 37 s, and 43 s with the second full route. Detailed routing
took 35 s, filler cells 4 s, and the final report and GDS 37 s. The whole
chain from the clock tree to the GDS of the second layout took 2 min 45 s.

Detailed routing went from 5,152 markers after its first pass to 0 after the
sixth on the first layout, and from 5,504 to 0 in as many passes on the
second. Antenna repair after it found nothing, because the kit has no antenna
rules. On the second layout the worst hold paths at FF are input paths of the
scan chains and of the fill port, whose budget of 0 ps counts from the mean
arrival::

    scan_in[1]      u_lane.u_pair_math.distance_carry[9][19]$_DFF_P_  0.0002
    fill_data[49]   fill_value[49]$_DFF_P_                            0.0007
    fill_data[17]   fill_value[17]$_DFF_P_                            0.0011

The worst setup paths at SS are::

    fill_data[7]                               fill_value[7]$_DFF_P_                         0.0234
    u_lane.u_pair_math.operand[4][14]$_DFF_P_  u_lane.u_pair_math.kernel_high[28]$_DFF_P_  0.0254

Sign-off
--------

``signoff run signoff/gb_tile.toml --only slack,electrical,routing,antenna``
read ``build/gb_tile/final/gb_tile.def`` of the first layout and took 6 min 48
s. Every item of the four checks passed but the pending rows, which still say
that the flow ends after placement. A run ``--only clocks`` on the same layout
then failed on clock slew at TT (65.7 ps at most 60, on five register pins),
which the SRAM buffers mended.

On the second layout ``--only slack,electrical,routing,antenna,clocks`` took
17 min 44 s, and only the pending rows of that time failed::

    FAIL  antenna      0 of 1 items passed, 23 s
            fail pending/*: nothing fails under the pending row gb_*:antenna: remove the row
            note: the kit has no antenna rules
    FAIL  electrical   13 of 14 items passed, 376 s
            fail pending/*: nothing fails under the pending row gb_*:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        36 of 37 items passed, 377 s
            fail pending/*: nothing fails under the pending row gb_*:slack: remove the row
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    FAIL  routing      6 of 7 items passed, 416 s
            fail pending/*: nothing fails under the pending row gb_*:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  clocks       10 of 11 items passed, 1059 s
            fail pending/*: nothing fails under the pending row gb_*:clocks: remove the row
    figures: wire_length_um=3.2585e+05 period_ns=0.937 setup_slack_ns=0.023379 hold_slack_ns=0.000165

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
     - +23.4 ps
     - +83.0 ps
     - +109.8 ps
     - +8.0 ps
     - +2.9 ps
     - +0.2 ps
   * - shift
     - +6,769 ps
     - +6,835 ps
     - +6,866 ps
     - +8.0 ps
     - +2.9 ps
     - +0.2 ps

The clock check gives 313 ps of mean latency at SS (233 at TT, 187 at FF),
36.7 ps of skew, 17.5 ps of port skew and at most 26.4 ps of clock slew. The
second layout has 325,848 um of signal wire, 593,363 vias and no router
violation.

Not checked
-----------

The rows for slack, electrical, routing and antenna now name the cluster
alone. The clocks row still covers the tile, and failed here because nothing
fails under it. The run left out the other checks, among them drc, lvs, power,
ir, parasitics, corners and the equivalence of the routed netlist. Hold at FF
ends 0.2 ps above zero on the second layout although the repair aimed at 10
ps, and it is a scan input path. The flow repairs with both corners in one
session, where the port budgets take one reference register for both corners,
and on the first layout its hold reading at FF after global route was 3.8 ps
better than the session with the fast corner alone. A hold repair with the
fast corner alone was not tried. The 1 track over the reserve was not removed,
and detailed routing was started with it. The tile's views in
``build/gb_tile/abstract`` were not written again from the routed tile.
