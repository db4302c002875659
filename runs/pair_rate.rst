Pair rate over workload draws
=============================

The requirement asks each tile to sustain 0.8 pairs per cycle after bank
conflicts, and names no workload. The project measures it on one draw, the
benchmark generator at seed 11, where revision A runs at 0.8838 and
revisions B and D at 0.8097. This run measures the rate of revisions A, B
and D in the cycle model over two families of legal workloads, traces the
loss to its cause, and measures three changes that could restore the target.
Fourteen draws and cases of revision A and four draws of revision B and its
changed copies were also simulated on the RTL.

You reproduce every table below but those of *Further draws*, which give
their own commands, with one command, which takes about 16 minutes with
four processes::

    python3 model/pair_rate.py

``--detail`` adds the rate of every draw. ``--write-cases DIR --case
bench:16 --case cells:14`` writes the case folders of chosen draws for the
testbench's workload test (``+test=workload +case=cells14 +cases=DIR``).

Workloads and figures
---------------------

Both families follow every rule of the builder: four regions of 256 atoms,
8,192 pairs in each lane, each pair once, grouped by the first atom with the
second atoms in ascending slot order, and the empty slot after every new-``i``
word. The pair list is always valid and the result stream always ready.

* The benchmark generator (``gen_cases.bench``) at seeds 1 to 40. Seed 11 is
  the benchmark.
* A cell-list builder (``cells`` in ``model/pair_rate.py``, regions from
  ``systems.cell_region``) at draws 1 to 20. Each region has 256 atoms at
  uniformly random points of a 3 nm cube. The slots follow the cells of a
  4x4x4 grid (x slowest, z fastest, random order within a cell), and the
  region's 8,192 closest pairs are kept with the lower slot first. The atoms
  are H, O, NA and CL in the ratio 4:3:1:1, each its own molecule, so every
  pair has scale code 16.

A wider check adds benchmark seeds 41 to 140 and cell-list draws 21 to 220.
*Further draws* runs both families further, to seed 1,000 and cell list
2,000.

The rate is the model's: the lowest, over the four tiles and the three
passes, of a tile's pairs divided by the cycles from the transfer of its
first pair to that of its last, both counted. This is how the testbench forms
``pairs_per_cycle``, and the two agree to the fourth decimal on every draw
that was simulated (see *RTL confirmation*). The evaluation figure counts
from the atom frame's header beat to the last result beat.

Model corrections
-----------------

Before these runs, the model was compared cycle by cycle with the RTL. A
probe in the simulator logged tile 0's ``pair_ready``, ``lane_run``, free
count, misses and evictions during pass 1 of the benchmark, and the model
wrote the same log. They differed from the first update on, and four
changes make them agree in every cycle of the pass:

* A pair reaches the buffer 24 cycles after its beat crosses the pins, so
  the lane is 23 stages after the pin registers (``LANE_DEPTH``), not 24.
* A new-``i`` word's pair enters the lane in the slot after it, as the pair
  input holds it for its second cache read. The model took it at its own
  beat and left the gap after it, so the group's second update came two
  cycles after its first.
* The fixed costs are the RTL's: the first pass opens 1,033 cycles after the
  header beat, the radius map and the chain factor take 12 and 7 cycles more
  than the estimates, and unload 7 more.
* The eviction schedule counts from the core reset, so its phase at the atom
  frame follows from the testbench's timing. There each tile's bank leads
  the model's cycle by two (``SCHEDULE_PHASE``). The phase is not part of
  the interface, but with another phase pass 3 of revision A took 21
  cycles more.

The runs of revision A's refined ready rule showed four more differences.
The model's evaluation took 9 to 36 cycles longer than the RTL's on three
draws (benchmark 16 and 116, cell list 155), and its rate was 0.0001 to
0.0002 low on three (benchmark 16, cell lists 14 and 130). The earlier RTL
runs of the first mend had shown the same on cell lists 15 and 130. A
monitor bound into a scratch build of the testbench, which printed the
sequencer's steps and each buffer's pass and empty flags, located the first
of them. It is not committed.

* The drain reaches the buffers six cycles after every tile has seen its
  end-of-pass word (``DRAIN_LATENCY``), not one. An early drain commits
  entries that the lane's last pairs still hit, so on benchmark draw 16 the
  drain of tiles 0 and 1 ended 11 and 7 cycles late in passes 1 and 2, and on
  benchmark draw 116 passes 2 and 3 began at another phase of the eviction
  schedule than in the RTL.
* The rate counts each pair from the cycle in which its beat was
  transferred, as the testbench does. The model counted it from the cycle
  in which the lane took it, which is later when the pin registers hold
  the last pair of a pass through a stall.
* A tile's pass stays open while its lane holds the end-of-pass word
  through a stall, and the word's pair is taken when the lane runs again.
  The model closed the pass at once and lost that pair. No draw had shown
  this, but a lane of 40 groups of two pairs does.
* The first pass waits for the atom frame and for the loader's clear of the
  banks' 256 rows, whichever ends later. On a case of 123 atoms the model
  opened it 131 cycles early.

