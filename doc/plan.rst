Generalized-Born solvation cluster
==================================

The cluster computes the implicit-solvent (generalized-Born) energy, the
forces and the Born radii of up to 1,024 atoms. It is one of 32 identical
clusters of a molecular-dynamics accelerator, built in ASAP7 and clocked at
1.067 GHz. The top level ``gb_cluster`` holds the atom records, the
accumulator banks, the radius table, a 4x4 tile-to-bank crossbar and the pass
sequencer. Four copies of the hardened tile ``gb_tile`` (instances
``u_tile0`` to ``u_tile3``) each evaluate one atom pair per cycle.

This document is the specification. The ports and registers are listed in
the interface description, which you need alongside it. The Python reference
model in ``model/`` implements every formula given here, bit for bit, and the
testbench compares the RTL against it.

Evaluation
----------

An evaluation is a fixed sequence of phases. The sequencer starts a phase
only when the previous one has drained, so each barrier is exact.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Phase
     - Work
     - Cycles at 1,024 atoms and 32,768 pairs
   * - Load
     - The atom frame writes the atom records and the tiles' caches. The
       banks are cleared in parallel.
     - 1,024 (bank clear 256, hidden)
   * - Pass 1
     - Descreening sums of both atoms of each pair, into field ``aux``
     - 8,448 slots at best, 10,240 at 0.8 pairs per cycle
   * - Radius map
     - Each atom's sum gives its inverse Born radius factor, its radius
       slope, its self energy and the self term's radius derivative
     - 1,024 plus the pipeline depth
   * - Pass 2
     - Energy, forces into ``fx fy fz``, radius derivative into ``aux``
     - as pass 1
   * - Chain factor
     - ``aux`` times the radius slope, written into the cached records, four
       atoms per cycle
     - 256 plus the pipeline depth
   * - Pass 3
     - Chain-rule forces through the radii, into ``fx fy fz``
     - as pass 1
   * - Unload
     - One result beat per atom and one energy beat
     - 1,025
   * - Drains
     - Lane depth, combining-buffer flush and bank pipeline, after each of
       the six phases that write
     - about 50 each

The evaluation figure counts the cycles from the header beat of the atom
frame to the last result beat, both counted, with the pair list always valid
and the result stream always ready. It must not exceed 36,000 cycles. The
cycle model in ``model/`` gives the expected figure for both revisions' ready
thresholds; its results are in the section on sizing below.

Sizing
~~~~~~

Each pair brings one update for a new second atom, and each atom ``i`` of a
group of about 32 pairs adds one more, so a tile must evict about 1.03
entries per pair. At 0.8 pairs per cycle that is 0.83 of the eviction port,
and each entry can leave only in one cycle of four, when the schedule reaches
its bank. The combining buffer must therefore hold a backlog of committed
entries for every bank, on top of the live entries and the free entries that
the ready threshold keeps in reserve (four in revision B).

The cycle model of the four coupled lanes gives these figures on the
benchmark at ``COMBINE_DEPTH`` = 16, the largest depth that the requirements
accept. The model matches the RTL cycle for cycle on the benchmark (run
record *Pair rate over workload draws*), and revision A's figures are those
of its mended ready rule:

.. list-table::
   :header-rows: 1

   * - Policy and pair order
     - Rate (A)
     - Cycles (A)
     - Rate (B)
     - Cycles (B)
   * - Second atom's entry ages like any other, random order
     - 0.8568
     - 32,248
     - 0.6748
     - 39,959
   * - Second atom's entry committed at once, random order
     - 0.8675
     - 31,944
     - 0.7282
     - 37,246
   * - Second atom's entry committed at once, ascending order
     - 0.8838
     - 31,405
     - 0.8097
     - 33,911

The last row is the design. On the benchmark it meets both targets in both
revisions, with a margin of 1.2% on the rate in revision B. The rate depends
on the draw, because committed entries wait for their bank's turn and the
banks of consecutive second atoms follow the schedule more or less well.
The figures that follow come from named draws of the benchmark's generator
and of a cell-list builder (run record *Pair rate over workload draws*); other
legal lists can fall outside them. Over seeds 1 to 140 and cell lists 1 to
220, 360 draws, revision B runs at 0.7761 to 0.8195 and misses 0.8 on 202,
and revision A runs at 0.8009 to 0.9014 and meets 0.8 on all, in the model
and in the RTL. Over seeds 1 to 1,000 and cell lists 1 to 2,000, 3,000
draws, revision B runs at 0.7706 to 0.8262 in the model and misses 0.8 on
1,708, and every evaluation stays within 36,000 cycles (at most 35,446).
Revision A runs at 0.7554 to 0.9045 in the RTL and misses 0.8 on 13 cell
lists, and cell list 645 takes 36,145 cycles, above the limit; the rule
before the mend misses on 13 cell lists too. Both revisions' loss comes
from committed entries waiting for their bank's turn, and in revision B
from the ready reserve as well: ``tile_ready`` falls at four free entries,
so the backlog can use 11 of the 16 entries before every lane loses a beat.
No change that revision B's spare cells can make meets 0.8 on every draw,
revision D keeps revision B's cycle counts, and no change of revision A
was tried for its misses, so the rate target stays open on such draws in
all revisions, and the cycle limit in revision A.

Atoms, regions and pairs
------------------------

