Revision C patch plan
=====================

Revision C is made from revision A's routed cluster by moving scan
connections and connecting spare buffers of the top in metal only. The
tiles are revision B's, unchanged, so the cluster's GDS merges revision B's
tile. This plan gives the cuts and joins that the specification's
"Revision C" section calls for, the spares that they take, and how each is
checked.

A join adds only non-inverting buffers, so every flip-flop keeps the
polarity of its own output. A chain's end-to-end inversion follows its
number of flip-flops, because every scan flip-flop has only the inverted
output ``QN``, and six chains of revision C are odd (specification,
"Revision C").

Inputs and steps
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - Trace (``flow/gb_cluster/revc_trace.tcl``)
     - Revision A's routed cluster and revision B's tile
     - Every link of chains 0 to 8 at the top with its pins' places, the
       tile's chains, and the free spare buffers
   * - Plan (``scripts/revc_plan.py``)
     - The traces and revision A's routed DEF
     - The plan, ``flow/gb_cluster/revc_plan.txt``
   * - Patch (``flow/gb_cluster/revc_patch.tcl``)
     - Revision A's routed cluster and the plan
     - The patched database, with the touched nets routed again
   * - Final report and GDS
     - The patched database, revision B's tile views and GDS
     - ``build/revc/gb_cluster/gb_cluster.def`` and ``.gds``

The plan is generated and committed. The patch stage traces and plans
again from the layout it patches and stops unless the result equals the
committed plan, so the plan always describes the layout that it changed.

Segments
--------

Chain 8's flip-flops are numbered in its own order from ``scan_in[8]``.
A stretch of 5,678 of them, from the first flip-flop of segment 0 to the
last of segment 7, is cut into the eight segments below. The boundaries lie
at links that hold a buffer, keep every chain within 1% of the mean, and
minimize the total length of the joins. The segments themselves hold 623
to 775 flip-flops, since each makes up its own chain's shortfall. The names
leave out the suffix ``$_DFF_P_`` or ``$_DFFE_PP_`` that synthesis gives a
register.

.. list-table::
   :header-rows: 1

   * - Chain
     - First flip-flop of the segment
     - Last flip-flop
     - Flip-flops
     - Chain, A and B
     - Chain, C
   * - 0
     - ``u_radius.record4[65]``
     - ``u_crossbar.update_data[75]``
     - 667
     - 4,812
     - 5,479
   * - 1
     - ``u_crossbar.repeat_data[189]``
     - ``u_chain.factor5[49]``
     - 745
     - 4,780
     - 5,525
   * - 2
     - ``u_chain.factor5[11]``
     - ``u_radius.slope11[1]``
     - 769
     - 4,784
     - 5,553
   * - 3
     - ``u_radius.scaled4[20]``
     - ``u_radius.record14[5]``
     - 673
     - 4,784
     - 5,457
   * - 4
     - ``u_radius.record13[7]``
     - ``u_records.read_pending[2]``
     - 690
     - 4,772
     - 5,462
   * - 5
     - ``u_radius.scaled4[11]``
     - ``g_bank[3].u_bank.read_data[29]``
     - 736
     - 4,780
     - 5,516
   * - 6
     - ``g_bank[2].u_bank.add_data[80]``
     - ``u_fill.g_tile[3].select_data[26]``
     - 623
     - 4,836
     - 5,459
   * - 7
     - ``g_bank[3].u_bank.add_data[34]``
     - ``g_bank[3].u_bank.read_data[65]``
     - 775
     - 4,780
     - 5,555
   * - 8
     - Head and tail of the top's chain
     -
     - 5,536
     - 11,214
     - 5,536

Cuts and joins
--------------

Each segment ``k`` takes two joins. Its first flip-flop's ``SI`` leaves the
buffer ahead of it and takes the net of a buffer on chain ``k`` between
``u_tile1`` and ``u_tile2``. The next buffer of chain ``k`` leaves that net
and takes the output of the buffer after the segment's last flip-flop. One
more join carries chain 8 from the buffer ahead of the stretch to the first
flip-flop after it. That makes 17 pins cut and 17 joins.

