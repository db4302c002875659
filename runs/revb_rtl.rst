Revision B RTL: lint, simulation and synthesis
==============================================

This run builds revision B's patched copy of the sources, lints it, runs the
existing testbench on it in both simulators and synthesizes the patched tile
beside a fresh synthesis of revision A. The patch is the one of commit
``49765b3``, with the model of commit ``94faaad``.

Commands::

    make revb-src revb-lint
    make revb-synth NUM_CORES=6
    make gb_tile-synth NUM_CORES=6
    python3 scripts/vt_share.py build/gb_tile/synth/gb_tile.v
    python3 scripts/vt_share.py build/revb/gb_tile/synth/gb_tile.v
    python3 -m pytest -q model
    make revb-flag

The testbench was built by hand from the copy's files in Verilator
(``--binary --timing``, with the kit's sequential cell models for the clock
gate) and run with each of the eleven plusargs of ``design.json``, and in
the four-state simulator for three of them. The simulator's lint
(``--lint-only``) and the four-state reset checks of the tile and cluster
RTL were run on the copy as ``tools/sim.mk`` runs them on revision A.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Tile cells after synthesis
     - 52,811
     - 51,622
   * - Registers
     - 9,466
     - 9,469
   * - SLVT share
     - 21.3%
     - 18.9%
   * - Worst setup slack after synthesis, SS (synthesis report)
     - -91.6 ps
     - -188.3 ps
   * - Verilator lint warnings of the tile's own files (``-Wall`` but
       ``PINCONNECTEMPTY``)
     - 58
     - 56
   * - Simulator lint warnings, cluster and testbench
     - 3
     - 3

The three new registers are ``u_input.pin_ready_last``, ``u_regs.overflow``
and ``u_regs.request_data[1]``, which revision A's synthesis removed as
unread. The cell count falls by 1,189 although the patch adds logic, and the
worst path (in ``u_lane.u_pair_math``, which the patch does not touch)
differs. Both follow from synthesis choosing other structures for a changed
netlist, not from the patch's own logic. On the patched netlist, OpenSTA
without wire estimates gives the path into ``u_regs.overflow`` a slack of
+157.6 ps at SS, against -8.4 ps for the worst path of the tile.

The two warnings fewer under ``-Wall`` are the unused ``carry_sign_i`` and
``carry_sign_j``. No warning is new. ``make revb-lint`` was seen to fail on
a bad input: a copy whose clear term ANDed the two-bit address with the write
flag gave four width warnings and exit 2.

``make revb-src`` was seen to fail on a patch with a changed context line
(hunk FAILED) and on one whose hunk needed an offset of three lines.

Testbench
---------

Every one of the eleven runs of the existing testbench fails on revision B in
Verilator, ten on wrong result beats and ``+test=cases`` on a pass that
began before its barrier by the builder's count. The three runs made in the
four-state simulator (``workload``, ``stall``, ``barrier``) fail with X
result beats and with the lane's assertion that the two force updates
cancel. That testbench follows revision A's acceptance rule. Its builder
counts a beat as sent when ``pair_valid`` and ``pair_ready`` are high in one
cycle, so, by reasoning from the two rules, revision B does not take the
first beat of a pass. With ``+builder=1`` the stream has one empty beat after
each end of pass, where revision B needs two. Passes 1 and 2 then gave the
right final ``aux`` sums, and the forces of most atoms were wrong, which points to
a lost first beat of pass 3.

A copy of the testbench with revision B's builder (a beat shown only after
``pair_ready`` was seen high, counted as sent at once, and two empty beats
after each end of pass) was run as a probe and is not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
   * - ``+test=workload``
     - BENCH PASS, 33,911 cycles, 0.8097 pairs per cycle
     - 33,911 cycles, 0.8097 pairs per cycle, BENCH FAIL on four STATUS reads
       with X in bit 1
   * - ``+test=workload +builder=1``
     - BENCH PASS, 32,878 cycles, 0.8362 pairs per cycle
     - not run
   * - ``+test=barrier``
     - BENCH FAIL, the injected word crossed the pins twice: the probe
       injects into both empty beats and still expects one
     - not run
   * - the other eight
     - BENCH PASS
     - not run

The cycle model gives 33,901 cycles and 0.811 pairs per cycle for revision
B on the same case. The X in bit 1 is described in the specification
(section Revision B's RTL).

Overflow flag
-------------

``make revb-flag`` drives the patched ``gb_combine_buffer`` with 428 short
random timelines on four slots, each after a reset, and ``gb_tile_regs``
with 3,000 cycles of random accesses, errors and overflows, both in
Verilator. It compares the buffer's output with the model's prediction for
each timeline and every status read's bit 1 with the model's register::

    flag check: buffer, 428 timelines, 206 with an overflow
    flag check: register, 883 reads, 40 cycles with a set and a clear
    flag check: PASS, 0 misses

No timeline stalled the buffer. The check failed, as it should, on a copy
whose clear won over a set (40 misses) and on one whose flag left out the
second atom's adders (70 misses). It tests the buffer and the registers
alone. The flag has not been set or cleared through the tile's ports or in
the cluster's testbench, for which no directed case exists yet.

Open
----

* Revision B's testbench patch (``eco/revb/tb.patch``), its directed overflow
  cases and a revision-B sign-off configuration do not exist yet.
  ``signoff/gb_tile.toml`` allows ``reg_wdata[1]`` as an unread input, which
  revision B now reads.
* ``python3 model/cycle_model.py --case stall --depths 16`` fails its own
  check in revision A (tile 0 takes 290 of 291 pairs) on the model as
  committed before this run, and the benchmark figures it prints (32,724 and
  33,901 cycles) differ from those in the specification's sizing table
  (32,715 and 33,860).
* The patched tile has not been placed, and the ECO from spare cells and its
  equivalence proof against this RTL have not been run.