With these corrections the model gives the RTL's pairs per cycle and
evaluation cycles exactly on every draw and case in the tables of *RTL
confirmation*. It is not exact on every draw: over the 3,000 draws of
*Further draws* the RTL's rate differs from the model's on 19 (by up to
0.0076) and its evaluation cycles on 166. Revision B's rates do not change on any of the 360
draws, and its evaluation cycles change on one, cell list 14, which now
takes the RTL's 34,849 cycles instead of 34,856. Of the other figures that
the corrections move, the first mend's median over cell lists 1 to 20 goes
from 0.8377 to 0.8363, its worst further cell list from 0.7746 to 0.7747
(the RTL's figure), and the median of ``next-group-eviction`` over the
first benchmark draws from 0.8557 to 0.8558.

Revision A's ready is loaded with ``(lane_run | ~new_i_held) & pass_open &
~closing & (next_free > READY_FREE)``. ``new_i_held`` is high while the pin
registers hold a taken new-``i`` word that the tile accepts, so ready stays
low in the first cycle after a stall only where the pins held such a word
through the stall, and that cycle serves as the word's empty slot. After
any other stall ready rises with ``lane_run``. Two earlier rules are kept
as variants. The first mend (``A-every-stall``) loaded ready with
``lane_run`` and so held it low after every stall, and before the mend
(``A-before-mend``) ready did not depend on ``lane_run``. In
``model/cycle_model.py`` you choose them with ``--ready-rule every-stall``
and ``--ready-rule with-run``.

.. list-table:: Benchmark (seed 11), evaluation cycles and pairs per cycle
   :header-rows: 1

   * - Rule
     - Model before
     - Model now
     - RTL
   * - Revision A
     - not modelled
     - 31,405, 0.8838
     - 31,405, 0.8838
   * - Revision A, first mend
     - not modelled
     - 32,453, 0.8485
     - 32,453, 0.8485
   * - Revision A before the mend
     - 32,688, 0.8440
     - 31,549, 0.8793
     - 31,549, 0.8793
   * - Revision B and D
     - 33,865, 0.8106
     - 33,911, 0.8097
     - 33,911, 0.8097

The column before is the model of commit ``812429c``. The RTL's figures are
the testbench's, revision A's from this run's bench (see *RTL
confirmation*) and the others from the runs recorded earlier. With the
builder that leaves idle cycles (``+test=workload +builder=1``) revision A
takes 32,047 cycles at 0.8610 in the RTL. The model has no such builder,
so that figure is not compared.

``model/test_cycle_model.py`` holds the benchmark figures of the three
rules of revision A and of revision B, the RTL's figures of four draws,
the ``stall`` case and a case of short groups under the three rules, the
ready after a stall, the new-``i`` slot and the end-of-pass word held
through a stall. No stall of the ``stall`` case holds a new-``i`` word in
the pins, so there the refined rule gives the figures of the rule before
the mend. The short groups' stalls do hold one, and the three rules give
three different figures. Each test was seen to fail on a broken copy of
the model, with ``python3 -m pytest test_cycle_model.py`` in a scratch copy
of the model's folder (47 tests):

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Tests that failed
   * - Refined rule replaced by the rule before the mend
     - 5: benchmark of revision A, benchmark draw 16, cell list 130, short
       groups under revision A, ready after a held new-``i`` word
   * - Refined rule replaced by the first mend
     - 6: benchmark of revision A, benchmark draw 16, cell list 130,
       ``stall`` case and short groups under revision A, ready after a held
       new-``i`` word
   * - Any taken word counted as a held new-``i`` word
     - 4: benchmark of revision A, benchmark draw 16, cell list 130,
       ``stall`` case under revision A
   * - First mend's rule made the refined one
     - 5: benchmark of the first mend, cell list 15, ``stall`` case and
       short groups under the first mend, ready after every stall
   * - Rule before the mend made the first mend
     - 4: benchmark before the mend, ``stall`` case and short groups before
       the mend, ready rising with ``lane_run``
   * - Drain one cycle after the last end-of-pass word
     - 3: benchmark draw 16, cell lists 15 and 14 (revision B)
   * - Rate timed from the lane taking the pair
     - 3: benchmark draw 16, cell lists 130 and 15
   * - Pass closed while the lane holds the end-of-pass word
     - 1: end-of-pass word held through a stall
   * - First pass without the wait for the clear
     - 3: short groups under the three rules
   * - Unknown rule name accepted
     - 1: unknown rule refused

Earlier, the tests then in the file were seen to fail with the pair taken
at its own beat (4 tests), with the schedule phase at 0 (4), with the check
of lost pairs turned off (2), and with the cells numbered z slowest (1).
``python3 -m pytest model -q`` passes 84 tests.

Before the corrections the model gave revision B 0.7876 to 0.8174 over
benchmark seeds 1 to 40, below 0.8 on 15, with seed 16 at 0.7876 in 34,683
cycles. The corrected model gives 0.7932 to 0.8164, below 0.8 on 8, and the
RTL gives seed 16 the corrected figure.

The documents quote the model's earlier figures of the benchmark at depth
16. The corrected ones are below. ``python3 model/cycle_model.py --depths
16`` gives them too, with the options shown.

