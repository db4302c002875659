// Descreening and Born-kernel tables

module gb_tables
  import gb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_next,
  input  logic [1:0]  pass,
  input  logic        read_request,
  input  logic [23:0] descreen_arg,
  input  logic [23:0] kernel_arg,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_data,
  output logic [63:0] entry,
  output logic [15:0] fraction
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  logic run;
  logic stage_clk;

  gb_lane_section u_section (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .run_next  (run_next),
    .run       (run),
    .gated_clk (stage_clk)
  );

  logic        kernel_pass;
  logic        read;
  logic        descreen_enable;
  logic        kernel_enable;
  logic [7:0]  descreen_addr;
  logic [7:0]  kernel_addr;
  logic [63:0] descreen_data;
  logic [63:0] kernel_data;
  logic        read_pending;
  logic [63:0] held_word;
  logic [63:0] table_word;
  logic [15:0] fraction_7;

  assign kernel_pass = pass == PASS_ENERGY;

  // Read only when the pair moves on to stage 7.
  assign read = run && read_request;

  // macro ports, fill between passes
  assign descreen_enable = (table_write && !table_select) || (read && !kernel_pass);
  assign kernel_enable = (table_write && table_select) || (read && kernel_pass);
  assign descreen_addr = table_write ? table_addr : descreen_arg[23:16];
  assign kernel_addr = table_write ? table_addr : kernel_arg[23:16];

  gb_sram_256x64 u_descreen (
    .clk    (clk),
    .enable (descreen_enable),
    .write  (table_write && !table_select),
    .addr   (descreen_addr),
    .wdata  (table_data),
    .rdata  (descreen_data)
  );

  gb_sram_256x64 u_kernel (
    .clk    (clk),
    .enable (kernel_enable),
    .write  (table_write && table_select),
    .addr   (kernel_addr),
    .wdata  (table_data),
    .rdata  (kernel_data)
  );

  // The macro output is valid only in the cycle after a read, but stage 7 can
  // stall in that cycle. The word is therefore kept in an ungated hold register
  // and taken from there until stage 8 loads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  assign table_word = !read_pending ? held_word : kernel_pass ? kernel_data : descreen_data;

  always_ff @(posedge clk) begin
    held_word <= table_word;
  end

  // table argument fraction, stage 7
  always_ff @(posedge stage_clk) begin
    fraction_7 <= kernel_pass ? kernel_arg[15:0] : descreen_arg[15:0];
  end

  // table entry, stage 8
  always_ff @(posedge stage_clk) begin
    entry <= table_word;
    fraction <= fraction_7;
  end

  // Fills come only between passes.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(table_write && read));

endmodule