Atom ``g`` (0 to 1,023) is the ``g``-th atom beat of the atom frame. It
belongs to region ``g[9:8]``, is cached in tile ``g[9:8]`` at slot
``g[7:0]``, and its accumulator row is row ``g[9:2]`` of bank ``g[1:0]``.
Lane ``k`` of the pair list carries only pairs whose two atoms lie in region
``k``. Four caches of 256 slots hold exactly 1,024 atoms, so an atom is never
cached twice, and a pair across two regions cannot be evaluated. The
neighbor-list builder must split the system into four regions with no pair
between them. The benchmark workload has four regions of 256 atoms and 8,192
pairs in each. Each region is a water cluster of 84 molecules and four ions,
and its pairs are the 8,192 nearest with ``i`` < ``j``, with scale code 8
within a molecule and 16 otherwise (the case generator's seed 11).

Pairs come grouped by their first atom ``i``. The tile holds atom ``i`` in a
register and reads atom ``j`` from its single-port cache each cycle, so a
word that starts a new ``i`` needs two cache reads. The builder must leave
the lane's next slot empty after every word that has the new-``i`` flag. The
slot is the next cycle of the tile's pin registers, so a cycle in which the
builder sends nothing, because ``pair_ready`` was low, serves as that slot.
The other lanes are not affected. Within a group, the builder sends the second
atoms in ascending slot order, as a cell-list builder produces them. Results
never depend on the order, but the throughput figures below do, because
consecutive second atoms then fall into consecutive banks, which the
rotating eviction schedule serves in turn.

Lane word
~~~~~~~~~

``pair_data[24k+23:24k]`` is lane ``k``'s word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23
     - ``valid``
     - The word carries a pair. An empty slot has ``valid`` = 0.
   * - 22
     - ``new_i``
     - ``slot_i`` differs from the previous pair's first atom in this lane
   * - 21
     - ``eop``
     - End of pass. Set in all four lanes of the last beat of a pass, with
       or without a pair.
   * - 20:13
     - ``slot_i``
     - Slot of the first atom
   * - 12:5
     - ``slot_j``
     - Slot of the second atom
   * - 4:0
     - ``scale``
     - Pair scale code ``sc``. The pair's table value and slope are
       multiplied by ``sc / 16``.

A valid word with ``slot_i`` equal to ``slot_j``, a valid word in the slot
that follows a new-``i`` word, and a valid word while the tile's pass is
closed are protocol errors. The tile drops such a word and sets the error bit
of its status register. The first valid word of each pass must have
``new_i`` set.

A new-``i`` word takes two reads of the atom cache, atom ``i`` first and then
atom ``j``, so its pair enters the lane one cycle later than a word without
``new_i``, in the cycle of the empty slot that follows it. Every later stage
takes the same number of cycles for every pair while the lane runs.

Number formats
--------------

All arithmetic is on integers. ``a >> n`` is an arithmetic shift right
(rounding toward minus infinity). ``sat_s(n, x)`` clamps ``x`` to the n-bit
two's-complement range and ``sat_u(n, x)`` to ``0 .. 2^n - 1``. Every
intermediate result is computed exactly, at the full width of its operands'
product or sum. Results are truncated only where a shift, a saturation or a
field width is written below. Every accumulated sum (the four fields of an
atom and the energy) is a 32-bit two's-complement number that wraps on
overflow, so the order in which updates are added never changes a result.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - Coordinate ``x y z``
     - unsigned, 24 bits, periodic
     - 2^-16 nm (a box of 256 nm)
   * - Charge ``q``
     - signed, 16 bits
     - 2^-12 e
   * - Descreening parameter ``d``
     - unsigned, 12 bits
     - scaled radius times screening factor, 2^-12 of the table's unit
   * - Offset radius ``rho``
     - unsigned, 8 bits
     - scales the descreening sum before the radius table
   * - Radius factor ``kappa``
     - unsigned, 8 bits
     - 2^-7; multiplies the radius table's output
   * - Inverse-root radius ``s``
     - unsigned, 16 bits
     - 2^-13 nm^-1/2, ``s = 1 / sqrt(R)`` for Born radius ``R``
   * - Radius slope ``slope``
     - signed, 12 bits
     - ``ds / dsum`` in model units
   * - Chain factor ``c``
     - signed, 24 bits
     - model units
   * - Sums ``fx fy fz aux`` and energy
     - signed, 32 bits, wrapping
     - model units

Records
~~~~~~~

An atom beat of the atom frame and a record in the top's atom records have
the same layout. The radius map writes the ``slope`` field; an atom beat
carries 0 there.

.. list-table::
   :header-rows: 1

   * - Bits
     - Atom record (top)
     - Cached record (tile)
   * - 23:0
     - ``x``
     - ``x``
   * - 47:24
     - ``y``
     - ``y``
   * - 71:48
     - ``z``
     - ``z``
   * - 87:72
     - ``q``
     - ``q``
   * - 99:88
     - ``d``
     - ``d``
   * - 107:100
     - ``rho``
     - pass word, bits 7:0
   * - 115:108
     - ``kappa``
     - pass word, bits 15:8
   * - 127:116
     - ``slope``
     - pass word, bits 27:16

The cached record's pass word (bits 127:100) is rewritten by the top before
each pass. The cache macro has no write mask, so the top writes the whole
record.

.. list-table::
   :header-rows: 1

   * - Pass
     - Pass word
   * - 1
     - 0 (written at load)
   * - 2
     - ``s`` in bits 15:0, 0 above
   * - 3
     - ``c`` in bits 23:0, 0 above

Tables and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has a descreening table and a Born-kernel table, each 256 entries
of 64 bits. An entry holds the three coefficients of a quadratic segment:
``c0`` signed 24 bits in bits 23:0, ``c1`` signed 20 bits in 43:24 and
``c2`` signed 20 bits in 63:44. A table is read at a 24-bit unsigned argument
``u``: the segment is ``u[23:16]`` and the fraction ``t = u[15:0]``. The
interpolator gives a value and a slope, both multiplied by the pair's scale
code ``sc``::

    a  = (t * c2) >> 16
    v  = c0 + ((t * (c1 + a)) >> 16)
    p  = c1 + ((t * c2) >> 15)
    vs = (v * sc) >> 4
    ps = (p * sc) >> 4

The radius table in the top has 256 entries of 34 bits: a correction
``corr`` (unsigned, bits 17:0) and a slope ``rs`` (signed, bits 33:18). The
table contents are data. The model generates them from the descreening
integral, the Born kernel ``1 / sqrt(x + exp(-x / 4))`` and a radius
correction of the scaled descreening sum, and the testbench loads them with
table frames.

Geometry
~~~~~~~~

For the pair ``(i, j)``::

    dx = sign24(x_i - x_j mod 2^24)         (and dy, dz)
    in_range = |dx|, |dy|, |dz| all < 2^17
    r2  = dx*dx + dy*dy + dz*dz              (exact, up to 36 bits)
    in_range = in_range and r2 < 2^34
    r2q = r2 >> 10                           (24 bits when in range)

A pair that is not in range gives updates of zero. It is still counted,
still takes the lane's slot and still reaches the combining buffer, so that
throughput never depends on coordinates.

Pair math
~~~~~~~~~

Each in-range pair gives an update for ``i`` and one for ``j``, each of four
32-bit fields, and pass 2 adds an energy term to the tile's energy sum. A
field that the table below leaves out is 0 and its mask bit is clear. Every
product below is exact; every update is sign-extended or truncated to 32 bits
only at the end.

Pass 1, descreening (table: descreening, ``u = r2q``)::

    aux_i = (vs * d_j) >> 12
    aux_j = (vs * d_i) >> 12

Pass 2, energy, forces and radius derivative (table: Born kernel)::

    w   = (s_i * s_j) >> 14
    m   = sat_u(24, (w * w) >> 12)
    u   = sat_u(24, (r2q * m) >> 16)
    qq  = (q_i * q_j) >> 8
    e   = (qq * ((w * vs) >> 16)) >> 16          energy sum += e
    f   = (qq * ((m * ps) >> 16)) >> 16
    fx_i = (f * dx) >> 16,   fx_j = -fx_i        (and y, z)
    gk  = vs + ((u * ps) >> 23)
    aux_i = (qq * ((s_j * gk) >> 16)) >> 16
    aux_j = (qq * ((s_i * gk) >> 16)) >> 16

Pass 3, chain-rule forces (table: descreening, ``u = r2q``)::

    cs  = (c_i * d_j + c_j * d_i) >> 12
    f   = (cs * ps) >> 16
    fx_i = (f * dx) >> 16,   fx_j = -fx_i        (and y, z)

Note that ``fx_j`` is the negation of ``fx_i`` after the shift, so the two
updates of a pair always cancel exactly.

Radius map and self term
~~~~~~~~~~~~~~~~~~~~~~~~

After pass 1 the top reads each atom's descreening sum ``S`` (field
``aux``) and its record, and computes::

    sp    = max(S, 0)
    y     = sat_u(24, (sp * rho) >> 8)
    T     = corr[y[23:16]] + ((rs[y[23:16]] * y[15:0]) >> 16)
    s     = sat_u(16, (max(T, 0) * kappa) >> 7)
    sl    = (rs[y[23:16]] * kappa) >> 7
    slope = sat_s(12, (sl * rho) >> 12)
    qs    = (q * s) >> 12
    eself = -((qs * qs) >> 9)                    energy sum += eself
    aux   = -((q * qs) >> 12)