.. list-table::
   :header-rows: 1

   * - Join
     - From
     - To
     - Pin to pin (um, Manhattan)
     - Spare buffers
     - Routed stretches (um)
   * - Chain 0 in
     - ``rebuffer7754``
     - ``u_radius.record4[65]``
     - 86.4
     - ``spare_20_BUFx2``
     - 48.9, 45.7
   * - Chain 0 out
     - ``rebuffer4061``
     - ``rebuffer7759``
     - 17.2
     -
     - 41.3
   * - Chain 1 in
     - ``rebuffer7765``
     - ``u_crossbar.repeat_data[189]``
     - 48.3
     -
     - 51.4
   * - Chain 1 out
     - ``hold55499``
     - ``rebuffer7767``
     - 88.2
     - ``spare_37_BUFx2``
     - 47.1, 43.4
   * - Chain 2 in
     - ``rebuffer28993``
     - ``u_chain.factor5[11]``
     - 100.6
     - ``spare_38_BUFx2``
     - 55.4, 48.5
   * - Chain 2 out
     - ``hold37085``
     - ``rebuffer28996``
     - 97.3
     - ``spare_39_BUFx2``
     - 40.0, 59.1
   * - Chain 3 in
     - ``rebuffer7782``
     - ``u_radius.scaled4[20]``
     - 101.4
     - ``spare_32_BUFx2``
     - 44.2, 61.9
   * - Chain 3 out
     - ``rebuffer2726``
     - ``rebuffer21484``
     - 57.9
     -
     - 64.0
   * - Chain 4 in
     - ``rebuffer7789``
     - ``u_radius.record13[7]``
     - 7.0
     -
     - 6.9
   * - Chain 4 out
     - ``rebuffer7345``
     - ``rebuffer7790``
     - 66.2
     -
     - 75.6
   * - Chain 5 in
     - ``rebuffer7794``
     - ``u_radius.scaled4[11]``
     - 82.6
     - ``spare_33_BUFx2``
     - 39.2, 43.6
   * - Chain 5 out
     - ``rebuffer3371``
     - ``rebuffer7796``
     - 48.2
     -
     - 90.0
   * - Chain 6 in
     - ``rebuffer7801``
     - ``g_bank[2].u_bank.add_data[80]``
     - 54.2
     -
     - 54.5
   * - Chain 6 out
     - ``rebuffer2371``
     - ``rebuffer21490``
     - 21.8
     -
     - 36.8
   * - Chain 7 in
     - ``rebuffer7806``
     - ``g_bank[3].u_bank.add_data[34]``
     - 33.2
     -
     - 34.6
   * - Chain 7 out
     - ``rebuffer3397``
     - ``rebuffer21492``
     - 12.4
     -
     - 26.8
   * - Chain 8 resume
     - ``rebuffer22219``
     - ``g_bank[3].u_bank.read_data[5]``
     - 96.0
     - ``spare_23_BUFx2``
     - 69.5, 42.9

The joins take 7 of the top's 129 spare buffers and 1,019 um by Manhattan
distance between pins. A spare buffer's input leaves its group's tie-low
net, and its output, unconnected in revision A, drives the next stretch of
the join. The routed stretches, from the patched layout, run up to 90.0 um
(chain 5 out, against 48.2 um between its pins), so two of them are longer
than the 70 um of the planning rule. The sign-off's slew, capacitance and
timing checks judge every one of them.

The patch touches 24 nets of revision A: the 17 nets that lose a pin, and
the tie-low nets of the 7 spare groups. None of them carries M1 in
revision A's layout. The router takes them again from M2 up, and reaches a
cell's M1 pin through a via whose M1 enclosure lies inside the pin, so M1
keeps its shapes. The base-layer XOR and the sign-off's freeze of the base
layers check this. No antenna repair runs, since the kit has no antenna
rules. The new routes take twice the spacing on M3 to M7, as revision B's
patch nets do, to keep their coupling off neighbouring nets.

Register names do not change. The buffers' names are those of revision A's
released layout, so the plan holds for that layout alone. The patch stage
plans again from the layout that it patches and stops if the result
differs from the committed plan.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Netlist difference against revision A
     - No cell is added, removed or resized. The changed connections are
       exactly the plan's 17 cut pins and the 7 spare buffers' inputs and
       outputs, each on the net that the plan gives it.
   * - Chain order of the patched layout
     - Every chain, traced link by link in the layout, equals revision A's
       chains cut and spliced as the plan says. A plan copy with two
       segments swapped must fail.
   * - Base-layer XOR of the merged GDS
     - 0 differences on every layer through M1 (19 layers)
   * - Scan shift simulation of the final netlists
     - Every chain shifts at its length of revision C with 0 bits wrong,
       and returns its pattern inverted where it is odd.
   * - Scan capture simulation
     - Every flip-flop that capture loads equals its next state in the
       synthesized netlists (revision A's top with revision B's tile).
   * - Equivalence of the top
     - Revision C's top with ``scan_en`` at 0 is proved equal to revision
       A's, register by register, with the tiles and SRAMs compared at their
       pins. The scan outputs are taken away and the tiles' scan inputs are
       tied low in both, since the tile's own proof shows that with
       ``scan_en`` at 0 its function reads no scan input. The proof must
       find the difference in a copy with one functional connection wrong.
   * - Flat timing
     - Every register is timed at SS, TT and FF in function and shift
       mode with no exception added, and setup and hold pass at every join
       with the tiles' own clock latency.
   * - Sign-off of ``gb_cluster_revc``
     - SIGNOFF PASS, with the freeze of ports, placement, base layers,
       clock tree, pins, pin order and outline against revision A's
       cluster
