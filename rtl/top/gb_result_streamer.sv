// Result streamer

module gb_result_streamer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [10:0]       atom_count,
  input  logic [31:0]       energy,
  input  logic [3:0][127:0] bank_data,
  output logic [3:0]        bank_read,
  output logic [7:0]        bank_row,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic              out_last,
  output logic              done
);

  // The assertions judge nothing until a reset has acted, since flip-flops start at random
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  localparam int DEPTH = 4;

  logic              running;
  logic [10:0]       atom;
  logic              issue;
  logic              issue_energy;
  logic              issue_atom;
  logic [2:0]        occupancy;

  logic              read_valid;
  logic              read_energy;
  logic [1:0]        read_bank;
  logic              data_valid;
  logic              data_energy;
  logic [1:0]        data_bank;

  logic [128:0]      buffer [0:DEPTH-1];
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic              push;
  logic              pop;

  // Issue a read only when the skid buffer has room for it
  assign occupancy = count + 3'(read_valid) + 3'(data_valid);
  assign issue = running && occupancy < 3'(DEPTH);
  assign issue_energy = issue && atom == atom_count;
  assign issue_atom = issue && !issue_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      atom <= 11'd0;
    end else if (start) begin
      running <= 1'b1;
      atom <= 11'd0;
    end else if (issue) begin
      running <= !issue_energy;
      atom <= atom + 11'd1;
    end
  end

  // Read the banks in atom order
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign bank_read[bank] = issue_atom && atom[1:0] == 2'(bank);
  end

  assign bank_row = atom[9:2];

  // Follow each read to its capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_energy <= issue_energy;
    read_bank <= atom[1:0];
    data_energy <= read_energy;
    data_bank <= read_bank;
  end

  // Hold beats in the skid buffer while the stream is stalled
  assign push = data_valid;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= data_energy ? {1'b1, 96'd0, energy} : {1'b0, bank_data[data_bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign out_valid = count != 3'd0;
  assign out_data = buffer[read_pointer][127:0];
  assign out_last = out_valid && buffer[read_pointer][128];
  assign done = pop && out_last;

  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) push |-> count < 3'(DEPTH) || pop);

endmodule