``s`` goes into the cached record's pass word for pass 2, ``slope`` into the
atom record, and ``aux`` replaces the atom's sum in its bank row (``fx fy
fz`` stay 0). An atom with no pairs therefore still has a radius set by its
own ``rho`` and ``kappa``, a self energy and a radius derivative, which the
design review's cases for two atom types and a lone ion check.

Chain factor
~~~~~~~~~~~~

After pass 2, for every slot of every tile::

    c = sat_s(24, (aux * slope) >> 12)

``c`` goes into the cached record's pass word for pass 3. The record macros
are single-port, so in the radius map the write of an atom's slope must not
fall in a cycle in which the same macro is read for a later atom. Four atoms are
handled per cycle on a diagonal schedule: in cycle ``k`` of the phase, tile
``t`` gets atom ``g = 256 t + 4 (k >> 2) + ((t + k) mod 4)``. The four reads
then hit four banks and four record macros, and the four writes go to four
tiles. The phase visits all 1,024 slots, whatever the atom count.

Results
~~~~~~~

The result stream gives one beat per atom in atom order, with ``fx`` in bits
31:0, ``fy`` in 63:32, ``fz`` in 95:64 and ``aux`` in 127:96, then one energy
beat with the energy sum in bits 31:0 and 0 above. ``tlast`` is set on the
energy beat. The energy sum is the four tiles' pass-2 sums plus every atom's
``eself``. A tile clears its energy sum when pass 1 opens.

Tile
----

The lane is one pipeline. Its stage count follows from timing at the slow
corner and is not part of the interface; the throughput and the drain
handshake are.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Pair input
     - Pin registers, the acceptance rule, atom ``i``'s register and the
       cache reads
   * - Atom cache
     - One ``fakeram_256x128``, written through the fill port between passes
   * - Geometry
     - Coordinate differences, squares, ``r2q`` and the range test
   * - Tables
     - Descreening and Born-kernel tables, one ``fakeram_256x64`` each
   * - Interpolator
     - ``v``, ``p`` and the scale code
   * - Pair math
     - The products of the current pass, the two updates and the energy sum
   * - Combining buffer
     - ``COMBINE_DEPTH`` entries, each a slot and four 32-bit partial sums
   * - Eviction port
     - One committed entry per cycle to the bank that the schedule gives
   * - Tile registers
     - Status and the pass counters

Memories are read through wrappers. A read's data is valid only in the cycle
after the read, and the macro's output is undefined after a cycle without a
read. A stage that stalls must therefore capture the data or read again.

Combining buffer
~~~~~~~~~~~~~~~~

Each entry holds a slot, four 32-bit sums, a live or committed state and an
idle count. Every cycle the buffer can take the two updates of one pair.

1. An update whose slot matches a live entry is added into that entry (a
   hit), whichever entry holds the slot and also in the first cycle after a
   stall. A hit on the entry updated in the previous cycle never stalls. The
   add loop (entry select, 32-bit add, write enable) closes in one cycle.
2. An update that misses takes a free entry, which becomes live with the
   update's sums. The entry of a second atom ``j`` starts one cycle short of
   its idle limit, because the second atoms of a group are all different. If
   the next cycle brings no hit on it, it may be evicted in that cycle, and it
   is committed at the end of it; a hit keeps it live like any other entry.
3. A live entry that has had no hit for ``IDLE_LIMIT`` (2) consecutive
   cycles is committed. While the drain request is held, every live entry
   that has no hit in a cycle is committed at the end of that cycle, also
   while updates of the pass are still leaving the lane. The request takes
   effect in the cycle after ``ctrl_drain`` is first sampled at the tile's
   pin. A committed entry leaves the match set and never changes again.
4. Each cycle the tile evicts one entry whose slot is for the bank of the
   cycle (``slot[1:0]``), lowest entry index first, from the committed
   entries and the second-atom entries of the previous cycle that this cycle
   did not hit. The entry is then free.

A lane whose updates to one second atom come two or more cycles apart, such
as consecutive groups that share their second atom, does not combine them:
each takes an entry and waits for its bank, and the lane can stall at one
such update per four cycles. A neighbor list holds each pair once, so this
occurs only where groups of one or two pairs share a second atom.

Each adder is written as a 31-bit add of bits 30:0 and a separate sign bit,
so the carry into bit 31 is a named net. Revision B takes its overflow flag
from that carry and the operands' signs.

Because ``i`` and ``j`` differ, the two updates of one cycle never meet in
one entry. Two entries never hold the same slot while live; a slot can be
live in one entry and committed in others.

Ready and stall
~~~~~~~~~~~~~~~

``free`` is the number of free entries. ``next_free`` is the count after the
current cycle's allocations and evictions. Two registers are loaded from it
every cycle:

* ``lane_run`` is high when ``next_free`` is above ``STALL_FREE`` (2). When
  it is low the whole lane holds, from the pin registers to the buffer's
  input, and the buffer takes no update. Lane ready is copied once per
  pipeline section, no copy driving more than about 300 flip-flops, and each
  section is clock-gated by its copy. The copies reset to 1.
* ``tile_ready`` is high when the pass is open and ``next_free`` is above
  ``READY_FREE``: 2 in revision A and 4 in revision B. In revision A, when
  the pin registers hold a taken new-``i`` word that the tile accepts
  (``new_i_held``) through a stall, ``tile_ready`` also needs ``lane_run``
  high in the cycle before. It then rises one cycle after ``lane_run``, and
  the pin registers load one cycle with ``pair_ready`` low, which is the
  empty slot of that word. After any other stall it rises with ``lane_run``.

The cluster's ``pair_ready`` is the AND of the four ``tile_ready`` outputs,
gated by the core reset. Each tile registers ``pair_valid``, its lane word
and the returned ``pair_ready`` at its pins. These pin registers load only
while ``lane_run`` is high and hold otherwise. The acceptance rule is:

* Revision A: a beat is taken when the pin registers hold ``valid`` = 1 and
  ``ready`` = 1, that is, when ``pair_valid`` and ``pair_ready`` were both
  high in one cycle at the pins.
