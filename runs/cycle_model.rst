Cycle model of the pair passes
==============================

The cycle model (``model/cycle_model.py``) runs the bench case through the
four coupled lanes: the builder, the pin registers with their hold, the
acceptance rule, a lane of 24 stages, the combining buffer with an idle limit
of 2, lowest-index eviction on the rotating schedule, the stall and ready
registers loaded from ``next_free``, the pass barriers with their empty beats
and the drains. Load, radius map, chain factor and unload are fixed costs
(count + 3, count + 12 + 5, 256 + 8 + 5 and count + 4 cycles), and every drain
ends with the 5-cycle bank pipeline. The model asserts that each tile takes
its lane's pairs exactly once and in order, and that no entry is allocated
without a free one. That check was seen to fail on a bad input: with
revision B's acceptance rule and a ready threshold of 2, the stall case lost
95 of lane 0's 291 pairs and the pass never closed.

The first figures below were made with the policy that the specification
first gave, in which the second atom's new entry ages like any other, and a
bench whose second atoms came in random order within each group. The options
``--idle-second --shuffled`` of the model now give that setting::

    python3 model/cycle_model.py --case bench --depths 8-16 --idle-second --shuffled

The rate is the lowest pairs per cycle of any tile in any pass, counted from
the tile's first to its last accepted pair. The cycles run from the first beat
of the atom frame to the last result beat. The targets are 0.8 and 36,000.

Specified policy
----------------

.. list-table::
   :header-rows: 1

   * - Depth
     - Rate (A)
     - Cycles (A)
     - Rate (B)
     - Cycles (B)
   * - 8
     - 0.328
     - 78,461
     - 0.283
     - 90,398
   * - 9
     - 0.391
     - 64,640
     - 0.360
     - 71,785
   * - 10
     - 0.484
     - 53,924
     - 0.419
     - 62,123
   * - 11
     - 0.583
     - 45,662
     - 0.470
     - 55,862
   * - 12
     - 0.684
     - 39,197
     - 0.507
     - 52,052
   * - 13
     - 0.760
     - 35,906
     - 0.548
     - 48,389
   * - 14
     - 0.789
     - 34,730
     - 0.584
     - 45,602
   * - 15
     - 0.833
     - 33,098
     - 0.628
     - 42,624
   * - 16
     - 0.845
     - 32,666
     - 0.674
     - 40,010

Revision A meets both targets from depth 15. Revision B meets neither at any
depth up to 16. Its lanes seldom stall (75 cycles a pass at depth 16), but
``tile_ready`` falls at four free entries, ``pair_ready`` is the AND of four
tiles, and each low cycle of ``pair_ready`` costs a beat. The occupancy
comes from committed entries that wait for their bank's turn. Almost every
pair brings a new second atom, so about one entry is allocated each cycle,
and it can leave only in one cycle of four and behind other entries of its
bank.

Under revision B the specified policy first meets both targets at depth 21
(0.810, 33,900 cycles; depths 18 to 24 were run with ``--depths 18-24
--revisions B``).

Policy variants
---------------

Each variant was run under revision B with the options given.

.. list-table::
   :header-rows: 1

   * - Variant
     - Option
     - Rate at 16
     - Cycles at 16
     - Smallest depth meeting both
   * - Specified policy
     - ``--idle-second --shuffled``
     - 0.674
     - 40,010
     - 21
   * - Second atom's new entry committed at once
     - ``--shuffled``
     - 0.726
     - 37,367
     - 19 (0.803, 34,202)
   * - As above, idle counts held while the lane holds
     - ``--shuffled --hold-idle``
     - 0.727
     - 37,323
     - not run above 16
   * - Idle limit 1
     - ``--idle-second --shuffled --idle-limit 1``
     - 0.589
     - 45,144
     - none up to 16
   * - Second atoms of a group in index order (builder, not policy)
     - ``--idle-second``
     - 0.768
     - 35,534
     - none up to 16

No tested change to the commit or eviction policy reaches 0.8 under revision
B at a depth of 16 or less. Committing the second atom's entry at once is the
best policy change and saves two depths (19 instead of 21). With the
specification as it stands, the smallest depth that meets both targets under
revision B is 21.

Decision: commit at once and ascending order
--------------------------------------------

Both changes together meet the targets at depth 16, the largest that the
requirements accept. Consecutive second atoms of an ascending group fall into
consecutive banks, and the schedule serves the banks in the same rotation, so
each committed entry waits a nearly constant time for its turn. The
specification now commits the second atom's new entry at once and asks the
builder for ascending order within a group; the bench is generated that way,
and these are the model's defaults::

    python3 model/cycle_model.py --case bench --depths 8-16

.. list-table::
   :header-rows: 1

   * - Depth
     - Rate (A)
     - Cycles (A)
     - Rate (B)
     - Cycles (B)
   * - 12
     - 0.809
     - 33,806
     - 0.688
     - 39,254
   * - 14
     - 0.839
     - 32,863
     - 0.763
     - 35,701
   * - 15
     - 0.837
     - 32,955
     - 0.791
     - 34,605
   * - 16
     - 0.844
     - 32,715
     - 0.811
     - 33,860

``COMBINE_DEPTH`` is therefore 16. A builder that sends a group in random
order still meets the targets in revision A (0.837 at depth 15 and above in
the earlier runs) and gives 0.726 in revision B, which is listed as a
weakness of revision B.

The margin in revision B depends on the lane's depth, because ``tile_ready``
acts on the pin registers and its effect reaches the buffer only a lane's
depth later. Runs with ``--depths 16 --revisions B --lane-depth L``:

.. list-table::
   :header-rows: 1

   * - Lane depth
     - 18
     - 20
     - 22
     - 24
     - 26
     - 28
     - 30
   * - Rate (B)
     - 0.828
     - 0.822
     - 0.814
     - 0.811
     - 0.802
     - 0.794
     - 0.787

Revision B needs a lane of at most 26 stages from the pin registers to the
buffer's input. Revision A at depth 30 gives 0.837.

Not checked
-----------

The phase costs outside the passes are estimates, not RTL figures. The lane
depth of 24 and the radius-map and chain-factor depths are parameters. The
model has not been compared against the RTL, which did not exist when it
was run.
