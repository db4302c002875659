Scan capture on the final netlists
==================================

Until this run only shift had been simulated on the final netlists. This run
adds the capture check of Scan and reset test scripts, section Scan capture
check, and runs it on the final netlists of both revisions and on two bad
copies of the tile. Every netlist passed, and both bad copies failed and
named the flip-flop that differs.

The runs were made at commit ``9b3b1c7`` on 2026-12-25, on four simulator
threads, with ``CAPTURE_FROM`` set to the release run's build folder. The
first four targets ran from 07:01 UTC::

    make gb_tile-capture capture-bad gb_cluster-capture gb_tile-revb-capture \
        CAPTURE_FROM=RELEASE_BUILD NUM_CORES=4 SIM_THREADS=4

The cluster with revision B's tiles first ran with the default of 16
patterns from 07:38 UTC. It was stopped after its first pattern had taken
7.5 minutes (see Run times below), and ran again from 08:01 UTC at commit
``002e6aa``, which changes only ``tools/README.rst``, with::

    make gb_cluster-revb-capture CAPTURE_FROM=RELEASE_BUILD CAPTURE_PATTERNS_CLUSTER=4 NUM_CORES=4 SIM_THREADS=4

.. list-table::
   :header-rows: 1

   * - Input
     - File (sha256, first 16 digits)
   * - Tile, revision A
     - written from the tile's ``6_final.odb`` (``1008bc0a2bb9404f``) into
       ``build/capture/netlists/gb_tile.v`` (``680b8e714ec5b8fd``)
   * - Tile, revision B
     - ``signoff/gb_tile_revb/layout/final.v`` (``90e27183f7429899``)
   * - Cluster, both revisions
     - ``signoff/gb_cluster/layout/final.v`` and
       ``signoff/gb_cluster_revb/layout/final.v``, the same file
       (``65f66c24ef5109ba``)
   * - References
     - ``gb_tile/synth/gb_tile.v`` (``86247d30c6bb16a2``),
       ``revb/gb_tile/synth/gb_tile.v`` (``94c346d71c582b95``),
       ``gb_cluster/synth/gb_cluster.v`` (``1bdb7a7640737bc3``)
   * - Revision B's register list and synthesis ladder
     - ``revb/gb_tile/patch/registers.txt`` (``f70c136d26f0ff92``),
       ``revb/gb_tile/synth/stages/ladder.txt`` (``a8ab6fb391d46d60``)

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Patterns
     - Flops a pattern
     - Bits compared
     - Bits wrong
     - Unknowns
     - Flops changed by capture
     - Run time
   * - ``gb_tile``, revision A
     - 64
     - 9,582
     - 613,248
     - 0
     - 0
     - 176,203
     - 28 s
   * - ``gb_tile``, revision B
     - 64
     - 9,582
     - 613,248
     - 0
     - 0
     - 176,172
     - 1,669 s
   * - ``gb_cluster``, revision A tiles
     - 16
     - 49,608
     - 793,728
     - 0
     - 0
     - 257,655
     - 503 s
   * - ``gb_cluster``, revision B tiles
     - 4
     - 49,608
     - 198,432
     - 0
     - 0
     - 64,869
     - 2,661 s

The run times are those that the rule printed, from the generator's start
to the simulator's end, on four threads.

Every run compared all chain flops in every pattern. No unknown appeared at
unload or in a reference flip-flop, the outputs and the clock gate enables
agreed before every capture, and the reset synchronizer stages, macro arrays
and macro output registers agreed after it. The pairing found these
flip-flops:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain flops
     - Paired by name
     - Paired by the register list
     - Spares, D tied low
     - Off the chains
     - Clock gates
     - Macros
   * - ``gb_tile``, revision A
     - 9,582
     - 9,466
     - 0
     - 116
     - 0
     - 36
     - 3
   * - ``gb_tile``, revision B
     - 9,582
     - 9,466
     - 6
     - 110
     - 0
     - 36
     - 3
   * - ``gb_cluster``, revision A tiles
     - 49,608
     - 49,015
     - 0
     - 593
     - 4
     - 144
     - 33
   * - ``gb_cluster``, revision B tiles
     - 49,608
     - 49,015
     - 24
     - 569
     - 4
     - 144
     - 33