* Revision B: the builder registers its valid once more, so it presents a
  beat one cycle after it has seen ``pair_ready`` high and counts it as sent.
  A beat is taken when ``valid`` = 1 and ``pair_ready`` was high in the
  cycle before the beat. A second register holds the returned ready one
  cycle longer, and it loads with the pin registers.

The cycle table shows revision A with two free entries left, where the
transferred beat P is a new-``i`` word. Cycle 0 is the cycle in which
``next_free`` first falls to 2 or below. If P is any other word,
``tile_ready`` is 1 in cycle k, and beat P+1 may be transferred there.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``next_free``
     - ``lane_run``, ``tile_ready``
     - ``pair_ready`` at the pins
     - Pin registers
   * - 0
     - 2
     - 1, 1 (from cycle -1)
     - 1: beat P is transferred
     - P-1 enters the lane, load P
   * - 1
     - 2 or more
     - 0, 0
     - 0: no transfer
     - hold P
   * - k
     - 3 or more in cycle k-1
     - 1, 0
     - 0: no transfer
     - P enters the lane, load an empty slot
   * - k+1
     - 3 or more in cycle k
     - 1, 1
     - 1: beat P+1 may be transferred
     - the empty slot follows P into the lane, load P+1

In revision B ``tile_ready`` falls at four free entries, at least one cycle
before ``lane_run``, because at most two entries are allocated in a cycle.
The one beat that the builder still sends after ``pair_ready`` falls lands in
the pin registers, which hold it if the lane then stalls. The table shows a
tile that allocates two entries a cycle with no eviction until cycle 4;
``pin_ready_last`` is the register that holds the returned ready one cycle
longer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``next_free``
     - ``lane_run``, ``tile_ready``
     - ``pair_ready``, beat offered
     - Pin registers (valid, ready, ``pin_ready_last``)
   * - 0
     - 6
     - 1, 1
     - 1, beat B0
     - B-1, 1, 1: B-1 is taken
   * - 1
     - 4
     - 1, 1
     - 1, beat B1
     - B0, 1, 1: B0 is taken
   * - 2
     - 2
     - 1, 0
     - 0, beat B2 (ready was high in cycle 1)
     - B1, 1, 1: B1 is taken
   * - 3
     - 2
     - 0, 0
     - 0, none
     - B2, 0, 1: held
   * - 4
     - 3 after an eviction
     - 0, 0
     - 0, none
     - B2, 0, 1: held
   * - 5
     - 1 after two allocations
     - 1, 0
     - 0, none
     - B2, 0, 1: B2 is taken once
   * - k
     - 5 or more in cycle k-1
     - 1, 1
     - 1, none (the builder offers B3 in cycle k+1)
     - empty

No beat is lost or
taken twice in either revision, and a stalled tile does not hold back the
lanes of the other tiles, which take their words of the same beat.

Pass barriers
~~~~~~~~~~~~~

The sequencer opens a pass with a one-cycle ``ctrl_start`` and the pass
number on ``ctrl_pass``. A tile closes its pass as soon as its pin registers
hold the beat with ``eop``, and ``tile_ready`` stays low until the next
``ctrl_start``. Because
``tile_ready`` is a register behind the pin registers, one more beat
(revision A) or two (revision B) cross the pins after the end-of-pass beat.
The builder must leave those beats empty, and the tile drops any valid word
in them and sets its error bit. The top's pair fan-out sees the end-of-pass
beat at the pins under either rule: a beat with ``eop`` that is offered
while ``pair_ready`` is high, or while it is low but was high in the cycle
before, is counted as taken (the latter once the builder withdraws it in
revision B, or once ready rises in revision A). In revision B the builder
may leave ``valid`` high on a beat that is not taken (``pair_ready`` low in
the cycle before), but such a beat must not carry ``eop``, because the
fan-out would count it as offered with ready high. Then the sequencer raises
``ctrl_drain``;
each tile commits every entry, evicts them, and raises ``ctrl_drained`` once
its lane and buffer are empty. The sequencer waits for all four, then for the
bank pipeline, before the next phase.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Pair fan-out
     - ``pair_valid`` and each lane's word to its tile; ``pair_ready`` from
       the tiles
   * - Atom loader
     - Frames on the atom stream: atoms into the records and caches, tables
       into the tiles and the radius table
   * - Atom records
     - Four ``fakeram_256x128``; atom ``g`` in macro ``g[1:0]`` at
       ``g[9:2]``
   * - Crossbar
     - 4x4 on the rotating schedule, no request or grant
   * - Accumulator banks
     - Bank ``b``: 256 rows of 128 bits from four ``fakeregfile_128x64``
       (two deep, two wide), read, add and write
   * - Radius map
     - The radius table (``fakeram7_256x34``) and the formulas above, one
       atom per cycle
   * - Chain factor
     - Four multipliers, one for each bank
   * - Result streamer
     - Reads the banks in atom order, then the energy beat
   * - Sequencer
     - Phases, barriers and the evaluation counter
   * - Ring node and register bridge
     - The byte ring at ``ring_clk``; register accesses cross to ``clk``
       through a request and acknowledge handshake

Atom stream frames
~~~~~~~~~~~~~~~~~~

The atom stream carries frames. Each frame is a header beat and its body,
and ``tlast`` marks the last beat of the body. The header's bits 127:124 give
the frame type.

.. list-table::
   :header-rows: 1

   * - Type
     - Header fields
     - Body
   * - 1, atoms
     - ``count`` in bits 10:0 (1 to 1,024)
     - ``count`` atom beats; the evaluation starts with the header
   * - 2, descreening table
     - none
     - 256 beats, entry in bits 63:0, written into all four tiles
   * - 3, Born-kernel table
     - none
     - 256 beats, as type 2
   * - 4, radius table
     - none
     - 256 beats, entry in bits 33:0

A frame whose ``tlast`` comes early or late, or a header of another type or
count, sets the loader error bit of the cluster status register. An early
``tlast`` ends the frame at that beat. After a late one, or a bad header, the
loader skips beats up to and including the next ``tlast``. An atoms frame
with a loader error goes no further than the load phase: no pass opens and
no result beat is sent. Tables stay loaded across evaluations and resets of
the ring; a core reset leaves the macros' contents as they were.
``atom_in_tready`` is high while the cluster is idle and during the load
phase, and low from the last atom beat until the last result beat. It rises
two cycles after the last result beat. Pairs of an evaluation reference only
atoms below its count.

Crossbar schedule
~~~~~~~~~~~~~~~~~

