Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second set of cases
was found later by reading the plan and the requirements. The table keeps
each case that held for the plan, its severity, the fix, and the test or run
that covers it. Runs are named as the testbench names them (``+test=...``)
or by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight combining entries: one ``i`` with a new ``j`` each pair claims an
       entry a cycle, and a committed entry waited in a request and grant
       loop. Models gave 0.62 (revision A) and 0.49 (revision B) pairs per
       cycle.
     - critical
     - ``COMBINE_DEPTH`` is set by the cycle model as the smallest depth that
       sustains 0.8 under revision B's threshold; the crossbar has no grant
       loop (R5).
     - Cycle model run at both thresholds (``runs/cycle_model.rst``);
       ``+test=workload`` figure ``pairs_per_cycle``
   * - R2
     - One beat feeds four lanes and ``pair_ready`` is their AND, so each
       tile's change of ``i`` stalled all four lanes (about 36,700 cycles an
       evaluation).
     - critical
     - The builder leaves the slot after a new ``i`` empty in that lane only;
       a bank conflict costs only the wait for the bank's turn.
     - Cycle model with coupled lanes; ``+test=workload`` figure
       ``evaluation_cycles``
   * - R3
     - Three beats were in flight after a tile decided to stop, and the
       thresholds of 2 and 4 covered one.
     - critical
     - Pair list from the pins straight to the tiles' pin registers; each
       tile registers the returned ready and takes a word only on valid and
       ready; stall and ready thresholds as the specification gives.
     - Cycle table in the specification; ``+test=stall``; tile assertions
       that no taken word is overwritten and no entry is allocated without a
       free one
   * - R4
     - At 1,024 atoms a pair across two regions has no tile that caches both
       atoms.
     - high
     - Regions are index blocks, and every pair lies in one region, as the
       specification states.
     - ``+test=workload`` (four regions of 256); the bench's builder checks
       that every pair lies in its lane's region
   * - R5
     - Request and grant put the bank write nine cycles after the update was
       first on the port.
     - high
     - Rotating schedule with no request or grant; port to bank write is 6
       cycles, with a repeater register for the 300 um to the outer tiles.
     - Top assertion on the latency of every eviction, in every run
   * - R6
     - Two isolated atoms of different types had the same descreening sum,
       so a table indexed by the sum alone gave both one radius.
     - high
     - The table is indexed by the sum scaled by the atom's ``rho`` and
       scaled by its ``kappa``.
     - ``+test=types``
   * - R7
     - A lone ion got energy 0 and radius derivative 0.
     - high
     - The radius map writes the self term's derivative into ``aux`` and adds
       the self energy.
     - ``+test=ion``
   * - R8
     - ``rst_n`` falling 0.2 ns before an edge left ``pair_ready`` high for
       that edge, so the builder saw a transfer that the reset dropped.
     - high
     - ``pair_ready``, ``atom_in_tready``, ``result_out_tvalid`` and
       ``ring_out_valid`` are gated by their domain's asynchronous reset.
     - Reset runs of the testbench, at random phases and from a random start
       state
   * - R9
     - Revision B's overflow bit needed 32 to 34 gates.
     - high
     - Each adder keeps the carry into bit 31 as a named net, and status bit 1
       has its read path in place.
     - Gate count of the revision-B patch (not built yet)
   * - R10
     - The overflow bit depends on whether an eviction falls between two
       updates of one atom.
     - medium
     - The specification says so; the bit's tests are directed cases with no
       eviction between the updates.
     - Directed revision-B runs (not built yet)
   * - R11
     - The top's macros could not be drawn in a strip 103 um tall as
       described.
     - medium
     - Macros stand in full-height columns with stated halos; the strip's
       height follows from the tallest column.
     - Placed floorplans and the floorplan check in CI
   * - R12
     - Four atoms per cycle in the chain-factor phase went to one tile.
     - medium
     - Diagonal schedule over four banks and four tiles.
     - ``+test=workload`` figure ``evaluation_cycles``
   * - S1
     - Revision B's builder counts a beat as sent one cycle after it saw
       ``pair_ready``, and revision A's acceptance rule would drop it.
     - high
     - Revision B's acceptance rule takes a beat when ``pair_ready`` was high
       in the previous cycle, with one more register from the spares.
     - Specification (revision B); directed revision-B runs (not built yet)
   * - S2
     - Nothing closed ``pair_ready`` at a pass barrier, so pairs of the next
       pass entered before the radii were written.
     - high
     - A tile closes its pass when its pin registers hold the end-of-pass
       beat; the builder leaves the next one (A) or two (B) beats empty.
     - ``+test=barrier``
   * - S3
     - A registered stall decided from the current free count let a pair
       reach the buffer with one free entry.
     - high
     - Both registers are loaded from the free count after the cycle's
       allocations and evictions.
     - ``+test=stall``; tile assertion on allocation
   * - S4
     - An accepted beat in the pin registers was overwritten while the lane
       stalled.
     - high
     - The pin registers load only while ``lane_run`` is high.
     - ``+test=stall``; tile assertion on the pin registers