In revision B's tile the register list pairs ``spare_88_SDFHx1`` with
``u_input.pin_ready_last`` and ``spare_69_SDFHx1``, ``spare_27_SDFHx1``,
``spare_9_SDFHx1``, ``spare_59_SDFHx1`` and ``spare_78_SDFHx1`` with
``u_regs.overflow`` and ``u_buffer.field_in_range[0]`` to ``[3]``: six spare
flops, one for the ready change and five for the overflow flag. The top has
no clock gate, so the 144 are the tiles' 36 each.

The last lines of the cluster's log with revision B's tiles::

    capture: pattern 4 unloaded: 49608 flops compared, 0 bits wrong, 0 unknown
    capture: 4 patterns, 49608 flops a pattern, 198432 bits compared, 0 wrong, 0 unknown, 0 accepted unknown
    capture: 0 reference unknowns, 0 outputs wrong, 0 off-chain flops wrong, 0 macro words or outputs wrong
    capture: 0 clock gate enables wrong, 294 of 576 clock gate captures open, 64869 flops changed by capture
    capture: PASS
    scan capture: gb_cluster_revb took 2661 s (exit 0, last line 'capture: PASS')
    scan capture: gb_cluster_revb passed

Bad copies
----------

``make capture-bad`` builds two copies of revision A's tile with
``scripts/move_pin.py`` and runs 8 patterns on each. The rule passes only when
the run fails and names a flip-flop.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - ``SE`` of ``drain$_SDFF_PP0_`` moved from ``scan_tree_0_495_net`` to
       ``rst_n``, which is high in capture
     - 6 bits wrong in 76,656, one in each of patterns 1, 2, 3, 6, 7 and 8.
       In patterns 4 and 5 the scan input and ``D`` gave the same value.
   * - ``ENA`` of ``u_lane.u_back_section.u_gate.u_icg`` moved from
       ``_019116_`` to ``_019595_``, the enable of
       ``u_lane.u_front_section.u_gate.u_icg``
     - 252 bits wrong in 76,656 (83, 80 and 89 in patterns 4, 5 and 7), and
       the gate's enable wrong in those three patterns. The two enables
       agreed in the other five.

From the logs::

    capture: pattern 1 chain 7 position 695 drain$_SDFF_PP0_: got 1, expected 0
    capture: 8 patterns, 9582 flops a pattern, 76656 bits compared, 6 wrong, 0 unknown, 0 accepted unknown
    capture: FAIL
    scan capture: bad_scan_select failed as it must, first flop: pattern 1 chain 7 position 695 drain$_SDFF_PP0_: got 1, expected 0

    capture: pattern 4 clock gate u_lane.u_back_section.u_gate.u_icg: ENA 1, expected 0
    capture: pattern 4 chain 5 position 679 u_lane.stage_valid[17]$_DFF_P_: got 0, expected 1
    capture: 8 patterns, 9582 flops a pattern, 76656 bits compared, 252 wrong, 0 unknown, 0 accepted unknown
    capture: FAIL
    scan capture: bad_clock_gate failed as it must, first flop: pattern 4 chain 5 position 679 u_lane.stage_valid[17]$_DFF_P_: got 0, expected 1

The unit tests of ``scripts/test_scan_capture.py`` run the same two faults on
a block of four flip-flops, and both fail there too.

Loading the reference
---------------------

The first testbench loaded the reference by forcing the data net inside each
kit flip-flop model and clocking the reference once. It gave the same
results, but a tile pattern took about 28 s. Any testbench signal that
reached the reference's flip-flops (a force, or a load multiplexer driven
from the testbench) slowed the whole simulation, the netlist's shift
included. The reference's flip-flops are now behavioural ones of the same
function whose state the testbench sets, and the check runs the clocks three
times before that only to settle the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Tile, revision A, 8 patterns
     - Run time
   * - Reference loaded by forcing the kit models' data nets
     - 235 s
   * - Behavioural reference flip-flops
     - 11 s

The generator at first looked up the module of each chain flop by a search
through the top's instances and took 5 min 51 s for the cluster. A table of
the top's blocks brought it to 16 s.

Run times
---------