Tile ``t``'s eviction port in cycle ``c`` carries an entry for bank
``(t + c) mod 4`` only, where ``c`` counts cycles from the release of the
core reset, as the interface description defines for the tile's own counter.
Bank ``b`` thus takes tile ``(b - c) mod 4``. From the cycle an eviction is
on the tile's port to the bank write is exactly 6 cycles, within the
requirements' bound of 7: the top's edge register beside the tile (1), a
repeater register on the way to the banks (2), the bank input register (3),
the read (4), the add (5) and the write (6). The repeater stage is there
because the outer tiles' ports are up to 300 um from the banks, which one
cycle at the slow corner does not cover with the edge register's own share.
Every tile gets the same stages, so that the schedule holds. A row belongs
to one tile and is evicted to at most once in four cycles, and its write
ends before the next read of it, so the bank needs no forwarding.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode ``func``
     - Scan shift mode ``shift``
   * - ``clk``
     - 0.937 ns
     - 10 ns
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

Both clocks run without stopping in function mode. ``scan_en`` selects shift
and enables every clock gate.

The resets ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low,
asserted asynchronously and released through two-stage synchronizers in the
top. Every other flip-flop resets synchronously, so that it can be a scan
flop. Each tile registers the top's synchronized core reset once more.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While asserted
     - After release
   * - ``rst_n`` alone
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles
     - ``pair_ready``, ``atom_in_tready`` and ``result_out_tvalid`` are low
       from the assertion, gated by the asynchronous reset. The sequencer,
       tiles, loader and streamer return to idle, and data in flight is
       lost. Ring accesses to the core get an error response. Macro contents
       are kept.
     - ``atom_in_tready`` rises right after the second rising edge of
       ``clk`` that follows the release, when the synchronizer's second
       stage releases the core; ``pair_ready`` stays low until the next pass
       opens.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid`` is low from the assertion. Bytes on ``ring_in``
       are dropped, and a packet in the node is lost. The core runs on, and
       an access that was crossing completes in the core and its response
       is dropped.
     - The node takes bytes from the third rising edge of ``ring_clk``
       that follows the release and drops a byte sampled at an earlier
       edge.
   * - both
     - both of the above
     - both of the above
     - both of the above

The minimum of ``rst_n`` covers the ring side's view of it: the ring node
samples the core reset through its own synchronizer to answer with an error
and to abandon a handshake that the core will never finish.

Register bridge
~~~~~~~~~~~~~~~

A register access crosses from ``ring_clk`` to ``clk`` with a four-phase
handshake. The ring side holds address, write flag and data stable and
raises ``req``. The core side synchronizes ``req``, performs the access once
on its rising edge, holds the read data and raises ``ack``. The ring side
synchronizes ``ack``, takes the read data, and lowers ``req``; the core side
then lowers ``ack``. A request that is pending when the core is reset is
never performed late, because the ring side sees the core reset within three
``ring_clk`` edges, lowers ``req`` and answers with an error. After a ring
reset the ring side starts a new request only once it has seen ``ack`` low.
The crossing is bounded in timing by ``set_max_delay`` with no hold check.

Floorplan
---------

The cluster is a strip of 6:1 between the neighbor-list builder to the north
and the integrator to the south. West to east it holds ``u_tile0``,
``u_tile1``, the top's own region, ``u_tile2`` and ``u_tile3``; tiles 2 and 3
are mirrored about the vertical axis, so that every tile's fill, eviction,
control and register pins face the top's region. The pair list enters on the
north edge, lane ``k`` above tile ``k`` and ``pair_valid`` and ``pair_ready``
in the middle; the atom streams, the clocks, the core reset and the scan
ports are on the south edge; the ring enters on the west edge and leaves on
the east edge, with ``ring_clk`` and ``ring_rst_n``. Tiles route on M1 to
M5 and the top on M6 and M7 over them. The floorplan guide derives the
outlines, the channels, the halos and the tile's port budgets, and the
floorplan generator draws them from the synthesized netlists.

The first syntheses replace the planned sizes. The tile has about 52,800
cells, against 26,000 planned, because the lane's pair math holds about
twenty multipliers and the combining buffer sixteen entries of 136 bits with
eight adders. The top's own logic has about 38,900 cells, against 16,000
planned, because of the radius map, the chain factor's four multipliers and
the relay registers toward the outer tiles. The floorplan and the sign-off
size check use these figures; no function was cut to approach the plan.

Clocking
--------

``clk`` enters at the middle of the south edge. A buffer on the strip's
centre line above the port starts the trunk. From it one branch runs west
and one east along the centre line, each to a buffer at the region's edge,
and each branch has two taps: a buffer in the region beside the inner
tile's clock pin, and a buffer in the outer tile's edge channel beside its
clock pin. The trunk crosses the inner tiles on M6 and M7, where there is no
room for a cell. A fifth tap, ``clk_region``, beside the first buffer feeds
the tree of the top's own registers, which the tree builder makes below it.

Each tile's registers are clocked at the arrival at its pin plus the tile's
own mean latency (307 ps at SS on the routed tile). The balance therefore
aims every tile pin at the mean arrival of the top's registers less that
latency, at the slow corner. After the tree is built, delay buffers go ahead
of the region's tap until no tile is late, and then ahead of each tile's
tap until it is within 5 ps. The flat timing across both levels, with each
level's registers and clock arrivals, is the project's own script
(``make flat-timing``).

The SRAMs' clock pins hang on the register tree, not on a tree of their
own. ``ring_clk`` reaches only the ring node and the ring side of the
register bridge, all in the top's region. In scan shift both clocks run at
10 ns, and ``scan_en`` has a buffer tree of its own at each level.

Power grid and static drop
--------------------------

The tile's grid is M1 and M2 rails under M5 straps, and the straps are its
supply pins. The top adds M6 and M7 straps over the whole strip, joins the
tiles' M5 straps from M6, and is fed at points on its M7 straps at the pitch
of the chip's grid above. That grid is taken as horizontal straps every
50 um, three rows centred on the strip (22.09, 72.09 and 122.09 um), each
joined by vias to every M7 strap of its net that it crosses: 480 feed points
for each rail. A tile's current flows through the top's grid
first, so the two levels' drops add on every rail. The requirements allow
3% per rail. The tile takes 1%, because its current is spread evenly over
short M2 rails under many M5 straps and its largest load, the three macros
(6.1 mW), sits at the tile's edge next to the straps. The top takes 2%,
because it carries the four tiles' current and its own macros (30.2 mW:
four atom records, sixteen register files and the radius table) through its
M6 and M7 straps to the feed points.

Revision B
----------

Revision B changes the tile master in metal only, from placed spare cells:

* ``READY_FREE`` goes from 2 to 4 and the acceptance rule becomes revision
  B's, as given above.
* Bit 1 of the tile status register becomes a sticky overflow flag. It is
  set when a combining-buffer add overflows (the operands have one sign and
  the sum the other), and cleared by writing 1 to bit 0 of ``EVICTIONS``.
  A set and a clear in one cycle leave it set.