.. list-table::
   :header-rows: 1

   * - Policy and order
     - Options
     - Revision A
     - Revision B
   * - Second atom's entry ages like any other, random order
     - ``--idle-second --shuffled``
     - 0.8568, 32,248
     - 0.6748, 39,959
   * - Second atom's entry committed at once, random order
     - ``--shuffled``
     - 0.8675, 31,944
     - 0.7282, 37,246
   * - Committed at once, ascending order (the design)
     -
     - 0.8838, 31,405
     - 0.8097, 33,911

Ranges over draws
-----------------

Revision D has revision B's function and runs as revision B (lock-step with
it in the recorded runs). Every evaluation of these 360 draws stays within
36,000 cycles; over further draws revision A's does not (*Further draws*).

.. list-table::
   :header-rows: 1

   * - Revision
     - Family (draws)
     - Rate, worst to best
     - Median
     - Below 0.8
     - Evaluation cycles
     - Benchmark
   * - A
     - Benchmark (1-40)
     - 0.8361 to 0.9014
     - 0.8698
     - 0
     - 30,879 to 33,018
     - 0.8838
   * - A
     - Cell list (1-20)
     - 0.8286 to 0.8884
     - 0.8620
     - 0
     - 31,272 to 33,334
     -
   * - B and D
     - Benchmark (1-40)
     - 0.7932 to 0.8164
     - 0.8037
     - 8
     - 33,667 to 34,515
     - 0.8097
   * - B and D
     - Cell list (1-20)
     - 0.7835 to 0.8082
     - 0.7976
     - 14
     - 33,988 to 34,849
     -
   * - A
     - Benchmark (41-140)
     - 0.8357 to 0.9011
     - 0.8723
     - 0
     - 30,860 to 32,989
     -
   * - A
     - Cell list (21-220)
     - 0.8009 to 0.8894
     - 0.8558
     - 0
     - 31,233 to 34,376
     -
   * - B and D
     - Benchmark (41-140)
     - 0.7917 to 0.8195
     - 0.8037
     - 32
     - 33,546 to 34,643
     -
   * - B and D
     - Cell list (21-220)
     - 0.7761 to 0.8141
     - 0.7959
     - 148
     - 33,736 to 35,248
     -

The benchmark's 0.8097 lies above the median of its own generator.
Revisions B and D miss 0.8 on 8 of 40 and 32 of 100 benchmark draws and on
14 of 20 and 148 of 200 cell lists. Revision A meets 0.8 on all 360 draws,
by 0.1% on the worst, cell list 130 at 0.8009 (the same in the RTL).

The table below compares revision A's three ready rules. The first mend
held ready low in the cycle after every stall, which cost 0.02 to 0.03
pairs per cycle against the rule before it and missed 0.8 on 7 of the 200
further cell lists (79, 101, 109, 130, 155, 165 and 176). The refined rule
spends that cycle only where the pins held a new-``i`` word through the
stall. Its medians are 0.017 to 0.026 above the first mend's and 0.001 to
0.004 below those of the rule before the mend, and its worst draws are
within 0.001 of the latter's, or 0.007 below it on the first 20 cell lists.
It is not faster on every draw: on benchmark draw 116 the first mend gives
0.8426 against 0.8357.

.. list-table:: Revision A's ready rules
   :header-rows: 1

   * - Rule
     - Family (draws)
     - Worst (draw)
     - Median
     - Below 0.8
     - Evaluation cycles
   * - Refined (``A``)
     - Benchmark (1-40)
     - 0.8361 (40)
     - 0.8698
     - 0
     - 30,879 to 33,018
   * - Refined (``A``)
     - Cell list (1-20)
     - 0.8286 (15)
     - 0.8620
     - 0
     - 31,272 to 33,334
   * - Refined (``A``)
     - Benchmark (41-140)
     - 0.8357 (116)
     - 0.8723
     - 0
     - 30,860 to 32,989
   * - Refined (``A``)
     - Cell list (21-220)
     - 0.8009 (130)
     - 0.8558
     - 0
     - 31,233 to 34,376
   * - First mend (``A-every-stall``)
     - Benchmark (1-40)
     - 0.8142 (25)
     - 0.8527
     - 0
     - 31,676 to 33,714
   * - First mend (``A-every-stall``)
     - Cell list (1-20)
     - 0.8100 (6)
     - 0.8363
     - 0
     - 32,124 to 33,888
   * - First mend (``A-every-stall``)
     - Benchmark (41-140)
     - 0.8131 (131)
     - 0.8511
     - 0
     - 31,535 to 33,833
   * - First mend (``A-every-stall``)
     - Cell list (21-220)
     - 0.7747 (130)
     - 0.8319
     - 7
     - 32,062 to 35,176
   * - Before the mend (``A-before-mend``)
     - Benchmark (1-40)
     - 0.8351 (25)
     - 0.8742
     - 0
     - 30,873 to 33,118
   * - Before the mend (``A-before-mend``)
     - Cell list (1-20)
     - 0.8357 (15)
     - 0.8628
     - 0
     - 31,200 to 33,094
   * - Before the mend (``A-before-mend``)
     - Benchmark (41-140)
     - 0.8352 (116)
     - 0.8751
     - 0
     - 30,826 to 33,013
   * - Before the mend (``A-before-mend``)
     - Cell list (21-220)
     - 0.8001 (120)
     - 0.8585
     - 0
     - 31,197 to 34,364

