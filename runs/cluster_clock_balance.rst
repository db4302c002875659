Cluster clock balance on the routed layout
==========================================

This run balances the core clock of the cluster across its two levels on a
copy of the cluster's last routed layout (``5_route_routed.odb``, the
router's own result, ahead of the slew repair), with the tile's views of that
build (LEF, Liberty and the mean clock latency at each corner). It is the
stage ``gb_cluster-balance`` with four threads, called by its stamp so that
the earlier stages are not rebuilt::

    make -f Makefile -f flow/closing.mk $PWD/build/gb_cluster/balance/stamp.seed
    make -f Makefile -f flow/closing.mk $PWD/build/gb_cluster/eco/stamp.seed

The stage's logs and tables are in ``build/gb_cluster/balance/`` and the slew
repair's in ``build/gb_cluster/eco/``. The stage ran with the scripts of
commit b7cd30e, before a two-line comment there was corrected and before the
check on the trunk's parasitics took its present form (see below).

Cause and fix
-------------

The trunk's delay buffers are sized after the tree on placement estimates and
at SS alone. On extracted parasitics the inner tiles came 12 ps late at SS,
and at FF every tile came 9 to 13 ps late. The outer tiles are the harder
case: their miss is 13.8 ps larger at FF than at SS, because their taps drive
long wires, whose delay is the same at both corners, while the top's tree is
mostly cell delay. A delay of one kind of cell shifts both corners in about
the same proportion, so it cannot close that gap; the stage needs cells whose
delay varies more between corners (RVT) or less (SLVT) than the top's tree.

The new stage runs on the routed layout ahead of the slew repair, from the
same inputs as the other closing stages (the tile's views from the tile's
abstract folder). Each round measures, in one session a corner with that
corner's Liberty and the tile's view, every tile's miss: the arrival of the
rising edge at the tile's ``clk`` pin (mean of early and late) plus the
tile's own mean latency, less the mean arrival at the top's 11,087 flip-flops
on ``clk``. It then tries each size from the list on every tap and delay
buffer, a delay buffer of each size ahead of every tap, and every delay
buffer taken out, and writes how each change moves every miss. A session
after both corners chooses the changes, at most two on each tap's path, that
give the least largest miss over both corners, makes them, legalizes the
changed cells alone, routes the touched nets again and writes the layout.
After three rounds, or as soon as a round starts within the tolerance, a
session at each corner measures the result, and the stage fails above the
tolerance.

Two faults of the first version shaped the rules. Changes on neighbouring
cells did not add up: a sized delay buffer and a buffer added after it moved
the top's registers 5 ps further than their sum, and a buffer taken out with
the tap after it resized missed by 3 ps. Changes on one path now lie at
least two cells apart, three where one takes a cell out, and the next round
corrects what remains. The first version also bounded the slowest edge over
the tiles' pins and the region's root together, and the root was already at
31.6 ps. The outer taps then became BUFx2, the outer tiles' edges slowed from
19 to 30 ps, and flat timing put those tiles 4 ps later than the inner ones
against the stage's own measure, because the tile's latency figure holds
only for a sharp edge. The bound is now on the tiles' pins alone, at 20 ps
(the routed trunk gives them 14 to 19 ps at SS).

Tolerance
---------

The tolerance is 5 ps, the bound that the design plan (*Generalized-Born
solvation cluster*, section Clocking) sets for the balance. It is larger
than the stage's measuring errors. On the final layout of the same build,
the router's extraction and the sign-off command's extraction gave misses
within 1.5 ps of each other at both corners (top registers at 467.2 and
471.5 ps at SS). After the first round the forecast of each miss was within
0.8 ps of the measurement, and after the second within 0.6 ps.

Results
-------

Misses in ps, as the stage measures them (tile's latency from its views: 302.4
ps at SS, 182.1 ps at FF):

.. list-table::
   :header-rows: 1

   * - Corner
     - Layout
     - Top registers
     - u_tile0
     - u_tile1
     - u_tile2
     - u_tile3
   * - SS
     - routed, before
     - 467.2
     - -5.2
     - +11.8
     - +12.0
     - -4.4
   * - SS
     - after round 1
     - 487.1
     - -4.8
     - +0.6
     - +0.6
     - -4.0
   * - SS
     - after round 2
     - 509.3
     - -3.4
     - -0.2
     - -0.2
     - -2.8
   * - FF
     - routed, before
     - 272.8
     - +8.6
     - +12.6
     - +12.9
     - +9.4
   * - FF
     - after round 1
     - 287.5
     - +5.2
     - +1.4
     - +1.9
     - +5.9
   * - FF
     - after round 2
     - 302.7
     - +1.8
     - -0.3
     - -0.5
     - +2.4

The judgement ends::

    balance: largest miss 3.4 ps, tolerance 5 ps