The flag's set takes two cycles. Each of the buffer's four fields registers
at the end of the cycle of the add whether either of its two entry adders
overflowed, and the flag register loads the OR of these four registers at the
end of the next cycle. For an add in cycle ``t`` the field register holds the
term in cycle ``t + 1`` and the flag holds 1 from cycle ``t + 2``. A
register access acts in the cycle after ``reg_valid`` at the tile's pins and
reads the value at the start of that cycle, so a ``STATUS`` read acting in
cycle ``t + 2`` or later returns 1, and one acting in cycle ``t + 1``, the
cycle of the set, returns the value before it. The add's cycle is internal to
the combining buffer, so the directed tests observe it inside the tile. This is done because the carry into bit 31 arrives late in the cycle and
the four fields lie up to 90 um apart, so an OR of the eight terms in the
add's own cycle does not meet the clock in spare gates (*Closure pass of
revision A and the revision-B patch*).

The clear takes bit 0 of the write data, which revision A already registers
for the error bit's clear, at the address of ``EVICTIONS``, whose writes
revision A ignores. No new register or port path is needed for it. A core
reset clears the flag. With a reset of the specified minimum length, an
overflowing add in the last cycle before the tile's registers enter the
reset, or during it, is lost: the flag's reset
wins in the cycle of the set, and the augend selects (``read_i``,
``read_j``) reset, so from the reset's second cycle the adders add to zero
and the field registers hold no overflow when it ends. The register map awaits the customer's approval.

Whether two updates to one atom overflow depends on whether they meet in one
entry, which the eviction timing decides. The flag therefore depends on the
other tiles' traffic, not on the workload alone. Its tests are directed cases
in which no eviction can fall between two updates.

Revision A prepares for this without holding revision B's function: each
adder keeps the carry into bit 31 as a named net, and status bit 1 reads 0
through a read path that is already in place.

Revision B's RTL
~~~~~~~~~~~~~~~~