Cause
-----

The combining buffer evicts one entry a cycle, and only an entry whose bank
is the bank of the cycle. Every pair brings a new entry for its second atom,
so at 0.8 pairs per cycle the eviction port is busy in about 83% of cycles,
and committed entries wait for their bank's turn. How long they wait depends
on how the banks of consecutive second atoms follow the schedule. In the
benchmark's water clusters consecutive second atoms are often consecutive
slots, whose banks come in the schedule's order. In a cell list they skip.

The loss is the cycles in which ``pair_ready`` is low, and each costs a beat
in all four lanes. ``pair_ready`` is the AND of four tiles, and a tile's
ready falls whenever its ``next_free`` is 4 or less. The probe of the RTL
on the benchmark gave these lines for tile 0 in pass 1 of revision B:
10,121 cycles with the pass open, ``pair_ready`` low in 1,672, the lane held
in 3, 8,490 evictions, and 6.8 entries in use on average. The lane has
8,447 beats a pass, so the low cycles of ``pair_ready`` make up nearly all
of the 1,674 cycles that the pass takes beyond them. Without them the rate
would be 0.970.

The reserve is one entry larger than revision B's acceptance rule needs.
Ready that is high in a cycle promises that the pin registers load in that
cycle, which captures the returned ready for the acceptance rule, and in the
next, when the builder's beat arrives. With at most two allocations a cycle
that takes ``READY_FREE`` = ``STALL_FREE`` + 2. ``STALL_FREE`` = 2 is itself
one more than the lane needs: ``lane_run`` is loaded from ``next_free``, so
a running cycle starts with at least ``STALL_FREE`` + 1 free entries and two
cover its allocations. The buffer's proof of its entry invariants shows the
effect: entry 15 is never allocated and entry 14 only in a cycle in which
the lane holds. Almost every cycle allocates one entry, not two, and many
evict one. The backlog can therefore use only 11 of the 16 entries before
every lane loses a beat.

The idle limit is not the cause. With ``IDLE_LIMIT`` 1 a one-cycle gap in a
group commits the first atom's entry and the next pair takes a new one, and
with 3 the first atom's entry waits one cycle longer after its group. Both
are worse than 2.

.. list-table:: Idle limit in revision B (draws 1-40 and 1-20)
   :header-rows: 1

   * - Idle limit
     - Benchmark worst, median
     - Below 0.8
     - Cell list worst, median
     - Below 0.8
   * - 1
     - 0.7587, 0.7814
     - 38 of 40
     - 0.7490, 0.7776
     - 20 of 20
   * - 2 (revision B)
     - 0.7932, 0.8037
     - 8 of 40
     - 0.7835, 0.7976
     - 14 of 20
   * - 3
     - 0.7894, 0.8016
     - 14 of 40
     - 0.7857, 0.7959
     - 14 of 20

Attempt 1: thresholds
---------------------

``STALL_FREE`` goes to 1 and ``READY_FREE`` to 3, the smallest values that
revision B's acceptance rule allows. Ready then falls at 13 entries in use
instead of 12.

.. list-table::
   :header-rows: 1

   * - Family (draws)
     - Worst (draw)
     - Median
     - Below 0.8
     - Benchmark
   * - Benchmark (1-40)
     - 0.8057 (19)
     - 0.8206
     - 0
     - 0.8242
   * - Cell list (1-20)
     - 0.8011 (15)
     - 0.8132
     - 0
     -
   * - Benchmark (41-140)
     - 0.8031 (95)
     - 0.8194
     - 0
     -
   * - Cell list (21-220)
     - 0.7888 (130)
     - 0.8115
     - 10
     -

It meets 0.8 on every draw of the first 60, with 0.1% to spare, and misses
on 10 of the 200 further cell lists. The RTL changes two constants of
``gb_pkg``. In revision B's layout these are two comparisons of
``next_free`` with a constant, the same kind of change as revision B's own
step of ``READY_FREE`` from 2 to 4. The equivalence of the patched netlist,
revision B's sign-off and the testbench's two exact cycle counts must then
be redone. The proof of the buffer's invariants must be restated, because
entry 15 comes into use, and the reasons given for the surviving mutants
tile 91 and 97, which rest on it, no longer hold. Revision D takes the same
constants.

Lower values fail in the model. With ``READY_FREE`` 3 and ``STALL_FREE`` 2
the ``combine`` case loses a pair of tile 0, and with 2 and 1 it loses two of
tile 1: a beat arrives while the lane holds.

Attempt 2: ready from the next update
-------------------------------------

The update that reaches the buffer in the next cycle is already in the
lane's last stage, so the tile knows how many entries it can take. Ready is
loaded with ``next_free`` > ``STALL_FREE`` + n, where n is the update's
allocations, and ``STALL_FREE`` is 1.

* Revision B (``next-valid``): n is 2 when an update comes and 0 when none
  does. The update comes when ``run_next`` is high and the lane's next
  stage holds a valid pair (the lane's ``stage_valid[19]`` while it runs,
  ``out_valid`` while it holds). In metal this is the two constants of
  attempt 1, a multiplexer between the comparisons with 3 and 1, a
  multiplexer and an AND for the valid, and one net from the lane's last
  stage to the ready register.
