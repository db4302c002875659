Revision C: the cluster's scan chains restitched in metal
=========================================================

Revision C moves a stretch of the top's own chain into the eight tile
chains, so that the nine ``clk`` chains are about equal, in metal only on
revision A's released layout with revision B's tiles (specification,
*Revision C*; *Revision C patch plan*). Scripts of commit ``7f3dff3`` and
its parents; revision A's and B's layouts are those of release 1.0.

Commands::

    make gb_cluster-revc gb_cluster-revc-diff gb_cluster-revc-chains gb_cluster-revc-chains-bad NUM_CORES=8
    make gb_cluster-revc-equivalence gb_cluster-revc-equivalence-bad NUM_CORES=4
    make revc-xor BASE_XOR_THREADS=3
    signoff run signoff/gb_cluster_revc.toml -j 8 --record --out build/signoff/gb_cluster_revc
    make gb_cluster-scan SCAN_NETLIST_gb_tile=build/signoff/gb_tile_revb/layout/final.v \
      SCAN_NETLIST_gb_cluster=build/signoff/gb_cluster_revc/layout/final.v SCAN_OUT_gb_cluster=build/revc/gb_cluster/scan
    make -j 3 flat-timing FLAT_TILE_RUN=build/signoff/gb_tile_revb FLAT_TOP_RUN=build/signoff/gb_cluster_revc \
      FLAT=build/flat_timing_revc FLAT_THROUGH_PINS=build/revc/gb_cluster/through_pins.txt

Patch
-----

The stage traced revision A's routed cluster and revision B's tile, planned
again, found the committed plan, patched the layout and wrote its final
report and GDS in 83 s. Built twice, it gave the same DEF and netlist bit
for bit. The router took 31 nets (24 of revision A and 7 new) from 164
violations after its first pass to 0 in six passes. M1 holds 0 um of
routing in the patched cluster, as in revision A.

.. code-block:: text

    revc_plan: mean 5504.7 flops a chain, window 5450 to 5559, longest 5555, shortest 5457
    revc_plan: 17 pins cut, 17 joins, 7 spare buffers, 1019 um of joins by Manhattan distance, 24 nets of revision A touched
    revc_diff: 74907 cells before, 74907 after; the plan cuts 17 pins and makes 17 joins
    revc_diff: 0 cells added
    revc_diff: 0 cells removed
    revc_diff: 0 cells resized
    revc_diff: 31 connections changed on 24 cells, 7 spare buffers used: spare_20_BUFx2 spare_37_BUFx2 spare_38_BUFx2 spare_39_BUFx2 spare_32_BUFx2 spare_33_BUFx2 spare_23_BUFx2
    revc_diff: PASS
    revc_chains: chain 8: 5536 links in the planned order (5536 top flops)
    revc_chains: PASS
    base_xor: PASS, 19 base layers compared in 752.2 s

The chain order check traced all nine ``clk`` chains of the patched layout
link by link and found each as planned. Against a copy of the plan with
segments 0 and 1 swapped it failed, as it must (``chain 0 departs from the
plan at link 2``). The floorplan check of the patched DEF passed (10 of 10
chains end at a scan flop, 129 of 129 spare flops clocked and in a chain,
0 M1 wires on the 578 spare and tapped nets).

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Before (A and B)
     - After (C)
     - Output in C
   * - 0, 1, 2, 3
     - 4,812, 4,780, 4,784, 4,784
     - 5,479, 5,525, 5,553, 5,457
     - inverted
   * - 4, 5
     - 4,772, 4,780
     - 5,462, 5,516
     - as it entered
   * - 6, 7
     - 4,836, 4,780
     - 5,459, 5,555
     - inverted
   * - 8
     - 11,214
     - 5,536
     - as it entered
   * - 9
     - 66
     - 66
     - as it entered
   * - Shift length at 10 ns
     - 11,214 cycles, 112.1 us
     - 5,555 cycles, 55.6 us
     -

The scan shift simulation of revision C's final netlists (the sign-off
run's, with revision B's tile) traced these lengths and shifted two
patterns through every chain with 0 bits wrong, in 9 s.

Equivalence of the top
----------------------