Revision A's sources stay as they are, so that the default targets still
build revision A. Revision B's RTL is the patch ``eco/revb/rtl.patch``
against ``rtl/``. Its testbench changes, when they exist, are the patch
``eco/revb/tb.patch``. Both are applied with ``patch -p1`` from the root of a
copy of the sources.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make revb-src``
     - Copies ``rtl/``, ``tb/``, ``macros/``, ``model/`` and ``tests/`` into
       ``build/revb/src/`` and applies the patches. A hunk that needs fuzz or
       an offset fails the target. The copy is redone when a source or a
       patch changes.
   * - ``make revb-lint``
     - Lints the patched tile and cluster in Verilator. Every warning fails
       except the two that revision A also gives (the lane's per-section
       clocks and the cell models' specify blocks).
   * - ``make revb-flag``
     - Drives the patched combining buffer and tile registers with random
       updates and accesses, and compares the overflow flag with the
       reference model (``tests/revb_flag/``)
   * - ``make revb-synth``
     - Synthesizes the patched tile with revision A's constraints and
       settings into ``build/revb/gb_tile/synth/``
   * - ``make revb-diff``
     - Rewrites ``eco/revb/rtl.patch`` from an edited ``build/revb/src/rtl/``

To change revision B, run ``make revb-src``, edit the copy, run
``make revb-diff`` and commit the patch. ``designs/gb_tile_revb.json`` and
``design_revb.json`` name the copy's RTL, testbench and cases, so run
``make revb-src`` before the sign-off command reads them.

The patch changes the tile alone:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``gb_pkg``
     - ``READY_FREE`` is 4
   * - ``gb_pair_input``
     - ``pin_ready_last`` loads ``pin_ready`` with the pin registers (no
       reset) and ``pin_taken`` is ``pin_valid & pin_ready_last``. The
       assertions check revision B's rule.
   * - ``gb_combine_buffer``
     - ``field_in_range[3:0]``, one register per field without reset, loads
       the complement of the OR of the field's two overflow terms, each
       (augend sign XOR carry into bit 31) AND (addend sign XOR the same
       carry). Output ``overflow`` is 1 where any of the four is 0.
   * - ``gb_tile_regs``
     - ``overflow`` is a register, reset to 0, set by the buffer's output and
       cleared by a write to address 3 with bit 0 set. A set wins.

The adders run in every cycle, also without an update, but their augend is
then 0, and a sum with 0 never overflows. Four-state RTL simulation is more
pessimistic. The addend register has no reset, and while it holds X the
``+`` operator gives an X carry, so the flag takes X after a reset and keeps
it. In a workload run of the four-state simulator, with a builder that
follows revision B's rule, every tile's STATUS read at the end gave X in
bit 1. This does not happen in the hardware or in
Verilator, which read 0. A testbench that checks bit 1 in a four-state
simulator must therefore clear it, by a write to ``EVICTIONS`` with bit 0
set, once the lane has carried a pair and two more cycles have passed, so
that the addend and the field registers are known. A clear while the field
registers hold X leaves the flag at X.

Revision C
----------

Revision C changes the cluster's test access in metal only, from the top's
placed spare cells. It takes revision B's tile unchanged and restitches the
top's scan chains, so that the nine chains of ``clk`` have about equal
length. The top keeps revision A's function, so the cluster has revision
B's function. The ports, the pins, the placement, the clock tree and every
layer through M1 stay those of revision A's cluster, and so do the scan
ports ``scan_in[9:0]`` and ``scan_out[9:0]``.

In revisions A and B the top's ``clk`` registers form chain 8 alone
(11,214 flip-flops), and chains 0 to 7 pass only the tiles (4,772 to 4,836).
Chain 8 therefore sets the shift length. Revision C cuts a stretch out of
chain 8, in chain 8's own order, into eight segments, and splices segment
``k`` into chain ``k`` in the top's region, between ``u_tile1`` and
``u_tile2``. Chain 8 keeps its head, from ``scan_in[8]``, and its tail, to
``scan_out[8]``, joined where the stretch was taken out. Chain 9
(``ring_clk``) is unchanged.

Every scan flip-flop has only an inverted output, so a chain with an odd
number of flip-flops returns at its scan output the complement of what
entered at its scan input. In revisions A and B every chain is even. In
revision C six chains are odd.

.. list-table::
   :header-rows: 1

   * - Chain
     - Path in revision C
     - Flip-flops, A and B
     - Flip-flops, C
     - Output in C
   * - 0, 1, 2, 3
     - ``scan_in[k]``, ``u_tile0``, ``u_tile1``, segment ``k`` of the top,
       ``u_tile2``, ``u_tile3``, ``scan_out[k]``
     - 4,812, 4,780, 4,784, 4,784
     - 5,479, 5,525, 5,553, 5,457
     - inverted
   * - 4, 5
     - as chain 0
     - 4,772, 4,780
     - 5,462, 5,516
     - as it entered
   * - 6, 7
     - as chain 0
     - 4,836, 4,780
     - 5,459, 5,555
     - inverted
   * - 8
     - ``scan_in[8]``, the head of the top's chain, its tail, ``scan_out[8]``
     - 11,214
     - 5,536
     - as it entered
   * - 9
     - ``scan_in[9]``, the top's ``ring_clk`` registers, ``scan_out[9]``
     - 66
     - 66
     - as it entered

The nine ``clk`` chains hold 49,542 flip-flops, 5,504.7 on average. Each
chain of revision C must lie within 1% of that mean (5,450 to 5,559), inside
the 5% that the balance allows (at most 5,779). The longest chain sets the
shift length at 5,555 cycles, 55.6 us at 10 ns, against 11,214 cycles and
112.1 us in revisions A and B.

The cuts follow three rules, so that the change stays in metal and leaves
the function alone:

* The top's chain is cut only where the link between two of its
  flip-flops already holds a buffer. The flip-flop ahead of the cut keeps
  its output net and its functional loads exactly as they are. The last
  buffer of the link drives the new wire, and any buffer ahead of it stays
  as it is.
* A tile chain is cut between two of its buffers in the top's region, at
  the net for which the join from its driver to the segment's first
  flip-flop and the join from the segment's last buffer to its load are
  shortest together.
* A join longer than 70 um between pins, by Manhattan distance, takes
  spare buffers (``BUFx2``) of the top's spare groups at even steps. This
  is the spacing of the buffers that the layout already has on the tile
  chains between the tiles (about 40 to 60 um). No cell is added, moved or
  resized, no antenna diode is inserted, and every net that a cut or a join
  touches carries no M1.

Within those rules the segment boundaries are chosen for the shortest total
length of the joins, with every chain within 1% of the mean. The revision C
patch plan lists every cut, join and spare. The plan is derived from
revision A's released layout, and its cells are named by that layout, so
it holds for that layout alone.

Every join is timed in both modes, and the sign-off's slew, capacitance
and timing checks judge each one. In function mode ``scan_en`` is 0, but
the scan flip-flops' setup and hold checks on ``SI`` stay, and so do the
tile's arcs on ``scan_in`` and ``scan_out``, so the joins meet the core
clock like every other chain link.

Capture
~~~~~~~

A test pattern is loaded by shift, captured by one rising clock edge with
``scan_en`` low, and unloaded by shift. The capture edge comes one shift
period (10 ns) after the last shift edge, so the test covers stuck-at
faults and no delay faults. In the capture cycle every flip-flop loads its
functional input, and every clock gate passes the edge only where its
enable is 1, exactly as in function mode.

``scan_en`` is held constant in both timing modes, so its own tree is not
timed. A tester must change it with both clocks low and at least one shift
period (10 ns) before the next rising edge. ``clk`` and ``ring_clk`` capture
in separate cycles on a tester, because the register bridge's
synchronizers sample across the two clocks. A simulation without delays
may pulse both at one instant, since every register then samples the
values from before the edge.

Both resets are held inactive throughout. The top's reset synchronizer
stages are on no chain, and after shifting with the resets inactive they
hold the released value. Each tile's register of the synchronized reset is
a scan flip-flop on a tile chain, so a pattern that loads it with the
asserted value resets the tile's registers synchronously in the capture
cycle, as in function mode.

The SRAM macros are not on a chain. Their enables come from registers, so a
shift can write to them, and the capture edge writes to a macro whose
loaded enables ask for a write. What a macro's outputs show at the capture
edge is what the last shift cycle left. A pattern generator must treat the
macros' outputs as unknown, or model the shift. The scan capture check
(Scan and reset test scripts, section Scan capture check) loads the same
contents and output words into the netlist and the reference before the
capture edge.

Revision D
----------

Revision D is a full-layer respin of the whole cluster for power. It has
revision B's function and revision C's scan balance, and it drops into
revision A's slot: the tile keeps revision A's outline, pins and LEF
obstructions, and the cluster keeps revision A's outline, ports, pin order
and macro placement. Its sources are revision B's with the revision D
patches applied to a copy, so revisions A, B and C keep their sources and
stay buildable. Every bench case gives revision B's outputs and cycle
counts: the evaluation took 33,911 cycles at 0.8097 pairs a cycle in the
bench's run of release 1.1, as the cycle model gives them. The
ports and registers are revision B's, as the interface gives them.

.. list-table::
   :header-rows: 1

   * - Target on the workload at TT
     - Revision B or C
     - Revision D
   * - Tile power
     - 48.0 mW (revision B)
     - at most 43.2 mW
   * - Cluster power with its tiles
     - 366.9 mW (revision C)
     - at most 330.2 mW

Every other target of the requirements holds as in revision A, with the
same uncertainty, derates and budgets: timing in both modes at every
corner, flat timing with every register timed and no exception added,
static drop, SLVT share, tile utilization of about 53% at placement,
channels, layers, spare cells of about 2% of each level's cell area on the
ungated tree and in a chain (fresh in revision D), and clean DRC, LVS and
routing.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power analysis of the released layouts (*Power analysis of the
released layouts*) gives the starting point. Two facts decide the plan.

* Every SRAM's Liberty gives its clock pin 1.345 pJ an edge with no
  condition on its enables, so an SRAM draws its clock power in every cycle.
  In cycles with the enable low the tile's three SRAMs draw 4.59 mW and the
  top's 21 draw 72.97 mW. The banks' sixteen register files alone draw
  94.4 mW and are read and written in only 35% to 37% of cycles each.
* Registers draw most of their power from the clock, whether or not they
  load new data. The lane's stage registers load in every running cycle,
  also in the 32.7% of the workload in which their stage holds no valid
  pair. The combining buffer's 2,048 sum bits draw 2.59 mW while their
  outputs toggle in 2% of cycles.

The power check takes the activity of every pin, clock pins included, from
the workload's simulation of the final netlist, so a clock that a gate
stops draws no power there. Revision B's lane already has a clock gate for
each stage, but its enable is the lane's run, which is high in 99.97% of
the workload, so these gates save almost nothing today.

The fixed power that the limits give each SRAM for the static drop (tile
6.1 mW, top 30.2 mW) is counted in both targets and cannot be recovered.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Change
     - What it does
     - Report line
     - Expected saving
   * - D1. SRAM clock gates
     - Each SRAM wrapper clocks its macro through a clock gate enabled by
       the macro's enable: ``clk`` by ``ce_in``, and the register file's
       ``rclk`` by ``ren_in`` and ``wclk`` by ``wen_in``. ``scan_en`` opens
       every gate, as it opens the others. 3 gates in the tile, 37 in the
       top.
     - SRAM clock pins: 4.590 mW (tile) and 72.968 mW (top) in cycles
       with the enable low
     - 4.5 mW a tile, 72.5 mW in the top
   * - D2. Combining-buffer entry gates
     - Each entry's sums and mask registers move onto a clock gate enabled
       by the entry's write (``write_i`` or ``write_j``). Both are
       registered a cycle ahead of the add, so the enable is an OR of two
       register outputs and stays off the add loop. The entry keeps its
       write condition inside the gated clock, so it loads the same values
       in the same cycles as today. 16 gates.
     - ``u_buffer.sums``: 2,048 bits, 2.589 mW, 2.0% toggles; buffer clock
       network 1.952 mW
     - 3.0 mW a tile
   * - D3. Lane stages gated on valid
     - Each stage's existing clock gate is enabled by the lane's run and
       the valid bit of the beat that enters the stage. The lane's input
       register (stage 0) takes the pair input's valid beat, an AND of two
       of its registers. Where one section serves several stages, its run
       copy drives a gate for each. The registers listed below stay on the
       run-only gates. The multipliers' operand registers then hold between
       pairs, which isolates the multipliers. 28 gates added; the pair
       math's 26 sections take the new enable.
     - Multiplier pipeline: registers 7.320 mW, clock 4.554 mW; lane
       geometry, interpolation and operands 4.871 mW; ``stage_valid`` low in
       32.7% of cycles
     - 4.4 mW a tile, and the logic behind held registers stops toggling
       (not counted)
   * - D4. Scan balance from synthesis
     - The top's ``clk`` registers are stitched into chain 8 and eight
       segments spliced into chains 0 to 7 in the top's region between
       ``u_tile1`` and ``u_tile2``, as revision C does in metal, with every
       ``clk`` chain within 5% of their mean (aim 1%, as revision C).
       Ports ``scan_in[9:0]`` and ``scan_out[9:0]`` are unchanged; each
       chain's parity is recorded for the shift simulation.
     - (test time, not power)
     - none
   * - D5. Fresh spares
     - Spare cells are placed as in revision A, about 2% of each level's
       cell area, with their flops on the ungated tree and in a chain.
       Revision B's list of tapped nets is not carried over.
     - (metal-only fixes)
     - none

The stall cycles, in which the run-only gates already stop the lane, are
0.03% of the workload, so the share of cycles that D3 gates is the 32.7% in
which a stage runs without a valid beat.

These registers must change without a valid beat, or are read without one,
and stay on run-only or ungated clocks:

* the pin registers and the rest of the pair input: the acceptance rule,
  the flag of the slot after a new-``i`` word, the end-of-pass beat and
  atom ``i``'s register, which loads in the empty slot's cycle;
* every valid bit (``stage_valid``), which ``busy``, the lane's output and
  the drain read in every running cycle;
* the tables' read tracking and held word, which capture a read for a
  stalled stage;
* the energy sum, which is cleared when a pass opens;
* the combining buffer's lookup, schedule and state registers (D2 gates
  only the entries' sums and masks).

Every consumer of a stage's data must qualify it by that stage's valid bit,
and validity must never be carried in the data, for example in the range
flag. A register of a gated stage that some consumer reads without its
valid bit stays on the run-only gate.

The expected figures are about 36 mW for the tile (48.0 less 4.5, 3.0 and
4.4) and about 246 mW for the cluster (four such tiles and the top's
174.8 mW less 72.5). The tile reaches its target with D1 and D2 alone, if
D3's registers cannot be gated. The cluster reaches its target with D1 in
the top alone, even with revision B's tiles. D2 is therefore needed at the
tile: D1 alone gives about 43.5 mW.

The savings are those of the kit's models. An SRAM that gates its own
clock from its chip enable inside the macro would draw less in idle cycles
than its Liberty says, so on silicon part of D1's saving may already be in
the macro.

Judged and not planned
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Candidate
     - Why not
   * - Threshold recovery (higher-threshold cells where slack allows,
       after closure)
     - Leakage at TT is 0.51 mW of the tile's 48.0 mW and 0.11 mW of the
       top's own cells. Every SLVT and LVT cell of a tile leaks 0.12 mW at
       TT, so recovery can give at most that.
   * - Sizing recovery
     - The tile's combinational logic draws 9.4 mW and the top's 11.4 mW,
       mostly switching of cells sized for the slow corner. Smaller cells
       on paths with slack would save a fraction of that, against the
       tile's 1.9 ps of setup slack. Kept as a later attempt if a target is
       missed.
   * - Bank and crossbar data registers gated on valid, holding the
       crossbar's long wires still
     - Seven groups of 512 bits draw 0.82 to 0.87 mW each, and the
       crossbar's logic 4.39 mW, with a valid beat in about 70% of cycles:
       about 2 mW in all. The cluster's target is met without it. Kept as
       the top's second attempt.
   * - Clock gates inferred by synthesis on every register with an enable
     - Kept as the tile's fallback attempt, since it gates registers
       whose loads D2 and D3 already cover and adds gates that the plan
       cannot name.

Function and proof
~~~~~~~~~~~~~~~~~~

D2 loads every register in the same cycles with the same values. D1 and D3
make a register or a macro hold in
cycles where revision B loaded a value that no consumer uses: after a cycle
without access, an SRAM's output now holds instead of being undefined (a
read's data is valid only in the cycle after the read, section Tile), and a
stage register holds its last pair instead of taking its predecessor's
content while its valid bit is low. The equivalence tool cannot decide
that, so revision D is proved in two parts.

1. Revision D's synthesized netlist is proved equal to revision B's RTL
   with every clock gate held open (``scan_en`` at 1, before scan
   insertion, where ``scan_en`` reaches only the gates' test enables). The
   logic between registers is then revision B's, D2's write conditions
   included. This part does not see the gates' enables.
2. A lock-step simulation runs revision B and revision D on the same
   stimulus and asserts in every cycle that every port of every tile and of
   the cluster is equal, that every SRAM's contents are equal, and that a
   register of revision D differs from revision B's register of the same
   name only while its stage's valid bit is low. Every register outside a
   lane stage must be equal in every cycle. It must fail on a bad copy
   with one stage gated on the wrong valid bit and on one with an SRAM gate
   on the wrong enable.

The enables are judged by simulation only, on the workload and the bench's
directed tests. A mutant that opens a gate more often than it should gives
revision B's function, so no functional test can kill it, and a stage left
ungated by mistake passes both parts in the same way. Such mutants are
listed as survivors with this reason, and the power check is what shows a
missing gate. Scan capture takes revision D's synthesized netlist as its
reference, since revision B's stage registers load where revision D's hold.

The sign-off command's equivalence check proves each level's netlists equal
to revision D's RTL as for every revision.

Timing
~~~~~~

An SRAM's enable now meets the setup of its gate, whose clock pin lies
ahead of the macro's by the gate's delay, and the macro's clock arrives
through the gate. If the tree balances the gate's clock pin with the
registers, the macro's clock is late by the gate's delay, which the read
data's setup and the macro inputs' hold then lose. The released layouts
leave room for that at every SRAM (*Power analysis of the released
layouts*, section SRAM margins): at SS the enables have 138.7 ps of setup
slack or more, the addresses 119.2 ps and the read data 216.4 ps, and at
FF the inputs' hold is 14.0 ps or more, which hold repair keeps. A stage
gate's enable is an AND of the stage's run copy and a valid bit, both
register outputs. Both levels are closed again from synthesis with
revision A's constraints and settings, and flat timing is run in both
modes.