* Revision D (``next-group``): n is 1 when the next pair has the first atom
  of the update that the buffer takes in this cycle, whose entry is then
  live, and 2 otherwise. This adds an 8-bit comparison of the two first-atom
  slots, about 20 gates in all.

.. list-table::
   :header-rows: 1

   * - Family (draws)
     - ``next-valid`` (B): worst (draw), median, below 0.8
     - ``next-group`` (D): worst (draw), median, below 0.8
   * - Benchmark (1-40)
     - 0.8151 (16), 0.8276, 0
     - 0.8217 (16), 0.8368, 0
   * - Cell list (1-20)
     - 0.8073 (3), 0.8205, 0
     - 0.8169 (1), 0.8302, 0
   * - Benchmark (41-140)
     - 0.8134 (73), 0.8285, 0
     - 0.8191 (95), 0.8362, 0
   * - Cell list (21-220)
     - 0.7990 (130), 0.8193, 1
     - 0.8050 (130), 0.8263, 0
   * - Benchmark (seed 11)
     - 0.8325
     - 0.8399

``next-valid`` meets 0.8 on the first 60 draws and misses on cell-list draw
130. ``next-group`` meets it on all 360 draws, by 0.6% on the worst. With
``STALL_FREE`` 0 instead of 1 the model allocates into a full buffer on the
``combine`` case.

A further cut of the reserve was tried with ``next-group``: ready also
counts the eviction that a committed entry of the next cycle's bank makes
certain (``next-group-eviction``). It raises the median (0.8558 and 0.8387
on the first draws) but lowers the worst of the further cell lists to
0.7888, with 4 of 200 below 0.8, because the buffer then runs near
``STALL_FREE`` and the lanes hold more often. It is not proposed.

Attempt 3: eviction at allocation
---------------------------------

A second atom's new entry can leave no earlier than the cycle after its
allocation. If its bank is the bank of the eviction that is picked in its
allocation cycle and no entry is a candidate for that bank, the update goes
to the eviction port at once and takes no entry. The bank adds it as it adds
any entry, so results do not change. The RTL picks the update when
``miss_j`` is high, its slot's bank equals ``next_bank`` and no entry is a
candidate. The eviction register then loads ``update_j``, ``update_mask``
and ``update_slot_j``, a 132-bit path into its input multiplexer, which
spare cells cannot make in metal, so this is for revision D only.

.. list-table::
   :header-rows: 1

   * - Family (draws)
     - Alone: worst (draw), median, below 0.8
     - With attempt 1: worst, median, below 0.8
     - With ``next-group``: worst, median, below 0.8
   * - Benchmark (1-40)
     - 0.8042 (19), 0.8166, 0
     - 0.8142 (16), 0.8311, 0
     - 0.8341 (35), 0.8466, 0
   * - Cell list (1-20)
     - 0.7997 (3), 0.8114, 1
     - 0.8121 (3), 0.8237, 0
     - 0.8246 (3), 0.8365, 0
   * - Benchmark (41-140)
     - not run
     - not run
     - 0.8320 (73), 0.8453, 0
   * - Cell list (21-220)
     - not run
     - not run
     - 0.8055 (130), 0.8355, 0

Alone it misses on one of the first 60 draws. With ``next-group`` it raises
the median by about 0.01, but the worst draw (cell list 130) only from 0.8050
to 0.8055.

RTL confirmation
----------------

Revision A with its refined ready rule (commit ``74f5883``) was built and
run with the sign-off command's bench::

    signoff run signoff/gb_cluster.toml -j 4 --only lock,design,bench

The report gives::

    PASS  bench        15 of 15 items passed, 76 s
    figures: bench_evaluation_cycles=31405 bench_pairs_per_cycle=0.8838
    SIGNOFF PARTIAL gb_cluster (not signed off): 3 passed; not run: coverage, ...

A first run, made on the same RTL before the testbench took the new counts,
failed only on the benchmark's two exact counts (31,405 and 32,047 cycles
against the first mend's 32,453 and 32,216) and gave the same figures on
every draw. The draws were written with ``--write-cases``, and the short
groups with ``gen_cases.write_case`` from the builder in the model's tests.
Each was run with the build's binary, the plusargs of its workload run and
``+test=workload +case=NAME +cases=DIR``. Each run took a few seconds and
ended with BENCH PASS, every result beat exact. The lines of the log have
this form::

    FIGURE evaluation_cycles 34376
    FIGURE pairs_per_cycle 0.8009

The draws are the benchmark, the four draws of the earlier runs, the other
six cell lists that the first mend missed (cell list 130 is the seventh),
the refined rule's worst benchmark draw (116) and two directed cases of the
model's tests. Cell list 130 is also the refined rule's worst draw. The
columns of the two earlier rules are the model's.

