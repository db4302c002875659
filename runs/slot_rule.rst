Empty slot after a stall
========================

A cycle in which the builder sends nothing because ``pair_ready`` was low
serves as the empty slot after a new-``i`` word (Atoms, regions and pairs,
in the specification). In revision A before the mend of its ready rule,
``tile_ready`` and ``lane_run`` were loaded from the same comparison, and the
pin registers load only while ``lane_run`` is high. A tile that stalled right
after it took a new-``i`` word therefore held the word in its pins through
every cycle with ``pair_ready`` low, never saw the slot, and dropped the next
word as a valid word in the slot after a new-``i`` word. The mend loads
``tile_ready`` with ``lane_run`` as well, so it rises one cycle after the lane
and the pins load one cycle with ``pair_ready`` low after every stall.

The testbench now has the case ``slot_stall`` and a builder mode that uses
the rule under each revision's acceptance rule (Cluster testbench, section
Empty slot after a stall). Every lane word of the case has ``new_i``, its 192
second atoms lie in bank 0, and the other lanes are empty, so tile 0 stalls
again and again. The test runs alone as ``+test=slot_stall`` and as the last
case of ``+test=cases``, which is how the sign-off command runs it.

Runs
----

Every run used the sources of commit ``4e08639``. The bench ran in Verilator
through the sign-off command on four cores::

    signoff run signoff/gb_cluster.toml --only bench -j 4 -v --out OUT

Revision A's mended RTL ran from the worktree. Revision A before the mend
ran from a copy of the worktree whose ``rtl/`` was replaced by the copy that
``make reva-base`` writes. Revisions B and D ran with
``signoff/gb_cluster_revb.toml`` and ``signoff/gb_cluster_revd.toml`` from a
copy whose build folder held the sources that ``make revb-src revd-src``
wrote from the same commit. Every patch applied with no offset and no fuzz.
The bench that the sign-off command built was then run again for
``+test=slot_stall`` alone, and the four-state simulator ran
``+test=slot_stall`` and ``+test=cases`` on the same RTL, two threads each.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 10 10 10

   * - RTL
     - Slots served by a low ``pair_ready``
     - Wrong result beats
     - Tile 0 PAIRS
     - Error bit
     - Tile 0 STALLS
     - Result
   * - Revision A before the mend
     - 117
     - 139 of 257
     - 163 of 192
     - set
     - 212
     - BENCH FAIL
   * - Revision A, mended
     - 226 (239 in ``cases``)
     - 0
     - 192
     - clear
     - 244
     - BENCH PASS
   * - Revision B
     - 77 (79 in ``cases``)
     - 0
     - 192
     - clear
     - 90
     - BENCH PASS
   * - Revision D
     - 77 (79 in ``cases``)
     - 0
     - 192
     - clear
     - 90
     - BENCH PASS

On revision A before the mend, ``+test=cases`` failed in ``slot_stall`` and
every other run of the bench passed:

.. code-block:: text

    [45040.216 ns] slot_stall: 117 empty slots served by a low pair_ready, 139 of 257 result beats wrong
    [45040.216 ns] ERROR 139 of 257 result beats wrong
    [45137.277 ns] ERROR tile 0 PAIRS: expected c0, seen a3
    [45237.277 ns] ERROR tile 0 STATUS: expected c, seen d
    [46337.277 ns] tile 0 STALLS 212
    BENCH FAIL

On the mended RTL the same run passed:

.. code-block:: text

    [45388.780 ns] slot_stall: 239 empty slots served by a low pair_ready, 0 of 257 result beats wrong
    [46687.277 ns] tile 0 STALLS 244
    BENCH PASS

Revisions B and D passed all twelve runs of their design files (``PASS
bench 16 of 16 items passed``). The four wrong result beats printed by the
failing run were those of atoms 11 to 14. ``+test=slot_stall`` with seeds 1
to 8 gave the figures above on revision A before the mend every time, and
226 or 239 slots served with BENCH PASS on the mended RTL. With
``+ready_slot=0``, which sends every empty slot, revision A before the mend
passed (0 slots served, STALLS 290), so the failure comes from the slot rule
alone. The four-state simulator gave the same figures for all four RTLs,
except 77 slots instead of 79 for revisions B and D within ``cases``. The
tile's eviction port checks (``tb/tile_ports/run.sh``) passed
``+test=cases`` on the mended RTL.

Revision B's and D's design files already hold twelve runs, the sign-off
command's limit. A thirteenth run was tried on a copy of
``design_revb.json`` and failed the design check (``fail bench/runs: 13 runs
(at most 12)``), so ``slot_stall`` is part of ``+test=cases`` and no design
file gained a run.

Open
----

On the mended revision A, ``+test=workload`` and ``+test=workload
+builder=1`` fail on the exact cycle counts, which the testbench still holds
at the values before the mend:

.. code-block:: text

    [31273.812 ns] ERROR bench evaluation took 32453 cycles, this revision takes 31549
    [31051.743 ns] ERROR bench evaluation took 32216 cycles, this revision takes 32124

The testbench of the commit before this change fails the same way on the
mended RTL, so the counts follow from the mend and not from the new test.
They are still to be updated.

``slot_stall`` stalls only tile 0, so a slot served by another tile's stall
is not tested, and the builder drops only a beat that is empty in every
lane. Coverage, the mutant checks and the lock-step check of revision D were
not run on this change.

Refined rule
------------

The mend was later refined (run record *Revision A's ready mend*):
``tile_ready`` now stays low in the first cycle after a stall only where
the pin registers held a taken new-``i`` word through it, which is the case
that this record's fault needs. ``slot_stall`` passes on the refined RTL in
the sign-off command's bench (``+test=cases``, commit ``74f5883``), and
``make tile-ready`` judges both sides of the rule in every tile: on the
bench's runs 277 stalls with such a word and 2,616 without, none wrong. The
same check fails on the RTL before the mend in ``+test=cases`` (123 of 123
stalls with a held word wrong) and on the first form of the mend in
``+test=workload``.
