First full pass of both levels
==============================

This run takes both levels from synthesis to GDS and runs the sign-off
command whole on each, then the project's flat timing and layout checks. The
layouts were built from the files of commit ``164a8c2``. Eight threads were used for the
layout stages and six or seven for each sign-off run, with the two runs side
by side.

Commands::

    make gb_tile-place gb_tile-final gb_tile-abstract
    make gb_cluster-place gb_cluster-final
    signoff run signoff/gb_tile.toml -j 6 --out build/signoff/gb_tile
    signoff run signoff/gb_cluster.toml -j 7 --out build/signoff/gb_cluster
    make -j3 flat-timing
    make gb_tile-route-picture gb_cluster-route-picture

These are the steps of ``make signoff``, run one by one on the same build;
the target itself has not yet been run as one command from a clean checkout.
The cluster's closing stages are the clock trunk and its balance, the global
route with timing repair, the detailed route, the slew repair by ECO on the
routed layout, and the final report and GDS merge with the tiles' GDS.

Cause and fix
-------------

Each of the following was found by a run of this pass and fixed in the
flow before the next.

* Gate simulation of the tile in the cluster's bench failed from three of
  four random starts: a reset synchronizer that started at one enabled the
  RTL's assertions on random state. The assertions now judge nothing until
  a reset has acted (``bd8459c``).
* The command's rtl check could not read the lane: its reader left 13
  unpacked arrays, written under different stage clock gates, as memories.
  They are packed arrays now, with the same netlist (``c220a49``).
* The tile's own mutant draw caught 23 of 30 and 13 of 20. Two new cases
  and a check of the combining buffer through its eviction count catch 28
  and 17 now (``c347c91``).
* In the cluster, 1,034 buffers stood behind spare ties whose groups had been
  placed over the tiles and scattered into the rows beside them, and long
  nets took repeaters every few tens of microns on the platform's M2 and M3
  wire values. Spares stay clear of blocks and fences, and the top's signal
  wires are estimated as on M4 and M5 (``5e0ad32``). The placed overflow
  fell from 911 to 584 tracks.
* The stock repair of slew and load on the cluster's global routes took
  every net over a tile for one that needs sharper edges and added 21,880
  buffers, which raised the overflow from 277 to 59,833 tracks. The cluster
  repairs timing alone there (``flow/gb_cluster/route_repair.tcl``).
* Detailed routing of the cluster left 18 violations: seven tile pins whose
  vias reached into the tile's obstruction, and register-file pins that sat
  midway between two M5 tracks. The tile's pins are 0.2 um deep now, and a
  memory whose pin column falls midway between M5 tracks moves by one site.
  Aligning every memory with the M5 tracks was tried first and stalled the
  route at 2,500 violations, since the register files then took vias on pins
  48 nm apart; it was taken out (``ae040a9``).
* Three nets through the rows above the inner tiles were at 0.50 to 0.55 ns
  of slew against 0.32 ns on extracted parasitics. The slew ECO on the
  routed cluster puts a buffer halfway on each such net; in the final build
  it repaired two nets and left none.
* The tile missed hold at FF by 0.09 ps at the cache's write data with a
  repair margin of 10 ps; the margin is 20 ps now. The repair on the tile's
  global routes then took out the hold buffers behind two fill inputs, which
  failed the port-buffer check; port buffers are kept through the repairs
  now.
* Fed at 34 single points for each rail, the cluster's region dropped
  12.2%. The feed points are now every crossing of the chip's straps, 50 um
  apart, with the M7 straps (240 for each rail), and the drop is 3.6%.

Clock trunk
-----------

The trunk starts above the clock port on the centre line, taps the inner
tiles from the region's edges and the outer tiles from their edge channels,
and feeds the region's tree through ``clk_region``. The tile's mean latency
from its views is 266.8 ps at SS. At the balance, on placement estimates,
five delay buffers went ahead of the region's tap, the inner tiles' taps got
two more each, and the last buffer of each tap was sized; every tile then
came within 2.9 ps of the top's registers (496.97 ps at SS). Flat timing on
the extracted layouts gives these mean arrivals at the flip-flops of each
level:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top, mean (spread)
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
   * - SS
     - 471.4 ps (59.8)
     - 472.6 ps
     - 487.2 ps
     - 488.7 ps
     - 473.3 ps
   * - TT
     - 346.6 ps (59.3)
     - 355.0 ps
     - 362.1 ps
     - 363.6 ps
     - 355.7 ps
   * - FF
     - 276.6 ps (60.1)
     - 288.3 ps
     - 291.8 ps
     - 293.2 ps
     - 289.0 ps

