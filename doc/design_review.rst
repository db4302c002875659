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

Cases that were suspected and checked by the first full pass of both levels
(run *First full pass of both levels*): the tile's static drop is 0.48% of
its 1% share; every pin of the tile's macro columns routed with no router
violation; on-chip variation on the unshared trunk to the outer tiles leaves
setup at +0.9 ps and hold at +6.8 ps or more in flat timing of both levels
at every corner; and the radius slope's 12 bits pass every bench run. The
top's static drop of 3.6% against its 2% share is open.
