Runs
====

Each run that decided something has a record beside this table. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 28 ps of setup uncertainty and
5% derates; hold is at SS unless the row says FF. Runs through placement use
the flow's placement estimate of the wires and ideal clocks; routed runs give
the sign-off command's figures on extracted parasitics. Overflow is the
global route's, in tracks over the reserve for detailed routing. Area is the
placed standard-cell area, taps and spares included.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 9 10 6 17

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Cycle model of the pair passes (``cycle_model.rst``)
     - model
     -
     -
     -
     -
     -
     -
   * - Tile stand-in through placement (``tile_standin_place.rst``)
     - placement
     - -123.3
     - -12.42
     - +15.9
     - 1,150
     - none
     - 6,311
   * - Tile through placement (``tile_first_place.rst``)
     - placement
     - -89.9
     - -0.168
     - +16.2
     - 6
     - none
     - 9,344
   * - Tile with SLVT through placement (``tile_slvt_place.rst``)
     - placement
     - -2.0
     - -0.003
     - +14.2
     - 3
     - none
     - 8,883
   * - Cluster through placement (``cluster_first_place.rst``)
     - placement
     - -157.5
     - -0.92
     - +22.7
     - 7,286
     - none
     - 9,092
   * - Tile with the scan-enable tree (``tile_scan_tree_place.rst``)
     - placement
     - +29.2
     - 0
     - +14.7
     - 4
     - none
     - 8,947
   * - Cluster with relay fences (``cluster_relay_place.rst``)
     - placement
     - -6.9
     - -0.023
     - +20.8
     - 10,112
     - none
     - 9,772
   * - Cluster with three-high bank columns through placement
     - placement
     - -6.2
     - -0.006
     - +20.0
     - 2,821
     - none
     - 9,686
   * - Cluster with the widest passages inside through placement
     - placement
     - -63.3
     - -0.122
     - +19.9
     - 1,384
     - none
     - 9,860
   * - Cluster with shared outer channels through placement
     - placement
     - +3.5
     - 0
     - +20.3
     - 844
     - none
     - 9,703
   * - Cluster with bank passages through placement
     - placement
     - -1.3
     - -0.003
     - +20.4
     - 911
     - none
     - 9,968
   * - Tile clock tree (``tile_clock_tree.rst``)
     - clock tree
     - -1.9
     - -0.003
     - +16.4
     -
     - none
     - 54.9% of the core less macros
   * - Tile through routing (``tile_route.rst``), sign-off command's figures
     - routed, GDS
     - +23.4
     - 0
     - +8.0 (FF +0.2)
     - 1 (global route)
     - 0 router violations
     - 55.5% of the core less macros
   * - Tile, first full pass (``first_pass.rst``), sign-off command's figures
     - routed, GDS
     - +9.6
     - 0
     - +16.8 (FF +0.5)
     - 1 (global route)
     - 0
     - 9,638
   * - Cluster, first full pass (``first_pass.rst``), sign-off command's figures
     - routed, GDS
     - met
     - 0
     - met
     - 182 (global route)
     - see record
     - 10,353
   * - Cluster with its tiles, flat timing (``first_pass.rst``)
     - routed
     - +0.9
     - 0
     - +21.2 (FF +6.8)
     -
     -
     -
   * - Revision B tile, synthesis of the patched RTL (``revb_rtl.rst``)
     - synthesis
     - -188.3
     - -15.48
     -
     -
     -
     - 10,262 (synthesis)
   * - Tile rebuilt with scan-type spares, first route (``closure_pass.rst``)
     - signoff slack
     - -2.5
     - -0.003
     - +4.9 FF
     -
     -
     - 9,704
   * - Tile with threshold swaps, recorded whole run (``closure_pass.rst``)
     - sign-off
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,704
   * - Revision-B patch, first layout, whole run (``closure_pass.rst``)
     - sign-off
     - -360.4
     - -0.36
     - -55.2
     -
     - 0
     - 9,704
   * - Revision-B patch, second layout (``closure_pass.rst``)
     - signoff slack
     - -227.3
     - -0.23
     - -28.5
     -
     -
     - 9,704
   * - Cluster grids A to D, drop check (``cluster_grid.rst``)
     - route
     -
     -
     -
     - 230 to 250
     -
     -
   * - Clock balance on the routed cluster (``cluster_clock_balance.rst``)
     - route
     -
     -
     -
     -
     -
     -
   * - Cluster rebuilt, whole run (``closure_pass.rst``)
     - sign-off
     - +25.9
     - 0
     - +9.4 FF
     - 493
     - 0
     - 10,223
   * - Flat timing of both levels, both modes (``closure_pass.rst``)
     - flat
     - +16.3
     - 0
     - +9.4 FF
     -
     -
     -
   * - Hand-off views of both levels and revisions, largest difference of a view from its layout 1.60 ps
     - views
     -
     -
     -
     -
     -
     -
   * - Revision B's tile against its RTL, two steps (``revb_equivalence.rst``)
     - equivalence
     -
     -
     -
     -
     -
     -
   * - Revision B's flag a cycle later, patch slack (``revb_flag.rst``)
     - patch
     - +1.9
     - 0
     - +5.0 FF
     -
     - 0
     - 9,704
   * - Cluster of revision A, recorded whole run (``both_revisions.rst``)
     - sign-off
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Revision B tile, recorded whole run (``both_revisions.rst``)
     - sign-off
     - +1.9
     - 0
     - +5.0 FF
     -
     - 0
     - 9,704
   * - Cluster with revision-B tiles, first whole run, failed levels and frozen (``both_revisions.rst``)
     - sign-off
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Cluster with revision-B tiles, recorded whole run, SIGNOFF PASS (``both_revisions.rst``)
     - sign-off
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Flat timing with revision-B tiles, both modes (``both_revisions.rst``)
     - flat
     - +16.3
     - 0
     - +9.4 FF
     -
     -
     -
   * - Release run, ``make release`` from a clean clone of ``d696d88``, tile, SIGNOFF PASS (``release.rst``)
     - release
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,704
   * - Release run, revision-B tile, SIGNOFF PASS (``release.rst``)
     - release
     - +1.9
     - 0
     - +5.0 FF
     -
     - 0
     - 9,704
   * - Release run, cluster, SIGNOFF PASS (``release.rst``)
     - release
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Release run, cluster with revision-B tiles, SIGNOFF PASS (``release.rst``)
     - release
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Release run, flat timing of both revisions, both modes (``release.rst``)
     - flat
     - +16.3
     - 0
     - +9.4 FF
     -
     -
     -
   * - Revision C: cluster restitched in metal, first whole run, equiv failed on 8 rewired tile scan inputs (``revc.rst``)
     - sign-off
     - +26.0
     - 0
     - +9.4 FF
     -
     -
     - 10,223
   * - Revision C: recorded whole run, SIGNOFF PASS (``revc.rst``)
     - sign-off
     - +26.0
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Revision C: flat timing with revision-B tiles, both modes (``revc.rst``)
     - flat
     - +15.9
     - 0
     - +9.4 FF
     -
     -
     -
   * - Scan capture on the final netlists of both revisions against the
       synthesized netlists, and two bad tile copies seen to fail
       (``scan_capture.rst``)
     - simulation
     -
     -
     -
     -
     -
     -
   * - Release 1.1, ``make release`` from a clean clone of ``7db5583``, tile, SIGNOFF PASS (``release_1_1.rst``)
     - release
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,704
   * - Release 1.1, revision-B tile, SIGNOFF PASS (``release_1_1.rst``)
     - release
     - +1.9
     - 0
     - +5.0 FF
     -
     - 0
     - 9,704
   * - Release 1.1, cluster, SIGNOFF PASS (``release_1_1.rst``)
     - release
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Release 1.1, cluster with revision-B tiles, SIGNOFF PASS (``release_1_1.rst``)
     - release
     - +25.9
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Release 1.1, revision C's cluster, SIGNOFF PASS (``release_1_1.rst``)
     - release
     - +26.0
     - 0
     - +9.4 FF
     -
     - 0
     - 10,223
   * - Release 1.1, flat timing of all three revisions, both modes (``release_1_1.rst``)
     - flat
     - +15.9
     - 0
     - +9.4 FF
     -
     -
     -
   * - Power analysis of revision B's tile and revision C's cluster on the release build of ``7db5583`` (``power_analysis.rst``)
     - analysis
     -
     -
     -
     -
     -
     -
   * - Revision D's tile through placement, revision B's RTL (``revd_first_place.rst``)
     - placement
     - +40.3
     - 0
     - +0.7 FF
     -
     -
     - 8,817
   * - Revision D's cluster through placement, on the placed tile's views (``revd_first_place.rst``)
     - placement
     - -359.3
     - -3.10
     - +4.8 FF
     -
     -
     - 9,856
   * - Revision D tile, from its RTL with the clock gates, sign-off run, 35.46 mW (``revd_tile.rst``)
     - sign-off
     - +10.7
     - 0
     - +1.9 FF
     -
     - 0
     - 9,715
   * - Revision D cluster on the signed-off tile, sign-off groups timing, layout, decks and logic, 243.32 mW (``revd_cluster.rst``)
     - sign-off (partial)
     - +29.7
     - 0
     - +10.6 FF
     -
     - 0
     - 10,531
   * - Revision D cluster after the clock-buffer swap for port skew, whole sign-off run, SIGNOFF PASS, 243.32 mW (``revd_cluster.rst``)
     - sign-off
     - +29.7
     - 0
     - +10.6 FF
     -
     - 0
     - 10,531
   * - Revision D, flat timing of the cluster with its tiles, both modes (``revd_cluster.rst``, ``flat_timing_revd/``)
     - flat
     - +22.7
     - 0
     - +5.1 FF
     -
     -
     -
   * - Release 2.0: every revision rebuilt, revision D's two configurations signed off under the release bars, release 1.1's five layouts equal to that release's (``release_2_0.rst``)
     - release
     - +10.7
     - 0
     - +1.9 FF
     -
     - 0
     -
   * - Empty slot after a stall: the new case fails on revision A before its ready mend and passes on the mended revision A and on revisions B and D (``slot_rule.rst``)
     - RTL
     -
     -
     -
     -
     -
     -
   * - Pair rate over 360 legal workload draws in the cycle model, matched to the RTL, three attempts to meet 0.8 in revisions B and D, and revision A's refined ready rule on all 360 draws in the RTL (``pair_rate.rst``)
     - model
     -
     -
     -
     -
     -
     -
   * - Revision A's first ready mend in metal from two spares (ready low after every stall), whole runs of ``gb_tile`` and ``gb_cluster`` on the mended tile, SIGNOFF PASS, 48.37 and 369.2 mW (``reva_mend_first.rst``, ``reva_first/``)
     - sign-off
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,703.9
   * - Revision A's first ready mend under the release bars from a clean clone, ``gb_tile`` and ``gb_cluster`` SIGNOFF PASS with their record checks (``reva_mend_first.rst``, ``reva_first/release_bars.log``)
     - release
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,703.9
   * - Revision A's refined ready mend in metal from three spares, whole runs of ``gb_tile`` and ``gb_cluster`` on the mended tile, SIGNOFF PASS, 48.78 and 370.9 mW (``reva_mend.rst``, ``reva/``)
     - sign-off
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,703.9
   * - Revision A's refined ready mend under the release bars from a clean clone, ``gb_tile`` and ``gb_cluster`` SIGNOFF PASS with their record checks (``reva_mend.rst``, ``reva/release_bars.log``)
     - release
     - +3.6
     - 0
     - +4.9 FF
     -
     - 0
     - 9,703.9
   * - Pair rate and evaluation cycles over 3,000 legal workload draws: revision A in the RTL, below 0.8 on 13 cell lists and 36,145 cycles on cell list 645; revision B in the cycle model, below 0.8 on 1,708 (``pair_rate.rst``, *Further draws*)
     - model, RTL
     -
     -
     -
     -
     -
     -
