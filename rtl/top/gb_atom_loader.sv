// Atom stream loader

module gb_atom_loader
  import gb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idle,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic [3:0]   record_write,
  output logic [7:0]   record_address,
  output logic [127:0] record_data,
  output logic [3:0]   fill_valid,
  output logic [1:0]   fill_target,
  output logic [7:0]   fill_address,
  output logic [127:0] fill_data,
  output logic         radius_write,
  output logic [7:0]   radius_address,
  output logic [33:0]  radius_data,
  output logic         clear_write,
  output logic [7:0]   clear_row,
  output logic         eval_start,
  output logic         eval_abort,
  output logic         atoms_done,
  output logic         clear_done,
  output logic         error,
  output logic [10:0]  atom_count
);

  typedef enum logic [2:0] {
    HEADER,
    ATOMS,
    TABLE,
    SKIP,
    WAIT
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         transfer;
  logic [3:0]   header_type;
  logic [10:0]  header_count;
  logic [9:0]   index;
  logic [3:0]   table_type;
  logic         last_atom;
  logic         last_entry;

  logic         atom_beat;
  logic         table_beat;
  logic         beat_atom;
  logic         beat_table;
  logic [3:0]   beat_type;
  logic [9:0]   beat_index;
  logic [127:0] beat_data;

  logic         start_next;
  logic         abort_next;
  logic         error_next;
  logic         clear_active;

  assign in_ready = state != WAIT;
  assign transfer = in_valid & in_ready;
  assign header_type = in_data[127:124];
  assign header_count = in_data[10:0];
  assign last_atom = {1'b0, index} == atom_count - 11'd1;
  assign last_entry = index[7:0] == 8'd255;

  // Follow the frame structure on the incoming beat
  always_comb begin
    state_next = state;
    start_next = 1'b0;
    abort_next = 1'b0;
    error_next = 1'b0;
    atom_beat = 1'b0;
    table_beat = 1'b0;
    case (state)
      HEADER: begin
        if (transfer) begin
          if (header_type == FRAME_ATOMS && header_count != 11'd0 && header_count <= 11'd1024 && !in_last) begin
            start_next = 1'b1;
            state_next = ATOMS;
          end else if ((header_type == FRAME_DESCR || header_type == FRAME_KERNEL || header_type == FRAME_RADIUS) && !in_last) begin
            state_next = TABLE;
          end else begin
            error_next = 1'b1;
            state_next = in_last ? HEADER : SKIP;
          end
        end
      end
      ATOMS: begin
        if (transfer) begin
          atom_beat = 1'b1;
          if (last_atom && in_last) begin
            state_next = WAIT;
          end else if (last_atom || in_last) begin
            error_next = 1'b1;
            abort_next = 1'b1;
            state_next = in_last ? HEADER : SKIP;
          end
        end
      end
      TABLE: begin
        if (transfer) begin
          table_beat = 1'b1;
          if (last_entry && in_last) begin
            state_next = HEADER;
          end else if (last_entry || in_last) begin
            error_next = 1'b1;
            state_next = in_last ? HEADER : SKIP;
          end
        end
      end
      SKIP: begin
        if (transfer && in_last) begin
          state_next = HEADER;
        end
      end
      WAIT: begin
        if (idle) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // Count body beats and hold the frame's header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 10'd0;
      atom_count <= 11'd0;
      table_type <= 4'd0;
    end else if (state == HEADER && transfer) begin
      index <= 10'd0;
      table_type <= header_type;
      if (start_next) begin
        atom_count <= header_count;
      end
    end else if (atom_beat || table_beat) begin
      index <= index + 10'd1;
    end
  end

  // Register each beat before it is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_atom <= 1'b0;
      beat_table <= 1'b0;
      eval_start <= 1'b0;
      eval_abort <= 1'b0;
      error <= 1'b0;
    end else begin
      beat_atom <= atom_beat;
      beat_table <= table_beat;
      eval_start <= start_next;
      eval_abort <= abort_next;
      error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_type <= table_type;
    beat_index <= index;
    beat_data <= in_data;
  end

  assign atoms_done = state == WAIT;

  // Write atoms into their record and their tile cache
  for (genvar macro = 0; macro < 4; macro++) begin : g_record
    assign record_write[macro] = beat_atom && beat_index[1:0] == 2'(macro);
  end

  assign record_address = beat_index[9:2];
  assign record_data = beat_data;

  // Broadcast table entries to every tile
  for (genvar tile = 0; tile < 4; tile++) begin : g_fill
    assign fill_valid[tile] = (beat_atom && beat_index[9:8] == 2'(tile)) || (beat_table && beat_type != FRAME_RADIUS);
  end

  assign fill_target = beat_atom ? FILL_CACHE : (beat_type == FRAME_DESCR ? FILL_DESCR : FILL_KERNEL);
  assign fill_address = beat_index[7:0];
  assign fill_data = beat_atom ? {28'd0, beat_data[99:0]} : beat_data;

  assign radius_write = beat_table && beat_type == FRAME_RADIUS;
  assign radius_address = beat_index[7:0];
  assign radius_data = beat_data[33:0];

  // Clear every bank row while the atoms load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_row <= 8'd0;
    end else if (start_next) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_active <= clear_row != 8'd255;
      clear_row <= clear_row + 8'd1;
    end
  end

  assign clear_write = clear_active;
  assign clear_done = !clear_active;

endmodule