.. list-table:: Revision A, pairs per cycle and evaluation cycles
   :header-rows: 1

   * - Draw
     - Model
     - RTL
     - First mend, model
     - Before the mend, model
   * - Benchmark 11
     - 0.8838, 31,405
     - 0.8838, 31,405
     - 0.8485, 32,453
     - 0.8793, 31,549
   * - Benchmark 16
     - 0.8598, 32,211
     - 0.8598, 32,211
     - 0.8326, 33,043
     - 0.8684, 31,971
   * - Benchmark 116
     - 0.8357, 32,867
     - 0.8357, 32,867
     - 0.8426, 32,636
     - 0.8352, 32,888
   * - Cell list 14
     - 0.8614, 32,193
     - 0.8614, 32,193
     - 0.8257, 33,288
     - 0.8570, 32,349
   * - Cell list 15
     - 0.8286, 33,334
     - 0.8286, 33,334
     - 0.8146, 33,418
     - 0.8357, 33,094
   * - Cell list 79
     - 0.8121, 33,800
     - 0.8121, 33,800
     - 0.7913, 34,456
     - 0.8076, 33,824
   * - Cell list 101
     - 0.8302, 33,286
     - 0.8302, 33,286
     - 0.7998, 34,302
     - 0.8279, 33,382
   * - Cell list 109
     - 0.8134, 33,840
     - 0.8134, 33,840
     - 0.7919, 34,456
     - 0.8157, 33,728
   * - Cell list 130
     - 0.8009, 34,376
     - 0.8009, 34,376
     - 0.7747, 35,176
     - 0.8013, 34,364
   * - Cell list 155
     - 0.8331, 33,133
     - 0.8331, 33,133
     - 0.7986, 34,217
     - 0.8222, 33,573
   * - Cell list 165
     - 0.8117, 33,662
     - 0.8117, 33,662
     - 0.7999, 34,298
     - 0.8128, 33,842
   * - Cell list 176
     - 0.8354, 32,795
     - 0.8354, 32,795
     - 0.7951, 34,387
     - 0.8242, 33,371
   * - ``stall`` case
     - 0.7143, 3,765
     - 0.7143, 3,765
     - 0.7143, 3,789
     - 0.7143, 3,765
   * - Short groups (``model/test_cycle_model.py``)
     - 0.6061, 1,607
     - 0.6061, 1,607
     - 0.5970, 1,603
     - 0.6250, 1,595

The refined rule lifts all seven cell lists that the first mend missed
above 0.8. The lowest of them, cell list 130 at 0.8009, is also its worst
of the 360 draws.

The earlier runs used revisions A (first mend, the sources of commit
``812429c``), B and D (the copies that their patches make from them, with
the testbench of that commit) and four changed copies of revision B, in the
simulator. The changed copies were made for that run outside the
repository and are not committed: attempt 1 (the two constants),
``next-valid``, ``next-group``, and ``next-group`` with eviction at
allocation. Each run took a few seconds, and every result beat was exact.
The corrected model now gives every figure of the table below exactly, and
revision D's figures are the RTL's alone.

.. list-table:: Earlier runs, pairs per cycle and evaluation cycles, model and RTL alike
   :header-rows: 1

   * - Draw
     - A (first mend)
     - B
     - D
     - Attempt 1
     - ``next-valid``
     - ``next-group``
     - ``next-group`` and eviction
   * - Benchmark 16
     - 0.8326, 33,043
     - 0.7932, 34,515
     - 0.7932, 34,515
     - 0.8089, 33,919
     - 0.8151, 33,707
     - 0.8217, 33,515
     - 0.8363, 32,999
   * - Cell list 14
     - 0.8257, 33,288
     - 0.7835, 34,849
     - 0.7835, 34,849
     - 0.8042, 34,112
     - 0.8142, 33,772
     - 0.8217, 33,508
     - 0.8319, 33,144
   * - Cell list 15
     - 0.8146, 33,418
     - 0.7872, 34,787
     - 0.7872, 34,787
     - 0.8011, 34,150
     - 0.8121, 33,862
     - 0.8219, 33,502
     - 0.8263, 33,330
   * - Cell list 130
     - 0.7747, 35,176
     - 0.7761, 35,248
     - 0.7761, 35,248
     - 0.7888, 34,716
     - 0.7990, 34,356
     - 0.8050, 34,148
     - 0.8055, 34,048

Revision A before the mend gave 0.8013 in 34,364 cycles on cell list 130,
as the model now does. Before the corrections of this run the model was up
to 12 cycles long on the evaluation of four of these entries and 0.0001 low
on the rate of two. On the benchmark, revision B's copies with a changed
rule fail only the testbench's exact count of 33,911 cycles, as they must.

The directed tests of revision B were run on the four changed copies
(``+test=ready_fall``, ``stall``, ``cases`` and ``revb``). All passed on
attempt 1, ``next-valid`` and ``next-group``. With eviction at allocation
``+test=stall`` fails with "the stall case never stalled a lane, so the ready
loop was not exercised": the rule works, but the case no longer reaches its
own condition, and it would need a case that still stalls.

Further draws
-------------

The 360 draws above do not bound the rate of every legal workload. Both
families were run further, benchmark seeds 1 to 1,000 and cell lists 1 to
2,000, 3,000 draws, for revision A, revision A before the mend and revision
B (as which revision D runs), in the cycle model with the script of commit
``0cabdb2`` (18 minutes with twelve processes)::

    cd model && python3 pair_rate.py --bench-seeds none --cell-draws none \
      --settings A --wide-bench-seeds 1-1000 --wide-cell-draws 1-2000 \
      --wide-settings A,A-before-mend,B --threads 12 --misses

