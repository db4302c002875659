Scan and reset test scripts
===========================

The placed tile holds its scan flops in eight chains, from ``scan_in[7:0]``
to ``scan_out[7:0]``. At the cluster, chains 0 to 7 run through the four
tiles in turn, chain 8 through the top's ``clk`` flip-flops and chain 9
through its ``ring_clk`` flip-flops. The chains are stitched by location in
the layout, after the first global placement. Every scan flop has only an
inverted output, so a chain inverts once at every stage. The checks on
this page are the project's own and are not part of the sign-off command.
Which tool runs each step is listed in Tools, section Simulation checks.

Scan shift check
----------------

``scripts/scan_shift.py`` reads a placed netlist and traces every chain from
its ``scan_in`` port through the scan flops' ``SI`` and ``QN`` pins, and
through buffers, delay cells and inverters, to its ``scan_out`` port. At the
cluster, a chain that enters a tile's ``scan_in[k]`` continues at the same
tile's ``scan_out[k]`` with the length and inversion of the tile's chain
``k``, which the script traces in the tile's netlist first. The trace fails
when a net leads to no scan input or to more than one, when a chain ends at
another chain's output, and when the chains together miss a scan flop or a
tile chain.

The script then writes a testbench into the build folder. The testbench
holds ``scan_en`` at 1, runs every clock at the shift period of 10 ns, and
drives all other inputs to 0. It shifts two patterns of 120 bits into every
chain at once.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Bits
   * - 1
     - Marker ``11100101``, then ``01101001`` fourteen times
   * - 2
     - Reversed marker ``10100111``, then 112 bits of a seven-bit LFSR

