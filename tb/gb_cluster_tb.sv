// Solvation cluster testbench

module gb_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE     = 32'h4742_0001;
  localparam logic [7:0]  REG_ID       = 8'h00;
  localparam logic [7:0]  REG_STATUS   = 8'h01;
  localparam logic [7:0]  REG_CYCLES   = 8'h02;
  localparam logic [7:0]  REG_COUNT    = 8'h03;
  localparam int          TILE_STATUS  = 0;
  localparam int          TILE_PAIRS   = 1;
  localparam int          TILE_STALLS  = 2;
  localparam int          TILE_EVICTS  = 3;
  localparam logic [1:0]  PKT_READ     = 2'd0;
  localparam logic [1:0]  PKT_WRITE    = 2'd1;
  localparam logic [1:0]  PKT_DONE     = 2'd2;
  localparam logic [1:0]  PKT_ERROR    = 2'd3;
  localparam logic [7:0]  RING_JUNK    = {PKT_DONE, 6'd7};
  localparam int          IDLE_LIMIT   = 2;
  localparam int          DRAIN_OFFSET = -15;
  localparam int          BENCH_CYCLES = 31405;
  localparam int          BENCH_CYCLES_BUILDER = 32047;

  // Run options
  string   test_name;
  string   case_root;
  int      seed;
  real     period_ns;
  real     ring_period_ns;
  real     phase_ns;
  int      builder_mode;
  int      ready_pct;
  int      atom_gap_pct;
  int      junk_words;
  int      sweep_step;
  int      sweep_full_every;
  string   sweep_kind;
  real     watchdog_us;
  string   workload_case;
  int      drain_offset;
  int      ready_slot;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pair_valid = 1'b0;
  logic         pair_ready;
  logic [95:0]  pair_data = '0;
  logic         atom_in_tvalid = 1'b0;
  logic         atom_in_tready;
  logic [127:0] atom_in_tdata = '0;
  logic         atom_in_tlast = 1'b0;
  logic         result_out_tvalid;
  logic         result_out_tready = 1'b0;
  logic [127:0] result_out_tdata;
  logic         result_out_tlast;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  // Pin values for the next falling edge
  logic         pair_valid_next = 1'b0;
  logic [95:0]  pair_data_next = '0;
  logic         atom_valid_next = 1'b0;
  logic [127:0] atom_data_next = '0;
  logic         atom_last_next = 1'b0;
  logic         result_ready_next = 1'b0;
  logic         ring_valid_next = 1'b0;
  logic [7:0]   ring_data_next = '0;

  // Drive the inputs on the falling edge of their clock
  // Processes that wake on a rising edge only set the *_next values. Pins that
  // changed in the same time step as the edge could reach the design one edge
  // early under the simulator's timing mode.
  always @(negedge clk) begin
    pair_valid        = pair_valid_next;
    pair_data         = pair_data_next;
    atom_in_tvalid    = atom_valid_next;
    atom_in_tdata     = atom_data_next;
    atom_in_tlast     = atom_last_next;
    result_out_tready = result_ready_next;
  end

  always @(negedge ring_clk) begin
    ring_in_valid = ring_valid_next;
    ring_in_data  = ring_data_next;
  end

  gb_cluster dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .atom_in_tvalid    (atom_in_tvalid),
    .atom_in_tready    (atom_in_tready),
    .atom_in_tdata     (atom_in_tdata),
    .atom_in_tlast     (atom_in_tlast),
    .result_out_tvalid (result_out_tvalid),
    .result_out_tready (result_out_tready),
    .result_out_tdata  (result_out_tdata),
    .result_out_tlast  (result_out_tlast),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  gb_port_checks checks (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .pair_ready        (pair_ready),
    .atom_in_tready    (atom_in_tready),
    .result_out_tvalid (result_out_tvalid),
    .result_out_tready (result_out_tready),
    .result_out_tdata  (result_out_tdata),
    .result_out_tlast  (result_out_tlast),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // Reporting
  int errors = 0;
  int checks_done = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void check_equal(string what, logic [127:0] seen, logic [127:0] wanted);
    checks_done++;
    if (seen !== wanted)
      fail($sformatf("%s: expected %0h, seen %0h", what, wanted, seen));
  endfunction

  // Bench random numbers, independent of the simulator's own generator
  // Each clocked process draws from its own state, so the order in which a
  // simulator runs the processes of one edge never changes the stimulus.
  int unsigned rng_state;
  int unsigned builder_rng;
  int unsigned ready_rng;
  int unsigned atom_rng;

  function automatic int unsigned rnd_from(inout int unsigned state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state ^ (state >> 15);
  endfunction

  function automatic int unsigned rnd();
    return rnd_from(rng_state);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // Case data
  logic [131:0] hex_lines[$];
  logic [131:0] atom_lines[$];
  logic [131:0] atom_frame[$];
  logic [95:0]  pair_lines[$];
  logic [127:0] expected[$];
  logic [31:0]  meta[10];
  string        case_name;
  int           atom_header_line;
  int           atom_count;
  int           lane_pairs_meta[4];

  function automatic bit is_hex_text(string text);
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit read_hex(string path, int digits);
    int    fd;
    int    number = 0;
    string line;
    logic [131:0] value;
    hex_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, fd) != 0) begin
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" ||
                                line.getc(line.len() - 1) == "\r" ||
                                line.getc(line.len() - 1) == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() != digits || !is_hex_text(line)) begin
        fail($sformatf("%s line %0d: expected %0d hex digits, read '%s'", path, number, digits, line));
        $fclose(fd);
        return 0;
      end
      void'($sscanf(line, "%h", value));
      hex_lines.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  // Load a case and check its files against each other
  function automatic bit load_case(string name);
    string dir = {case_root, "/", name};
    int    pass_start;
    int    frame_start;
    int    frames;
    case_name = name;
    atom_lines.delete();
    pair_lines.delete();
    expected.delete();

    if (!read_hex({dir, "/meta.hex"}, 8)) return 0;
    if (hex_lines.size() != 10) begin
      fail($sformatf("%s/meta.hex has %0d lines, not 10", dir, hex_lines.size()));
      return 0;
    end
    foreach (meta[i]) meta[i] = hex_lines[i][31:0];
    atom_count = int'(meta[5]);
    for (int k = 0; k < 4; k++) lane_pairs_meta[k] = int'(meta[6 + k]);

    if (!read_hex({dir, "/atom_in.hex"}, 33)) return 0;
    foreach (hex_lines[i]) atom_lines.push_back(hex_lines[i]);
    if (!read_hex({dir, "/pairs.hex"}, 24)) return 0;
    foreach (hex_lines[i]) pair_lines.push_back(hex_lines[i][95:0]);
    if (!read_hex({dir, "/expected.hex"}, 32)) return 0;
    foreach (hex_lines[i]) expected.push_back(hex_lines[i][127:0]);

    if (atom_lines.size() != int'(meta[0]) ||
        pair_lines.size() != int'(meta[1] + meta[2] + meta[3]) ||
        expected.size() != int'(meta[4]) || expected.size() != atom_count + 1 ||
        atom_count < 1 || atom_count > 1024) begin
      fail($sformatf("%s: line counts %0d/%0d/%0d disagree with meta %0h %0h %0h %0h %0h count %0d",
                     name, atom_lines.size(), pair_lines.size(), expected.size(),
                     meta[0], meta[1], meta[2], meta[3], meta[4], atom_count));
      return 0;
    end

    // Walk the frames: three tables, then the atoms
    frame_start = 0;
    frames = 0;
    atom_header_line = -1;
    for (int i = 0; i < atom_lines.size(); i++) begin
      if (atom_lines[i][131:129] != 3'b000) begin
        fail($sformatf("%s atom_in line %0d: top bits set", name, i + 1));
        return 0;
      end
      if (atom_lines[i][128]) begin
        logic [3:0] kind = atom_lines[frame_start][127:124];
        int         body = i - frame_start;
        if (kind == 4'd1) begin
          atom_header_line = frame_start;
          if (int'(atom_lines[frame_start][10:0]) != atom_count || body != atom_count) begin
            fail($sformatf("%s: atom frame of %0d beats for count %0d", name, body, atom_count));
            return 0;
          end
        end else if (kind < 4'd2 || kind > 4'd4 || body != 256) begin
          fail($sformatf("%s: bad table frame at line %0d", name, frame_start + 1));
          return 0;
        end
        frames++;
        frame_start = i + 1;
      end
    end
    if (frames != 4 || frame_start != atom_lines.size() ||
        atom_header_line != int'(meta[0]) - atom_count - 1) begin
      fail($sformatf("%s: atom_in.hex is not three table frames and one atom frame", name));
      return 0;
    end
    atom_frame.delete();
    for (int i = atom_header_line; i < atom_lines.size(); i++) atom_frame.push_back(atom_lines[i]);

    // Check each pass: eop only on its last beat, per-lane counts, regions
    pass_start = 0;
    for (int p = 1; p <= 3; p++) begin
      int beats = int'(meta[p]);
      int count[4] = '{0, 0, 0, 0};
      if (beats < 1) begin
        fail($sformatf("%s: pass %0d has no beats", name, p));
        return 0;
      end
      for (int b = pass_start; b < pass_start + beats; b++) begin
        for (int k = 0; k < 4; k++) begin
          logic [23:0] word = pair_lines[b][24 * k +: 24];
          bit          last = (b == pass_start + beats - 1);
          if (word[21] != last) begin
            fail($sformatf("%s pairs line %0d lane %0d: eop flag misplaced", name, b + 1, k));
            return 0;
          end
          if (word[23]) begin
            count[k]++;
            if (256 * k + int'(word[20:13]) >= atom_count || 256 * k + int'(word[12:5]) >= atom_count) begin
              fail($sformatf("%s pairs line %0d lane %0d: atom outside the lane's region or count",
                             name, b + 1, k));
              return 0;
            end
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (count[k] != lane_pairs_meta[k]) begin
          fail($sformatf("%s: pass %0d lane %0d has %0d pairs, meta says %0d",
                         name, p, k, count[k], lane_pairs_meta[k]));
          return 0;
        end
      end
      pass_start += beats;
    end
    note($sformatf("case %s: %0d atoms, %0d pair beats, pairs per lane %0d %0d %0d %0d",
                   name, atom_count, pair_lines.size(), lane_pairs_meta[0], lane_pairs_meta[1],
                   lane_pairs_meta[2], lane_pairs_meta[3]));
    return 1;
  endfunction

  // Pair list builder
  logic [95:0] stream_data[$];
  int          stream_pass[$];
  bit          stream_eop[$];
  bit          stream_first[$];
  bit          stream_fill[$];
  int          stream_idx = 0;
  bit          builder_on = 1'b0;
  int          builder_gap_pct = 0;
  longint      cycle = 0;
  int          lane_count[4][4];
  longint      lane_first[4][4];
  longint      lane_last[4][4];
  longint      eop_cycle[4];
  int          inject_lane[4];
  int          extra_words[4][4];
  int          injected[4];
  longint      last_cycles[4][$];
  logic [23:0] last_words[4][$];

  // Build the stream with the one empty beat after each end of pass
  task automatic builder_load();
    int b = 0;
    stream_data.delete();
    stream_pass.delete();
    stream_eop.delete();
    stream_first.delete();
    stream_fill.delete();
    for (int p = 1; p <= 3; p++) begin
      for (int i = 0; i < int'(meta[p]); i++) begin
        stream_data.push_back(pair_lines[b]);
        stream_pass.push_back(p);
        stream_eop.push_back(i == int'(meta[p]) - 1);
        stream_first.push_back(i == 0);
        stream_fill.push_back(1'b0);
        b++;
      end
      stream_data.push_back('0);
      stream_pass.push_back(p);
      stream_eop.push_back(1'b0);
      stream_first.push_back(1'b0);
      stream_fill.push_back(1'b1);
    end
    for (int k = 0; k < 4; k++) begin
      last_cycles[k].delete();
      last_words[k].delete();
    end
    for (int p = 0; p < 4; p++) begin
      eop_cycle[p] = -1;
      injected[p] = 0;
      for (int k = 0; k < 4; k++) begin
        lane_count[p][k] = 0;
        lane_first[p][k] = -1;
        lane_last[p][k] = -1;
      end
    end
    stream_idx = 0;
  endtask

  function automatic logic [95:0] junk_beat();
    logic [95:0] value;
    for (int w = 0; w < 3; w++) value[32 * w +: 32] = rnd_from(builder_rng);
    if (junk_words == 0) value = '0;
    return value;
  endfunction

  // Present the filler beat with a bad word when a pass asks for one
  function automatic logic [95:0] beat_at(int index);
    logic [95:0] value = stream_data[index];
    int          p = stream_pass[index];
    if (stream_fill[index] && inject_lane[p] >= 0)
      value[24 * inject_lane[p] +: 24] = {1'b1, 1'b0, 1'b0, 8'd1, 8'd0, 5'd16};
    return value;
  endfunction

  // Empty slots served by a low pair_ready
  // With slot_skip set, a cycle without a transfer because pair_ready was
  // low serves as the empty slot after a new-i word, and the builder skips
  // that slot's empty beat. Revision B takes a beat on the pair_ready of the
  // cycle before, so there the ready sampled with the new-i word decides.
`ifdef GB_REVB
  localparam bit SLOT_READY_BEFORE = 1'b1;
`else
  localparam bit SLOT_READY_BEFORE = 1'b0;
`endif
  localparam int SLOT_FLOOR = 20;
  bit slot_skip = 1'b0;
  bit slot_open = 1'b0;
  bit slot_ready = 1'b0;
  int slots_served = 0;

  function automatic bit has_new_i(logic [95:0] beat);
    for (int k = 0; k < 4; k++)
      if (beat[24 * k + 23] && beat[24 * k + 22]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit empty_slot(int index);
    if (stream_fill[index] || stream_eop[index]) return 1'b0;
    for (int k = 0; k < 4; k++)
      if (stream_data[index][24 * k + 23]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int  next_idx;
    int  p;
    int  gap;
    bit  show;
    int unsigned draw;
    logic [95:0] junk;
    cycle <= cycle + 1;
    next_idx = stream_idx;

    // Record a transfer
    if (pair_valid && pair_ready) begin
      if (stream_idx >= stream_data.size()) begin
        fail("pair beat transferred with no beat presented");
      end else begin
        p = stream_pass[stream_idx];
        if (stream_first[stream_idx] && p > 1) begin
          gap = (p == 2) ? atom_count : 256;
          if (eop_cycle[p - 1] < 0 || cycle - eop_cycle[p - 1] < gap)
            fail($sformatf("pass %0d began %0d cycles after pass %0d ended, before its barrier (%0d)",
                           p, cycle - eop_cycle[p - 1], p - 1, gap));
        end
        if (stream_fill[stream_idx] && inject_lane[p] >= 0 && pair_data[24 * inject_lane[p] + 23])
          injected[p]++;
        for (int k = 0; k < 4; k++) begin
          if (pair_data[24 * k + 23] && !stream_fill[stream_idx]) begin
            lane_count[p][k]++;
            if (lane_first[p][k] < 0) lane_first[p][k] = cycle;
            lane_last[p][k] = cycle;
            if (p == 3) begin
              last_cycles[k].push_back(cycle);
              last_words[k].push_back(pair_data[24 * k +: 24]);
            end
          end
        end
        if (stream_eop[stream_idx]) eop_cycle[p] = cycle;
      end
      next_idx = stream_idx + 1;
    end

    // Skip the empty beat of a slot that a low pair_ready has served
    if (slot_skip) begin
      if (next_idx != stream_idx) begin
        slot_open <= has_new_i(pair_data);
        slot_ready <= pair_ready;
      end else begin
        slot_open <= 1'b0;
        if (slot_open && !(SLOT_READY_BEFORE ? slot_ready : pair_ready) &&
            next_idx < stream_data.size() && empty_slot(next_idx)) begin
          next_idx++;
          slots_served++;
        end
      end
    end
    stream_idx <= next_idx;

    // Present the next beat
    // Draw every cycle, whatever the conditions, to keep the stream of numbers fixed
    draw = rnd_from(builder_rng);
    junk = junk_beat();
    if (builder_mode == 0) begin
      show = builder_on && next_idx < stream_data.size();
    end else if (pair_valid && !pair_ready) begin
      show = builder_on;
    end else begin
      show = builder_on && next_idx < stream_data.size() && pair_ready &&
             (draw % 100 >= builder_gap_pct);
    end

    // Replace an injected filler that missed its cycle, so it cannot reach the next pass
    if (show && pair_valid && !pair_ready && next_idx == stream_idx && stream_fill[next_idx])
      pair_data_next <= stream_data[next_idx];
    else
      pair_data_next <= show ? beat_at(next_idx) : junk;
    pair_valid_next <= show;
  end

  // Result stream
  bit     result_on = 1'b0;
  int     result_idx = 0;
  bit     result_done = 1'b0;
  longint result_last_cycle = 0;
  longint eval_start_cycle = 0;
  bit     atoms_sent = 1'b0;
  bit     ready_low_until_pass = 1'b0;
  bit     tready_watch = 1'b0;
  int     tready_edges = 0;
  string  tready_what = "power-on";

  // Wrong result beats, and how many of them are reported one by one
  int     results_wrong = 0;
  int     results_shown = 1 << 30;

  always @(posedge clk) begin
    bit last;
    bit wrong;
    int unsigned draw;
    if (result_out_tvalid && result_out_tready) begin
      if (!result_on || result_idx >= expected.size()) begin
        fail($sformatf("unexpected result beat %0d: %032h", result_idx, result_out_tdata));
      end else begin
        last = (result_idx == expected.size() - 1);
        checks_done++;
        wrong = result_out_tdata !== expected[result_idx] || result_out_tlast !== last;
        if (wrong) results_wrong++;
        if (wrong && results_wrong <= results_shown) begin
          if (last)
            fail($sformatf("energy beat %0d: expected %032h tlast 1, seen %032h tlast %b",
                           result_idx, expected[result_idx], result_out_tdata, result_out_tlast));
          else
            fail($sformatf("result beat %0d (atom %0d): expected fx %08h fy %08h fz %08h aux %08h tlast 0, seen fx %08h fy %08h fz %08h aux %08h tlast %b",
                           result_idx, result_idx,
                           expected[result_idx][31:0], expected[result_idx][63:32],
                           expected[result_idx][95:64], expected[result_idx][127:96],
                           result_out_tdata[31:0], result_out_tdata[63:32],
                           result_out_tdata[95:64], result_out_tdata[127:96], result_out_tlast));
        end
        if (last) begin
          result_done <= 1'b1;
          result_last_cycle <= cycle;
        end
      end
      result_idx <= result_idx + 1;
    end

    // Allow no beat after the energy beat
    if (result_done && result_out_tvalid)
      fail("result_out_tvalid after the energy beat");

    // Require atom_in_tready to rise right after the second edge after rst_n
    // The value seen at edge n was set at edge n - 1, so the rise must be
    // seen first at edge 3.
    if (tready_watch) begin
      tready_edges++;
      if (atom_in_tready) begin
        tready_watch = 1'b0;
        checks_done++;
        if (tready_edges != 3)
          fail($sformatf("atom_in_tready rose after clk edge %0d after rst_n, not edge 2, %s",
                         tready_edges - 1, tready_what));
      end else if (tready_edges > 40) begin
        tready_watch = 1'b0;
        fail($sformatf("atom_in_tready still low 40 cycles after rst_n, %s", tready_what));
      end
    end

    // Hold the atom stream closed through the evaluation
    if (atoms_sent && !result_done && rst_n && atom_in_tready)
      fail("atom_in_tready high between the last atom beat and the last result beat");
    if (ready_low_until_pass && pair_ready)
      fail("pair_ready high after a core reset before a pass opened");

    draw = rnd_from(ready_rng);
    result_ready_next <= (ready_pct >= 100) || (draw % 100 < ready_pct);
  end

  // Atom stream
  bit           atom_abort = 1'b0;
  bit           header_sent = 1'b0;
  logic [131:0] atom_queue[$];
  int           atom_next = 0;
  int           atom_header = -1;
  bit           atom_eval = 1'b0;
  bit           atom_failed = 1'b0;

  // Handshake in a clocked block, so that ready is sampled before the edge updates it
  always @(posedge clk) begin
    bit show;
    int unsigned draw = rnd_from(atom_rng);
    if (atom_in_tvalid && atom_in_tready && atom_next < atom_queue.size()) begin
      if (atom_next == atom_header) begin
        eval_start_cycle <= cycle;
        header_sent <= 1'b1;
      end
      if (atom_eval && atom_next == atom_queue.size() - 1) begin
        atoms_sent <= 1'b1;
        ready_low_until_pass <= 1'b0;
      end
      atom_next++;
    end
    if (!rst_n || atom_abort) begin
      if (atom_next < atom_queue.size()) atom_failed = 1'b1;
      atom_next = atom_queue.size();
    end
    if (atom_in_tvalid && !atom_in_tready && atom_next < atom_queue.size())
      show = 1'b1;
    else
      show = atom_next < atom_queue.size() && !(atom_gap_pct > 0 && draw % 100 < atom_gap_pct);
    atom_valid_next <= show;
    atom_data_next  <= show ? atom_queue[atom_next][127:0] : '0;
    atom_last_next  <= show ? atom_queue[atom_next][128] : 1'b0;
  end

  task automatic send_beats(input logic [131:0] beats[$], input int header_line, input bit eval,
                            output bit ok);
    @(negedge clk);
    atom_queue = beats;
    atom_header = header_line;
    atom_eval = eval;
    atom_failed = 1'b0;
    atom_next = 0;
    wait (atom_next >= atom_queue.size());
    @(negedge clk);
    ok = !atom_failed;
  endtask

  // Ring monitor and master
  longint       ring_cycle = 0;
  logic [47:0]  rx_packets[$];
  longint       rx_stamps[$];
  longint       tx_stamps[$];
  logic [47:0]  rx_assembly;
  int           rx_count = 0;
  longint       rx_first_stamp;
  bit           ring_abort = 1'b0;
  int           ring_resets = 0;
  realtime      tx_last_time;
  bit           tx_done = 1'b0;
  realtime      rx_first_time;
  event         tx_started;

  bit ring_trace = 1'b0;
  int ring_gap = 0;

  always @(posedge ring_clk) begin
    if (ring_trace && (ring_in_valid || ring_out_valid))
      note($sformatf("ring cycle %0d: in %b %02h out %b %02h", ring_cycle, ring_in_valid, ring_in_data,
                     ring_out_valid, ring_out_data));
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid && ring_rst_n) tx_stamps.push_back(ring_cycle);
    if (!ring_rst_n) begin
      rx_count = 0;
    end else if (ring_out_valid) begin
      if (rx_count == 0) rx_first_time = $realtime;
      rx_assembly[8 * rx_count +: 8] = ring_out_data;
      rx_stamps.push_back(ring_cycle);
      rx_count++;
      if (rx_count == 6) begin
        rx_packets.push_back(rx_assembly);
        rx_count = 0;
      end
    end
  end

  // Stop a packet at a ring reset, even one that has already ended
  task automatic ring_send(input logic [47:0] packet, input int gap_pct);
    int resets = ring_resets;
    tx_done = 1'b0;
    tx_stamps.delete();
    repeat (ring_gap) @(posedge ring_clk);
    @(posedge ring_clk);
    -> tx_started;
    for (int b = 0; b < 6; b++) begin
      while (rnd() % 100 < gap_pct) begin
        ring_valid_next = 1'b0;
        @(posedge ring_clk);
      end
      if (ring_abort || ring_resets != resets) return;
      ring_valid_next = 1'b1;
      ring_data_next = packet[8 * b +: 8];
      @(posedge ring_clk);
    end
    if (ring_abort || ring_resets != resets) return;
    ring_valid_next = 1'b0;
    ring_data_next = 8'(rnd());
    tx_last_time = $realtime;
    tx_done = 1'b1;
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [5:0] hop, input logic [7:0] address,
                             input logic [31:0] data, input int wait_cycles,
                             output logic [47:0] response, output bit got);
    int resets = ring_resets;
    rx_packets.delete();
    rx_stamps.delete();
    got = 1'b0;
    response = '0;
    ring_send({data, address, kind, hop}, 0);
    for (int i = 0; i < wait_cycles && rx_packets.size() == 0 && ring_resets == resets; i++)
      @(posedge ring_clk);
    if (rx_packets.size() > 0 && ring_resets == resets) begin
      response = rx_packets.pop_front();
      got = 1'b1;
    end
  endtask

  // Check a done response and return its data
  task automatic reg_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit ok);
    logic [47:0] response;
    bit          got;
    ring_access(kind, 6'd0, address, data, 200, response, got);
    value = response[47:16];
    ok = 1'b0;
    checks_done++;
    if (!got)
      fail($sformatf("ring %s of register %02h: no response", kind == PKT_READ ? "read" : "write", address));
    else if (response[7:6] != PKT_DONE || response[5:0] != 6'd0 || response[15:8] != address)
      fail($sformatf("ring access of register %02h: expected a done response with hop 0, seen header %02h address %02h",
                     address, response[7:0], response[15:8]));
    else if (kind == PKT_WRITE && value != data)
      fail($sformatf("ring write of register %02h: response data %08h, written %08h", address, value, data));
    else
      ok = 1'b1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit ok;
    reg_access(PKT_READ, address, '0, value, ok);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          ok;
    reg_access(PKT_WRITE, address, data, value, ok);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    check_equal($sformatf("%s (register %02h)", what, address), value & mask, want);
  endtask

  // Resets
  real core_reset_ns;
  real ring_reset_ns;

  // Keep reset edges 3 ps clear of both rising edges
  // A reset edge in the time step of a clock edge would be a race between the
  // synchronizers and the bench's own count of edges.
  function automatic bit near_rising_edge();
    real clk_since  = $realtime - clk_rise_time;
    real ring_since = $realtime - ring_rise_time;
    return clk_since < 0.003 || period_ns - clk_since < 0.003 ||
           ring_since < 0.003 || ring_period_ns - ring_since < 0.003;
  endfunction

  task automatic clear_of_edges();
    while (near_rising_edge()) #0.003;
  endtask

  task automatic assert_core_reset();
    clear_of_edges();
    rst_n = 1'b0;
    tready_watch = 1'b0;
    builder_on = 1'b0;
    atom_abort = 1'b1;
    result_on = 1'b0;
    atoms_sent = 1'b0;
    #0.001;
    checks_done++;
    if (pair_ready !== 1'b0 || atom_in_tready !== 1'b0 || result_out_tvalid !== 1'b0)
      fail($sformatf("at rst_n assertion: pair_ready %b atom_in_tready %b result_out_tvalid %b, expected all 0",
                     pair_ready, atom_in_tready, result_out_tvalid));
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    rst_n = 1'b1;
    tready_watch = 1'b1;
    tready_edges = 0;
    atom_abort = 1'b0;
    ready_low_until_pass = 1'b1;
  endtask

  task automatic assert_ring_reset();
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_abort = 1'b1;
    ring_resets++;
    ring_valid_next = 1'b0;
    #0.001;
    checks_done++;
    if (ring_out_valid !== 1'b0)
      fail($sformatf("at ring_rst_n assertion: ring_out_valid %b, expected 0", ring_out_valid));
  endtask

  task automatic release_ring_reset();
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_abort = 1'b0;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(core_reset_ns);
    release_core_reset();
  endtask

  task automatic ring_reset_pulse();
    assert_ring_reset();
    #(ring_reset_ns);
    release_ring_reset();
  endtask

  // Send a junk byte up to the second ring_clk edge after the release, then an ID read
  // The node must drop the junk and take the read from the third edge. A node
  // that took the junk would forward it as a response with hop 7, so no early
  // or late start can give the expected answer.
  task automatic check_first_access_after_ring_reset(input bit allow_error);
    logic [47:0] response;
    bit          got;
    rx_packets.delete();
    rx_stamps.delete();
    ring_valid_next = 1'b1;
    ring_data_next = RING_JUNK;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_data_next = {PKT_READ, 6'd0};
    @(posedge ring_clk);
    for (int b = 1; b < 6; b++) begin
      ring_data_next = (b == 1) ? REG_ID : 8'h00;
      @(posedge ring_clk);
    end
    ring_valid_next = 1'b0;
    for (int i = 0; i < 200 && rx_packets.size() == 0; i++) @(posedge ring_clk);
    checks_done++;
    if (rx_packets.size() == 0) begin
      fail("ID read sent from the third ring_clk edge after ring_rst_n: no response");
    end else begin
      response = rx_packets.pop_front();
      if (allow_error && response[15:0] == {REG_ID, PKT_ERROR, 6'd0})
        note("ID read after ring_rst_n answered with an error while the core left reset");
      else if (response[7:0] != {PKT_DONE, 6'd0} || response[15:8] != REG_ID || response[47:16] != ID_VALUE)
        fail($sformatf("ID read after ring_rst_n: expected 4742000100%02h, seen %012h",
                       {PKT_DONE, 6'd0}, response));
    end
  endtask

  // Evaluation
  task automatic start_eval();
    @(negedge clk);
    builder_load();
    header_sent = 1'b0;
    result_idx = 0;
    result_done = 1'b0;
    result_on = 1'b1;
    atoms_sent = 1'b0;
    builder_on = 1'b1;
  endtask

  // Send the table frames too unless told that they are still loaded
  task automatic run_eval(output bit ok, input bit tables = 1'b1);
    bit sent;
    start_eval();
    if (tables) send_beats(atom_lines, atom_header_line, 1'b1, sent);
    else send_beats(atom_frame, 0, 1'b1, sent);
    ok = 1'b0;
    if (!sent) return;
    while (!result_done && rst_n) @(posedge clk);
    if (!result_done) return;
    builder_on = 1'b0;
    atoms_sent = 1'b0;
    result_on = 1'b0;

    // Leave time for a stray beat after the energy beat
    repeat (20) @(posedge clk);
    checks_done++;
    // The empty beat after the last pass may find pair_ready low and stay unsent
    if (stream_idx < stream_data.size() - 1)
      fail($sformatf("builder sent %0d of %0d pair beats", stream_idx, stream_data.size()));
    for (int p = 1; p <= 3; p++)
      for (int k = 0; k < 4; k++)
        check_equal($sformatf("pass %0d lane %0d valid words transferred", p, k),
                    lane_count[p][k], lane_pairs_meta[k] + extra_words[p][k]);
    if (!atom_in_tready) fail("atom_in_tready low after the evaluation");
    ok = (errors == 0);
    note($sformatf("evaluation of %s done: %0d cycles, %0d result beats checked",
                   case_name, result_last_cycle - eval_start_cycle + 1, expected.size()));
  endtask

  task automatic evaluate_case(string name);
    bit ok;
    if (!load_case(name)) return;
    run_eval(ok);
    if (!result_done) fail($sformatf("evaluation of %s did not finish", name));
  endtask

  // Tile registers after an evaluation
  task automatic check_tile_registers(bit error_expected[4]);
    logic [31:0] value;
    logic [31:0] pairs;
    for (int t = 0; t < 4; t++) begin
      reg_read(8'h10 + 4 * t + TILE_PAIRS, pairs);
      check_equal($sformatf("tile %0d PAIRS", t), pairs, lane_pairs_meta[t]);
      reg_read(8'h10 + 4 * t + TILE_STATUS, value);
      check_equal($sformatf("tile %0d STATUS", t), value[4:0], {1'b0, 2'd3, 1'b0, error_expected[t]});
      reg_read(8'h10 + 4 * t + TILE_EVICTS, value);
      checks_done++;
      if (pairs != 0 && (value == 0 || value > 2 * pairs))
        fail($sformatf("tile %0d EVICTIONS %0d for %0d pairs", t, value, pairs));
      if (pairs == 0 && value != 0)
        fail($sformatf("tile %0d EVICTIONS %0d with no pairs", t, value));
    end
  endtask

  task automatic check_eval_registers(int count);
    logic [31:0] value;
    longint      bench_cycles = result_last_cycle - eval_start_cycle;
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_reg(REG_STATUS, 32'h0000_0107, 32'h0, "STATUS after the evaluation");
    expect_reg(REG_COUNT, 32'hffff_ffff, count, "EVAL_COUNT");
    reg_read(REG_CYCLES, value);
    checks_done++;
    if (longint'(value) < bench_cycles - 1 || longint'(value) > bench_cycles + 1)
      fail($sformatf("EVAL_CYCLES %0d, bench counted %0d from the atom header to the last result beat",
                     value, bench_cycles));
  endtask

  task automatic report_figures();
    real lowest = 1.0e9;
    for (int p = 1; p <= 3; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_count[p][k] > 0) begin
          real rate = real'(lane_count[p][k]) / real'(lane_last[p][k] - lane_first[p][k] + 1);
          note($sformatf("pass %0d tile %0d: %0d pairs in %0d cycles, %0.4f per cycle", p, k,
                         lane_count[p][k], lane_last[p][k] - lane_first[p][k] + 1, rate));
          if (rate < lowest) lowest = rate;
        end
      end
    end
    $display("FIGURE evaluation_cycles %0d", result_last_cycle - eval_start_cycle + 1);
    if (lowest > 1.0e8) fail("no pairs to measure pairs_per_cycle");
    else $display("FIGURE pairs_per_cycle %0.4f", lowest);
  endtask

  // Power-on reset
  // The core leaves reset while the first ID read crosses, so an error
  // response is allowed there.
  task automatic power_on();
    #(2.5 * ring_period_ns + phase_ns);
    release_ring_reset();
    fork
      check_first_access_after_ring_reset(1'b1);
      begin
        #(core_reset_ns);
        release_core_reset();
      end
    join
    repeat (10) @(posedge clk);
  endtask

  // Tests
  task automatic test_workload(string name);
    bit ok;
    bit no_errors[4] = '{0, 0, 0, 0};
    if (!load_case(name)) return;
    run_eval(ok);
    if (!result_done) begin
      fail("workload evaluation did not finish");
      return;
    end
    report_figures();
    check_bench_cycles(name);
    check_eval_registers(1);
    check_tile_registers(no_errors);
  endtask

  // Compare the benchmark's evaluation with this revision's cycle count
  // The count is exact, so any change in the phases, drains or flushes shows.
  // The count holds for the streams of the sign-off runs alone: the result
  // stream always ready, no gaps on the atom stream, and for the builder with
  // idle cycles, seed 1.
  task automatic check_bench_cycles(string name);
    longint measured = result_last_cycle - eval_start_cycle + 1;
    int     wanted = (builder_mode == 1) ? BENCH_CYCLES_BUILDER : BENCH_CYCLES;
    if (name != "bench") return;
    if ((builder_mode == 1 && seed != 1) || ready_pct < 100 || atom_gap_pct > 0) begin
      note("evaluation cycles not compared: the streams differ from the sign-off runs");
      return;
    end
    checks_done++;
    if (measured != wanted)
      fail($sformatf("bench evaluation took %0d cycles, this revision takes %0d", measured, wanted));
  endtask

  task automatic test_stall();
    bit ok;
    bit no_errors[4] = '{0, 0, 0, 0};
    logic [31:0] stalls;
    logic [31:0] total = 0;
    if (!load_case("stall")) return;
    run_eval(ok);
    if (!result_done) begin
      fail("stall evaluation did not finish");
      return;
    end
    check_eval_registers(1);
    check_tile_registers(no_errors);
    for (int t = 0; t < 4; t++) begin
      reg_read(8'h10 + 4 * t + TILE_STALLS, stalls);
      note($sformatf("tile %0d STALLS %0d", t, stalls));
      total += stalls;
    end
    checks_done++;
    if (total == 0) fail("the stall case never stalled a lane, so the ready loop was not exercised");
  endtask

  // Let a low pair_ready serve as the empty slot after a new-i word
  // Every word of slot_stall has new_i and every second atom lies in bank 0,
  // which takes one eviction in four cycles, so tile 0 stalls again and again,
  // at times right after it has taken a new-i word. Only the first wrong result
  // beats are reported one by one, so that PAIRS and STATUS are still read.
  task automatic test_slot_stall();
    bit          ok;
    bit          no_errors[4] = '{0, 0, 0, 0};
    logic [31:0] stalls;
    if (!load_case("slot_stall")) return;
    slot_skip = (ready_slot != 0);
    slot_open = 1'b0;
    slots_served = 0;
    results_wrong = 0;
    results_shown = 4;
    run_eval(ok);
    slot_skip = 1'b0;
    results_shown = 1 << 30;
    if (!result_done) begin
      fail("slot_stall evaluation did not finish");
      return;
    end
    note($sformatf("slot_stall: %0d empty slots served by a low pair_ready, %0d of %0d result beats wrong",
                   slots_served, results_wrong, expected.size()));
    checks_done++;
    if (results_wrong > 0) fail($sformatf("%0d of %0d result beats wrong", results_wrong, expected.size()));
    check_tile_registers(no_errors);

    // Check that the case did what it is for
    reg_read(8'h10 + TILE_STALLS, stalls);
    note($sformatf("tile 0 STALLS %0d", stalls));
    checks_done++;
    if (stalls == 0) fail("tile 0 never stalled in the slot_stall case");
    checks_done++;
    if (ready_slot != 0 && slots_served < SLOT_FLOOR)
      fail($sformatf("a low pair_ready served %0d empty slots, expected at least %0d", slots_served, SLOT_FLOOR));
  endtask

  task automatic test_case(string name);
    bit no_errors[4] = '{0, 0, 0, 0};
    evaluate_case(name);
    if (!result_done) return;
    check_tile_registers(no_errors);
  endtask

  // Count the entries that the combining rules allocate in one lane's pass 3
  // The count holds only while the lane never stalls, so that each update
  // reaches the buffer a fixed time after its beat crossed the pins, and only
  // when every update has left the lane before the drain request. A new-i
  // word may reach the buffer one cycle late, in its empty slot, so the count
  // is made both ways, and the case uses only patterns for which they agree.
  // From drain_from on, every live entry that has no hit is committed at once.
  function automatic int rule_entries(int lane, int new_i_delay, longint drain_from = -1);
    int     idle[int];
    int     live[$];
    longint arrival[$];
    int     entries = 0;
    int     next = 0;
    int     slot_i;
    int     slot_j;
    bit     present;
    bit     hit_i;
    bit     hit_j;
    longint now;
    if (last_cycles[lane].size() == 0) return 0;
    for (int n = 0; n < last_cycles[lane].size(); n++)
      arrival.push_back(last_cycles[lane][n] + (last_words[lane][n][22] ? new_i_delay : 0));
    now = arrival[0];
    while (next < arrival.size() || idle.num() > 0) begin
      present = next < arrival.size() && arrival[next] == now;
      slot_i = present ? int'(last_words[lane][next][20:13]) : -1;
      slot_j = present ? int'(last_words[lane][next][12:5]) : -1;
      hit_i = present && idle.exists(slot_i);
      hit_j = present && idle.exists(slot_j);

      // Age the live entries
      live.delete();
      foreach (idle[slot]) live.push_back(slot);
      foreach (live[n]) begin
        if (live[n] == slot_i || live[n] == slot_j) idle[live[n]] = 0;
        else if (idle[live[n]] == IDLE_LIMIT - 1 || (drain_from >= 0 && now >= drain_from)) idle.delete(live[n]);
        else idle[live[n]]++;
      end

      // Allocate the misses
      if (present && !hit_i) begin
        idle[slot_i] = 0;
        entries++;
      end
      if (present && !hit_j) begin
        idle[slot_j] = IDLE_LIMIT - 1;
        entries++;
      end
      if (present) next++;
      now++;
    end
    return entries;
  endfunction

  // Compare each tile's evictions in pass 3 with the combining rules
  // The case uses at most 13 entries between quiet gaps that empty the
  // buffer, so no lane may stall, and every pass ends with 100 empty beats.
  task automatic test_combine();
    bit          no_errors[4] = '{0, 0, 0, 0};
    logic [31:0] value;
    int          wanted;
    evaluate_case("combine");
    if (!result_done) return;
    check_tile_registers(no_errors);
    for (int t = 0; t < 4; t++) begin
      reg_read(8'h10 + 4 * t + TILE_STALLS, value);
      checks_done++;
      if (value != 0) fail($sformatf("tile %0d STALLS %0d in the combine case, expected 0", t, value));
      wanted = rule_entries(t, 0);
      if (rule_entries(t, 1) != wanted) begin
        fail($sformatf("combine case, lane %0d: %0d or %0d entries, as a new-i word enters at once or a cycle late",
                       t, wanted, rule_entries(t, 1)));
        continue;
      end
      reg_read(8'h10 + 4 * t + TILE_EVICTS, value);
      note($sformatf("tile %0d EVICTIONS %0d, combining rules give %0d", t, value, wanted));
      checks_done++;
      if (value != wanted)
        fail($sformatf("tile %0d EVICTIONS %0d in pass 3, the combining rules give %0d", t, value, wanted));
    end
  endtask

  // Compare each tile's evictions in pass 3 of the drain case with the combining rules
  // Pairs of the tail group that reach the buffer after the drain request
  // each take a new entry for the first atom, so the count rests on the
  // cycle in which the request takes effect. That cycle is DRAIN_OFFSET
  // cycles from the end-of-pass beat at the pins, a figure of this
  // revision's lane and sequencer (see the README).
  task automatic test_drain();
    bit          no_errors[4] = '{0, 0, 0, 0};
    logic [31:0] value;
    int          wanted;
    int          undrained;
    evaluate_case("drain");
    if (!result_done) return;
    check_tile_registers(no_errors);
    for (int t = 0; t < 4; t++) begin
      reg_read(8'h10 + 4 * t + TILE_STALLS, value);
      checks_done++;
      if (value != 0) fail($sformatf("tile %0d STALLS %0d in the drain case, expected 0", t, value));
      wanted = rule_entries(t, 1, eop_cycle[3] + drain_offset);
      undrained = rule_entries(t, 1);
      checks_done++;
      if (wanted <= undrained)
        fail($sformatf("drain case, lane %0d: the drain request meets no pair of the tail (%0d entries)", t, wanted));
      reg_read(8'h10 + 4 * t + TILE_EVICTS, value);
      note($sformatf("tile %0d EVICTIONS %0d, combining rules give %0d with the drain and %0d without",
                     t, value, wanted, undrained));
      checks_done++;
      if (value != wanted)
        fail($sformatf("tile %0d EVICTIONS %0d in pass 3 of the drain case, the combining rules give %0d",
                       t, value, wanted));
    end
  endtask

  // Put a valid word into the beat after the end of passes 2 and 3
  task automatic test_barrier();
    bit error_expected[4] = '{1, 0, 1, 0};
    evaluate_case("small");
    if (!result_done) return;
    note("barrier: repeat with a valid word in the beat after each end of pass");
    inject_lane[2] = 2;
    inject_lane[3] = 0;
    evaluate_case("small");
    inject_lane[2] = -1;
    inject_lane[3] = -1;
    if (!result_done) return;
    checks_done++;
    if (injected[2] != 1 || injected[3] != 1) begin
      fail($sformatf("injected words crossed the pins %0d and %0d times, expected once each",
                     injected[2], injected[3]));
      return;
    end
    check_tile_registers(error_expected);
    reg_write(8'h10 + 4 * 2 + TILE_STATUS, 32'h1);
    reg_write(8'h10 + 4 * 0 + TILE_STATUS, 32'h1);
    for (int t = 0; t < 4; t++)
      expect_reg(8'h10 + 4 * t + TILE_STATUS, 32'h1, 32'h0, $sformatf("tile %0d error after W1C", t));
  endtask

  task automatic test_ring();
    logic [47:0] response;
    logic [47:0] sent;
    logic [31:0] value;
    bit          got;
    bit          ok;
    bit          error_expected[4] = '{0, 1, 0, 0};
    int          last_phase;

    note("ring: registers at rest");
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_reg(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS at rest");
    expect_reg(REG_COUNT, 32'hffff_ffff, 32'h0, "EVAL_COUNT after reset");
    expect_reg(8'h07, 32'hffff_ffff, 32'h0, "unused address");
    reg_write(8'h07, 32'h1234_5678);
    expect_reg(8'h07, 32'hffff_ffff, 32'h0, "unused address after a write");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");

    // Forward a request and a response, with gaps between the bytes
    note("ring: forwarding");
    for (int n = 0; n < 3; n++) begin
      logic [5:0] hop = (n == 0) ? 6'd3 : (n == 1) ? 6'd63 : 6'd5;
      logic [1:0] kind = (n == 0) ? PKT_READ : (n == 1) ? PKT_WRITE : PKT_DONE;
      sent = {rnd(), 8'h10 + 8'(n), kind, hop};
      rx_packets.delete();
      rx_stamps.delete();
      ring_send(sent, 40);
      repeat (4) @(posedge ring_clk);
      checks_done++;
      if (rx_packets.size() != 1) begin
        fail($sformatf("forwarded packet %012h: %0d packets came out", sent, rx_packets.size()));
      end else begin
        logic [47:0] want = sent;
        if (kind != PKT_DONE) want[5:0] = hop - 1;
        response = rx_packets.pop_front();
        if (response != want)
          fail($sformatf("forwarded packet: expected %012h, seen %012h", want, response));
        for (int b = 0; b < 6; b++)
          if (rx_stamps[b] != tx_stamps[b] + 1)
            fail($sformatf("forwarded byte %0d left %0d ring cycles after it arrived", b,
                           rx_stamps[b] - tx_stamps[b]));
      end
    end

    // Read live registers during an evaluation
    note("ring: accesses during an evaluation");
    if (!load_case("small")) return;
    last_phase = 0;
    fork
      run_eval(ok);
      begin
        while (!header_sent) @(posedge clk);
        while (!result_done && rst_n) begin
          reg_read(REG_STATUS, value);
          if (!result_done) begin
            checks_done++;
            if (value[2:0] == 3'd0 || int'(value[2:0]) < last_phase)
              fail($sformatf("STATUS phase %0d during the evaluation after phase %0d", value[2:0], last_phase));
            last_phase = int'(value[2:0]);
          end
          reg_read(8'h10 + TILE_PAIRS, value);
          if (value > lane_pairs_meta[0])
            fail($sformatf("tile 0 PAIRS %0d during the evaluation, above %0d", value, lane_pairs_meta[0]));
        end
      end
    join
    if (!result_done) return;
    note($sformatf("ring: last phase seen during the evaluation %0d", last_phase));
    checks_done++;
    if (last_phase < 2) fail("no STATUS read fell in a pass");
    check_eval_registers(1);
    error_expected[1] = 0;
    check_tile_registers(error_expected);

    // Provoke a protocol error in every lane, pass 1
    note("ring: protocol errors with slot_i equal to slot_j in all four lanes");
    begin
      int eop_line = int'(meta[1]) - 1;
      logic [95:0] bad = '0;
      for (int k = 0; k < 4; k++) begin
        bad[24 * k +: 24] = {1'b1, 1'b0, 1'b0, 8'(k + 1), 8'(k + 1), 5'd16};
        extra_words[1][k] = 1;
      end
      pair_lines.insert(eop_line, bad);
      meta[1] = meta[1] + 1;
      run_eval(ok);
      for (int k = 0; k < 4; k++) extra_words[1][k] = 0;
      if (!result_done) begin
        fail("evaluation with protocol errors did not finish");
        return;
      end
    end
    error_expected = '{1, 1, 1, 1};
    check_eval_registers(2);
    check_tile_registers(error_expected);

    // Clear the error bits one tile at a time
    // Writes of 0 to bit 0 come first and must leave the bit set, also in the
    // tiles that are still to be cleared.
    note("ring: W1C of every tile's error bit");
    for (int t = 0; t < 4; t++) begin
      logic [7:0] status_address = 8'h10 + 8'(4 * t) + 8'(TILE_STATUS);
      reg_write(status_address, 32'h0);
      expect_reg(status_address, 32'h1f, {27'd0, 1'b0, 2'd3, 1'b0, 1'b1},
                 $sformatf("tile %0d STATUS after writing 0", t));
      reg_write(status_address, 32'hffff_fffe);
      expect_reg(status_address, 32'h1f, {27'd0, 1'b0, 2'd3, 1'b0, 1'b1},
                 $sformatf("tile %0d STATUS after writing 0 to bit 0 and 1 above", t));
      reg_write(status_address, 32'h1);
      expect_reg(status_address, 32'h1f, {27'd0, 1'b0, 2'd3, 1'b0, 1'b0},
                 $sformatf("tile %0d STATUS after W1C", t));
    end

    // Access during a core reset
    note("ring: accesses during a core reset");
    tready_what = "rst_n in the ring test";
    assert_core_reset();
    #(core_reset_ns);
    for (int n = 0; n < 2; n++) begin
      ring_access(n == 0 ? PKT_READ : PKT_WRITE, 6'd0, n == 0 ? REG_ID : REG_STATUS, 32'h0000_0100,
                  200, response, got);
      checks_done++;
      if (!got || response[15:0] != {n == 0 ? REG_ID : REG_STATUS, PKT_ERROR, 6'd0})
        fail($sformatf("%s during rst_n: expected an error response, seen %012h (got %b)",
                       n == 0 ? "ID read" : "STATUS write", response, got));
    end
    release_core_reset();
    repeat (20) @(posedge clk);
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after the core reset");
    expect_reg(REG_COUNT, 32'hffff_ffff, 32'h0, "EVAL_COUNT after the core reset");
  endtask

  task automatic send_bad_frame(int kind, int body, int count, string what);
    logic [131:0] beats[$];
    bit           ok;
    beats.push_back({4'h0, 4'(kind), 113'd0, 11'(count)});
    for (int i = 0; i < body; i++) begin
      logic [131:0] beat = '0;
      for (int w = 0; w < 4; w++) beat[32 * w +: 32] = rnd();
      beat[128] = (i == body - 1);
      beats.push_back(beat);
    end
    send_beats(beats, -1, 1'b0, ok);
    repeat (10) @(posedge clk);
    expect_reg(REG_STATUS, 32'h0000_0100, 32'h0000_0100, {"loader error after ", what});
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_reg(REG_STATUS, 32'h0000_0100, 32'h0, {"loader error after W1C, ", what});
  endtask

  task automatic test_loader();
    bit ok;
    bit no_errors[4] = '{0, 0, 0, 0};
    if (!load_case("small")) return;
    expect_reg(REG_STATUS, 32'h0000_0100, 32'h0, "loader error at rest");
    send_bad_frame(2, 10, 0, "an early tlast");
    send_bad_frame(4, 258, 0, "a late tlast");
    send_bad_frame(5, 1, 0, "an unknown frame type");
    send_bad_frame(1, 1, 0, "an atom count of 0");
    note("loader: a good evaluation after the bad frames");
    run_eval(ok);
    if (!result_done) begin
      fail("evaluation after the bad frames did not finish");
      return;
    end
    check_eval_registers(1);
    check_tile_registers(no_errors);
  endtask

  // Wait until the builder has sent part of a pass
  task automatic wait_for_pass(int pass, int beats);
    while (rst_n && !(stream_idx < stream_data.size() && stream_pass[stream_idx] == pass &&
                      lane_count[pass][0] + lane_count[pass][1] + lane_count[pass][2] + lane_count[pass][3] >= beats))
      @(posedge clk);
  endtask

  task automatic recover_after_core_reset(string what, bit tables = 1'b1);
    bit ok;
    tready_what = what;
    @(negedge clk);
    run_eval(ok, tables);
    if (!result_done) fail($sformatf("evaluation after %s did not finish", what));
    if (tready_watch) fail($sformatf("atom_in_tready rise not seen after %s", what));
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, {"ID after ", what});
  endtask

  task automatic test_reset();
    bit ok;
    if (!load_case("small")) return;

    note("reset: rst_n during pass 2");
    fork
      run_eval(ok);
      begin
        wait_for_pass(2, rnd_range(1, 12));
        #(rnd_range(0, 999) * period_ns / 1000.0);
        core_reset_pulse();
      end
    join
    recover_after_core_reset("rst_n during pass 2");

    note("reset: rst_n during unload");
    fork
      run_eval(ok);
      begin
        int beats = rnd_range(0, expected.size() - 1);
        while (rst_n && result_idx <= beats) @(posedge clk);
        #(rnd_range(0, 999) * period_ns / 1000.0);
        core_reset_pulse();
      end
    join
    recover_after_core_reset("rst_n during unload");

    note("reset: ring_rst_n during a ring access while an evaluation runs");
    fork
      begin
        run_eval(ok);
        if (!result_done) fail("evaluation under a ring reset did not finish");
      end
      begin
        logic [47:0] response;
        bit          got;
        wait_for_pass(1, 1);
        fork
          ring_access(PKT_READ, 6'd0, REG_STATUS, 32'h0, 40, response, got);
          begin
            @(tx_started);
            #(rnd_range(2000, 15000) * ring_period_ns / 1000.0);
            ring_reset_pulse();
            check_first_access_after_ring_reset(1'b0);
          end
        join
      end
    join
    expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after ring_rst_n");

    note("reset: both resets at their minimum length");
    #(rnd_range(0, 999) * period_ns / 1000.0);
    fork
      begin
        core_reset_pulse();
        recover_after_core_reset("both resets");
      end
      begin
        ring_reset_pulse();
        check_first_access_after_ring_reset(1'b1);
      end
    join

    note("reset: rst_n alone at its minimum length");
    #(rnd_range(0, 999) * period_ns / 1000.0);
    core_reset_pulse();
    recover_after_core_reset("a minimum rst_n");
  endtask

  // Sweep a reset over one register access
  task automatic test_sweep();
    logic [47:0] response;
    logic [31:0] status;
    bit          got;
    bit          ok;
    bit          reset_core = (sweep_kind != "ring");
    bit          reset_ring = (sweep_kind != "core");
    real         span_ns;
    realtime     hit_time;
    int          steps;
    bit          full;
    bit          request_sent;

    if (!load_case("small")) return;

    // Time one undisturbed access from its last request byte to its first response byte
    ring_access(PKT_READ, 6'd0, REG_ID, 32'h0, 200, response, got);
    if (!got) begin
      fail("sweep: no response to the timing access");
      return;
    end
    span_ns = rx_first_time - tx_last_time;
    steps = int'((4.0 * ring_period_ns + span_ns) / (period_ns * sweep_step)) + 1;
    note($sformatf("sweep: %s reset over %0d points, access span %0.2f ns", sweep_kind, steps, span_ns));

    for (int s = 0; s < steps; s++) begin
      real offset = 4.0 * ring_period_ns + s * sweep_step * period_ns + rnd_range(0, 99) * period_ns / 100.0;
      if (!reset_core) send_bad_frame_quiet();
      fork
        begin
          if (reset_core)
            ring_access(PKT_READ, 6'd0, REG_ID, 32'h0, 60, response, got);
          else
            ring_access(PKT_WRITE, 6'd0, REG_STATUS, 32'h0000_0100, 60, response, got);
        end
        begin
          @(tx_started);
          #(offset);
          hit_time = $realtime;
          if (reset_core && reset_ring) begin
            fork
              core_reset_pulse();
              begin
                ring_reset_pulse();
                check_first_access_after_ring_reset(1'b1);
              end
            join
          end else if (reset_core) begin
            core_reset_pulse();
          end else begin
            ring_reset_pulse();
            check_first_access_after_ring_reset(1'b0);
          end
        end
      join

      // Judge the response by where the reset fell
      // A ring reset before the last request byte stops the sender, so the
      // request counts as sent only when the sender finished before the hit.
      request_sent = tx_done && tx_last_time <= hit_time;
      checks_done++;
      if (reset_core && !reset_ring) begin
        if (!got)
          fail($sformatf("sweep point %0d: no response to an ID read under rst_n", s));
        else if (response[7:0] == {PKT_DONE, 6'd0}) begin
          if (response[47:8] != {ID_VALUE, REG_ID} || !request_sent)
            fail($sformatf("sweep point %0d: done response %012h for rst_n at %0.3f ns, last request byte at %0.3f ns",
                           s, response, hit_time, tx_last_time));
        end else if (response[15:0] != {REG_ID, PKT_ERROR, 6'd0} || rx_first_time < hit_time)
          fail($sformatf("sweep point %0d: response %012h at %0.3f ns for rst_n at %0.3f ns",
                         s, response, rx_first_time, hit_time));
      end
      // Evaluate small with its tables at every full_every-th point and at the last
      // The other points send only the atom frame of ion or types, because the
      // tables stay loaded across both resets.
      full = (s % sweep_full_every == 0) || (s == steps - 1);
      if (!load_case(full ? "small" : (s % 2 == 1) ? "ion" : "types")) return;
      if (!reset_core) begin
        reg_read(REG_STATUS, status);
        if (got && status[8])
          fail($sformatf("sweep point %0d: W1C write answered but the loader error is still set", s));
        if (!request_sent && !status[8])
          fail($sformatf("sweep point %0d: W1C write performed although ring_rst_n came before its last byte", s));
        if (status[8]) reg_write(REG_STATUS, 32'h0000_0100);
        run_eval(ok, full);
        if (!result_done) fail($sformatf("evaluation after sweep point %0d did not finish", s));
        expect_reg(REG_ID, 32'hffff_ffff, ID_VALUE, $sformatf("ID after sweep point %0d", s));
      end else begin
        recover_after_core_reset($sformatf("sweep point %0d", s), full);
      end
      if (errors > 0) return;
    end
  endtask

  task automatic send_bad_frame_quiet();
    logic [131:0] beats[$];
    bit           ok;
    beats.push_back({4'h0, 4'd5, 124'd0});
    beats.push_back({3'b000, 1'b1, 128'd0});
    send_beats(beats, -1, 1'b0, ok);
    repeat (4) @(posedge clk);
  endtask

  // Clocks
  real     clk_low_ns;
  real     clk_high_ns;
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    clk_low_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    #0.5;
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #(0.5 + ring_phase());
    forever begin
      ring_rise_time = $realtime;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  function automatic real ring_phase();
    int value;
    if ($value$plusargs("phase_ps=%d", value)) return value / 1000.0;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return real'((value * 1777) % 5000) / 1000.0;
  endfunction

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: %s still running after %0.1f us", test_name, watchdog_us);
    $finish;
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    if (!$value$plusargs("builder=%d", builder_mode)) builder_mode = 0;
    if (!$value$plusargs("ready_pct=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("atom_gap_pct=%d", atom_gap_pct)) atom_gap_pct = 0;
    if (!$value$plusargs("junk=%d", junk_words)) junk_words = (test_name == "workload") ? 0 : 1;
    if (!$value$plusargs("step=%d", sweep_step)) sweep_step = 1;
    if (!$value$plusargs("full_every=%d", sweep_full_every)) sweep_full_every = 16;
    if (!$value$plusargs("reset=%s", sweep_kind)) sweep_kind = "core";
    if (!$value$plusargs("case=%s", workload_case)) workload_case = "bench";
    if (!$value$plusargs("drain_offset=%d", drain_offset)) drain_offset = DRAIN_OFFSET;
    if (!$value$plusargs("ready_slot=%d", ready_slot)) ready_slot = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = (test_name == "sweep") ? 3000.0 : (test_name == "workload") ? 200.0 : 600.0;
    if (test_name == "stall" && !$test$plusargs("ready_pct=")) ready_pct = 70;
    if (test_name == "stall" && !$test$plusargs("atom_gap_pct=")) atom_gap_pct = 20;
    ring_trace = $test$plusargs("trace_ring");
    if (!$value$plusargs("ring_gap=%d", ring_gap)) ring_gap = 0;
    builder_gap_pct = (builder_mode == 1) ? 10 : 0;
    ring_period_ns = 5.0;
    phase_ns = ring_phase();
    rng_state = 32'h9e37_79b9 ^ seed;
    builder_rng = 32'h85eb_ca6b ^ seed;
    ready_rng = 32'hc2b2_ae35 ^ seed;
    atom_rng = 32'h27d4_eb2f ^ seed;
    core_reset_ns = (32.0 * period_ns > 4.0 * ring_period_ns ? 32.0 * period_ns : 4.0 * ring_period_ns) + 0.01;
    ring_reset_ns = 4.0 * ring_period_ns + 0.01;
    for (int p = 0; p < 4; p++) begin
      inject_lane[p] = -1;
      for (int k = 0; k < 4; k++) extra_words[p][k] = 0;
    end
    note($sformatf("test %s seed %0d clk %0.3f ns ring_clk %0.1f ns phase %0.3f ns builder %0d ready %0d%%",
                   test_name, seed, period_ns, ring_period_ns, phase_ns, builder_mode, ready_pct));

    power_on();
    case (test_name)
      "workload": test_workload(workload_case);
      "stall":    test_stall();
      "slot_stall": test_slot_stall();
      "barrier":  test_barrier();
      "ion":      test_case("ion");
      "types":    test_case("types");
      "cutoff":   test_case("cutoff");
      "signs":    test_case("signs");
      "clamp":    test_case("clamp");
      "combine":  test_combine();
      "drain":    test_drain();
      "cases": begin
        test_case("ion");
        test_case("types");
        test_case("cutoff");
        test_case("signs");
        test_case("clamp");
        test_combine();
        test_drain();
        test_slot_stall();
      end
      "ring":     test_ring();
      "loader":   test_loader();
      "reset":    test_reset();
      "sweep":    test_sweep();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    note($sformatf("%0d checks done, %0d errors", checks_done, errors));
    if (errors == 0 && checks_done > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
