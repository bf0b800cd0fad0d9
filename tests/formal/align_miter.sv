// The alignment buffer against its mutant, from one start of zeros with the same inputs
module align_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        source_run,
  input logic        in_valid,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic [15:0] in_cell,
  input logic        sweep_start,
  input logic        first_cell,
  input logic        sweep_end,
  input logic        write_due,
  input logic        read_start,
  input logic        read_select,
  input logic        read_strobe,
  input logic [15:0] read_cell
);

  logic [15:0] out_i [2];
  logic [15:0] out_q [2];
  logic        out_late [2];
  logic        read_issued [2];
  logic        busy [2];

  align_buffer u_original (
    .clk, .rst_n, .scan_en, .source_run, .in_valid, .in_i, .in_q, .in_cell,
    .sweep_start, .first_cell, .sweep_end, .write_due, .read_start, .read_select,
    .read_strobe, .read_cell,
    .out_i (out_i[0]), .out_q (out_q[0]), .out_late (out_late[0]),
    .read_issued (read_issued[0]), .busy (busy[0])
  );

  align_buffer_mutant u_mutant (
    .clk, .rst_n, .scan_en, .source_run, .in_valid, .in_i, .in_q, .in_cell,
    .sweep_start, .first_cell, .sweep_end, .write_due, .read_start, .read_select,
    .read_strobe, .read_cell,
    .out_i (out_i[1]), .out_q (out_q[1]), .out_late (out_late[1]),
    .read_issued (read_issued[1]), .busy (busy[1])
  );

`ifdef CELL_ZERO_AT_READ_START
  // Read schedule, assumed and not proved here: a read sweep reads its cell 0 at its own
  // start edge, so a strobe of cell 0 always comes with read_start
  always @* begin
    if (read_strobe && read_cell == 16'd0) begin
      assume (read_start);
    end
  end
`endif

  always_comb begin
    assert (out_i[0] == out_i[1]);
    assert (out_q[0] == out_q[1]);
    assert (out_late[0] == out_late[1]);
    assert (read_issued[0] == read_issued[1]);
    assert (busy[0] == busy[1]);
  end

endmodule
