Interface
=========

This is what you see at the pins and registers of ``gb_cluster`` and of its
hardened tile ``gb_tile``. Formats, formulas and phases are in the
specification. Every port is synchronous to ``clk`` unless the table gives
another clock. Inputs are sampled at the rising edge.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.067 GHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     -
     - Ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``pair_valid``
     - in
     - ``clk``
     - The pair list beat is valid
   * - ``pair_ready``
     - out
     - ``clk``
     - All four tiles take a beat. Low while the core is in reset.
   * - ``pair_data[95:0]``
     - in
     - ``clk``
     - Four lane words, lane ``k`` in bits ``24k+23:24k``
   * - ``atom_in_tvalid``
     - in
     - ``clk``
     - AXI4-Stream valid
   * - ``atom_in_tready``
     - out
     - ``clk``
     - AXI4-Stream ready. Low while the core is in reset.
   * - ``atom_in_tdata[127:0]``
     - in
     - ``clk``
     - Frame header or body beat
   * - ``atom_in_tlast``
     - in
     - ``clk``
     - Last beat of a frame
   * - ``result_out_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid. Low while the core is in reset.
   * - ``result_out_tready``
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``result_out_tdata[127:0]``
     - out
     - ``clk``
     - Result beat (``fx fy fz aux``) or the energy beat
   * - ``result_out_tlast``
     - out
     - ``clk``
     - Set on the energy beat
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - A ring byte is present
   * - ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - Ring byte
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - A ring byte is present. Low while the ring is in reset.
   * - ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - Ring byte
   * - ``scan_en``
     - in
     -
     - Scan shift; also enables every clock gate. 0 in function mode.
   * - ``scan_in[9:0]``
     - in
     -
     - Scan chain inputs: 0 to 7 through the tiles' chains, 8 for the top's
       ``clk`` flip-flops, 9 for its ``ring_clk`` flip-flops. In revision C
       chains 0 to 7 also pass a segment of the top's ``clk`` flip-flops
       and chain 8 holds the rest (*Revision C*, in the specification).
   * - ``scan_out[9:0]``
     - out
     -
     - Scan chain outputs, stitched in the layout. The RTL drives 0.

A transfer on a stream happens in a cycle in which valid and ready are both
high. The pair list follows the same rule in revision A; in revision B a beat
is transferred when ``pair_valid`` is high and ``pair_ready`` was high in the
previous cycle. No port accepts a transfer while the logic behind it is in
reset.

In revision A, a beat with ``eop`` stays on the pins, unchanged, until it is
taken. ``pair_data`` while ``pair_valid`` is low, the fields other than
``eop`` of a word with ``valid`` at 0, the bits above a table entry, header
bits other than type and count, and the data bytes of a read request are
ignored.

Tile ports
----------

