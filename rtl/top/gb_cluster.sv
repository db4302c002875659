// Solvation cluster top

module gb_cluster
  import gb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [95:0]  pair_data,
  input  logic         atom_in_tvalid,
  output logic         atom_in_tready,
  input  logic [127:0] atom_in_tdata,
  input  logic         atom_in_tlast,
  output logic         result_out_tvalid,
  input  logic         result_out_tready,
  output logic [127:0] result_out_tdata,
  output logic         result_out_tlast,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Resets
  logic              core_rst_n;

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!core_rst_n) checks_on <= 1'b1;
  logic              ring_sync_rst_n;

  // Tile ports
  logic [3:0][23:0]  lane_word;
  logic [3:0]        tile_ready;
  logic [3:0]        fill_valid;
  logic [3:0][1:0]   fill_target;
  logic [3:0][7:0]   fill_address;
  logic [3:0][127:0] fill_data;
  logic [3:0]        evict_valid;
  logic [3:0][7:0]   evict_row;
  logic [3:0][3:0]   evict_mask;
  logic [3:0][127:0] evict_data;
  logic              ctrl_start;
  logic [3:0]        tile_start;
  logic [3:0][1:0]   tile_pass;
  logic [3:0]        tile_drain;
  logic [3:0]        ctrl_drained;
  logic [3:0][31:0]  ctrl_energy;
  logic [3:0]        tile_reg_valid;
  logic [3:0]        tile_reg_write;
  logic [3:0][1:0]   tile_reg_address;
  logic [3:0][31:0]  tile_reg_write_data;
  logic [3:0]        tile_reg_rvalid;
  logic [3:0][31:0]  tile_reg_rdata;
  logic [3:0][7:0]   tile_scan;

  // Loader
  logic              loader_ready;
  logic [3:0]        load_record_write;
  logic [7:0]        load_record_address;
  logic [127:0]      load_record_data;
  logic [3:0]        load_fill_valid;
  logic [1:0]        load_fill_target;
  logic [7:0]        load_fill_address;
  logic [127:0]      load_fill_data;
  logic              radius_table_write;
  logic [7:0]        radius_table_address;
  logic [33:0]       radius_table_data;
  logic              clear_write;
  logic [7:0]        clear_row;
  logic              eval_start;
  logic              eval_abort;
  logic              atoms_done;
  logic              clear_done;
  logic              loader_error;
  logic [10:0]       atom_count;

  // Atom records
  logic [3:0]        record_enable;
  logic [3:0]        record_write;
  logic [3:0][7:0]   record_address;
  logic [3:0][127:0] record_write_data;
  logic [3:0][127:0] record_data;

  // Crossbar and banks
  logic [1:0]        schedule;
  logic [3:0]        update_valid;
  logic [3:0][7:0]   update_row;
  logic [3:0][3:0]   update_mask;
  logic [3:0][127:0] update_data;
  logic              crossbar_busy;
  logic [3:0]        bank_read;
  logic [3:0][7:0]   bank_read_row;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_write_row;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_data;
  logic [3:0]        bank_update_write;
  logic [3:0][7:0]   bank_update_row;
  logic [3:0]        bank_busy;
  logic              bank_quiet;

  // Radius map
  logic              radius_start;
  logic [3:0]        radius_record_enable;
  logic [3:0]        radius_record_write;
  logic [3:0][7:0]   radius_record_address;
  logic [127:0]      radius_record_data;
  logic [3:0]        radius_bank_read;
  logic [7:0]        radius_bank_read_row;
  logic [3:0]        radius_bank_write;
  logic [7:0]        radius_bank_write_row;
  logic [127:0]      radius_bank_write_data;
  logic              radius_fill_valid;
  logic [1:0]        radius_fill_tile;
  logic [7:0]        radius_fill_slot;
  logic [127:0]      radius_fill_data;
  logic              eself_valid;
  logic [31:0]       eself;
  logic              radius_busy;

  // Chain factor
  logic              chain_start;
  logic [3:0]        chain_record_enable;
  logic [3:0][7:0]   chain_record_address;
  logic [3:0]        chain_bank_read;
  logic [3:0][7:0]   chain_bank_row;
  logic              chain_fill_valid;
  logic [3:0][7:0]   chain_fill_slot;
  logic [3:0][127:0] chain_fill_data;
  logic              chain_busy;

  // Results and energy
  logic              stream_start;
  logic [3:0]        stream_bank_read;
  logic [7:0]        stream_bank_row;
  logic              stream_valid;
  logic              stream_done;
  logic              energy_clear;
  logic [31:0]       energy;
  logic              energy_busy;

  // Sequencer
  logic [2:0]        phase;
  logic              pass_open;
  logic              end_of_pass;
  logic [31:0]       eval_cycles;
  logic [31:0]       eval_count;

  // Register bridge
  logic              bridge_request;
  logic [7:0]        bridge_address;
  logic              bridge_write;
  logic [31:0]       bridge_write_data;
  logic              bridge_acknowledge;
  logic [31:0]       bridge_read_data;
  logic              local_access;
  logic              local_write;
  logic [7:0]        local_address;
  logic [31:0]       local_write_data;
  logic [31:0]       local_read_data;
  logic              node_out_valid;

  // Synchronize both resets
  gb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (core_rst_n)
  );

  gb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Pair fan-out
  gb_pair_fanout u_fanout (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .async_rst_n(rst_n),
    .pass_open  (pass_open),
    .ctrl_start (ctrl_start),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_ready (pair_ready),
    .tile_ready (tile_ready),
    .lane_word  (lane_word),
    .end_of_pass(end_of_pass)
  );

  // Atom loader
  gb_atom_loader u_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .idle          (phase == PHASE_IDLE),
    .in_valid      (atom_in_tvalid),
    .in_ready      (loader_ready),
    .in_data       (atom_in_tdata),
    .in_last       (atom_in_tlast),
    .record_write  (load_record_write),
    .record_address(load_record_address),
    .record_data   (load_record_data),
    .fill_valid    (load_fill_valid),
    .fill_target   (load_fill_target),
    .fill_address  (load_fill_address),
    .fill_data     (load_fill_data),
    .radius_write  (radius_table_write),
    .radius_address(radius_table_address),
    .radius_data   (radius_table_data),
    .clear_write   (clear_write),
    .clear_row     (clear_row),
    .eval_start    (eval_start),
    .eval_abort    (eval_abort),
    .atoms_done    (atoms_done),
    .clear_done    (clear_done),
    .error         (loader_error),
    .atom_count    (atom_count)
  );

  assign atom_in_tready = rst_n & core_rst_n & loader_ready;

  // Share each record macro between the loader, the radius map and the chain factor
  for (genvar macro = 0; macro < 4; macro++) begin : g_record_port
    assign record_enable[macro] = load_record_write[macro] | radius_record_enable[macro] | chain_record_enable[macro];
    assign record_write[macro] = load_record_write[macro] | radius_record_write[macro];
    assign record_address[macro] = load_record_write[macro] ? load_record_address : (radius_record_enable[macro] ? radius_record_address[macro] : chain_record_address[macro]);
    assign record_write_data[macro] = load_record_write[macro] ? load_record_data : radius_record_data;

    a_record_one_user : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) $onehot0({load_record_write[macro], radius_record_enable[macro], chain_record_enable[macro]}));
  end

  gb_atom_records u_records (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (record_enable),
    .write     (record_write),
    .address   (record_address),
    .write_data(record_write_data),
    .read_data (record_data)
  );

  // Crossbar
  gb_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .evict_valid (evict_valid),
    .evict_row   (evict_row),
    .evict_mask  (evict_mask),
    .evict_data  (evict_data),
    .schedule    (schedule),
    .update_valid(update_valid),
    .update_row  (update_row),
    .update_mask (update_mask),
    .update_data (update_data),
    .busy        (crossbar_busy)
  );

  // Share each bank between the clear, the radius map, the chain factor and the streamer
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read[bank] = radius_bank_read[bank] | chain_bank_read[bank] | stream_bank_read[bank];
    assign bank_read_row[bank] = radius_bank_read[bank] ? radius_bank_read_row : (chain_bank_read[bank] ? chain_bank_row[bank] : stream_bank_row);
    assign bank_write[bank] = clear_write | radius_bank_write[bank];
    assign bank_write_row[bank] = clear_write ? clear_row : radius_bank_write_row;
    assign bank_write_data[bank] = clear_write ? 128'd0 : radius_bank_write_data;

    gb_accum_bank u_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .update_valid    (update_valid[bank]),
      .update_row      (update_row[bank]),
      .update_mask     (update_mask[bank]),
      .update_data     (update_data[bank]),
      .read            (bank_read[bank]),
      .read_row        (bank_read_row[bank]),
      .write           (bank_write[bank]),
      .write_row       (bank_write_row[bank]),
      .write_data      (bank_write_data[bank]),
      .read_data       (bank_data[bank]),
      .update_write    (bank_update_write[bank]),
      .update_write_row(bank_update_row[bank]),
      .busy            (bank_busy[bank])
    );

    a_bank_one_reader : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) $onehot0({radius_bank_read[bank], chain_bank_read[bank], stream_bank_read[bank]}));
    a_bank_one_writer : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) !(clear_write && radius_bank_write[bank]));
  end

  // Register the quiet flag, since the outer tiles' eviction ports are up to
  // 300 um away; the sequencer waits for several quiet cycles in a row anyway.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_quiet <= 1'b0;
    end else begin
      bank_quiet <= !(|evict_valid) && !crossbar_busy && !(|bank_busy);
    end
  end

  // Radius map
  gb_radius_map u_radius (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (radius_start),
    .atom_count       (atom_count),
    .table_write      (radius_table_write),
    .table_address    (radius_table_address),
    .table_data       (radius_table_data),
    .record_data      (record_data),
    .bank_data        (bank_data),
    .record_enable    (radius_record_enable),
    .record_write     (radius_record_write),
    .record_address   (radius_record_address),
    .record_write_data(radius_record_data),
    .bank_read        (radius_bank_read),
    .bank_read_row    (radius_bank_read_row),
    .bank_write       (radius_bank_write),
    .bank_write_row   (radius_bank_write_row),
    .bank_write_data  (radius_bank_write_data),
    .fill_valid       (radius_fill_valid),
    .fill_tile        (radius_fill_tile),
    .fill_slot        (radius_fill_slot),
    .fill_data        (radius_fill_data),
    .eself_valid      (eself_valid),
    .eself            (eself),
    .busy             (radius_busy)
  );

  // Chain factor
  gb_chain_factor u_chain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (chain_start),
    .record_data   (record_data),
    .bank_data     (bank_data),
    .record_enable (chain_record_enable),
    .record_address(chain_record_address),
    .bank_read     (chain_bank_read),
    .bank_row      (chain_bank_row),
    .fill_valid    (chain_fill_valid),
    .fill_slot     (chain_fill_slot),
    .fill_data     (chain_fill_data),
    .busy          (chain_busy)
  );

  // Tile fills
  gb_fill_mux u_fill (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .load_valid  (load_fill_valid),
    .load_target (load_fill_target),
    .load_address(load_fill_address),
    .load_data   (load_fill_data),
    .radius_valid(radius_fill_valid),
    .radius_tile (radius_fill_tile),
    .radius_slot (radius_fill_slot),
    .radius_data (radius_fill_data),
    .chain_valid (chain_fill_valid),
    .chain_slot  (chain_fill_slot),
    .chain_data  (chain_fill_data),
    .fill_valid  (fill_valid),
    .fill_target (fill_target),
    .fill_address(fill_address),
    .fill_data   (fill_data)
  );

  // Energy sum
  gb_cluster_energy u_energy (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (energy_clear),
    .self_valid (eself_valid),
    .self_energy(eself),
    .collect    (chain_start),
    .tile_energy(ctrl_energy),
    .energy     (energy),
    .busy       (energy_busy)
  );

  // Result streamer
  gb_result_streamer u_streamer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (stream_start),
    .atom_count(atom_count),
    .energy    (energy),
    .bank_data (bank_data),
    .bank_read (stream_bank_read),
    .bank_row  (stream_bank_row),
    .out_valid (stream_valid),
    .out_ready (result_out_tready),
    .out_data  (result_out_tdata),
    .out_last  (result_out_tlast),
    .done      (stream_done)
  );

  assign result_out_tvalid = rst_n & core_rst_n & stream_valid;

  // Sequencer
  gb_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .eval_start  (eval_start),
    .eval_abort  (eval_abort),
    .atoms_done  (atoms_done),
    .clear_done  (clear_done),
    .end_of_pass (end_of_pass),
    .tile_drained(ctrl_drained),
    .bank_quiet  (bank_quiet),
    .radius_busy (radius_busy),
    .chain_busy  (chain_busy),
    .energy_busy (energy_busy),
    .stream_done (stream_done),
    .phase       (phase),
    .pass_open   (pass_open),
    .ctrl_start  (ctrl_start),
    .tile_start  (tile_start),
    .tile_pass   (tile_pass),
    .tile_drain  (tile_drain),
    .energy_clear(energy_clear),
    .radius_start(radius_start),
    .chain_start (chain_start),
    .stream_start(stream_start),
    .eval_cycles (eval_cycles),
    .eval_count  (eval_count)
  );

  // Cluster registers
  gb_cluster_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .access      (local_access),
    .write       (local_write),
    .address     (local_address),
    .write_data  (local_write_data),
    .read_data   (local_read_data),
    .phase       (phase),
    .loader_error(loader_error),
    .eval_cycles (eval_cycles),
    .eval_count  (eval_count)
  );

  // Register bridge
  gb_bridge_core u_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (bridge_request),
    .request_address (bridge_address),
    .request_write   (bridge_write),
    .request_data    (bridge_write_data),
    .acknowledge     (bridge_acknowledge),
    .response_data   (bridge_read_data),
    .local_access    (local_access),
    .local_write     (local_write),
    .local_address   (local_address),
    .local_write_data(local_write_data),
    .local_read_data (local_read_data),
    .tile_valid      (tile_reg_valid),
    .tile_write      (tile_reg_write),
    .tile_address    (tile_reg_address),
    .tile_write_data (tile_reg_write_data),
    .tile_rvalid     (tile_reg_rvalid),
    .tile_rdata      (tile_reg_rdata)
  );

  // Ring node
  gb_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_sync_rst_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (node_out_valid),
    .out_data       (ring_out_data),
    .core_rst_n     (core_rst_n),
    .request        (bridge_request),
    .request_address(bridge_address),
    .request_write  (bridge_write),
    .request_data   (bridge_write_data),
    .acknowledge    (bridge_acknowledge),
    .response_data  (bridge_read_data)
  );

  assign ring_out_valid = ring_rst_n & ring_sync_rst_n & node_out_valid;

  // Tiles
  gb_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_id        (2'd0),
    .pair_valid     (pair_valid),
    .pair_word      (lane_word[0]),
    .pair_ready     (pair_ready),
    .pair_tile_ready(tile_ready[0]),
    .fill_valid     (fill_valid[0]),
    .fill_target    (fill_target[0]),
    .fill_addr      (fill_address[0]),
    .fill_data      (fill_data[0]),
    .evict_valid    (evict_valid[0]),
    .evict_row      (evict_row[0]),
    .evict_mask     (evict_mask[0]),
    .evict_data     (evict_data[0]),
    .ctrl_pass      (tile_pass[0]),
    .ctrl_start     (tile_start[0]),
    .ctrl_drain     (tile_drain[0]),
    .ctrl_drained   (ctrl_drained[0]),
    .ctrl_energy    (ctrl_energy[0]),
    .reg_valid      (tile_reg_valid[0]),
    .reg_write      (tile_reg_write[0]),
    .reg_addr       (tile_reg_address[0]),
    .reg_wdata      (tile_reg_write_data[0]),
    .reg_rvalid     (tile_reg_rvalid[0]),
    .reg_rdata      (tile_reg_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (tile_scan[0])
  );

  gb_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_id        (2'd1),
    .pair_valid     (pair_valid),
    .pair_word      (lane_word[1]),
    .pair_ready     (pair_ready),
    .pair_tile_ready(tile_ready[1]),
    .fill_valid     (fill_valid[1]),
    .fill_target    (fill_target[1]),
    .fill_addr      (fill_address[1]),
    .fill_data      (fill_data[1]),
    .evict_valid    (evict_valid[1]),
    .evict_row      (evict_row[1]),
    .evict_mask     (evict_mask[1]),
    .evict_data     (evict_data[1]),
    .ctrl_pass      (tile_pass[1]),
    .ctrl_start     (tile_start[1]),
    .ctrl_drain     (tile_drain[1]),
    .ctrl_drained   (ctrl_drained[1]),
    .ctrl_energy    (ctrl_energy[1]),
    .reg_valid      (tile_reg_valid[1]),
    .reg_write      (tile_reg_write[1]),
    .reg_addr       (tile_reg_address[1]),
    .reg_wdata      (tile_reg_write_data[1]),
    .reg_rvalid     (tile_reg_rvalid[1]),
    .reg_rdata      (tile_reg_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[0]),
    .scan_out       (tile_scan[1])
  );

  gb_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_id        (2'd2),
    .pair_valid     (pair_valid),
    .pair_word      (lane_word[2]),
    .pair_ready     (pair_ready),
    .pair_tile_ready(tile_ready[2]),
    .fill_valid     (fill_valid[2]),
    .fill_target    (fill_target[2]),
    .fill_addr      (fill_address[2]),
    .fill_data      (fill_data[2]),
    .evict_valid    (evict_valid[2]),
    .evict_row      (evict_row[2]),
    .evict_mask     (evict_mask[2]),
    .evict_data     (evict_data[2]),
    .ctrl_pass      (tile_pass[2]),
    .ctrl_start     (tile_start[2]),
    .ctrl_drain     (tile_drain[2]),
    .ctrl_drained   (ctrl_drained[2]),
    .ctrl_energy    (ctrl_energy[2]),
    .reg_valid      (tile_reg_valid[2]),
    .reg_write      (tile_reg_write[2]),
    .reg_addr       (tile_reg_address[2]),
    .reg_wdata      (tile_reg_write_data[2]),
    .reg_rvalid     (tile_reg_rvalid[2]),
    .reg_rdata      (tile_reg_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[1]),
    .scan_out       (tile_scan[2])
  );

  gb_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_id        (2'd3),
    .pair_valid     (pair_valid),
    .pair_word      (lane_word[3]),
    .pair_ready     (pair_ready),
    .pair_tile_ready(tile_ready[3]),
    .fill_valid     (fill_valid[3]),
    .fill_target    (fill_target[3]),
    .fill_addr      (fill_address[3]),
    .fill_data      (fill_data[3]),
    .evict_valid    (evict_valid[3]),
    .evict_row      (evict_row[3]),
    .evict_mask     (evict_mask[3]),
    .evict_data     (evict_data[3]),
    .ctrl_pass      (tile_pass[3]),
    .ctrl_start     (tile_start[3]),
    .ctrl_drain     (tile_drain[3]),
    .ctrl_drained   (ctrl_drained[3]),
    .ctrl_energy    (ctrl_energy[3]),
    .reg_valid      (tile_reg_valid[3]),
    .reg_write      (tile_reg_write[3]),
    .reg_addr       (tile_reg_address[3]),
    .reg_wdata      (tile_reg_write_data[3]),
    .reg_rvalid     (tile_reg_rvalid[3]),
    .reg_rdata      (tile_reg_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan[2]),
    .scan_out       (tile_scan[3])
  );

  // Scan is stitched in the layout
  assign scan_out = 10'd0;

  // Check the crossbar schedule at the tile ports
  // A tile's counter lags the schedule by one cycle, so port t carries bank (t + schedule - 1) mod 4.
  logic [3:0][1:0] port_bank;
  logic [3:0][3:0] port_to_bank;

  for (genvar tile = 0; tile < 4; tile++) begin : g_port_bank
    assign port_bank[tile] = 2'(tile) + schedule - 2'd1;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check_bank
    for (genvar tile = 0; tile < 4; tile++) begin : g_check_tile
      assign port_to_bank[bank][tile] = evict_valid[tile] && port_bank[tile] == 2'(bank);

      a_evict_to_write : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) $past(port_to_bank[bank][tile], 6) |-> bank_update_write[bank] && bank_update_row[bank] == $past(evict_row[tile], 6));
    end

    a_one_tile_per_bank : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) $onehot0(port_to_bank[bank]));
    a_write_from_evict : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) bank_update_write[bank] |-> $past(|port_to_bank[bank], 6));
  end

  // Keep the fills out of an open pass
  a_no_fill_in_pass : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_on) |fill_valid |-> !(phase == PHASE_PASS1 || phase == PHASE_PASS2 || phase == PHASE_PASS3));

endmodule