``--misses`` lists every draw below 0.8 or above 36,000 cycles under any of
the three settings, and each setting's draw of most cycles. Revision A's
3,000 draws were also run on the RTL, on the bench that ``make rtl-rates``
builds (``tb/tile_ports/ready.sh``, revision A's RTL with the ready check
bound into every tile), with the same script (16 minutes with twelve
processes)::

    python3 model/rtl_rates.py build/rtl_rates/bench/obj/bench \
      --draws bench:1-1000 --draws cells:1-2000 --threads 12 \
      --out build/rtl_rates_wide

Every draw ended BENCH PASS with every result beat exact and no fault of
the ready check. The script's verdict is FAIL, because the RTL's rate
differs from the model's on 19 draws (below). Its summary gives::

    rtl_rates: 3000 draws in the RTL, worst 0.7554 (cells645), median 0.8623, best 0.9045, 13 below 0.8, 30759 to 36145 cycles, mean 32170
    rtl_rates: evaluation cycles equal to the model's on 2834 of 3000, the model -85 to +115 on the rest
    rtl_rates: FAIL, the rate of 2981 of 3000 draws equal to the model's

Revision A's figures below are the RTL's, the others the model's.

.. list-table:: 3,000 legal draws
   :header-rows: 1

   * - Revision
     - Family (draws)
     - Worst (draw)
     - Median
     - Best
     - Below 0.8
     - Evaluation cycles (draw of most)
   * - A, RTL
     - Benchmark (1-1,000)
     - 0.8204 (922)
     - 0.8739
     - 0.9045
     - 0
     - 30,759 to 33,474 (697)
   * - A, RTL
     - Cell list (1-2,000)
     - 0.7554 (645)
     - 0.8559
     - 0.8946
     - 13
     - 31,108 to 36,145 (645)
   * - A before the mend, model
     - Benchmark (1-1,000)
     - 0.8267 (697)
     - 0.8753
     - 0.9076
     - 0
     - 30,691 to 33,410 (697)
   * - A before the mend, model
     - Cell list (1-2,000)
     - 0.7588 (645)
     - 0.8583
     - 0.8968
     - 13
     - 31,018 to 36,005 (645)
   * - B and D, model
     - Benchmark (1-1,000)
     - 0.7834 (942)
     - 0.8037
     - 0.8262
     - 299
     - 33,308 to 34,884 (942)
   * - B and D, model
     - Cell list (1-2,000)
     - 0.7706 (458)
     - 0.7965
     - 0.8168
     - 1,409
     - 33,637 to 35,446 (458)

Revision A falls below 0.8 on 13 cell lists, and cell list 645 takes 36,145
cycles, above the limit of 36,000. No benchmark draw of revision A is below
0.8 or above 33,474 cycles. These are its misses, with the other two
settings on the same draws:

.. list-table:: Revision A's misses, pairs per cycle and evaluation cycles
   :header-rows: 1

   * - Cell list
     - A, RTL
     - A before the mend, model
     - B, model
   * - 645
     - 0.7554, 36,145
     - 0.7588, 36,005
     - 0.7717, 35,371
   * - 403
     - 0.7716, 35,357
     - 0.7785, 35,209
     - 0.7826, 34,954
   * - 549
     - 0.7744, 35,326
     - 0.7709, 35,458
     - 0.7824, 34,930
   * - 1222
     - 0.7860, 34,854
     - 0.7893, 34,758
     - 0.7820, 34,968
   * - 1194
     - 0.7906, 34,680
     - 0.7975, 34,404
     - 0.7800, 35,041
   * - 921
     - 0.7927, 34,680
     - 0.7991, 34,440
     - 0.7844, 34,876
   * - 969
     - 0.7929, 34,621
     - 0.8065, 34,141
     - 0.7900, 34,670
   * - 1262
     - 0.7960, 34,496
     - 0.7977, 34,440
     - 0.7932, 34,532
   * - 573
     - 0.7965, 34,467
     - 0.8009, 34,305
     - 0.7783, 35,149
   * - 1246
     - 0.7971, 34,382
     - 0.8123, 33,858
     - 0.7731, 35,339
   * - 1871
     - 0.7978, 34,406
     - 0.7950, 34,514
     - 0.7818, 35,000
   * - 1021
     - 0.7987, 34,396
     - 0.8013, 34,316
     - 0.7720, 35,351
   * - 1534
     - 0.7996, 34,317
     - 0.7966, 34,425
     - 0.7894, 34,629

On these 13 draws the RTL's figures equal the model's. The rule before the
mend also misses on 13 cell lists, nine of them the same (its others are
374, 529, 1833 and 1566, at 0.7869 to 0.7989), and took 36,005 cycles on
cell list 645. So the miss is older than the mend. The refined rule moves
it: against the rule before the mend it adds four of the draws (969, 573,
1246 and 1021), lifts the other four above 0.8, and costs cell list 645 140
cycles more. Revision B stays within 36,000 cycles on every draw, at most
35,446 on cell list 458. Its rate falls below 0.7761, the worst of the 360
draws, on six cell lists: 458 (0.7706), 645 (0.7717), 1021 (0.7720), 1246
(0.7731), 314 (0.7744) and 1781 (0.7752).