Each chain's output is compared bit for bit with the pattern that went in,
inverted when the chain has an odd number of inversions, from the shift at
which the first bit reaches ``scan_out`` (the chain's length) to the end of
the pattern. The marker breaks the eight-bit period of the first pattern, so
a chain that is longer or shorter than traced fails. A chain passes only with
all 120 bits compared and none wrong in both patterns.

You run the check on the placed layout with::

    make -f Makefile -f tools/sim.mk gb_tile-scan
    make -f Makefile -f tools/sim.mk gb_cluster-scan

The netlist is written from the level's ``3_place.odb`` into
``build/LEVEL/scan/placed.v`` whenever the database is newer. The cluster's
check reads the tile's netlist too. The chain lengths are in
``build/LEVEL/scan/chains.txt`` and the simulation log in ``sim.log`` beside
it. To run the check on another netlist, give ``SCAN_NETLIST_gb_tile`` (or
``SCAN_NETLIST_gb_cluster``) and an output folder ``SCAN_OUT_gb_tile`` on
the command line.

Latest results
~~~~~~~~~~~~~~

These figures come from the run of 2026-12-24 00:04 UTC. The tile's netlist
was written from the tile placement of 2026-12-23 23:55 UTC (``placed.v``
sha256 ``dbc55ac637b25d74``) and the cluster's from the cluster placement of
2026-12-24 00:03 UTC (sha256 ``a0028837e9545150``).

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Inverted
     - Bits wrong (pattern 1, 2)
   * - ``gb_tile``
     - 0 to 6
     - 1,184 each
     - no
     - 0, 0
   * - ``gb_tile``
     - 7
     - 1,178
     - no
     - 0, 0
   * - ``gb_cluster``
     - 0 to 6
     - 4,736 each (four tiles)
     - no
     - 0, 0
   * - ``gb_cluster``
     - 7
     - 4,712 (four tiles)
     - no
     - 0, 0
   * - ``gb_cluster``
     - 8 (``clk``)
     - 11,085
     - yes
     - 0, 0
   * - ``gb_cluster``
     - 9 (``ring_clk``)
     - 66
     - no
     - 0, 0

The chains hold all 9,466 scan flops of the tile and all 11,151 of the top.
Both levels passed. The tile took 6 s and the cluster 35 s, each on four
threads. The cluster's time includes writing its netlist, which the new
placement required.

The flip-flops outside every chain are the spare cells and the four reset
synchronizer stages of the top (``u_core_reset_sync`` and
``u_ring_reset_sync``), which have an asynchronous reset and so no scan twin.

Faulty inputs
~~~~~~~~~~~~~

``scripts/scan_break.py`` writes a faulty copy of a netlist. Both faults were
run on copies of the tile's netlist above.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``--fault swap-si``: the ``SI`` connections of
       ``fill_value[64]`` and ``u_lane.u_pair_math.aux_j[6]`` swapped
     - Failed in the trace: ``the chains of gb_tile pass 9112 of its 9466
       scan flops``
   * - ``--fault tie-se``: ``SE`` of ``fill_value[64]`` tied to 0
     - Failed in simulation: chain 5 had 61 of 120 bits wrong in pattern 1
       and 62 in pattern 2, the other chains none, last line ``scan: FAIL``

Both flops of the swap lie on chain 5. Before the trace counted the flops on
the chains, the same swap passed. The trace then followed the rewired chain
of 830 flops, and the 354 flops that it cut off formed a loop of their own.
The count of flops on the chains was added for that case.

Not covered
~~~~~~~~~~~

* The netlists run with zero delay (``-nospecify``), so the check shows the
  connections and the shift function only. Setup and hold on the shift paths
  are left to timing in the shift mode.
* The check reads the placed netlist. The routed layout is not yet checked.
* A swap between flops of two different chains was not run. The trace would
  then end at the other chain's ``scan_out`` and fail.
* Capture (``scan_en`` at 0 for one cycle between shifts) is checked by the
  scan capture check below.

Scan capture check
------------------

The scan capture check shows that the final netlists capture what the
design computes, through the scan multiplexers and the clock gates. For every
pattern the testbench shifts a random state into all chains, applies one
capture edge with ``scan_en`` low, and shifts the captured state out while
the next pattern goes in. Every flip-flop is then compared with a reference
that the layout did not make: the synthesized netlist before scan, given the
same state, the same macro contents and the same inputs, and clocked once.

``scripts/scan_capture.py`` writes the testbench. It traces the chains of
the final netlist as the scan shift check does, the tiles' chains first at
the cluster, and pairs each flip-flop on a chain with one of the reference.

.. list-table::
   :header-rows: 1

   * - Flip-flops of the final netlist
     - Reference
   * - Functional scan flops
     - The flip-flop of the same instance path. Synthesis and layout keep the
       names.
   * - Spare flops (``spare_*``)
     - None. Their ``D`` must be on the net of a tie-low cell, which the
       script checks, so they capture 0.
   * - Spare flops that hold a register of revision B (six in each tile)
     - The name that synthesis kept for the register. The patch's
       ``registers.txt`` names the register of each spare and the synthesis
       ladder (``stages/ladder.txt``) the instance that was kept for it.
   * - Flip-flops off the chains (the top's four reset synchronizer stages)
     - The flip-flop of the same name, compared where it stands after
       capture

The script fails when a chain flop has no reference flip-flop, when a
reference flip-flop pairs with none or with two, when a spare's ``D`` is not
tied low, and when the clock gates, the macros or the ports of the two
netlists differ.

Every scan flop has only ``QN``, and so has every flip-flop of the
reference. The testbench works with the register value, the inverse of
``QN``. A value inverts at each flop of a chain and at each inverter between
flops, so the script records for each flop the inversions ahead of its
``SI`` and the chain's inversions from ``scan_in`` to ``scan_out``, and the
testbench drives and reads each bit with them.

Sequence
~~~~~~~~

Both resets are held at 1 through shift and capture, as Integration,
section Scan requires. All other inputs take new random values for each
pattern, the same in both netlists. ``clk`` and ``ring_clk`` shift together
at 10 ns, so chain 9 shifts with the others. A pattern goes through these
steps:

#. Shift for the length of the longest chain. Each chain's bits enter so that
   every flop ends with the pattern's state, and the previous pattern's
   captured state leaves at ``scan_out``.
#. Lower ``scan_en``. Clock the reference three times with its ``scan_en``
   high, so that its reset synchronizers settle as the netlist's do during
   shift, and lower it.
#. Set the state of every reference flip-flop. Write every macro's array and
   output register in both netlists with the same random words, because the
   random state reads and writes the macros during shift.
#. Compare the outputs (all but ``scan_out``) and every clock gate's ``ENA``
   between the two netlists.
#. Apply one rising edge of ``clk`` and ``ring_clk`` at the same instant to
   both netlists.
#. Compare the flip-flops off the chains, every macro's array and output
   register, and take each reference flip-flop's state as the expected value
   for the unload.

After the last pattern one more shift unloads it. The simulation has no
delays, so the tiles' clock pins, which the cluster's netlist feeds from its
clock tree and the reference straight from ``clk``, take the edge at the same
instant. At capture ``scan_en`` is low, so every clock gate follows its
``ENA`` in both netlists. The top has no clock gate.

The reference is a copy of the synthesized netlists with the modules renamed
and each ``DFFHQN`` cell replaced by a behavioural flip-flop of the same
function (``QN`` takes the inverse of ``D`` at the rising edge of ``CLK``)
whose state the testbench can set. The other cells, the clock gates and the
reset synchronizers included, keep the kit's models. Forcing the kit cells'
internal data nets instead made the tile's run about 20 times slower.

A run passes only when all of these hold:

.. list-table::
   :header-rows: 1

   * - Compared
     - Rule
   * - Every chain flop at unload, in every pattern
     - equal to the reference, and known
   * - Every reference flip-flop after capture
     - known
   * - Outputs and clock gate enables before capture
     - equal (four-state)
   * - Flip-flops off the chains, macro arrays and output registers after
       capture
     - equal (four-state)
   * - Flip-flops that change at capture
     - at least one over the run
   * - Bits compared
     - the number of chain flops times the number of patterns

An unknown at unload fails unless the flop is listed in ``CAPTURE_UNKNOWN``
(``--accept-unknown``), which takes a flop that the specification gives a
cause for. No run has shown an unknown, so the list is empty.

You run the check with::

    make gb_tile-capture gb_cluster-capture
    make gb_tile-revb-capture gb_cluster-revb-capture
    make capture-bad

Each run writes ``build/capture/NAME/``: the testbench ``capture_tb.sv``,
the reference copy ``reference.v``, the flop table ``flops.txt``,
``generate.log`` and the simulation log ``sim.log``. The tile of revision A
is written from its final database into ``build/capture/netlists/``. The
other netlists are read from the build that ``CAPTURE_FROM`` names
(``build/`` by default).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CAPTURE_TILE``, ``CAPTURE_TILE_REVB``
     - the tile written from ``6_final.odb``, and
       ``signoff/gb_tile_revb/layout/final.v``
   * - ``CAPTURE_CLUSTER``, ``CAPTURE_CLUSTER_REVB``
     - ``signoff/gb_cluster/layout/final.v``, and
       ``signoff/gb_cluster_revb/layout/final.v`` where it exists
   * - ``CAPTURE_TILE_REFERENCE``, ``CAPTURE_TILE_REVB_REFERENCE``,
       ``CAPTURE_CLUSTER_REFERENCE``
     - ``gb_tile/synth/gb_tile.v``, ``revb/gb_tile/synth/gb_tile.v``,
       ``gb_cluster/synth/gb_cluster.v``
   * - ``CAPTURE_PATTERNS_TILE``, ``CAPTURE_PATTERNS_CLUSTER``,
       ``CAPTURE_PATTERNS_BAD``
     - 64, 16, 8
   * - ``CAPTURE_SEED``
     - 1

A later revision of the cluster runs unchanged with
``make gb_cluster-capture CAPTURE_CLUSTER=NETLIST``, since the chains are
traced from the netlist given.

Latest results
~~~~~~~~~~~~~~

These figures come from the runs of 2026-12-25 from 07:01 UTC at commit
``9b3b1c7``, seed 1, with ``CAPTURE_FROM`` set to the release run's build
folder. The cluster with revision B's tiles ran with
``CAPTURE_PATTERNS_CLUSTER=4`` from 08:01 UTC, at commit ``002e6aa``. The
run record is Scan capture on the final netlists.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Patterns
     - Flops compared a pattern
     - Bits wrong
     - Unknowns
     - Run time
   * - ``gb_tile``, revision A
     - 64
     - 9,582
     - 0
     - 0
     - 28 s
   * - ``gb_tile``, revision B
     - 64
     - 9,582
     - 0
     - 0
     - 1,669 s
   * - ``gb_cluster``, revision A tiles
     - 16
     - 49,608
     - 0
     - 0
     - 503 s
   * - ``gb_cluster``, revision B tiles
     - 4
     - 49,608
     - 0
     - 0
     - 2,661 s

The outputs, the clock gate enables, the reset synchronizer stages and the
macros agreed in every pattern. About half of the clock gates were open at
each capture (1,162 of 2,304 gate captures in each tile run, 1,157 in the
cluster's), and capture changed about 30% of the flops. The sign-off
netlists of a tile run far slower in the simulator than the netlist
written from the database, as Tools, section Simulation checks explains,
so the cluster with revision B's tiles ran 4 patterns.

Faulty inputs
~~~~~~~~~~~~~

``make capture-bad`` writes two copies of revision A's tile with
``scripts/move_pin.py`` and runs 8 patterns on each. It passes only when
both runs fail and name a flop.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - ``SE`` of ``drain$_SDFF_PP0_`` on ``rst_n``, which is high in capture
     - Failed: ``drain$_SDFF_PP0_`` (chain 7, position 695) wrong in 6 of
       the 8 patterns, the other flops right
   * - ``ENA`` of ``u_lane.u_back_section.u_gate.u_icg`` on the enable net
       of ``u_lane.u_front_section.u_gate.u_icg``
     - Failed: the gate's enable wrong in patterns 4, 5 and 7, and 83, 80
       and 89 flops behind it wrong, first
       ``u_lane.stage_valid[17]$_DFF_P_``

Not covered
~~~~~~~~~~~

* The netlists run with zero delay, so the check shows the capture function
  only. Launch and capture at the functional period are left to timing.
* Both clocks capture at the same instant. The order of ``clk`` and
  ``ring_clk`` edges at the register bridge's synchronizers is not varied.
* The macros' output registers are loaded with known words, so a capture
  from a macro that was not read in the cycle before (undefined by the
  macro's model) is not simulated.
* The resets stay inactive, so a capture with ``rst_n`` or ``ring_rst_n``
  low, and the reset synchronizers' release, are not simulated. The tiles'
  registered copy of the core reset is on the chains and takes random values.
* The states are random and include many that the design never reaches.
  No pattern was aimed at a particular register or clock gate.
* The clock gate fault was seen in 3 of the 8 patterns only, because the two
  enables agreed in the other five. A fault between two enables that seldom
  differ can need many more patterns.

Four-state reset check
----------------------

The check runs three testbenches of ``tests/four_state/`` in the four-state
simulator. Every register starts unknown (X), and the testbench prints the
tiles' control outputs at time 0 to show it. All data and handshake inputs
are held at their idle values.

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench
     - Sequence
   * - Cluster RTL
     - ``cluster_reset_tb.sv``
     - Both resets asserted at time 0. ``ring_rst_n`` is released after 4
       ``ring_clk`` cycles and ``rst_n`` after 32 ``clk`` cycles and 4
       ``ring_clk`` cycles. Then 400 ``clk`` cycles, ``rst_n`` alone for its
       minimum, 400 cycles, ``ring_rst_n`` alone for its minimum and 400
       cycles.
   * - Tile RTL
     - ``tile_reset_tb.sv``
     - ``rst_n`` asserted for 32 ``clk`` cycles, then one register read and
       400 cycles
   * - Placed tile netlist
     - ``tile_reset_tb.sv``
     - As the tile RTL, on ``build/gb_tile/scan/placed.v`` with the cell
       models and ``-nospecify``

``clk`` runs at 0.937 ns and ``ring_clk`` at 5.0 ns with an offset of 1.3 ns.
The minimum reset lengths are those of the specification, section Clocks,
resets and modes. The cluster's outputs are sampled 0.1 ns after every edge
of both clocks and 0.01 ns after every reset assertion, the tile's 0.1 ns
after every edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Rule
   * - ``pair_ready``, ``atom_in_tready``, ``result_out_tvalid``
     - 0 while ``rst_n`` is low, known from its release on
   * - ``ring_out_valid``
     - 0 while ``ring_rst_n`` is low, known from its release on
   * - ``result_out_tlast``, and ``pair_tile_ready``, ``evict_valid``,
       ``ctrl_drained`` and ``reg_rvalid`` of every tile
     - Known from the release of ``rst_n`` on

The tile's testbench also requires exactly one ``reg_rvalid`` response to
its single read. You run all three with::

    make -f Makefile -f tools/sim.mk four-state

The logs are ``cluster.log``, ``tile_rtl.log`` and ``tile_netlist.log`` in
``build/four_state/``. Set ``FOUR_STATE_RTL`` to run the cluster on another
copy of the RTL.

Latest results
~~~~~~~~~~~~~~

These figures come from the run of 2026-12-24 00:04 UTC, with the tile
netlist named above.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
     - Errors
     - Result
   * - Cluster RTL
     - 3,050
     - 0
     - PASS
   * - Tile RTL
     - 817
     - 0
     - PASS
   * - Placed tile netlist
     - 817
     - 0
     - PASS

All three runs took 5 s together.

A copy of the RTL in which the reset of ``count`` in the result streamer was
removed failed. ``result_out_tvalid`` and ``result_out_tlast`` were unknown
from 33.9 ns on, a few cycles after the release of ``rst_n``, with 5,788
errors in 3,050 samples and the last line ``four-state: FAIL``.

Not covered
~~~~~~~~~~~

* RTL simulation takes the else branch of an ``if`` on an unknown condition,
  so it can hide an unknown state that gates would show. The tile's netlist
  run covers the tile in gates. The cluster's netlist was not run from X.
* Only the idle state after reset is checked. A reset in the middle of an
  evaluation, a ring access during reset and unknown data inputs are not
  simulated here.

Layout figures
--------------

Three scripts give the figures of the final layouts that the sign-off
command does not measure. ``make signoff`` runs them after the two sign-off
runs.

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
     - Fails when
   * - ``scripts/check_floorplan.py``
     - Utilization as the plan defines it (tile), channel widths, aspect,
       blocks on their planned places, pins on their edges, scan chain ends,
       and the spare cells' share of the cell area
     - a figure is outside its target; the spare share outside 1.5% to 3%
   * - ``scripts/vt_share.py``
     - SLVT share of the cells
     - over 25%
   * - ``scripts/power_sources.py``
     - Feed points of the cluster's static drop, written into
       ``signoff/gb_cluster.toml``
     - a supply net has no M7 strap, or none crosses a row of points

The floorplan check failed as it should on the final tile when given
``--spare-min 0.03`` (a share of 1.96% against a bound of 3%). The feed
point script exited with an error on a net name that the DEF lacks.

Flat timing
-----------

``make flat-timing`` times the cluster with its tiles in one session for each
mode and corner: the final netlists and extracted parasitics of both levels'
sign-off runs (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef``), the tile's parasitics read once for each of its
four instances, and the cluster's SDC of the mode with the clocks
propagated. Each session writes ``build/flat_timing/MODE/CORNER/``:
``summary.txt`` (setup and hold WNS and TNS, and the core clock's mean,
least and largest arrival at the registers of each level), the worst paths,
and the worst paths that cross a tile's pins. ``scripts/flat_summary.py``
prints the table and fails on negative slack, on a missing figure or on a
line that it cannot read; it failed as it should on a summary with a setup
WNS of -3 ps, on one without its TNS lines and on one with an unreadable
line.

In shift mode OpenSTA passes no clock edge through a clock gate whose scan
enable is held at one, so the flat shift runs leave the registers behind the
tile's stage clock gates untimed (6,379 of 9,466 in each tile); each level's
own sign-off run times them.