The first job compared the two tops in the mode that lets registers go
unpaired. It proved revision C equal (exit 0, 4 s), but on the copy with
one NAND input moved it ended with no answer (exit 2 after 57 s, "differs
under a pairing that names do not give"). Since no register changes its
name, the job now compares register by register: revision C is equal
(exit 0, 3 s), and the bad copy differs (exit 1, 5 s, first at
``u_radius.scaled4[13]``).

Sign-off
--------

The first whole run failed one check:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 882 s
            fail macros: 8 of 3809 macro inputs differ from the synthesised netlist: u_tile2/scan_in[0], u_tile2/scan_in[1], u_tile2/scan_in[2], u_tile2/scan_in[3], u_tile2/scan_in[4] and 3 more

Those are the eight pins that revision C feeds from the top's segments in
place of ``u_tile1``'s scan outputs. With ``scan_en`` at 0 the tile's
function reads no scan input, which the tile's own sign-off and
equivalence show, so the configuration now holds them in its
``[[inserted]]`` table the way it holds ``scan_en``. Every other check of
that run up to ``sdc`` had passed, slack 42 of 42. The recorded run that
followed passed every check:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  slack        42 of 42 items passed, 483 s
    PASS  lvs          7 of 7 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 1533 s
    SIGNOFF PASS gb_cluster_revc: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_cluster_revb`` (release 1.0)
     - ``gb_cluster_revc``
   * - Setup, function mode, SS, TT, FF (ps)
     - +25.9, +160.0, +229.9
     - +26.0, +159.8, +229.8
   * - Setup, shift mode, SS, TT, FF (ps)
     - +513.7, +649.2, +720.1
     - +513.7, +649.1, +720.1
   * - Hold, both modes, SS, TT, FF (ps)
     - +29.1, +18.7, +9.4
     - +29.1, +18.7, +9.4
   * - Static drop, VDD and VSS
     - 1.70%, 1.73%
     - 1.70%, 1.73%
   * - Power on the workload at TT
     - 366.9 mW
     - 366.9 mW
   * - Wire length
     - 1,018,640 um
     - 1,019,260 um

The function mode's slack moves by at most 0.2 ps, and the only change to
the layout is the 31 nets routed again. The worst setup path at SS is the
same in both revisions (``atom_in_tdata[8]`` to
``u_loader.atom_count[6]``) and gained 0.1 ps; no join is among the worst
paths.
The whole run took 61 min at eight threads. Its output is in
``runs/revc/gb_cluster_revc.txt``.

Flat timing
-----------

Flat timing of revision C's top with revision B's tiles, from both sign-off
runs, passed in every mode and corner with every one of the 49,645
registers timed and no exception added (summaries in
``runs/flat_timing_revc/``, 33 min at three sessions):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (ps), revision B
     - Setup SS, TT, FF (ps), revision C
     - Hold SS, TT, FF (ps), both
   * - Function
     - +16.3, +157.0, +227.8
     - +15.9, +156.8, +227.6
     - +29.1, +18.7, +9.4
   * - Shift
     - +280.7, +465.4, +570.4
     - +280.6, +465.3, +570.4
     - +29.1, +18.7, +9.4

The worst setup path is the same in both revisions (``atom_in_tdata[8]``
to ``u_loader.atom_count[6]``). In revision C its first two stages,
``input117`` and ``rebuffer23161``, are 0.2 ps slower each on the new
extraction. No cell or connection of the path changed, so the loss is
coupling to the nets routed again.

The report through the 17 pins that end the joins (``*_joins.tsv``) gives
the worst path through each join, tile flip-flops included:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup at a join (ps)
     - Worst hold at a join (ps)
   * - Function SS
     - +168.9 (chain 1 out)
     - +158.5 (chain 8 resume)
   * - Function TT
     - +401.7 (chain 1 out)
     - +103.2 (chain 8 resume)
   * - Function FF
     - +530.6 (chain 1 out)
     - +70.3 (chain 8 resume)
   * - Shift SS, TT, FF
     - +9,240.2, +9,471.2, +9,600.2 (chain 1 out)
     - +158.5, +103.2, +70.3 (chain 8 resume)

Chain 1's out join runs from ``u_chain.factor5[49]`` through a spare buffer
to ``u_tile2``'s first flip-flop of chain 1, and binds in function mode at
0.937 ns. No join needs a delay buffer for hold.

Hand-off views
--------------

``make -j2 NUM_CORES=2 handoff`` and ``make -j 2 -k handoff-check`` ran in
the release build with revision C's cluster added, in 12.5 min together,
and every manifest names commit ``c71d2b7``. Revision C's Liberty views
came within 1.60 ps (SS), 0.89 ps (TT) and 0.70 ps (FF) of its layout's
port timing, as revision A's and B's do, and its LEF equals its DEF (405
pins, 883 shapes). The views of the other four levels and revisions came out
as in release 1.0.

Not run here
------------

The release run with revision C's steps (``make release``, 36 steps) has
not been run in this record, so revision C is signed off here in a recorded
run and not under the release bars. The release run of commit ``7db5583``
ran it later, 36 of 36 steps passed with revision C SIGNOFF PASS under the
release bars (run record *Release 1.1*).
