// Register bridge, core side

module gb_bridge_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [7:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             local_access,
  output logic             local_write,
  output logic [7:0]       local_address,
  output logic [31:0]      local_write_data,
  input  logic [31:0]      local_read_data,
  output logic [3:0]       tile_valid,
  output logic [3:0]       tile_write,
  output logic [3:0][1:0]  tile_address,
  output logic [3:0][31:0] tile_write_data,
  input  logic [3:0]       tile_rvalid,
  input  logic [3:0][31:0] tile_rdata
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TILE,
    ACK
  } state_t;

  state_t           state;
  logic             request_sync;
  logic             armed;
  logic [3:0]       issue_valid;
  logic             issue_write;
  logic [1:0]       issue_address;
  logic [31:0]      issue_write_data;
  logic [3:0]       repeat_rvalid;
  logic [3:0][31:0] repeat_rdata;
  logic [3:0]       rvalid_edge;
  logic [3:0][31:0] rdata_edge;
  logic             tile_target;

  gb_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Armed at the first edge after reset, as the synchronizer resets low; the ring node ends a request pending at reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Take the held request fields once the request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && armed) begin
      local_address <= request_address;
      local_write <= request_write;
      local_write_data <= request_data;
    end
  end

  assign tile_target = local_address[7:4] == 4'h1;

  // Drive the acknowledge from its own flip-flop, since it crosses to the ring clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && armed) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (tile_target) begin
            state <= TILE;
          end else begin
            state <= ACK;
            acknowledge <= 1'b1;
          end
        end
        TILE: begin
          if (|rvalid_edge) begin
            state <= ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign local_access = state == ACCESS && !tile_target;

  // Hold the read data until the next access
  always_ff @(posedge clk) begin
    if (local_access) begin
      response_data <= local_read_data;
    end else if (state == TILE && |rvalid_edge) begin
      response_data <= rdata_edge[local_address[3:2]];
    end
  end

  // Issue the tile access from the middle of the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 4'd0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        issue_valid[tile] <= state == ACCESS && tile_target && local_address[3:2] == 2'(tile);
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_write <= local_write;
    issue_address <= local_address[1:0];
    issue_write_data <= local_write_data;
  end

  // Repeat the access and its answer once per tile
  // The outer tiles are up to 300 um from the middle, which one cycle does not cover at the
  // slow corner. The answer then reaches the edge registers 5 cycles after the issue, and the
  // TILE state waits for it there.
  for (genvar tile = 0; tile < 4; tile++) begin : g_repeat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_valid[tile] <= 1'b0;
        repeat_rvalid[tile] <= 1'b0;
      end else begin
        tile_valid[tile] <= issue_valid[tile];
        repeat_rvalid[tile] <= tile_rvalid[tile];
      end
    end

    always_ff @(posedge clk) begin
      tile_write[tile] <= issue_write;
      tile_address[tile] <= issue_address;
      tile_write_data[tile] <= issue_write_data;
      repeat_rdata[tile] <= tile_rdata[tile];
    end
  end

  // Register the answers in the middle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_edge <= 4'd0;
    end else begin
      rvalid_edge <= repeat_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_edge <= repeat_rdata;
  end

  // Check that each tile answers exactly two cycles after its access at the port
  for (genvar tile = 0; tile < 4; tile++) begin : g_response
    a_tile_response : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) $past(tile_valid[tile], 2) |-> tile_rvalid[tile]);
    a_bridge_response : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) $past(issue_valid[tile], 5) |-> rvalid_edge[tile] && state == TILE);
  end

endmodule