Each tile's flip-flops spread by 37.4 ps at SS (30.2 ps at FF). The outer
tiles land within 2 ps of the top at SS, as balanced; the inner tiles come
16 to 17 ps late on extracted parasitics, against 2.4 to 2.7 ps on the
placement estimate at the balance, and every tile comes 9 to 17 ps late at
FF, since the balance is made at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gb_tile``
     - ``gb_cluster``
   * - Setup at SS, TT, FF (function mode)
     - +9.6, +74.4, +105.7 ps
     - +2.6, +153.5, +222.9 ps
   * - Setup at SS, TT, FF (shift mode)
     - +6,749 ps at SS
     - +449.8, +597.5, +681.8 ps
   * - Hold at SS, TT, FF
     - +16.8, +6.5, +0.5 ps
     - +21.2, +14.3, +6.8 ps
   * - Global route overflow over the reserve
     - 1 track on 1 edge
     - 182 tracks on 179 edges
   * - Router violations after detailed route
     - 0
     - 0
   * - Static IR drop, VDD
     - 0.48%
     - 3.61%
   * - DRC (deck windows run), router violations
     - 0 (42 windows), 0
     - 0 (261 of 1,305 windows), 0
   * - Power on the workload
     - 47.6 mW
     - 175.2 mW
   * - Clock skew, latency, clock-pin slew (the command's, own level)
     - 37.4 ps, 315.9 ps, 27.0 ps
     - 60.1 ps, 471.4 ps, 29.4 ps
   * - Mutants caught, all and control
     - 93.3%, 85.0%
     - 93.3%, 90.0%
   * - Coverage, lines and branches
     - 100%, 100%
     - 98.8%, 97.2%
   * - Placed cells, SLVT share
     - 65,858, 13.7%
     - 72,999, 5.9%
   * - Spare cells' share of the cell area
     - 1.96%
     - 1.94%
   * - Utilization as the plan defines it
     - 55.2%
     - 31.9% (die less tiles and macros)

Flat timing
-----------

``make flat-timing`` on both levels' sign-off runs (the summaries are kept
in ``runs/flat_timing/``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +0.9 ps
     - +21.2 ps
   * - func TT
     - +142.6 ps
     - +14.3 ps
   * - func FF
     - +209.9 ps
     - +6.8 ps
   * - shift SS
     - +299.5 ps
     - +21.2 ps
   * - shift TT
     - +481.1 ps
     - +14.3 ps
   * - shift FF
     - +578.9 ps
     - +6.8 ps

TNS is 0 in every case. In shift mode OpenSTA passes no clock edge through a
clock gate whose scan enable is held at one, so the flat shift runs time
3,087 of each tile's 9,466 flip-flops; the others are timed in shift by the
tile's own sign-off run, which does pass edges through such gates.

Checks
------

The project's own checks passed on the final layouts: the scan shift
simulation through all 8 tile chains and all 10 cluster chains of the final
netlists, the four-state reset check with the final tile netlist, the
floorplan checks of both levels (10 of 10 cluster chains end at a scan flop,
channels of 5.42 um), and the SLVT counts.

Open
----

The cluster's static drop is 3.61% on VDD and 3.73% on VSS against its 2%
share, worst at the bank register files. Each register file counts 5.9 mW
from its Liberty at the workload plus the requirements' 1.2 mW. The tiles
counted no power in this run of the cluster's drop, since no recorded run of
the tile had judged its GDS yet. The region's grid (M6 straps of 0.288 um
and M7 straps of 0.544 um) is to be widened. The cluster's levels check and
record wait for its next whole run, after the tile's recorded one.

The tile's run with ``--record`` on the same layout (46 minutes, six
cores) ended::

    SIGNOFF PASS gb_tile: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

and wrote its 14 main figures to ``runs/signoff.csv``.

Sign-off summary lines of the cluster::

    SIGNOFF FAIL gb_cluster (not signed off): 10 passed; failed: gatesim,
      equiv, rtl, structure, crossings, frozen, placement, macros, grid,
      routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks,
      electrical, rebuilt; open: ir, levels, record
    (every check under "failed" failed only on a pending row under which
    nothing fails, since removed)
    figures: bench_evaluation_cycles=31549 bench_pairs_per_cycle=0.8793
      synth_cells=39250 power_mw=175.23 setup_slack_ns=0.002636
      hold_slack_ns=0.006848 ir_drop_pct=3.73