The cause is revision B's (section *Cause*): committed entries wait for
their bank's turn, the buffers fill, and each cycle in which one tile's
ready is low costs all four lanes a beat. On cell list 645 the model's
lanes of tiles 0 to 3 hold in 1,152, 898, 109 and 217 cycles of pass 1, and
every tile's buffer peaks at 15 of 16 entries; on cell list 130 they hold
in 466, 475, 446 and 407. The cell lists' regions fill the same 3 nm cube
with 256 atoms each, so the draws differ in where the atoms lie, and with
it in the order in which the second atoms' banks come against the eviction
schedule. No change of revision A was tried for these draws, and none of
the attempts above was run on them.

The RTL's rate differs from the model's on 19 of the 3,000 draws, none of
them below 0.8 in either: benchmark seeds 197, 404, 414, 470, 685, 705, 754, 773, 915
and 922, and cell lists 301, 467, 1477, 1482, 1536, 1649, 1676, 1855 and
1860. The model is 0.0076 high on benchmark seed 922 (0.8280 against the
RTL's 0.8204 in 33,400 cycles) and 0.0071 low on cell list 1855 (0.8464
against 0.8535); on the other 17 the two differ by 0.0022 or less. The
evaluation cycles differ on 166 draws, by -85 to +115 in the model. The
cause of these differences was not looked for, so revision B's figures
over the further draws, which are the model's alone, may differ from its
RTL's by as much.

Conclusion
----------

Revision A with its refined ready rule meets 0.8 on every one of the 360
draws (worst 0.8009, median 0.8558 to 0.8723), and its benchmark figure is
0.8838 in 31,405 cycles. Over 3,000 draws it misses 0.8 on 13 cell lists
(worst 0.7554, cell list 645) and 36,000 cycles on one (36,145, cell list
645), as the rule before the mend did; both misses are listed.

None of the metal changes of revision B meets 0.8 on every draw. Attempts 1
and 2 meet it on the 60 draws of the two families (worst 0.8011 and 0.8073),
but on 200 further cell lists they miss 10 times and once. Revision B's rate
target is therefore met on the benchmark's draw but not over draws, and it
is a miss to be listed with the ranges above. The ``next-valid`` change
would lift its worst figure from 0.7761 to 0.7990.

In revision D, ``next-group`` with ``STALL_FREE`` 1 meets 0.8 on every one
of the 360 draws (worst 0.8050, median 0.8263 to 0.8368) for about 20 gates,
too few to move the area or power of a tile of about 52,000 cells against
their goals. Eviction at allocation adds little to the worst draw for a
132-bit path. With ``next-group`` revision D no longer has revision B's
cycle counts, so its lock-step check against revision B no longer applies:
it would compare revision D against a copy of revision B with the same ready
rule. The ready rule at the pins, the ports and the results stay revision
B's.

Not run or not checked
----------------------

* Revision A's refined rule was run only through the sign-off command's
  lock, design and bench checks (SIGNOFF PARTIAL). No other check of the
  sign-off command was run on it here.
* The model has no builder with idle cycles, so the RTL's 32,047 cycles at
  0.8610 with ``+builder=1`` are not compared with the model.
* No synthesis, layout, timing, power or equivalence run was made for any
  attempt, so the gate counts above are estimates, and whether revision B's
  spare cells near the ready register can make attempts 1 and 2 was not
  checked.
* The changed RTL copies were run on five draws and the directed tests of
  revision B only, in the simulator, not in Verilator, with no sign-off run,
  no tile port checks and no proof of the buffer's invariants.
* The rate of the RTL was read from the testbench's ``pairs_per_cycle``. The
  other measure, 8,192 pairs over the cycles from a pass's first
  transferred beat to its end-of-pass beat, was not formed.
* The 3,000 further draws of revision B and of revision A before the mend
  were run in the model only, not on the RTL, and none of the three
  attempts was run on them.
* The cell-list draws here are this generator's. Draws of another cell-list
  builder, with other cell sizes or atom orders within a cell, were not
  run.
* The cell-list cases clamp ``u`` on 839 (draw 79), 1,201 (101), 1,037
  (109), 1,308 (14), 1,856 (15), 1,909 (130), 1,350 (155), 1,580 (165) and
  1,152 (176) long pairs, and the short groups on 52, as the ``stall`` and
  ``cutoff`` cases do. The results are exact with the clamp.
* The model's schedule phase and fixed costs were fitted on the benchmark,
  the drain's latency on benchmark draws 16 and 116 and cell list 155, and
  the first pass's wait for the clear on the short groups. Atom frames of
  other lengths than 123, 775 and 1,024 atoms were not compared with the
  model.
* The model does not play a builder that takes a cycle with ``pair_ready``
  low as the empty slot after a new-``i`` word (the testbench's
  ``slot_stall`` case), which is the case that the ready rule guards. The
  model's rule only sets the rate, and the guard itself is checked by the
  testbench.
