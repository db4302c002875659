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
  logic [1:0]  header_type;
  logic [5:0]  header_hops;
  logic        header_request;
  logic        header_local;
  logic        packet_local;
  logic        byte_local;
  logic        take;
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

  // Decide at the header whether the packet stops here
  assign header_type = in_data[7:6];
  assign header_hops = in_data[5:0];
  assign header_request = header_type == RING_READ || header_type == RING_WRITE;
  assign header_local = header_request && header_hops == 6'd0;
  assign byte_local = position == 3'd0 ? header_local : packet_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_local <= 1'b0;
    end else if (in_valid && position == 3'd0) begin
      packet_local <= header_local;
    end
  end

  // Collect a local request
  assign take = in_valid && byte_local && state == COLLECT;

  always_ff @(posedge clk) begin
    if (take) begin
      case (position)
        3'd0: request_write <= header_type == RING_WRITE;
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
          if (take && position == 3'd5) begin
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
      out_valid <= state == RESPOND || (in_valid && !byte_local);
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      out_data <= response_byte;
    end else if (position == 3'd0 && header_request) begin
      out_data <= {header_type, header_hops - 6'd1};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