Round 3 started within the tolerance and changed nothing. The same
judgement on the tables of the routed layout before the stage exits 1
(largest miss 12.9 ps).

Each measurement first checks that every net of the trunk is routed and has
the parasitics of its wire. Its first form looked only for nets without
parasitics, and it passed a copy of the balanced layout with the wire of
``clktap_u_tile0_out`` taken away, because the extraction gives such a net
parasitics with no wire capacitance (an open net). The present form stops on
that copy::

    balance: clktap_u_tile0_out at clktap_u_tile0/Y has no routed wire with parasitics

and passes the routed layout before the stage and the balanced one, with the
same misses as above.

The changes (four resized cells, eight added buffers, none taken out):

.. list-table::
   :header-rows: 1

   * - Round
     - Cell
     - Change
   * - 1
     - ``clkdelay_clktap_region_032031``
     - BUFx2 LVT to BUFx4 SLVT
   * - 1
     - ahead of ``clktap_region``
     - BUFx4 SLVT added
   * - 1
     - ``clkdelay_clktap_u_tile1_032036``, ``clkdelay_clktap_u_tile2_032038``
     - BUFx2 LVT to BUFx2 RVT
   * - 1
     - ahead of ``clktap_u_tile0`` and ``clktap_u_tile3``
     - BUFx2 LVT added
   * - 2
     - ``clkdelay_clktap_region_232033``
     - BUFx2 LVT to BUFx4 SLVT
   * - 2
     - ahead of ``clktap_region``
     - BUFx16f LVT added
   * - 2
     - ahead of ``clktap_u_tile0`` and ``clktap_u_tile3``
     - BUFx2 RVT added
   * - 2
     - ahead of ``clktap_u_tile1``
     - BUFx4 SLVT added
   * - 2
     - ahead of ``clktap_u_tile2``
     - BUFx12 LVT added

Each round's detailed route ended with 0 violations and an empty DRC report.
Legalization moved the changed cells by at most 1.4 um, and the total wire
after the second round was 969,284 um. The slew repair after the stage found the
same two pins over their limit as on the routed layout before, buffered them
and left none, with 3.0 ps of setup slack and 23.0 ps of hold slack at SS
(5.8 and 23.0 ps on the layout without the balance).

The stage took 16 min 50 s: about 2.5 min for each corner's measurement in a
round, 12 s for each change with its route, and 30 s for the last
measurement and judgement. The slew repair took 41 s.

Flat timing
-----------

As a check across both levels, the project's flat timing script was run in
the place-and-route tool on the tile's final netlist and parasitics from its
sign-off run and on the top's netlist and parasitics written from the routed
layout before and after the stage (the router's extraction, with
couplings). Misses are the mean arrival at each tile's registers less the
top's, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Layout
     - u_tile0
     - u_tile1
     - u_tile2
     - u_tile3
     - Setup WNS
     - Hold WNS
   * - SS
     - before
     - -0.4
     - +15.5
     - +15.6
     - +0.4
     - -0.6
     - +23.0
   * - SS
     - after
     - +0.8
     - +3.5
     - +3.4
     - +1.4
     - -0.4
     - +23.0
   * - FF
     - before
     - +11.4
     - +15.3
     - +15.6
     - +12.1
     - +209.5
     - +9.6
   * - FF
     - after
     - +4.1
     - +2.5
     - +2.2
     - +4.8
     - +222.2
     - +8.5

The largest flat miss fell from 15.6 to 4.8 ps. Flat timing puts every tile
about 4 ps later at SS and 2.5 ps later at FF than the stage does, because
the tile's registers sit 307 ps (SS) and 185 ps (FF) behind its pin there,
against the 302.4 and 182.1 ps of its views.

Open and not checked
--------------------

* The tile's latency figures are 4 ps (SS) and 2.5 ps (FF) short of what
  flat timing finds, so the flat miss at FF of ``u_tile3`` (4.8 ps) is close
  to the tolerance. The stage uses the views' figures, so the gap has to be
  closed in the tile's views.
* The balance added 42 ps of latency to the top's registers at SS and 30 ps
  at FF. The choice weighs only the misses and the number of changes, not
  the latency. The longer paths before the branches split widen the
  derates' early and late spread, and flat hold at FF fell from 9.6 to
  8.5 ps.
* The sign-off command was not run on the balanced layout, and the final
  stage and GDS merge were not run. TT and shift mode were neither balanced
  nor timed.
* A trial buffer's new net has no parasitics, and a removal is measured
  against a cell put back on a net without them. The next round's
  measurement covers both.
* A round that starts within the tolerance still spends about 5 minutes on
  its two measurements.
* In the first version the flat SS setup slack fell to -13.3 ps on the input
  ``result_out_tready``, whose reference register for the port delay moved
  20 ps while the capture clock moved 7 ps. With the final balance it is
  -0.4 ps; the cause was not followed further.
