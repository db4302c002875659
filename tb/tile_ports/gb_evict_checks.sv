// Tile eviction port checks

module gb_evict_checks (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   tile_id,
  input logic         evict_valid,
  input logic [7:0]   evict_row,
  input logic [3:0]   evict_mask,
  input logic [127:0] evict_data,
  input logic [1:0]   ctrl_pass,
  input logic         ctrl_start,
  input logic         ctrl_drain,
  input logic         ctrl_drained,
  input logic         reg_valid,
  input logic         reg_write,
  input logic [1:0]   reg_addr,
  input logic         reg_rvalid,
  input logic [31:0]  reg_rdata
);

  localparam logic [1:0] REG_EVICTIONS = 2'd3;

  function automatic logic [3:0] pass_mask(input logic [1:0] pass);
    case (pass)
      2'd1:    return 4'b1000;
      2'd2:    return 4'b1111;
      default: return 4'b0111;
    endcase
  endfunction

  // Judge nothing until a reset has acted, since flip-flops start at random
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) started <= 1'b1;
  end

  // Count the evictions of the pass and note the end of each drain
  int     evictions = 0;
  int     since_eviction = 1 << 20;
  int     since_request = 1 << 20;
  bit     request_seen = 1'b0;
  bit     drained_seen = 1'b0;
  bit     read_pending = 1'b0;
  int     read_expected = 0;
  longint checked = 0;

  always @(posedge clk) begin
    if (!rst_n || !started) begin
      evictions <= 0;
      drained_seen <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (ctrl_start) begin
        evictions <= 0;
        drained_seen <= 1'b0;
      end else if (evict_valid) begin
        evictions <= evictions + 1;
      end
      since_eviction <= evict_valid ? 1 : since_eviction + 1;
      since_request <= (ctrl_drain && !request_seen) ? 1 : since_request + 1;
      request_seen <= ctrl_drain;

      // The flag follows the later of the request and the last eviction by two cycles
      // Both the request and the flag are registered at the pins, and the
      // buffer is empty from the cycle after its last eviction leaves the port.
      if (ctrl_drained && !drained_seen) begin
        drained_seen <= 1'b1;
        checked++;
        if ((since_request < since_eviction ? since_request : since_eviction) != 2)
          $error("tile %0d: ctrl_drained rose %0d cycles after the drain request and %0d after the last eviction, not 2 after the later",
                 tile_id, since_request, since_eviction);
      end

      // Compare a read of EVICTIONS, made after the drain, with the port's count
      if (reg_valid && !reg_write && reg_addr == REG_EVICTIONS && drained_seen && !ctrl_start) begin
        read_pending <= 1'b1;
        read_expected <= evictions;
      end
      if (read_pending && reg_rvalid) begin
        read_pending <= 1'b0;
        checked++;
        if (reg_rdata != 32'(read_expected))
          $error("tile %0d: EVICTIONS read %0d, the port carried %0d evictions in the pass", tile_id,
                 reg_rdata, read_expected);
      end
    end
  end

  // Row of this tile, the pass's fields and nothing outside them
  evict_tile: assert property (@(posedge clk) disable iff (!rst_n || !started)
      evict_valid |-> evict_row[7:6] == tile_id)
    else $error("tile %0d: eviction of row %02h, which belongs to another tile", tile_id, evict_row);

  evict_fields: assert property (@(posedge clk) disable iff (!rst_n || !started)
      evict_valid |-> evict_mask == pass_mask(ctrl_pass))
    else $error("tile %0d: evict_mask %b in pass %0d, expected %b", tile_id, evict_mask, ctrl_pass,
                pass_mask(ctrl_pass));

  for (genvar field = 0; field < 4; field++) begin : g_field
    evict_zero: assert property (@(posedge clk) disable iff (!rst_n || !started)
        evict_valid && !evict_mask[field] |-> evict_data[32 * field +: 32] == 32'd0)
      else $error("tile %0d: field %0d outside evict_mask is %08h", tile_id, field, evict_data[32 * field +: 32]);
  end

  // Drain handshake
  drained_requested: assert property (@(posedge clk) disable iff (!rst_n || !started)
      ctrl_drained |-> $past(ctrl_drain, 2))
    else $error("tile %0d: ctrl_drained without a drain request", tile_id);

  quiet_after_drain: assert property (@(posedge clk) disable iff (!rst_n || !started)
      drained_seen && !ctrl_start |-> !evict_valid)
    else $error("tile %0d: eviction after ctrl_drained", tile_id);

  final begin
    $display("tile %0d eviction port: %0d drain and register checks", tile_id, checked);
  end

endmodule

bind gb_tile gb_evict_checks u_evict_checks (.*);