Revision B
----------

Revision B changes the acceptance rule and the ready threshold, which is an
architecture change, so its specification sections and the gate-level patch
plan (*Revision B patch plan*) were reviewed in the same way by a reviewer
who had only the requirements, the specification and the plan. The reviewer
traced ready falling with the builder's extra valid register, barriers,
resets in mid-traffic, the flag's set and clear, and every gate of the plan.
The ready and stall rule held in every traced case (no pair lost or taken
twice, no buffer overflow, the four tiles consistent).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The specification did not say how the sequencer learns that the
       end-of-pass beat was taken; a top that counts only beats with valid
       and ready high together would miss one taken under revision B's rule
       while ready had just fallen, and hang.
     - high
     - None needed in the design: the top's pair fan-out already marks an
       end-of-pass beat offered while ready is low but was high a cycle
       earlier, and counts it under either rule. The specification now
       states it (Pass barriers).
     - Revision-B bench, barrier with ready falling on the end-of-pass beat
   * - B2
     - The overflow term has no valid qualifier, so an overflowing hit held
       through a stall might set the flag for an add that is not performed.
     - high
     - None needed: the augend select registers load zero in any cycle in
       which the buffer takes no update, so each add is performed once, in
       the cycle after its lookup, and a stalled adder adds zero. The plan
       now states it.
     - Revision-B bench, overflowing hit followed by a stall
   * - B3
     - The plan tapped ``rst_n`` although the tile's reset is the register
       ``tile_rst_n``, whose only output is its complement.
     - medium
     - The plan taps ``QN(tile_rst_n)`` and uses gates that take the
       active-high reset; the written clear bit has no reset. Change 2 is
       29 gates as built.
     - Equivalence of the patched tile with revision B's RTL
   * - B4
     - ``pin_ready_last`` has no reset while the plan said every other
       register resets synchronously.
     - medium
     - Stated as a register without reset in revision B's RTL and the plan;
       it holds 0 after two clocks of reset.
     - Revision-B bench, reset in mid-traffic; four-state reset check
   * - B5
     - Under revision B's rule a beat presented in the cycle in which the
       core reset is asserted counts as sent by the builder and is lost.
     - medium
     - Stated in the interface as the one exception to the rule that no
       port takes a transfer in reset; the pass is discarded by the reset.
     - Revision-B bench, reset in mid-traffic
   * - B6
     - The overflow term adds two gates and a wire to the end of the
       adders' carry chains on the add loop, with no slack figure.
     - medium
     - The patch's timing run reads its slack; the fallback (a set term one
       cycle later) is written in the plan.
     - Revision-B sign-off of the tile (slack)
   * - B7
     - "The slot after a new ``i``" was undefined when ready falls between
       two beats.
     - medium
     - The specification now says the slot is the next cycle of the pin
       registers; a cycle in which the builder sends nothing counts.
     - Revision-B bench, ready pattern 1, 0, 1 after a new ``i``; the
       ``slot_stall`` case in every revision's bench (``runs/slot_rule.rst``);
       revision A's ready rule check (``make tile-ready``)
   * - B8
     - The interface gave no reset values for the status bits and no
       outcome for a status read in the cycle of a set.
     - low
     - Reset value 0 for bits 0 and 1; a read returns the value before a set
       or clear in the same cycle.
     - Revision-B bench, set and clear
   * - B9
     - The revision-A cycle table's wording was loose, and revision B had no
       table.
     - low
     - Wording fixed and a revision-B table added.
     - Specification
   * - B10
     - ``next_free[5]`` could be a constant that synthesis removes.
     - low
     - The count can wrap below zero combinationally, so the bit is a net of
       the netlist; the floorplan check confirms every tap in the layout.
     - Floorplan check of the routed tile (taps)
   * - B11
     - The 30-gate limit did not say whether spare flops count.
     - low
     - The limit counts gates: 5 and 29, with 1 and 2 spare flops listed
       apart.
     - Revision B patch plan; gate count of the patch's netlist difference
   * - B12
     - The plan's 0.73 pairs per cycle for revision B with a random order of
       second atoms had no row in its table.
     - low
     - The figure is traced to its cycle-model run or taken out.
     - Cycle model record

