`timescale 1ns / 1ps
`include "metal_revision.svh"
// Unit test of the status counters and their lost-count flags in cfg_regs
module status_counters_tb #(
  parameter int LANES = 8
);

  localparam real CLK_PERIOD = 8.0;
  localparam int COMMAND_TIMEOUT = 40;
  localparam int WATCHDOG_CYCLES = 4_000_000;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_GAP_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LATE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_REFUSE_COUNT = 8'h07;
  localparam logic [7:0] ADDR_UNKNOWN = 8'h0B;
  localparam logic [7:0] ADDR_ZONE1 = 8'h12;
  localparam logic [7:0] ADDR_MEM_CMD = 8'h23;

  localparam logic [31:0] ID_VALUE = {16'h4A43, `METAL_REVISION, 8'(LANES)};
  localparam logic [31:0] FULL = 32'h0000_FFFF;
  localparam logic [31:0] LOST = 32'h0001_FFFF;

  // Counter indices
  localparam int GAP = 0;
  localparam int LATE = 1;
  localparam int DROP = 2;
  localparam int REFUSE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cmd_req_toggle = 1'b0;
  logic [1:0] cmd_op = '0;
  logic [7:0] cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  logic cmd_ack_toggle;
  logic [1:0] rsp_status;
  logic [31:0] rsp_rdata;
  logic gap_inc = 1'b0;
  logic drop_inc = 1'b0;
  logic [1:0] late_add = '0;
  logic rep_req;
  logic rep_write;
  logic [2:0] rep_lane;
  logic [7:0] rep_addr;
  logic [31:0] rep_wdata;
  logic rep_done = 1'b0;
  logic rep_refused = 1'b0;
  logic tab_req;
  logic tab_write;
  logic [7:0] tab_addr;
  logic [47:0] tab_wdata;
  logic tab_done = 1'b0;

  logic [2:0] band_en;
  logic [1:0] first_sub;
  logic commit_pending;
  logic [2:0][31:0] nco_freq;
  logic [2*LANES-1:0] lane_map;
  logic [2:0][3:0] wave_set;
  logic [2:0][4:0] shift;
  logic [3:0] seg_shift;
  logic [8:0] read_lag;
  logic [15:0] read_count;
  logic [15:0] zone1;
  logic [15:0] zone2;
  logic [2:0] fade_log;

  cfg_regs #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_rst_n     (rst_n | ring_rst_n),
    .ring_in_reset  (1'b0),
    .cmd_req_toggle (cmd_req_toggle),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack_toggle (cmd_ack_toggle),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata),
    .band_en        (band_en),
    .first_sub      (first_sub),
    .commit_pending (commit_pending),
    .load           (1'b0),
    .nco_freq       (nco_freq),
    .lane_map       (lane_map),
    .wave_set       (wave_set),
    .shift          (shift),
    .seg_shift      (seg_shift),
    .read_lag       (read_lag),
    .read_count     (read_count),
    .zone1          (zone1),
    .zone2          (zone2),
    .fade_log       (fade_log),
    .gap_inc        (gap_inc),
    .drop_inc       (drop_inc),
    .late_add       (late_add),
    .rep_req        (rep_req),
    .rep_write      (rep_write),
    .rep_lane       (rep_lane),
    .rep_addr       (rep_addr),
    .rep_wdata      (rep_wdata),
    .rep_done       (rep_done),
    .rep_refused    (rep_refused),
    .rep_rdata      (32'd0),
    .tab_req        (tab_req),
    .tab_write      (tab_write),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_done       (tab_done),
    .tab_rdata      (48'd0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Replica port that refuses every access, one edge after the request
  always @(posedge clk) begin
    rep_done <= rep_req;
    rep_refused <= rep_req;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      GAP: return "GAP_COUNT";
      LATE: return "LATE_COUNT";
      DROP: return "DROP_COUNT";
      default: return "REFUSE_COUNT";
    endcase
  endfunction

  function automatic logic [7:0] counter_address(int index);
    return ADDR_GAP_COUNT + 8'(index);
  endfunction

  // Commands
  // The request toggles after a falling edge, so it executes at the third rising
  // edge after it: two edges through the synchronizer and one to see the change.
  int executed_at;

  task automatic command(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                         output logic [1:0] status, output logic [31:0] value);
    logic ack_before;
    int waited;
    @(negedge clk);
    cmd_op = op;
    cmd_addr = address;
    cmd_wdata = data;
    ack_before = cmd_ack_toggle;
    cmd_req_toggle = ~cmd_req_toggle;
    waited = 0;
    while (cmd_ack_toggle === ack_before && waited < COMMAND_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    executed_at = cycle;
    if (cmd_ack_toggle === ack_before)
      fail($sformatf("no acknowledge to op %0d at 0x%02h", op, address));
    status = rsp_status;
    value = rsp_rdata;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data, logic [1:0] expected = STATUS_DONE);
    logic [1:0] status;
    logic [31:0] value;
    command(OP_WRITE, address, data, status, value);
    if (status !== expected)
      fail($sformatf("write of 0x%02h: status %0d, expected %0d", address, status, expected));
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [1:0] status;
    logic [31:0] value;
    command(OP_READ, address, 32'd0, status, value);
    if (status !== STATUS_DONE || value !== expected)
      fail($sformatf("%s: 0x%02h reads %h (status %0d), expected %h", what, address, value, status, expected));
  endtask

  // Every counter against its expected value and flag
  task automatic check_all(logic [31:0] expected [4], string what);
    for (int index = 0; index < 4; index++)
      check_read(counter_address(index), expected[index], $sformatf("%s, %s", what, counter_name(index)));
  endtask

  // Increments
  task automatic set_increment(int index, int amount);
    case (index)
      GAP: gap_inc = (amount != 0);
      LATE: late_add = 2'(amount);
      DROP: drop_inc = (amount != 0);
      default: ;
    endcase
  endtask

  task automatic add(int index, int amount, int times);
    if (index == REFUSE) begin
      repeat (times) write(ADDR_MEM_CMD, 32'd1, STATUS_REFUSED);
      return;
    end
    @(negedge clk);
    set_increment(index, amount);
    repeat (times) @(negedge clk);
    set_increment(index, 0);
  endtask

  // A write of the counter's own address in the edge that takes an increment
  task automatic clear_with_increment(int index, int amount);
    logic ack_before;
    @(negedge clk);
    cmd_op = OP_WRITE;
    cmd_addr = counter_address(index);
    cmd_wdata = 32'd0;
    ack_before = cmd_ack_toggle;
    cmd_req_toggle = ~cmd_req_toggle;
    @(negedge clk);
    @(negedge clk);
    if (cmd_ack_toggle !== ack_before)
      fail($sformatf("%s: the clear executed before its increment", counter_name(index)));
    set_increment(index, amount);
    @(negedge clk);
    set_increment(index, 0);
    if (cmd_ack_toggle === ack_before)
      fail($sformatf("%s: the clear did not execute in the edge of its increment", counter_name(index)));
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    cmd_req_toggle = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("status counters unit test: FAIL, watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    logic [31:0] expected [4];
    // The ring domain leaves reset with the first core reset and stays out, so a later core
    // reset alone keeps the response word, as in the top
    reset_core();
    ring_rst_n = 1'b1;
    check_read(ADDR_ID, ID_VALUE, "ID");

    // LATE_COUNT adds up to 3 at once: 65535 + 1, 65535 + 2, 65534 + 2, 65533 + 3 and
    // 65535 + 3 set the flag, 65533 + 2 and 65532 + 3 do not
    add(LATE, 1, 65535);
    check_read(ADDR_LATE_COUNT, FULL, "LATE_COUNT at 65535");
    add(LATE, 1, 1);
    check_read(ADDR_LATE_COUNT, LOST, "LATE_COUNT after 65535 + 1");
    add(LATE, 2, 10);
    check_read(ADDR_LATE_COUNT, LOST, "LATE_COUNT held");
    write(ADDR_LATE_COUNT, 32'd0);
    check_read(ADDR_LATE_COUNT, 32'd0, "LATE_COUNT cleared by its write");

    add(LATE, 1, 65535);
    add(LATE, 2, 1);
    check_read(ADDR_LATE_COUNT, LOST, "LATE_COUNT after 65535 + 2");
    write(ADDR_LATE_COUNT, 32'd0);

    add(LATE, 1, 65534);
    check_read(ADDR_LATE_COUNT, 32'h0000_FFFE, "LATE_COUNT at 65534");
    add(LATE, 2, 1);
    check_read(ADDR_LATE_COUNT, LOST, "LATE_COUNT after 65534 + 2");
    write(ADDR_LATE_COUNT, 32'd0);

    add(LATE, 1, 65533);
    add(LATE, 2, 1);
    check_read(ADDR_LATE_COUNT, FULL, "LATE_COUNT after 65533 + 2");
    write(ADDR_LATE_COUNT, 32'd0);

    add(LATE, 1, 65532);
    add(LATE, 3, 1);
    check_read(ADDR_LATE_COUNT, FULL, "LATE_COUNT after 65532 + 3");
    write(ADDR_LATE_COUNT, 32'd0);

    add(LATE, 1, 65533);
    add(LATE, 3, 1);
    check_read(ADDR_LATE_COUNT, LOST, "LATE_COUNT after 65533 + 3");
    write(ADDR_LATE_COUNT, 32'd0);

    add(LATE, 1, 65535);
    add(LATE, 3, 1);
    check_read(ADDR_LATE_COUNT, LOST, "LATE_COUNT after 65535 + 3");

    // Each counter at 65535 has no flag yet, and the clear wins over a set in its own edge,
    // with the flag clear and with it set
    for (int index = 0; index < 3; index++) begin
      write(counter_address(index), 32'd0);
      add(index, 1, 65535);
      check_read(counter_address(index), FULL, $sformatf("%s at 65535", counter_name(index)));
      clear_with_increment(index, index == LATE ? 2 : 1);
      check_read(counter_address(index), 32'd0, $sformatf("%s cleared in the edge of its first lost count", counter_name(index)));
      add(index, 1, 65536);
      check_read(counter_address(index), LOST, $sformatf("%s after 65535 + 1", counter_name(index)));
      clear_with_increment(index, 1);
      check_read(counter_address(index), 32'd0, $sformatf("%s with its flag cleared in the edge of a lost count", counter_name(index)));
    end

    // REFUSE_COUNT through refused replica accesses
    add(REFUSE, 1, 65535);
    check_read(ADDR_REFUSE_COUNT, FULL, "REFUSE_COUNT at 65535");
    add(REFUSE, 1, 1);
    check_read(ADDR_REFUSE_COUNT, LOST, "REFUSE_COUNT after 65535 + 1");
    add(REFUSE, 1, 3);
    expected = '{32'd0, 32'd0, 32'd0, LOST};
    check_all(expected, "REFUSE_COUNT flag alone");

    // Every flag set, kept by writes elsewhere, cleared by a core reset
    for (int index = 0; index < 3; index++)
      add(index, 1, 65536);
    expected = '{LOST, LOST, LOST, LOST};
    check_all(expected, "every flag set");
    write(ADDR_COMMIT, 32'd1);
    write(ADDR_ZONE1, 32'h0001_FFFF);
    write(ADDR_ID, 32'd0, STATUS_ERROR);
    write(ADDR_UNKNOWN, 32'd0, STATUS_ERROR);
    check_all(expected, "every flag after writes to other registers");
    reset_core();
    expected = '{32'd0, 32'd0, 32'd0, 32'd0};
    check_all(expected, "after a core reset");

    // Each counter's write clears its own flag and no other
    for (int index = 0; index < 4; index++)
      add(index, 1, 65536);
    expected = '{LOST, LOST, LOST, LOST};
    for (int index = 0; index < 4; index++) begin
      write(counter_address(index), 32'd0);
      expected[index] = 32'd0;
      check_all(expected, $sformatf("after the write of %s", counter_name(index)));
    end

    if (errors == 0) begin
      $display("status counters unit test: PASS at cycle %0d", cycle);
      $finish;
    end else begin
      $display("status counters unit test: FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
