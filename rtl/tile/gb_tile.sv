// Hardened tile

module gb_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,
  input  logic         pair_valid,
  input  logic [23:0]  pair_word,
  input  logic         pair_ready,
  output logic         pair_tile_ready,
  input  logic         fill_valid,
  input  logic [1:0]   fill_target,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic         evict_valid,
  output logic [7:0]   evict_row,
  output logic [3:0]   evict_mask,
  output logic [127:0] evict_data,
  input  logic [1:0]   ctrl_pass,
  input  logic         ctrl_start,
  input  logic         ctrl_drain,
  output logic         ctrl_drained,
  output logic [31:0]  ctrl_energy,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [1:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import gb_pkg::*;

  logic         tile_rst_n;
  logic [1:0]   tile_number;

  logic         fill_write;
  logic [1:0]   fill_kind;
  logic [7:0]   fill_index;
  logic [127:0] fill_value;
  logic         start;
  logic [1:0]   start_pass;
  logic         drain;

  logic         run_next;
  logic         lane_run;
  logic         take;
  logic [1:0]   pass;
  logic         pass_open;
  logic         closing;
  logic         new_i_held;
  logic         protocol_error;
  logic         pair_taken;
  logic         input_busy;
  logic         buffer_empty;

  logic         cache_read;
  logic [7:0]   cache_addr;
  logic [127:0] cache_data;

  logic         lane_in_valid;
  logic [127:0] lane_record_i;
  logic [127:0] lane_record_j;
  logic [7:0]   lane_slot_i;
  logic [7:0]   lane_slot_j;
  logic [4:0]   lane_scale;
  logic         lane_out_valid;
  logic [7:0]   lane_out_slot_i;
  logic [7:0]   lane_out_slot_j;
  logic [127:0] lane_update_i;
  logic [127:0] lane_update_j;
  logic [3:0]   lane_mask;
  logic [31:0]  lane_energy;
  logic         lane_busy;

  // Register the reset once more
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Load the tile number in reset too, so that the schedule starts from it
  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  // Input registers at the pins
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      fill_write  <= 1'b0;
      fill_kind   <= '0;
      fill_index  <= '0;
      fill_value  <= '0;
      start       <= 1'b0;
      start_pass  <= '0;
      drain       <= 1'b0;
    end else begin
      fill_write  <= fill_valid;
      fill_kind   <= fill_target;
      fill_index  <= fill_addr;
      fill_value  <= fill_data;
      start       <= ctrl_start;
      start_pass  <= ctrl_pass;
      drain       <= ctrl_drain;
    end
  end

  // Pair input
  gb_pair_input u_input (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .run_next       (run_next),
    .pair_valid     (pair_valid),
    .pair_word      (pair_word),
    .pair_ready     (pair_ready),
    .start          (start),
    .start_pass     (start_pass),
    .pass           (pass),
    .pass_open      (pass_open),
    .closing        (closing),
    .new_i_held     (new_i_held),
    .protocol_error (protocol_error),
    .pair_taken     (pair_taken),
    .cache_read     (cache_read),
    .cache_addr     (cache_addr),
    .cache_data     (cache_data),
    .lane_valid     (lane_in_valid),
    .lane_record_i  (lane_record_i),
    .lane_record_j  (lane_record_j),
    .lane_slot_i    (lane_slot_i),
    .lane_slot_j    (lane_slot_j),
    .lane_scale     (lane_scale),
    .busy           (input_busy)
  );

  // Atom cache
  gb_atom_cache u_cache (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .fill_write (fill_write & (fill_kind == FILL_CACHE)),
    .fill_addr  (fill_index),
    .fill_data  (fill_value),
    .read       (cache_read),
    .read_addr  (cache_addr),
    .read_data  (cache_data)
  );

  // Lane arithmetic and its tables
  gb_lane u_lane (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .run_next     (run_next),
    .pass         (pass),
    .in_valid     (lane_in_valid),
    .in_record_i  (lane_record_i),
    .in_record_j  (lane_record_j),
    .in_slot_i    (lane_slot_i),
    .in_slot_j    (lane_slot_j),
    .in_scale     (lane_scale),
    .table_write  (fill_write & ((fill_kind == FILL_DESCR) | (fill_kind == FILL_KERNEL))),
    .table_select (fill_kind == FILL_KERNEL),
    .table_addr   (fill_index),
    .table_data   (fill_value[63:0]),
    .out_valid    (lane_out_valid),
    .out_slot_i   (lane_out_slot_i),
    .out_slot_j   (lane_out_slot_j),
    .out_update_i (lane_update_i),
    .out_update_j (lane_update_j),
    .out_mask     (lane_mask),
    .out_energy   (lane_energy),
    .busy         (lane_busy)
  );

  // Combining buffer and eviction port
  gb_combine_buffer u_buffer (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .tile_id       (tile_number),
    .drain         (drain),
    .pass_open     (pass_open),
    .closing       (closing),
    .new_i_held    (new_i_held),
    .update_valid  (lane_out_valid),
    .update_slot_i (lane_out_slot_i),
    .update_slot_j (lane_out_slot_j),
    .update_i      (lane_update_i),
    .update_j      (lane_update_j),
    .update_mask   (lane_mask),
    .take          (take),
    .run_next      (run_next),
    .lane_run      (lane_run),
    .tile_ready    (pair_tile_ready),
    .evict_valid   (evict_valid),
    .evict_row     (evict_row),
    .evict_mask    (evict_mask),
    .evict_data    (evict_data),
    .empty         (buffer_empty)
  );

  // Energy sum, cleared when pass 1 opens
  gb_energy_sum u_energy (
    .clk    (clk),
    .rst_n  (tile_rst_n),
    .clear  (start & (start_pass == PASS_DESCREEN)),
    .add    (take & (pass == PASS_ENERGY)),
    .term   (lane_energy),
    .energy (ctrl_energy)
  );

  // Tile registers
  gb_tile_regs u_regs (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rvalid (reg_rvalid),
    .reg_rdata  (reg_rdata),
    .clear      (start),
    .error_set  (protocol_error),
    .pass       (pass),
    .pass_open  (pass_open),
    .pair_taken (pair_taken),
    .stall      (~lane_run),
    .eviction   (evict_valid)
  );

  // Drain handshake
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      ctrl_drained <= 1'b0;
    end else begin
      ctrl_drained <= drain & ~pass_open & ~input_busy & ~lane_busy & buffer_empty;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