The first layout of the flag missed setup by 227 ps, so the flag's set moved
one cycle later, from a register beside each field, and its clear moved to a
write to ``EVICTIONS``. This changes revision B's architecture, and the
changed sections and the patch plan were reviewed again in the same way. The
reviewer traced adds, clears and reads at each cycle offset, resets with an
add in flight, stalls after an overflowing hit, every gate of the changed
plan and the paths it creates. The function held in every traced case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B13
     - The note on four-state simulation still cleared the flag by writing 1
       to ``STATUS`` bit 1, which no longer clears it, so the flag stays X.
     - medium
     - The note now clears through ``EVICTIONS``, two cycles after the
       lane's first pair, once the field registers are known.
     - Revision-B bench, ``overflow_clear`` in the four-state simulator
   * - B14
     - The interface said the set comes two cycles after the add in one row
       and one cycle in another, and tied neither to the tile's pins.
     - low
     - One statement: field register in ``t + 1``, flag from ``t + 2``, an
       access acting in the cycle after ``reg_valid``.
     - Flag probe against the model, cycle by cycle (``make revb-flag``)
   * - B15
     - The 30-gate limit is met only if spare flops are not counted: the
       flag takes 29 gates and 5 flops, 34 cells.
     - medium
     - The count follows the requirements, which take new flops from the
       spares apart from the gate limit; both counts are written in the
       patch plan, and the rule is to be confirmed with the register map.
     - Netlist difference of the patch (gates and flops by change)
   * - B16
     - The new paths had no slack figures: the carry to the field flops at
       SS, the addend sign to an ungated field flop at FF, and the add loop
       with two more loads on each carry.
     - medium
     - The patch's own timing run reports them before a whole run.
     - Revision-B sign-off of the tile (slack); run record of the patch
   * - B17
     - The clear reads ``request_data[0]``, which is correct only if it is
       loaded on every access.
     - medium
     - It is loaded in every cycle out of reset; the patch plan states it.
     - Flag probe with ``STATUS`` and ``EVICTIONS`` writes in both orders;
       equivalence of the patched tile
   * - B18
     - "From the reset's second cycle the adders add to zero" holds only if
       the augend selects reset; ``pin_ready_last`` takes three cycles when
       the reset starts in a stall.
     - low
     - Both stated (the selects reset).
     - Revision-B bench, ``reset_traffic``; four-state reset check
   * - B19
     - The field gates' pin use and the reset copies were not specified.
     - low
     - Pins listed; the reset copies are found through buffers only.
     - Equivalence of the patched tile with revision B's RTL
   * - B20
     - Access was given per register, so ``STATUS`` bit 1 read as W1C and
       ``EVICTIONS`` as writable.
     - low
     - Access given per bit and per effect.
     - Specification

Revision C
----------

