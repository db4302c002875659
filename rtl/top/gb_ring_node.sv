// Ring node

module gb_ring_node
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  input  logic        core_rst_n,
  output logic        request,
  output logic [7:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    COLLECT,
    CHECK,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic [2:0]  position;
  logic        packet_local;
  logic [1:0]  response_type;
  logic [2:0]  response_index;
  logic [7:0]  response_byte;
  logic        core_up;
  logic        acknowledge_sync;

  gb_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(core_rst_n),
    .sync_out(core_up)
  );

  gb_sync u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Track the byte position within the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (in_valid) begin
      position <= position == 3'd5 ? 3'd0 : position + 3'd1;
    end
  end

  // Decode the ring bytes inside the clocked processes only
  // A simulator was seen to evaluate a continuous decode of these pins one cycle late when a
  // testbench drives them with nonblocking assignments, so no net is derived from them here.
  function automatic logic is_request(logic [7:0] header);
    return header[7:6] == RING_READ || header[7:6] == RING_WRITE;
  endfunction

  function automatic logic is_local(logic [7:0] header);
    return is_request(header) && header[5:0] == 6'd0;
  endfunction

  function automatic logic stops_here(logic [2:0] index, logic [7:0] data, logic local_packet);
    return index == 3'd0 ? is_local(data) : local_packet;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_local <= 1'b0;
    end else if (in_valid && position == 3'd0) begin
      packet_local <= is_local(in_data);
    end
  end

  // Collect a local request
  always_ff @(posedge clk) begin
    if (in_valid && stops_here(position, in_data, packet_local) && state == COLLECT) begin
      case (position)
        3'd0: request_write <= in_data[7:6] == RING_WRITE;
        3'd1: request_address <= in_data;
        3'd2: request_data[7:0] <= in_data;
        3'd3: request_data[15:8] <= in_data;
        3'd4: request_data[23:16] <= in_data;
        default: request_data[31:24] <= in_data;
      endcase
    end else if (state == REQUEST && acknowledge_sync && !request_write) begin
      request_data <= response_data;
    end
  end

  // Run the access across the clock boundary
  // A new request waits for the acknowledge to be low, which also covers one left high by a
  // ring reset. The core reset is watched so that an access the core cannot finish ends in an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COLLECT;
      request <= 1'b0;
      response_type <= RING_DONE;
      response_index <= 3'd0;
    end else begin
      case (state)
        COLLECT: begin
          if (in_valid && packet_local && position == 3'd5) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!core_up) begin
            response_type <= RING_ERROR;
            response_index <= 3'd0;
            state <= RESPOND;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            response_type <= RING_DONE;
            response_index <= 3'd0;
            state <= RESPOND;
          end else if (!core_up) begin
            request <= 1'b0;
            response_type <= RING_ERROR;
            response_index <= 3'd0;
            state <= RESPOND;
          end
        end
        default: begin
          response_index <= response_index + 3'd1;
          if (response_index == 3'd5) begin
            state <= COLLECT;
          end
        end
      endcase
    end
  end

  // Send the response bytes, lowest data byte first
  always_comb begin
    case (response_index)
      3'd0: response_byte = {response_type, 6'd0};
      3'd1: response_byte = request_address;
      3'd2: response_byte = request_data[7:0];
      3'd3: response_byte = request_data[15:8];
      3'd4: response_byte = request_data[23:16];
      default: response_byte = request_data[31:24];
    endcase
  end

  // Forward other packets one cycle later, lowering a request's hop count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= state == RESPOND || (in_valid && !stops_here(position, in_data, packet_local));
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      out_data <= response_byte;
    end else if (position == 3'd0 && is_request(in_data)) begin
      out_data <= {in_data[7:6], in_data[5:0] - 6'd1};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