Every tile port is registered inside the tile, next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - The top's synchronized core reset, active low, registered again in
       the tile
   * - ``tile_id[1:0]``
     - in
     - Tile number, tied off in the top
   * - ``pair_valid``
     - in
     - The cluster's ``pair_valid``
   * - ``pair_word[23:0]``
     - in
     - The tile's lane word
   * - ``pair_ready``
     - in
     - The cluster's ``pair_ready``, returned
   * - ``pair_tile_ready``
     - out
     - This tile's registered ready
   * - ``fill_valid``
     - in
     - Write into the cache or a table
   * - ``fill_target[1:0]``
     - in
     - 0 the cache, 1 the descreening table, 2 the Born-kernel table
   * - ``fill_addr[7:0]``
     - in
     - Slot or table entry
   * - ``fill_data[127:0]``
     - in
     - Cached record, or the table entry in bits 63:0
   * - ``evict_valid``
     - out
     - An eviction for bank ``(tile_id + c) mod 4`` in this cycle
   * - ``evict_row[7:0]``
     - out
     - Bank row, ``{tile_id, slot[7:2]}``
   * - ``evict_mask[3:0]``
     - out
     - Fields that the entry updated: bit 0 ``fx``, 1 ``fy``, 2 ``fz``, 3
       ``aux``
   * - ``evict_data[127:0]``
     - out
     - ``fx fy fz aux`` in bits 31:0, 63:32, 95:64, 127:96
   * - ``ctrl_pass[1:0]``
     - in
     - The pass to run (1 to 3), held from ``ctrl_start`` to the drain
   * - ``ctrl_start``
     - in
     - One-cycle pulse that opens the pass
   * - ``ctrl_drain``
     - in
     - Commit and evict every entry; held until the top sees
       ``ctrl_drained``
   * - ``ctrl_drained``
     - out
     - The lane and buffer are empty and a drain is requested
   * - ``ctrl_energy[31:0]``
     - out
     - The tile's energy sum
   * - ``reg_valid``
     - in
     - Register access, one cycle
   * - ``reg_write``
     - in
     - 1 for a write
   * - ``reg_addr[1:0]``
     - in
     - Tile register
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_rvalid``
     - out
     - Response, exactly 2 cycles after ``reg_valid``
   * - ``reg_rdata[31:0]``
     - out
     - Read data (the register's value before a write in the same access)
   * - ``scan_en``
     - in
     - Scan shift and clock-gate enable
   * - ``scan_in[7:0]``
     - in
     - Eight chains
   * - ``scan_out[7:0]``
     - out
     - Stitched in the layout. The RTL drives 0.

The tile's schedule counter ``c`` is a two-bit register that is held at 0
while the tile's registered reset is asserted and counts every cycle after.
In every cycle the eviction port carries only an entry for bank
``(tile_id + c) mod 4``, with ``c`` the counter's value in that same cycle.
The tile registers the top's synchronized reset once more, so ``c`` lags the
top's own counter, which is cleared by the synchronized reset, by exactly one
cycle.

Ring packets
------------

The ring carries packets of six bytes, one byte in each cycle in which
``valid`` is high. Gaps between bytes are allowed.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: type in bits 7:6, hop count in bits 5:0
   * - 1
     - Register address
   * - 2 to 5
     - 32-bit data, least significant byte first

.. list-table::
   :header-rows: 1

   * - Type
     - Meaning
   * - 0
     - Read request
   * - 1
     - Write request
   * - 2
     - Response, done
   * - 3
     - Response, error: the core was in reset, or went into reset before the
       access was done

A node forwards a request with a hop count above 0, with the count lowered
by one, and forwards responses unchanged, each byte one ``ring_clk`` cycle
after it arrives. A request with hop count 0 is for this cluster. The node
takes all six bytes, performs the access, and sends a response with hop
count 0, the same address, and the read data (read) or the written data
(write). An error response carries the request's data bytes. The ring
controller must have at most one packet on the ring, so it sends the next
packet only after the last one's response has come back.

Cluster registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x4742_0001
   * - 0x01
     - ``STATUS``
     - R, W1C
     - Bits 2:0 phase (0 idle, 1 load, 2 pass 1, 3 radius map, 4 pass 2,
       5 chain factor, 6 pass 3, 7 unload); a table frame loads in phase 0.
       Bit 8 loader error, written 1 to clear. Other bits read 0.
   * - 0x02
     - ``EVAL_CYCLES``
     - R
     - Cycles of the last evaluation, from the header beat of its atom frame
       to its last result beat, both counted; 0 after a core reset
   * - 0x03
     - ``EVAL_COUNT``
     - R
     - Evaluations finished since the core reset
   * - 0x10 + 4t + k
     - tile ``t`` register ``k``
     - as below
     - Tile registers of tile ``t`` (0 to 3)

Other addresses read 0 and ignore writes, with a done response. Every
register, ``ID`` included, is in the core, so while the core is in reset
every access gets an error response.

Tile registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - ``k``
     - Name
     - Access
     - Content
   * - 0
     - ``STATUS``
     - R, W1C
     - Bit 0 error, set by a protocol error on the lane and cleared by
       writing 1 (W1C); bit 1 reserved, reads 0 (revision B: overflow, read
       only, set as given below and cleared through ``EVICTIONS``); bits 3:2
       the current pass, or the last one while none is open (0 after a core
       reset); bit 4 pass open. Bits 0 and 1 reset to 0. Other bits read 0.
   * - 1
     - ``PAIRS``
     - R
     - Valid lane words that entered the lane in the current or last pass;
       words dropped as protocol errors are not counted
   * - 2
     - ``STALLS``
     - R
     - Cycles with ``lane_run`` low in the current or last pass
   * - 3
     - ``EVICTIONS``
     - R
     - Evictions in the current or last pass. In revision B, a write with
       bit 0 set clears the overflow bit of ``STATUS``. The write does not
       change the counter.

The counters are 32 bits, cleared when a pass opens and by a core reset.
Writes to them are ignored, but for the overflow clear of revision B.
Revision B's register map awaits the customer's approval.

A register access acts in the cycle after ``reg_valid`` at the tile's pins:
it reads the value at the start of that cycle, and a clear takes effect at
its end. In revision B the overflow bit is set two cycles after an
overflowing add of the combining buffer: for an add in cycle ``t``, each
field's register holds the term in ``t + 1`` and the bit is 1 from ``t + 2``.
A read acting in ``t + 1`` returns the value before the set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two updates to one atom in one cycle
     - Cannot happen in a tile: a pair whose two slots are equal is a
       protocol error and is dropped. Updates from two tiles never meet, since
       every atom belongs to one tile.
   * - A hit on the entry that was updated in the previous cycle
     - Added without a stall; the entry holds the sum of both.
   * - An update whose slot is committed and waiting for eviction
     - Takes a new entry. Both entries reach the bank, and the row gets the
       sum of both.
   * - An eviction and a row in flight in a bank
     - Cannot meet: a row is written by one tile at most once in four cycles,
       and each write ends before the next read of that row. No forwarding.
   * - A fill and a pair read on a cache
     - Cannot meet: the top fills only while no pass is open. If a fill came
       during a pass, the fill would be written and that cycle's pair read
       would return undefined data.
   * - A ring access during an evaluation
     - Allowed. Reads return the live value; a write of 1 clears a W1C bit
       at once; the evaluation is not disturbed.
   * - A ring access during a core reset
     - Error response; nothing is written.
   * - A ring reset during an access
     - The access, if already crossing, completes in the core; the
       response is lost. A ring reset ends the packet on the ring, so the
       controller sends its next packet after the release without waiting
       for a response.
   * - A W1C write and a new error in one cycle
     - The bit stays set.
   * - Overflow set and cleared in one cycle (revision B)
     - The bit stays set. The flag loads at the end of the cycle after the
       overflowing add, so a clear acting in that cycle is overridden, and a
       clear acting in the add's own cycle is followed by the set.
   * - An overflowing add in the last cycle before the tile's registers
       enter the core reset, or during it (revision B)
     - Lost: the bit reads 0 after the reset.
   * - A STATUS read in the cycle of a set or a clear
     - Returns the value before it; the next read shows the change.
   * - A beat offered in the cycle in which the core reset is asserted,
       with ``pair_ready`` high in the cycle before (revision B)
     - Counts as sent by the builder and is lost with the pass that the
       reset discards. It is the one transfer that revision B's rule makes
       while the logic behind the port goes into reset.