The tile of revision B is read from its sign-off netlist, which the
simulator runs far slower than the netlist written from revision A's
database: 1,669 s for 64 tile patterns against 28 s. A probe with revision
A's own sign-off netlist (``signoff/gb_tile/layout/final.v``, 4 patterns,
seed 1) passed and took 112 s. The sign-off netlists leave out the filler,
decap and tap cells, which have no pins. Of the probes below, on copies of
revision B's tile netlist with 4 patterns each, only the copy with those
cells added back ran fast:

.. list-table::
   :header-rows: 1

   * - Copy of revision B's sign-off tile netlist
     - Run time
     - Result
   * - As it is
     - 101 s
     - PASS
   * - Without its wire declarations
     - 101 s
     - PASS
   * - As it is, on one simulator thread
     - 102 s
     - PASS
   * - Macro pins in the order of the written netlist
     - 108 s
     - PASS
   * - With the 69,684 pinless filler, decap and tap instances of the
       written netlist added
     - 4.9 s
     - PASS

The check reads the sign-off netlists as they are. The cluster with revision
B's tiles therefore ran 4 patterns and not the 16 of revision A. A pattern
took about 10 minutes, because every shift moves random states through four
copies of the slow tile netlist.

As a probe beside the check, the cluster ran 16 patterns on a copy of revision B's tile netlist
with the 69,684 pinless instances of the written netlist added (sha256
``c27af36389d6dc3d``, ``CAPTURE_TILE_REVB`` set to it and ``CAPTURE_OUT`` to
a probe folder). It passed with 793,728 bits compared, none wrong and no
unknown, in 454 s. The copy is not the sign-off netlist, so this result
stands beside the 4-pattern run and does not replace it.

Scan shift unchanged
--------------------

``scripts/scan_shift.py`` now shares its netlist reading with the capture
generator. Both versions wrote the same standard output and the same
``chains.txt``, ``scan_tb.sv``, ``cell_copies.v`` and ``files.f`` (but for
the output folder) for revision B's tile and for the cluster with revision
A's tile, the netlists of the release run's shift checks. ``make gb_tile-scan``
on revision B's sign-off netlist passed in 4 s, and its ``chains.txt``,
``scan_tb.sv`` and ``sim.log`` are byte for byte those of the release run.

Not checked
-----------

* The limits of the check itself are listed in Scan and reset test scripts,
  section Scan capture check.
* The bad copies were made of revision A's tile only. No bad copy of the
  cluster's top was run.
* The simulator warns that the macro arrays and output registers have a
  second writer. That writer is the testbench, which loads them.

Revision B's tile from its database, and revision C
---------------------------------------------------

Since revision B's tile ran twenty times slower as the sign-off netlist,
the rules now write it from its final database, as revision A's
(``build/capture/netlists/gb_tile_revb.v``, ``b7d36d5721d3e4c9``). With that
netlist the cluster with revision B's tiles ran the full 16 patterns, and
revision C's cluster (``signoff/gb_cluster_revc/layout/final.v``,
``587bc06cac1cd87a``, with the same tile) ran for the first time. These runs
were made at commit ``74d45b8`` from 08:57 UTC, two at a time on four
simulator threads each::

    make gb_cluster-revc-capture NUM_CORES=4 SIM_THREADS=4
    make gb_cluster-revb-capture gb_tile-revb-capture NUM_CORES=4 SIM_THREADS=4

.. list-table::
   :header-rows: 1

   * - Netlist
     - Patterns
     - Shifts a pattern
     - Bits compared
     - Bits wrong
     - Unknowns
     - Flops changed by capture
     - Run time
   * - ``gb_tile``, revision B, written from the database
     - 64
     - 1,209
     - 613,248
     - 0
     - 0
     - 176,172
     - 48 s
   * - ``gb_cluster``, revision B tiles
     - 16
     - 11,214
     - 793,728
     - 0
     - 0
     - 257,664
     - 919 s
   * - ``gb_cluster``, revision C
     - 16
     - 5,555
     - 793,728
     - 0
     - 0
     - 256,018
     - 694 s

In every run the outputs, the clock gates' enables (1,157 and 1,134 of 2,304
gate captures open at the clusters), the off-chain flip-flops and the macro
words matched. Revision C's run traced its own chains from its netlist, the
tiles' chains and the top's segments, and the unload of every chain at its
new length and polarity returned the reference's next state.
