diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -573,8 +573,9 @@
 The saturation of the chain factor ``c`` is reached only by the contrived
 atoms of ``clamp``: ions of up to eight times the elementary charge with
 twelve partners of -8 e each. In the other cases ``c`` stays far inside the clamp.
-A W1C write that meets a new error in the same cycle, revision B's
-acceptance rule and its overflow bit are not tested.
+A W1C write that meets a new error in the same cycle is not tested.
+Revision B's acceptance rule and overflow bit are tested by the runs of the
+section on revision B.
 
 No reset edge falls within 3 ps of a rising clock edge, so a reset edge in
 the same time step as a clock edge is never simulated. The synchronizers'
@@ -688,3 +689,327 @@
 With ``STALL_FREE`` set to 1 in a copy of the RTL outside the repository the
 induction fails on ``free_count`` (``DONE (UNKNOWN, rc=4)``), and the script
 exits 1.
+
+Revision B
+----------
+
+Revision B's testbench is this testbench built with the macro ``GB_REVB``
+(``+define+GB_REVB``, or ``"defines": ["GB_REVB"]`` in the bench entry of the
+design file). It then follows revision B's acceptance rule (Ready and stall,
+in the specification): a beat crosses the pins when ``pair_valid`` is high and
+``pair_ready`` was high one cycle earlier. Without the macro the testbench is
+revision A's. The new code is in ``gb_revb_tests.sv``, instance ``revb`` of
+the bench. The design files of revision B name the case folder of the
+patched copy with ``+cases``, for example
+``+cases=build/revb/src/tests/cases``.
+
+The builder model registers its valid once more. In every cycle in which it
+sees ``pair_ready`` high it decides whether to send, and the beat it picks is
+on the pins in the next cycle and counts as sent. ``+builder=1`` leaves one
+decision in ten idle. Each pass ends with two empty beats, which both cross
+the pins. In a cycle that follows a low ``pair_ready`` the builder drives
+``pair_valid`` high with random lane words whose valid bits are set and whose
+``eop`` bits are clear, which no tile may take. ``+junk=0`` turns this off,
+and ``workload`` runs without it.
+
+Every test of revision A runs unchanged on revision B. The directed runs of
+revision B are below, and ``+test=revb`` runs them all in turn. The cases
+are described in ``tests/cases/README.rst``.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Plusargs
+     - What the run checks
+   * - ``+test=ready_fall``
+     - The ``bank_stall`` case, whose groups have second atoms of one bank,
+       so the buffers fill and ``pair_ready`` falls again and again. At least
+       10 beats with pairs must cross in a cycle in which ``pair_ready`` has
+       just fallen, the lanes must stall, and every result, every lane's
+       count of transferred words and every tile's PAIRS must be exact, so no
+       pair is lost or taken twice.
+   * - ``+test=barrier_b``
+     - The ``small`` case twice. In every pass exactly two beats must cross
+       after the end-of-pass beat, and ``pair_ready`` must be low at the
+       second edge after it. The second time the first empty beat after
+       pass 1 carries a valid word in lane 1, and the second empty beat
+       after passes 2 and 3 one in lanes 2 and 0. Each must cross once, the
+       results must stay exact, the error bits of tiles 0, 1 and 2 must be
+       set and tile 3's clear, and a write of 1 must clear them.
+   * - ``+test=overflow_i``
+     - The ``overflow_i`` case, in which lane ``k`` overflows field ``k``
+       (``fx``, ``fy``, ``fz``, ``aux``) of a first atom's entry and no other
+       adder. Every tile's overflow flag, read over the ring, must be clear
+       before and set after the evaluation, and the results exact.
+   * - ``+test=overflow_j``
+     - The same with ``overflow_j``, in which each field overflows in the
+       second atom's adder, at a pair whose second atom is the first atom of
+       the group just before it.
+   * - ``+test=overflow_clear``
+     - ``overflow_i``, then an evaluation of ``small`` without overflow,
+       after which every flag must still be set. Writes of 0, of 1 (the
+       error bit), of FFFF_FFFDh and of 100h must leave the flags set, and a
+       write of 2 or of FFFF_FFFFh must clear them.
+   * - ``+test=set_clear``
+     - The ``overflow_once`` case, whose lane-0 groups in pass 2 each
+       overflow ``fx`` once (see below).
+   * - ``+test=reset_traffic``
+     - ``overflow_i`` sets every flag. Then ``rst_n`` falls during pass 2 of
+       ``small``, within the cycle after the builder has seen ``pair_ready``
+       high, so that its beat is on the way, while valid junk stays on the
+       pins through the reset. After the release a fresh evaluation must be
+       exact, EVAL_COUNT must read 1, and every tile's PAIRS must equal the
+       new case's count with its error and overflow bits clear.
+
+Set and clear in one cycle
+~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The cycle in which a register access reaches a tile is not visible at the
+ports, so ``set_clear`` compares a read and a write made with the same timing.
+The builder holds each group of ``overflow_once`` until a chosen cycle, and
+the access to tile 0's STATUS starts at a ring edge whose last request byte
+arrives between 0.78 and 0.89 of a ``clk`` period ahead of a rising edge of
+``clk``, so that the access and the overflow keep one distance in cycles for
+one offset. A read returns the flag as it was before the access's cycle, and
+a write of 1 clears it in that cycle, so for every offset exactly one of the
+two must see the overflow: the read if the overflow came earlier, the flag
+after the write if the overflow came in the write's cycle or later. A search
+with reads over offsets -30 to 20 finds the first offset at which the read
+misses the overflow. That is the offset at which the overflow and the access
+fall in one cycle. Writes at it and on either side of it must then give
+the complement of the reads. Each access waits 20 ``ring_clk`` cycles after
+the previous one, so that the previous access's four-phase handshake has
+ended before the next request is raised.
+
+Sustained workload
+~~~~~~~~~~~~~~~~~~
+
+``+test=workload`` on revision B prints the figures ``evaluation_cycles``
+and ``pairs_per_cycle`` in the same form as on revision A, and the sign-off
+command takes them as ``bench_evaluation_cycles`` and
+``bench_pairs_per_cycle``. The requirements are at least 0.8 pairs per cycle
+and at most 36,000 cycles.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 22 22 22
+
+   * - Plusargs
+     - ``evaluation_cycles``
+     - ``pairs_per_cycle``
+     - Requirement
+   * - ``+test=workload``
+     - 33,911
+     - 0.8097
+     - met, 1.2% above the rate
+   * - ``+test=workload +builder=1``
+     - 32,878
+     - 0.8362
+     - met
+
+The figures come from the runs listed under Run times below, and both
+simulators printed the same figures.
+
+Run times
+~~~~~~~~~
+
+The plusargs list of revision B's design files is revision A's eleven runs
+and ``+test=revb``, twelve in all, each with the ``+cases`` of the patched
+copy. The times below are of one build of each simulator from the patched
+copy, two runs side by side on a machine with a load average of about 24 on
+15 cores. The Verilator times are the CPU seconds that each run reports. The
+four-state times are wall-clock seconds and include the compile. Every run
+ended with BENCH PASS in both. Revision A's eleven runs took 27.8 s in
+Verilator at the same load, against the 20.3 s above, so the machine ran
+about 1.4 times slower than in revision A's measure. The sign-off command's
+own measure of the twelve Verilator runs was 26.8 s (figure
+``rtl_simulation_s``), in ``signoff run ... --only design,bench`` on revision
+B's design file with the macro and this list added, where both checks
+passed and every run ended with BENCH PASS.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 44 18 18
+
+   * - Plusargs
+     - Verilator (s)
+     - Four-state (s)
+   * - ``+test=workload``
+     - 3.1
+     - 5.6
+   * - ``+test=workload +builder=1``
+     - 2.9
+     - 5.9
+   * - ``+test=stall``
+     - 0.6
+     - 1.7
+   * - ``+test=barrier``
+     - 0.8
+     - 2.7
+   * - ``+test=cases``
+     - 2.7
+     - 4.4
+   * - ``+test=ring``
+     - 1.3
+     - 3.0
+   * - ``+test=loader``
+     - 0.6
+     - 1.9
+   * - ``+test=reset``
+     - 1.9
+     - 3.5
+   * - ``+test=sweep +reset=core``
+     - 5.2
+     - 7.4
+   * - ``+test=sweep +reset=ring``
+     - 6.1
+     - 11.2
+   * - ``+test=sweep +reset=both``
+     - 5.4
+     - 8.6
+   * - ``+test=revb``
+     - 5.5
+     - 6.6
+   * - Total
+     - 36.2
+     - 62.5
+
+Four-state simulation
+~~~~~~~~~~~~~~~~~~~~~
+
+The combining buffer's addend register has no reset, so in the four-state
+simulator the overflow flag reads X from power-on until a pair has passed
+and a write of 1 has cleared it (Revision B, in the specification), and an X
+read over the ring fails ``ring_known``. The testbench therefore finds out
+whether it runs in four states. There it writes 1 to bit 1 of a tile that
+has carried pairs before the first read of its STATUS that expects 0, and it
+does not read the STATUS of a tile that has carried none (``ion`` and
+``types``, and every tile before its first evaluation). In Verilator every
+STATUS read is made as in revision A, with bit 1 expected 0 wherever no
+overflow is due.
+
+Checks seen to fail
+~~~~~~~~~~~~~~~~~~~
+
+Each check below was made to fail once on a copy of revision B's sources with
+one fault put in, outside the repository, in the four-state simulator. The
+overflow faults take one adder out of the flag, so each failed in its own
+tile alone, with X in bit 1 because that tile's flag was never set.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 38 38
+
+   * - Check
+     - Fault
+     - Message
+   * - No pair lost or taken twice as ``pair_ready`` falls
+       (``+test=ready_fall``)
+     - Revision A's acceptance rule in the tile (valid and ready of the
+       same cycle)
+     - ``result beat 0 (atom 0): expected fx 000049ab ..., seen fx
+       0000480a ...``, after the tile's own assertion of the rule
+   * - Two beats after the end of pass, then ``pair_ready`` low
+       (``+test=barrier_b``)
+     - ``tile_ready`` without the closing term
+     - ``pair_ready still high two cycles after the end-of-pass beat``
+   * - Two empty beats (``+test=barrier_b``)
+     - The builder leaves one empty beat after each end of pass
+     - ``pass 2 began 2 cycles after pass 1 ended, before its barrier
+       (784)``
+   * - Valid words in both empty beats (``+test=barrier_b``)
+     - Revision A's acceptance rule in the tile
+     - ``result beat 0 (atom 0): expected fx ffffd153 ..., seen fx ffffcd3f
+       ...``
+   * - ``fx`` through the first atom's adder (``+test=overflow_i``)
+     - The ``fx`` adder of the first atom left out of the flag
+     - ``tile 0 STATUS after an overflow of fx through the first atom's
+       adder (register 10): expected e, seen X``
+   * - ``fy``, first atom
+     - The same for ``fy``
+     - ``tile 1 STATUS after an overflow of fy through the first atom's
+       adder (register 14): expected e, seen X``
+   * - ``fz``, first atom
+     - The same for ``fz``
+     - ``tile 2 STATUS after an overflow of fz through the first atom's
+       adder (register 18): expected e, seen X``
+   * - ``aux``, first atom
+     - The same for ``aux``
+     - ``tile 3 STATUS after an overflow of aux through the first atom's
+       adder (register 1c): expected e, seen X``
+   * - ``fx`` through the second atom's adder (``+test=overflow_j``)
+     - The ``fx`` adder of the second atom left out of the flag
+     - ``tile 0 STATUS after an overflow of fx through the second atom's
+       adder (register 10): expected e, seen X``
+   * - ``fy``, second atom
+     - The same for ``fy``
+     - ``tile 1 STATUS after an overflow of fy through the second atom's
+       adder (register 14): expected e, seen X``
+   * - ``fz``, second atom
+     - The same for ``fz``
+     - ``tile 2 STATUS after an overflow of fz through the second atom's
+       adder (register 18): expected e, seen X``
+   * - ``aux``, second atom
+     - The same for ``aux``
+     - ``tile 3 STATUS after an overflow of aux through the second atom's
+       adder (register 1c): expected e, seen X``
+   * - Flag sticky through the passes (``+test=overflow_i``)
+     - The flag is cleared whenever a pass opens
+     - ``tile 0 STATUS after an overflow of fx through the first atom's
+       adder (register 10): expected e, seen c``
+   * - Flag sticky through an evaluation (``+test=overflow_clear``)
+     - The flag is cleared when pass 1 of the next evaluation opens
+     - ``tile 0 STATUS after an evaluation without overflow (register 10):
+       expected 2, seen 0``
+   * - Writes with bit 1 clear keep the flag (``+test=overflow_clear``)
+     - Every write to STATUS clears the flag
+     - ``tile 0 STATUS after writes with bit 1 clear (register 10): expected
+       2, seen 0``
+   * - The same
+     - A write of 1 to bit 0 clears the flag
+     - ``tile 1 STATUS after writes with bit 1 clear (register 14): expected
+       2, seen 0``
+   * - Set wins over clear (``+test=set_clear``)
+     - The clear wins
+     - ``set_clear offset -16: the read saw the flag 0 and the flag after a
+       write of 1 in the same cycle was 0``
+   * - Flag cleared by a core reset (``+test=reset_traffic``)
+     - The flag keeps its value through ``rst_n``
+     - ``tile 0 STATUS: expected c, seen e``
+
+Limits of revision B's tests
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The cluster's end-of-pass detection takes a valid beat with ``eop`` under a
+high ``pair_ready`` as the end of the pass, even when ``pair_ready`` was low a
+cycle earlier, so that no tile takes the beat under revision B's rule. With
+junk that carried random ``eop`` bits, the sequencer raised the drain request
+while the tiles' passes were still open, the combining of ``overflow_j`` was
+lost, and only the results stayed exact. A builder that follows revision B
+never drives such a beat, so the junk keeps ``eop`` clear. Whether a valid
+beat without ready in the cycle before may carry ``eop`` is not fixed by the
+specification.
+
+In the four-state simulator the first write of 1 to a tile's bit 1 would also
+hide a flag set by mistake in the tile's first evaluation, and the STATUS of
+a tile without pairs is not read there. Verilator makes both checks.
+
+``set_clear`` rests on a read and a write with the same timing reaching the
+tile in the same cycle, as the register bridge performs both once on one
+edge. Its search found the boundary at offset -16, within the swept range,
+and fails when the range does not span the overflow.
+
+``ready_fall`` saw 12 beats with pairs cross as ``pair_ready`` fell, against
+its floor of 10, and the lanes stalled for 1,373 cycles, because a full
+buffer keeps ``pair_ready`` low for long stretches rather than for single
+cycles.
+
+A pin register of ``pair_ready`` that keeps its value through a core reset
+was tried as a fault and not seen. The cluster's ``pair_ready`` falls with
+``rst_n`` before the tile's registered reset arrives, so the register holds
+0 in every case, and no port shows the fault.
+
+The overflow cases rely on the lanes not stalling, so that no eviction can
+fall between the updates that overflow, and ``overflow_i`` and ``overflow_j``
+require every tile's STALLS to read 0. ``overflow_once`` does not check it.
diff -ruN a/tb/gb_cluster_tb.sv b/tb/gb_cluster_tb.sv
--- a/tb/gb_cluster_tb.sv
+++ b/tb/gb_cluster_tb.sv
@@ -21,8 +21,13 @@
   localparam logic [7:0]  RING_JUNK    = {PKT_DONE, 6'd7};
   localparam int          IDLE_LIMIT   = 2;
   localparam int          DRAIN_OFFSET = -15;
+`ifdef GB_REVB
+  localparam int          BENCH_CYCLES = 33911;
+  localparam int          BENCH_CYCLES_BUILDER = 32878;
+`else
   localparam int          BENCH_CYCLES = 31549;
   localparam int          BENCH_CYCLES_BUILDER = 32124;
+`endif
 
   // Run options
   string   test_name;
@@ -119,6 +124,16 @@
     .scan_out          (scan_out)
   );
 
+  // Acceptance rule of the revision under test
+`ifdef GB_REVB
+  localparam bit REVISION_B = 1'b1;
+`else
+  localparam bit REVISION_B = 1'b0;
+`endif
+  localparam int EOP_EMPTY = REVISION_B ? 2 : 1;
+
+  gb_revb_tests revb ();
+
   gb_port_checks checks (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -356,12 +371,14 @@
   longint      lane_last[4][4];
   longint      eop_cycle[4];
   int          inject_lane[4];
+  int          inject_filler[4];
+  logic        ready_before = 1'b0;
   int          extra_words[4][4];
   int          injected[4];
   longint      last_cycles[4][$];
   logic [23:0] last_words[4][$];
 
-  // Build the stream with the one empty beat after each end of pass
+  // Build the stream with the empty beats after each end of pass
   task automatic builder_load();
     int b = 0;
     stream_data.delete();
@@ -378,11 +395,13 @@
         stream_fill.push_back(1'b0);
         b++;
       end
-      stream_data.push_back('0);
-      stream_pass.push_back(p);
-      stream_eop.push_back(1'b0);
-      stream_first.push_back(1'b0);
-      stream_fill.push_back(1'b1);
+      repeat (EOP_EMPTY) begin
+        stream_data.push_back('0);
+        stream_pass.push_back(p);
+        stream_eop.push_back(1'b0);
+        stream_first.push_back(1'b0);
+        stream_fill.push_back(1'b1);
+      end
     end
     for (int k = 0; k < 4; k++) begin
       last_cycles[k].delete();
@@ -407,11 +426,18 @@
     return value;
   endfunction
 
+  // Count the empty beats ahead of a filler in its pass's tail
+  function automatic int filler_number(int index);
+    int number = 0;
+    while (index - number > 0 && stream_fill[index - number - 1]) number++;
+    return number;
+  endfunction
+
   // Present the filler beat with a bad word when a pass asks for one
   function automatic logic [95:0] beat_at(int index);
     logic [95:0] value = stream_data[index];
     int          p = stream_pass[index];
-    if (stream_fill[index] && inject_lane[p] >= 0)
+    if (stream_fill[index] && inject_lane[p] >= 0 && filler_number(index) == inject_filler[p])
       value[24 * inject_lane[p] +: 24] = {1'b1, 1'b0, 1'b0, 8'd1, 8'd0, 5'd16};
     return value;
   endfunction
@@ -424,10 +450,12 @@
     int unsigned draw;
     logic [95:0] junk;
     cycle <= cycle + 1;
+    ready_before <= pair_ready;
     next_idx = stream_idx;
 
     // Record a transfer
-    if (pair_valid && pair_ready) begin
+    // Revision B takes a valid beat when pair_ready was high one cycle earlier.
+    if (pair_valid && (REVISION_B ? ready_before : pair_ready)) begin
       if (stream_idx >= stream_data.size()) begin
         fail("pair beat transferred with no beat presented");
       end else begin
@@ -438,7 +466,8 @@
             fail($sformatf("pass %0d began %0d cycles after pass %0d ended, before its barrier (%0d)",
                            p, cycle - eop_cycle[p - 1], p - 1, gap));
         end
-        if (stream_fill[stream_idx] && inject_lane[p] >= 0 && pair_data[24 * inject_lane[p] + 23])
+        if (stream_fill[stream_idx] && inject_lane[p] >= 0 && filler_number(stream_idx) == inject_filler[p] &&
+            pair_data[24 * inject_lane[p] + 23])
           injected[p]++;
         for (int k = 0; k < 4; k++) begin
           if (pair_data[24 * k + 23] && !stream_fill[stream_idx]) begin
@@ -461,7 +490,10 @@
     // Draw every cycle, whatever the conditions, to keep the stream of numbers fixed
     draw = rnd_from(builder_rng);
     junk = junk_beat();
-    if (builder_mode == 0) begin
+    if (REVISION_B) begin
+      show = builder_on && next_idx < stream_data.size() && pair_ready && !revb.holding(next_idx) &&
+             (builder_mode == 0 || draw % 100 >= builder_gap_pct);
+    end else if (builder_mode == 0) begin
       show = builder_on && next_idx < stream_data.size();
     end else if (pair_valid && !pair_ready) begin
       show = builder_on;
@@ -471,11 +503,17 @@
     end
 
     // Replace an injected filler that missed its cycle, so it cannot reach the next pass
-    if (show && pair_valid && !pair_ready && next_idx == stream_idx && stream_fill[next_idx])
+    if (!REVISION_B && show && pair_valid && !pair_ready && next_idx == stream_idx && stream_fill[next_idx])
       pair_data_next <= stream_data[next_idx];
     else
       pair_data_next <= show ? beat_at(next_idx) : junk;
     pair_valid_next <= show;
+
+    // Fill the cycles after a low pair_ready with valid junk, which revision B must ignore
+    if (REVISION_B && !show && !pair_ready && junk_words != 0) begin
+      pair_valid_next <= 1'b1;
+      pair_data_next  <= revb.noise_beat(junk);
+    end
   end
 
   // Result stream
@@ -853,8 +891,8 @@
     // Leave time for a stray beat after the energy beat
     repeat (20) @(posedge clk);
     checks_done++;
-    // The empty beat after the last pass may find pair_ready low and stay unsent
-    if (stream_idx < stream_data.size() - 1)
+    // The empty beats after the last pass may find pair_ready low and stay unsent
+    if (stream_idx < stream_data.size() - EOP_EMPTY)
       fail($sformatf("builder sent %0d of %0d pair beats", stream_idx, stream_data.size()));
     for (int p = 1; p <= 3; p++)
       for (int k = 0; k < 4; k++)
@@ -878,10 +916,14 @@
     logic [31:0] value;
     logic [31:0] pairs;
     for (int t = 0; t < 4; t++) begin
+      bit readable = 1'b1;
       reg_read(8'h10 + 4 * t + TILE_PAIRS, pairs);
       check_equal($sformatf("tile %0d PAIRS", t), pairs, lane_pairs_meta[t]);
-      reg_read(8'h10 + 4 * t + TILE_STATUS, value);
-      check_equal($sformatf("tile %0d STATUS", t), value[4:0], {1'b0, 2'd3, 1'b0, error_expected[t]});
+      if (REVISION_B) revb.prepare_read(t, readable);
+      if (readable) begin
+        reg_read(8'h10 + 4 * t + TILE_STATUS, value);
+        check_equal($sformatf("tile %0d STATUS", t), value[4:0], {1'b0, 2'd3, 1'b0, error_expected[t]});
+      end
       reg_read(8'h10 + 4 * t + TILE_EVICTS, value);
       checks_done++;
       if (pairs != 0 && (value == 0 || value > 2 * pairs))
@@ -1577,6 +1619,7 @@
     ring_reset_ns = 4.0 * ring_period_ns + 0.01;
     for (int p = 0; p < 4; p++) begin
       inject_lane[p] = -1;
+      inject_filler[p] = 0;
       for (int k = 0; k < 4; k++) extra_words[p][k] = 0;
     end
     note($sformatf("test %s seed %0d clk %0.3f ns ring_clk %0.1f ns phase %0.3f ns builder %0d ready %0d%%",
@@ -1607,7 +1650,11 @@
       "loader":   test_loader();
       "reset":    test_reset();
       "sweep":    test_sweep();
-      default:    fail($sformatf("unknown test %s", test_name));
+      default: begin
+        bit known;
+        revb.run(test_name, known);
+        if (!known) fail($sformatf("unknown test %s", test_name));
+      end
     endcase
 
     repeat (20) @(posedge clk);
diff -ruN a/tb/gb_revb_tests.sv b/tb/gb_revb_tests.sv
--- a/tb/gb_revb_tests.sv
+++ b/tb/gb_revb_tests.sv
@@ -0,0 +1,476 @@
+// Revision B tests
+
+module gb_revb_tests;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam logic [31:0] OVERFLOW = 32'h2;
+  localparam logic [31:0] ERROR    = 32'h1;
+
+  // Tile register address
+  function automatic logic [7:0] tile_register(int tile, int index);
+    return 8'h10 + 8'(4 * tile + index);
+  endfunction
+
+  // Valid junk for the cycles after a low pair_ready
+  // The junk never carries eop: the cluster's end-of-pass detection takes a
+  // valid beat with eop under a high pair_ready as the end of the pass, even
+  // when pair_ready was low a cycle earlier and no tile takes the beat.
+  function automatic logic [95:0] noise_beat(logic [95:0] junk);
+    logic [95:0] value = junk;
+    for (int k = 0; k < 4; k++) begin
+      value[24 * k + 23] = 1'b1;
+      value[24 * k + 21] = 1'b0;
+    end
+    return value;
+  endfunction
+
+  // Builder holds
+  // The builder stops ahead of each held beat until release_cycle, so that
+  // the beat crosses the pins in exactly that cycle.
+  bit     hold_on = 1'b0;
+  int     hold_beats[$];
+  int     release_index = -1;
+  longint release_cycle = 0;
+  longint crossed_cycle[int];
+
+  function automatic bit holding(int index);
+    if (!hold_on) return 1'b0;
+    foreach (hold_beats[n])
+      if (hold_beats[n] == index)
+        return !(index == release_index && gb_cluster_tb.cycle >= release_cycle - 1);
+    return 1'b0;
+  endfunction
+
+  // Watch the pins: beats in flight when pair_ready falls, and the beats after an end of pass
+  // The watch samples 100 ps after each rising edge, once the edge's updates
+  // have settled, so that it does not depend on the order in which a
+  // simulator runs the processes of the edge. pair_valid and the lane words
+  // still hold the beat of the edge, pair_ready already holds the value for
+  // the next edge, and the bench's index and cycle have moved on by one.
+  bit     ready_now = 1'b0;
+  bit     ready_before = 1'b0;
+  int     falls_in_flight = 0;
+  longint eop_seen = -1;
+  int     after_eop = 0;
+  int     eop_checked = 0;
+  bit     watch_eop = 1'b0;
+  bit     carried[4] = '{0, 0, 0, 0};
+
+  always @(posedge gb_cluster_tb.clk) begin
+    bit     taken;
+    bit     words;
+    int     index;
+    longint now;
+    #0.1;
+    now = gb_cluster_tb.cycle - 1;
+    taken = gb_cluster_tb.pair_valid && (gb_cluster_tb.REVISION_B ? ready_before : ready_now);
+    index = gb_cluster_tb.stream_idx - 1;
+    words = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      words |= gb_cluster_tb.pair_data[24 * k + 23];
+      if (taken && gb_cluster_tb.pair_data[24 * k + 23]) carried[k] = 1'b1;
+    end
+    if (taken && gb_cluster_tb.builder_on && index >= 0 && index < gb_cluster_tb.stream_data.size()) begin
+      crossed_cycle[index] = now;
+      if (words && !ready_now && !gb_cluster_tb.stream_fill[index]) falls_in_flight++;
+    end
+
+    // Two beats cross after an end of pass, then pair_ready must be low
+    if (watch_eop && eop_seen >= 0 && now - eop_seen <= 2) begin
+      if (taken && now > eop_seen) after_eop++;
+      if (now - eop_seen == 1) begin
+        eop_checked++;
+        gb_cluster_tb.checks_done++;
+        if (gb_cluster_tb.pair_ready)
+          gb_cluster_tb.fail("pair_ready still high two cycles after the end-of-pass beat");
+      end
+      if (now - eop_seen == 2) begin
+        gb_cluster_tb.checks_done++;
+        if (after_eop != 2)
+          gb_cluster_tb.fail($sformatf("%0d beats crossed after the end-of-pass beat, expected 2", after_eop));
+      end
+    end
+    if (watch_eop && taken && gb_cluster_tb.builder_on && index >= 0 && index < gb_cluster_tb.stream_data.size() &&
+        gb_cluster_tb.stream_eop[index]) begin
+      eop_seen = now;
+      after_eop = 0;
+    end
+    ready_before = ready_now;
+    ready_now = gb_cluster_tb.pair_ready;
+  end
+
+  // Overflow flag in the four-state simulator
+  // The adders' addend register has no reset, so four-state simulation gives
+  // the flag X from power-on until a pair has passed and a write of 1 has
+  // cleared it, and an X read over the ring trips the port checks. There the
+  // bench clears the flag of a tile that has carried pairs before its first
+  // read that expects 0, and does not read the STATUS of a tile that has
+  // carried none. A two-state simulator reads every STATUS as it is.
+  bit settled[4] = '{0, 0, 0, 0};
+  bit four_state = 1'b0;
+  logic unknown_probe;
+
+  initial begin
+    unknown_probe = 1'bx;
+    #0.1 four_state = (unknown_probe === 1'bx);
+  end
+
+  task automatic prepare_read(input int tile, output bit readable);
+    readable = 1'b1;
+    if (!four_state || settled[tile]) return;
+    if (carried[tile]) begin
+      gb_cluster_tb.note($sformatf("tile %0d: overflow flag cleared ahead of its first read (four-state)", tile));
+      write_status(tile, OVERFLOW);
+      settled[tile] = 1'b1;
+    end else begin
+      gb_cluster_tb.note($sformatf("tile %0d: STATUS not read, no pair has made its flag known (four-state)", tile));
+      readable = 1'b0;
+    end
+  endtask
+
+  // Tile STATUS under a mask
+  task automatic expect_status(int tile, logic [31:0] mask, logic [31:0] want, string what);
+    bit readable = 1'b1;
+    if (!(mask[1] && want[1])) prepare_read(tile, readable);
+    if (readable)
+      gb_cluster_tb.expect_reg(tile_register(tile, gb_cluster_tb.TILE_STATUS), mask, want,
+                               $sformatf("tile %0d STATUS %s", tile, what));
+  endtask
+
+  task automatic write_status(int tile, logic [31:0] value);
+    gb_cluster_tb.reg_write(tile_register(tile, gb_cluster_tb.TILE_STATUS), value);
+  endtask
+
+  // Evaluations since the last core reset, for EVAL_COUNT
+  int evaluations = 0;
+
+  task automatic evaluate(string name);
+    bit ok;
+    if (!gb_cluster_tb.load_case(name)) return;
+    gb_cluster_tb.run_eval(ok);
+    if (!gb_cluster_tb.result_done) gb_cluster_tb.fail($sformatf("evaluation of %s did not finish", name));
+    else evaluations++;
+  endtask
+
+  // Ready falling with a beat in flight
+  // The second atoms of each lane's groups lie in one bank, which takes one
+  // eviction in four cycles, so the buffers fill and pair_ready falls again
+  // and again. Every beat sent after a high pair_ready must be taken once,
+  // also when pair_ready has fallen in the cycle of the beat.
+  task automatic test_ready_fall();
+    bit          no_errors[4] = '{0, 0, 0, 0};
+    logic [31:0] stalls;
+    logic [31:0] total = 0;
+    falls_in_flight = 0;
+    evaluate("bank_stall");
+    if (!gb_cluster_tb.result_done) return;
+    gb_cluster_tb.check_eval_registers(evaluations);
+    gb_cluster_tb.check_tile_registers(no_errors);
+    for (int t = 0; t < 4; t++) begin
+      gb_cluster_tb.reg_read(tile_register(t, gb_cluster_tb.TILE_STALLS), stalls);
+      total += stalls;
+    end
+    gb_cluster_tb.note($sformatf("ready_fall: %0d beats with pairs crossed as pair_ready fell, lanes stalled %0d cycles",
+                                 falls_in_flight, total));
+    gb_cluster_tb.checks_done++;
+    if (falls_in_flight < 10)
+      gb_cluster_tb.fail($sformatf("pair_ready fell under a beat with pairs only %0d times, expected at least 10",
+                                   falls_in_flight));
+    gb_cluster_tb.checks_done++;
+    if (total == 0) gb_cluster_tb.fail("no lane stalled, so no pin register had to hold a beat");
+  endtask
+
+  // Two empty beats after each end of pass
+  // The second run puts a valid word into the first empty beat after pass 1
+  // (lane 1), the second after pass 2 (lane 2) and the second after pass 3
+  // (lane 0). Each must cross the pins, be dropped and set its tile's error.
+  task automatic test_barrier();
+    bit error_expected[4] = '{1, 1, 1, 0};
+    watch_eop = 1'b1;
+    eop_checked = 0;
+    evaluate("small");
+    if (!gb_cluster_tb.result_done) return;
+    gb_cluster_tb.note("barrier_b: repeat with valid words in the empty beats");
+    gb_cluster_tb.inject_lane = '{-1, 1, 2, 0};
+    gb_cluster_tb.inject_filler = '{0, 0, 1, 1};
+    evaluate("small");
+    gb_cluster_tb.inject_lane = '{-1, -1, -1, -1};
+    gb_cluster_tb.inject_filler = '{0, 0, 0, 0};
+    watch_eop = 1'b0;
+    if (!gb_cluster_tb.result_done) return;
+    gb_cluster_tb.checks_done++;
+    if (eop_checked != 6) gb_cluster_tb.fail($sformatf("%0d ends of pass checked, expected 6", eop_checked));
+    gb_cluster_tb.checks_done++;
+    if (gb_cluster_tb.injected[1] != 1 || gb_cluster_tb.injected[2] != 1 || gb_cluster_tb.injected[3] != 1) begin
+      gb_cluster_tb.fail($sformatf("injected words crossed the pins %0d, %0d and %0d times, expected once each",
+                                   gb_cluster_tb.injected[1], gb_cluster_tb.injected[2], gb_cluster_tb.injected[3]));
+      return;
+    end
+    gb_cluster_tb.check_eval_registers(evaluations);
+    gb_cluster_tb.check_tile_registers(error_expected);
+    for (int t = 0; t < 3; t++) write_status(t, ERROR);
+    for (int t = 0; t < 4; t++) expect_status(t, 32'h3, 32'h0, "after W1C of the error");
+  endtask
+
+  // Overflow in each adder
+  // Lane k of overflow_i overflows field k (fx, fy, fz, aux) of the first
+  // atom's entry at the last pair of one group, and lane k of overflow_j the
+  // same field through the second atom's adder, in the pair after a group
+  // whose first atom is that second atom. No other adder of the tile
+  // overflows, so each tile's flag shows one adder.
+  task automatic test_overflow(string name);
+    string side = (name == "overflow_i") ? "first" : "second";
+    string field[4] = '{"fx", "fy", "fz", "aux"};
+    for (int t = 0; t < 4; t++) expect_status(t, 32'h3, 32'h0, {"before ", name});
+    evaluate(name);
+    if (!gb_cluster_tb.result_done) return;
+    gb_cluster_tb.check_eval_registers(evaluations);
+    for (int t = 0; t < 4; t++) begin
+      logic [31:0] stalls;
+      expect_status(t, 32'h1f, {27'd0, 1'b0, 2'd3, 1'b1, 1'b0},
+                    $sformatf("after an overflow of %s through the %s atom's adder", field[t], side));
+      settled[t] = 1'b1;
+
+      // Check that no stall let an entry leave between the updates
+      gb_cluster_tb.reg_read(tile_register(t, gb_cluster_tb.TILE_STALLS), stalls);
+      gb_cluster_tb.checks_done++;
+      if (stalls != 0) gb_cluster_tb.fail($sformatf("tile %0d STALLS %0d in %s, expected 0", t, stalls, name));
+    end
+  endtask
+
+  // Clear by a write of 1 to bit 1 alone
+  task automatic test_clear();
+    test_overflow("overflow_i");
+    if (gb_cluster_tb.errors > 0) return;
+    gb_cluster_tb.note("overflow_clear: the flag stays through a fresh evaluation without overflow");
+    evaluate("small");
+    for (int t = 0; t < 4; t++) expect_status(t, 32'h3, OVERFLOW, "after an evaluation without overflow");
+    gb_cluster_tb.note("overflow_clear: writes that must leave the flag set, then W1C");
+    write_status(0, 32'h0);
+    write_status(1, ERROR);
+    write_status(2, 32'hffff_fffd);
+    write_status(3, 32'h0000_0100);
+    for (int t = 0; t < 4; t++) expect_status(t, 32'h3, OVERFLOW, "after writes with bit 1 clear");
+    for (int t = 0; t < 4; t++) begin
+      write_status(t, t == 0 ? OVERFLOW : 32'hffff_ffff);
+      expect_status(t, 32'h3, 32'h0, "after W1C of bit 1");
+    end
+  endtask
+
+  // Set and clear in one cycle
+  // Each group of lane 0 in pass 2 of overflow_once overflows fx once, at its
+  // second pair. The builder holds every group until a chosen cycle, and a
+  // register access to tile 0 starts at a ring edge with a fixed phase to clk,
+  // so that the access and the overflow keep one distance in cycles for one
+  // offset. A read returns the flag before the access's cycle, and a write of
+  // 1 clears it in that cycle, so for every offset exactly one of them must
+  // see the flag: the read if the overflow came before the access, the flag
+  // after the write if the overflow came in its cycle or later.
+  int     sweep_low  = -30;
+  int     sweep_high = 20;
+  int     episode = 0;
+
+  // Wait for a ring edge whose access will end at a fixed phase to clk, then start the access
+  task automatic episode_access(input int offset, input bit write, output bit seen, output bit ok);
+    logic [47:0] response;
+    bit          got;
+    longint      period_ps = longint'(gb_cluster_tb.period_ns * 1000.0);
+    longint      ring_ps = longint'(gb_cluster_tb.ring_period_ns * 1000.0);
+    longint      reference_ps;
+    longint      clk_edge;
+    longint      lead;
+    int          index = hold_beats[episode];
+    ok = 1'b0;
+    seen = 1'b0;
+    while (gb_cluster_tb.rst_n && gb_cluster_tb.stream_idx != index) @(posedge gb_cluster_tb.clk);
+
+    // Let the previous access's handshake settle, so that the request is not held back
+    repeat (20) @(posedge gb_cluster_tb.ring_clk);
+    forever begin
+      @(posedge gb_cluster_tb.ring_clk);
+      reference_ps = longint'($realtime * 1000.0) + 7 * ring_ps;
+      clk_edge = (reference_ps - 500) / period_ps + 1;
+      lead = 500 + clk_edge * period_ps - reference_ps;
+      if (lead * 100 >= 78 * period_ps && lead * 100 <= 89 * period_ps &&
+          clk_edge + offset - 1 > gb_cluster_tb.cycle + 2)
+        break;
+    end
+    release_index = index;
+    release_cycle = clk_edge + offset;
+    gb_cluster_tb.ring_access(write ? gb_cluster_tb.PKT_WRITE : gb_cluster_tb.PKT_READ, 6'd0,
+                              tile_register(0, gb_cluster_tb.TILE_STATUS), write ? OVERFLOW : 32'h0, 200,
+                              response, got);
+    while (gb_cluster_tb.stream_idx <= index + 2) @(posedge gb_cluster_tb.clk);
+    repeat (60) @(posedge gb_cluster_tb.clk);
+    gb_cluster_tb.checks_done++;
+    if (!got || response[7:0] != {gb_cluster_tb.PKT_DONE, 6'd0}) begin
+      gb_cluster_tb.fail($sformatf("set_clear offset %0d: access answered %012h (got %b)", offset, response, got));
+      return;
+    end
+    if (!crossed_cycle.exists(index) || crossed_cycle[index] != release_cycle) begin
+      gb_cluster_tb.fail($sformatf("set_clear offset %0d: group crossed in cycle %0d, not %0d", offset,
+                                   crossed_cycle.exists(index) ? crossed_cycle[index] : -1, release_cycle));
+      return;
+    end
+    if (write) begin
+      logic [31:0] value;
+      gb_cluster_tb.reg_read(tile_register(0, gb_cluster_tb.TILE_STATUS), value);
+      seen = value[1];
+    end else begin
+      seen = response[17];
+    end
+    write_status(0, OVERFLOW);
+    episode++;
+    ok = 1'b1;
+  endtask
+
+  task automatic sweep_flag();
+    bit seen;
+    bit ok;
+    bit read_seen[int];
+    bit write_seen[int];
+    int low = sweep_low;
+    int high = sweep_high;
+    int middle;
+    int boundary;
+
+    // Clear the flag once pass 1 has made the adders' inputs known
+    while (gb_cluster_tb.rst_n && gb_cluster_tb.stream_idx != hold_beats[0]) @(posedge gb_cluster_tb.clk);
+    write_status(0, OVERFLOW);
+    settled[0] = 1'b1;
+
+    // Find the first offset at which a read no longer sees the overflow
+    episode_access(low, 1'b0, seen, ok);
+    if (!ok) return;
+    read_seen[low] = seen;
+    episode_access(high, 1'b0, seen, ok);
+    if (!ok) return;
+    read_seen[high] = seen;
+    gb_cluster_tb.checks_done++;
+    if (!read_seen[low] || read_seen[high]) begin
+      gb_cluster_tb.fail($sformatf("set_clear: reads at offsets %0d and %0d saw the flag %b and %b, the sweep does not span the overflow",
+                                   low, high, read_seen[low], read_seen[high]));
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      episode_access(middle, 1'b0, seen, ok);
+      if (!ok) return;
+      read_seen[middle] = seen;
+      if (seen) low = middle;
+      else high = middle;
+    end
+    boundary = high;
+    gb_cluster_tb.note($sformatf("set_clear: a read at offset %0d is the first that misses the overflow", boundary));
+
+    // Write at the boundary and beside it
+    for (int offset = boundary - 1; offset <= boundary + 1; offset++) begin
+      episode_access(offset, 1'b1, seen, ok);
+      if (!ok) return;
+      write_seen[offset] = seen;
+      if (!read_seen.exists(offset)) begin
+        episode_access(offset, 1'b0, seen, ok);
+        if (!ok) return;
+        read_seen[offset] = seen;
+      end
+      gb_cluster_tb.note($sformatf("set_clear: offset %0d, read sees %b, flag after the write %b", offset,
+                                   read_seen[offset], write_seen[offset]));
+      gb_cluster_tb.checks_done++;
+      if (read_seen[offset] == write_seen[offset])
+        gb_cluster_tb.fail($sformatf("set_clear offset %0d: the read saw the flag %b and the flag after a write of 1 in the same cycle was %b",
+                                     offset, read_seen[offset], write_seen[offset]));
+    end
+  endtask
+
+  task automatic test_set_clear();
+    bit ok;
+    if (!gb_cluster_tb.load_case("overflow_once")) return;
+    hold_on = 1'b1;
+    episode = 0;
+    crossed_cycle.delete();
+    release_index = -1;
+    fork
+      gb_cluster_tb.run_eval(ok);
+      begin
+        // Hold every group of lane 0 in pass 2, once the builder has its stream
+        repeat (3) @(posedge gb_cluster_tb.clk);
+        hold_beats.delete();
+        for (int n = 0; n < gb_cluster_tb.stream_data.size(); n++)
+          if (gb_cluster_tb.stream_pass[n] == 2 && gb_cluster_tb.stream_data[n][22] && gb_cluster_tb.stream_data[n][23])
+            hold_beats.push_back(n);
+        sweep_flag();
+        hold_on = 1'b0;
+      end
+    join
+    hold_on = 1'b0;
+    if (!gb_cluster_tb.result_done) return;
+    evaluations++;
+    write_status(0, OVERFLOW);
+    expect_status(0, 32'h3, 32'h0, "after the last W1C");
+  endtask
+
+  // Core reset in mid-traffic
+  // The flags are set first. rst_n falls in the cycle after the builder saw
+  // pair_ready high, with its beat on the way, and the builder keeps valid
+  // junk on the pins through the reset. Nothing of it may be taken.
+  task automatic test_reset_traffic();
+    bit ok;
+    bit no_errors[4] = '{0, 0, 0, 0};
+    test_overflow("overflow_i");
+    if (!gb_cluster_tb.load_case("small")) return;
+    gb_cluster_tb.note("reset_traffic: rst_n with a beat in flight in pass 2");
+    fork
+      gb_cluster_tb.run_eval(ok);
+      begin
+        // Find an edge at which pair_ready was high, from the watch's settled sample
+        gb_cluster_tb.wait_for_pass(2, gb_cluster_tb.rnd_range(20, 60));
+        do begin
+          @(posedge gb_cluster_tb.clk);
+          #0.2;
+        end while (!(ready_before && gb_cluster_tb.builder_on &&
+                     gb_cluster_tb.stream_idx < gb_cluster_tb.stream_data.size()));
+        #(gb_cluster_tb.rnd_range(0, 650) * gb_cluster_tb.period_ns / 1000.0);
+        gb_cluster_tb.core_reset_pulse();
+      end
+    join
+    gb_cluster_tb.recover_after_core_reset("rst_n in mid-traffic");
+    evaluations = 1;
+    gb_cluster_tb.check_eval_registers(1);
+    gb_cluster_tb.check_tile_registers(no_errors);
+  endtask
+
+  // Test selection
+  task automatic run(input string name, output bit known);
+    known = 1'b1;
+    if (!gb_cluster_tb.REVISION_B &&
+        name inside {"ready_fall", "barrier_b", "overflow_i", "overflow_j", "overflow_clear", "set_clear",
+                     "reset_traffic", "revb"}) begin
+      gb_cluster_tb.fail($sformatf("test %s needs the bench built for revision B", name));
+      return;
+    end
+    case (name)
+      "ready_fall":     test_ready_fall();
+      "barrier_b":      test_barrier();
+      "overflow_i":     test_overflow("overflow_i");
+      "overflow_j":     test_overflow("overflow_j");
+      "overflow_clear": test_clear();
+      "set_clear":      test_set_clear();
+      "reset_traffic":  test_reset_traffic();
+      "revb": begin
+        test_ready_fall();
+        test_barrier();
+        test_overflow("overflow_i");
+        for (int t = 0; t < 4; t++) write_status(t, OVERFLOW);
+        test_overflow("overflow_j");
+        for (int t = 0; t < 4; t++) write_status(t, OVERFLOW);
+        test_set_clear();
+        test_clear();
+        test_reset_traffic();
+      end
+      default: known = 1'b0;
+    endcase
+  endtask
+
+endmodule