Revision C restitches the cluster's scan chains in metal, so its
specification sections and the patch plan (*Revision C patch plan*) were
reviewed by a reviewer who had only the requirements, the specification and
the plan. The reviewer worked a shift through every chain first, then the
limits and mode changes (first and last segment, the resume join, shift to
capture and back, hold at the joins, function mode), then the budgets. The
counts, the 1% window, the shift length, each chain's path, the join lengths
and the spare count held in every case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Six chains of revision C hold an odd number of flip-flops (5,479, 5,525,
       5,553, 5,457, 5,459, 5,555), so they return the complement of what
       entered, while the patch plan said no inversion changes.
     - medium
     - The specification's chain table gives each chain's output polarity; the
       patch plan states the rule.
     - Scan shift simulation of revision C's final netlists (chains 0 to 3, 6
       and 7 traced as inverted, 0 bits wrong); chain order check ``make
       gb_cluster-revc-chains``
   * - C2
     - The chip's builder is told nothing of the new chains, lengths, order and
       polarity, and a segment spliced in the wrong place would still pass a
       shift of the right length.
     - medium
     - The interface's scan rows and the integration notes give revision C's
       chains and the builder's obligations; the chain order check traces every
       chain of the layout link by link against the plan.
     - ``make gb_cluster-revc-chains`` (and its bad run with two segments
       swapped); hand-off views of revision C
   * - C3
     - With the tiles compared at their pins, ``u_tile2``'s scan inputs differ
       between revisions A and C, so the equivalence could not pass as written.
     - medium
     - Both netlists tie the tiles' scan inputs low; the tile's own proof with
       ``scan_en`` at 0 shows that its function reads no scan input.
     - ``make gb_cluster-revc-equivalence`` (exit 0) and ``gb_cluster-revc-
       equivalence-bad`` (exit 1)
   * - C4
     - Flat timing was planned in shift mode only, while function mode at 0.937
       ns binds at a join, with the tile's own clock latency.
     - medium
     - Flat timing runs both modes at every corner.
     - Flat timing with revision C's top
   * - C5
     - The 70 um rule had no derivation and the table gave only pin-to-pin
       distances.
     - medium
     - The rule is the spacing of the layout's own chain buffers; every routed
       stretch is listed (up to 90.0 um), and the sign-off judges slew,
       capacitance and timing on each.
     - Sign-off of ``gb_cluster_revc`` (electrical and timing checks)
   * - C6
     - The capture text said the SRAMs keep their contents and that a test sets
       them before capture, which a tester cannot do.
     - medium
     - The specification states that shift and capture can write the macros and
       that a pattern generator must treat their outputs as unknown or model
       the shift.
     - Scan capture simulation (loads the same contents into both simulations)
   * - C7
     - Simultaneous capture edges of ``clk`` and ``ring_clk`` race at the
       register bridge's synchronizers.
     - medium
     - A tester captures the two clocks in separate cycles; a simulation
       without delays may pulse both.
     - Scan capture simulation
   * - C8
     - The change of ``scan_en`` between shift and capture is timed by no mode,
       and the capture period was not stated.
     - medium
     - Capture comes one shift period after the last shift edge (stuck-at
       faults only); a tester changes ``scan_en`` with the clocks low, 10 ns
       ahead of the next edge. Not timed by the sign-off, since both modes hold
       ``scan_en`` constant.
     - Specification only (an obligation on the tester); no run times it
   * - C9
     - An antenna repair would insert diodes and break the metal-only rule.
     - medium
     - No antenna repair runs; the kit has no antenna rules.
     - Netlist difference (0 cells added); sign-off antenna check (not
       applicable for the kit)
   * - C10
     - New vias on M1 pins add M1 enclosures.
     - medium
     - Vias land with their M1 enclosure inside the pin, so M1 keeps its
       shapes.
     - Base-layer XOR of the merged GDS; sign-off freeze of the base layers
   * - C11
     - The specification said the cluster keeps revision A's function, but its
       tiles are revision B's.
     - medium
     - The top keeps revision A's function and the cluster has revision B's.
     - Equivalence of the top; sign-off of ``gb_cluster_revc`` (rtl and equiv
       against revision B's design)
   * - C12
     - The 5% bound is 5,779.9 flip-flops, so at most 5,779, not 5,780.
     - low
     - Corrected.
     - Scan shift simulation (longest chain 5,555)
   * - C13
     - The segments (623 to 775) are not within 1% of an equal share; the chain
       totals are.
     - low
     - Reworded.
     - Specification
   * - C14
     - The tile-chain cut rule gave two criteria without a tie-break.
     - low
     - The net with the shortest sum of both joins is taken, as the planner
       does.
     - ``make revc-plan`` (the patch stage plans again and compares)
   * - C15
     - With two buffers in a link, the rule did not say which drives the join.
     - low
     - The last buffer drives it; any buffer ahead of it stays.
     - Netlist difference; chain order check
   * - C16
     - The tile's register of the synchronized reset is a scan flip-flop, so a
       pattern can reset a tile in capture.
     - low
     - Stated; the reset is synchronous and acts as in function mode.
     - Scan capture simulation
   * - C17
     - The capture reference was unnamed, and the flip-flop names lacked the
       suffix that the text mentioned.
     - low
     - The reference is the synthesized netlists of revision A's top and
       revision B's tile; the table states that it leaves out the suffix.
     - Scan capture simulation
   * - C18
     - The plan names cells that revision A's flow generated, so any change of
       revision A would make it stale.
     - low
     - The plan holds for revision A's released layout alone; the patch stage
       plans again and stops on any difference.
     - Patch stage of revision C (plan compared with the committed one)

Cases that were suspected and checked by the first full pass of both levels
(run *First full pass of both levels*): the tile's static drop is 0.48% of
its 1% share; every pin of the tile's macro columns routed with no router
violation; on-chip variation on the unshared trunk to the outer tiles leaves
setup at +0.9 ps and hold at +6.8 ps or more in flat timing of both levels
at every corner; and the radius slope's 12 bits pass every bench run. The
top's static drop of 3.6% against its 2% share is open.

Revision D
----------

Revision D is a full-layer respin for power, so its section of the
specification was reviewed by a reviewer who had only the requirements, the
specification and the power analysis (*Power analysis of the released
layouts*). The reviewer recomputed every expected saving, worked reads,
writes and idle cycles through the SRAM gates, stalls, bubbles, new-``i``
slots, drains and resets through the stage gates, and checked the proof,
the scan rules and every target. The savings, the totals, the scan shift
and capture through the SRAM gates, the entry gates' loads and the unchanged
targets held in every case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Nothing showed that the power check credits a gate, while revision B's
       lane already has stage gates that save nothing.
     - medium
     - Stated: the check takes every clock pin's activity from the workload
       on the final netlist; revision B's gates are enabled by the lane's
       run, high in 99.97% of the workload.
     - Sign-off power check of both revision D configurations
   * - D2
     - The entry gates' enable was taken to sit on the one-cycle add loop,
       with 1.9 ps of setup slack in the tile.
     - medium
     - Stated: ``write_i`` and ``write_j`` are registered a cycle ahead of
       the add, so the enable is an OR of two register outputs; the write
       condition stays inside the gated clock.
     - Sign-off timing of ``gb_tile_revd``
   * - D3
     - The SRAM gates' timing argument did not say which side loses the
       gate's delay; the cache's chip enable is not a register output.
     - medium
     - The margins of the released layouts were measured at every SRAM pin
       (enables 138.7 ps or more at SS, read data 216.4 ps, input hold at FF
       14.0 ps) and the plan states which side loses the delay.
     - SRAM margins in *Power analysis of the released layouts*; sign-off
       timing of both configurations
   * - D4
     - The registers that must change without a valid beat were not named:
       an end-of-pass beat without a pair, the flag of the slot after a
       new-``i`` word, atom ``i``'s register, the energy sum's clear, the
       tables' capture for a stalled stage, the buffer's lookup.
     - medium
     - Listed in the plan; they stay on run-only or ungated clocks. The
       pair input stays run-only, and stage 0's gate takes its valid beat
       from two registers of the pair input.
     - Lock-step check of revision D against revision B; bench's directed
       tests
   * - D5
     - A consumer that reads a stage's data without its valid bit (a range
       flag that carries validity, the buffer's lookup a cycle ahead of the
       add) would repeat an energy term or hold two entries forever.
     - medium
     - Rule stated: every consumer qualifies by its stage's valid bit and no
       data carries validity; a register read without it stays run-only.
     - Lock-step check; bench's workload and drain tests
   * - D6
     - The proof with gates held open does not see the gates' enables, and
       the lock-step rule was undefined for registers outside a stage.
     - medium
     - Stated: the enables are judged by simulation only; every register
       outside a lane stage must be equal in every cycle.
     - Lock-step check, seen to fail on two bad copies
   * - D7
     - A mutant that opens a gate more often gives revision B's function and
       survives every functional test.
     - medium
     - Listed as a weakness with its reason; the power check shows a
       missing gate.
     - Sign-off mutants and power checks of revision D
   * - D8
     - The power targets stood in no limits file, and the plan named no
       configuration, review entry or interface statement for revision D.
     - medium
     - The targets are goals of the two revision D configurations; the
       interface is revision B's, as the plan states; this table holds the
       review.
     - Sign-off goals check of ``gb_tile_revd`` and ``gb_cluster_revd``
   * - D9
     - Scan capture against revision B's netlist would differ where a stage
       holds; the chain balance had no window.
     - low
     - The capture reference is revision D's synthesized netlist; every
       chain within 5% of the mean (aim 1%), parity recorded.
     - Scan shift and capture simulations of revision D
   * - D10
     - The 32.7% counted stall cycles, and stage 0's valid bit is not a
       register output.
     - low
     - Stalls are 0.03% of the workload; stage 0's gate takes its valid
       beat from two registers of the pair input.
     - Power check of ``gb_tile_revd``
   * - D11
     - The evaluation figure of revision B differed from the cycle model's
       (33,865 cycles at 0.811).
     - low
     - Both figures were given with their sources. The cycle model,
       corrected against the RTL, now gives the bench's 33,911 cycles at
       0.8097.
     - Bench's workload run of revision D; ``model/test_cycle_model.py``
