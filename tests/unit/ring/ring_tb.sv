`timescale 1ns / 1ps
`include "metal_revision.svh"
// Unit test of the ring node and the configuration registers
module ring_tb;

  localparam int LANES = 6;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_FIRST_EDGE = 21.0;
  localparam real CLK_PERIOD = 8.0;
  localparam real RESET_LENGTH = 150.0;

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [31:0] ID_VALUE = {16'h4A43, `METAL_REVISION, 8'(LANES)};
  localparam logic [7:0] ADDR_BAND_EN = 8'h01;
  localparam logic [7:0] ADDR_FIRST_SUB = 8'h02;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_GAP_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LATE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_REFUSE_COUNT = 8'h07;
  localparam logic [7:0] ADDR_NCO_FREQ0 = 8'h08;
  localparam logic [7:0] ADDR_NCO_FREQ2 = 8'h0A;
  localparam logic [7:0] ADDR_LANE_MAP = 8'h0C;
  localparam logic [7:0] ADDR_WAVE_SET = 8'h0D;
  localparam logic [7:0] ADDR_SHIFT = 8'h0E;
  localparam logic [7:0] ADDR_SEG_SHIFT = 8'h0F;
  localparam logic [7:0] ADDR_READ_LAG = 8'h10;
  localparam logic [7:0] ADDR_READ_COUNT = 8'h11;
  localparam logic [7:0] ADDR_ZONE1 = 8'h12;
  localparam logic [7:0] ADDR_ZONE2 = 8'h13;
  localparam logic [7:0] ADDR_FADE_LOG = 8'h14;
  localparam logic [7:0] ADDR_MEM_ADDR = 8'h20;
  localparam logic [7:0] ADDR_MEM_DATA_LO = 8'h21;
  localparam logic [7:0] ADDR_MEM_DATA_HI = 8'h22;
  localparam logic [7:0] ADDR_MEM_CMD = 8'h23;

  // Clocks and port resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_port = 1'b1;
  logic ring_rst_n_port = 1'b1;
  real clk_phase = 4.0;

  initial begin
    int phase_ps;
    if ($value$plusargs("clk_phase_ps=%d", phase_ps)) begin
      clk_phase = phase_ps / 1000.0;
    end
    $display("clk rising edges at %0.3f ns + n x %0.1f ns, ring_clk at %0.1f ns + m x %0.1f ns", clk_phase, CLK_PERIOD, RING_FIRST_EDGE, RING_PERIOD);
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(RING_FIRST_EDGE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Reset synchronizers as the top wires them
  logic core_rst_n;
  logic ring_rst_n;
  logic core_seen_rst_n;
  logic ring_seen_rst_n;
  logic core_in_reset;
  logic ring_in_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n_port),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n_port),
    .scan_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_core_seen (
    .clk       (ring_clk),
    .rst_in_n  (rst_n_port),
    .scan_mode (1'b0),
    .rst_out_n (core_seen_rst_n)
  );

  reset_sync u_ring_seen (
    .clk       (clk),
    .rst_in_n  (ring_rst_n_port),
    .scan_mode (1'b0),
    .rst_out_n (ring_seen_rst_n)
  );

  assign core_in_reset = ~core_seen_rst_n;
  assign ring_in_reset = ~ring_seen_rst_n;

  // Node and registers
  logic ring_in = 1'b0;
  logic ring_frame_in = 1'b0;
  logic ring_out;
  logic ring_frame_out;
  logic cmd_req_toggle;
  logic [1:0] cmd_op;
  logic [7:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic cmd_ack_toggle;
  logic [1:0] rsp_status;
  logic [31:0] rsp_rdata;

  logic [2:0] band_en;
  logic [1:0] first_sub;
  logic commit_pending;
  logic load = 1'b0;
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
  logic gap_inc = 1'b0;
  logic drop_inc = 1'b0;
  logic [1:0] late_add = 2'd0;

  logic rep_req;
  logic rep_write;
  logic [2:0] rep_lane;
  logic [7:0] rep_addr;
  logic [31:0] rep_wdata;
  logic rep_done;
  logic rep_refused;
  logic [31:0] rep_rdata;
  logic tab_req;
  logic tab_write;
  logic [7:0] tab_addr;
  logic [47:0] tab_wdata;
  logic tab_done;
  logic [47:0] tab_rdata;

  cfg_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_in_reset  (core_in_reset),
    .ring_in        (ring_in),
    .ring_frame_in  (ring_frame_in),
    .ring_out       (ring_out),
    .ring_frame_out (ring_frame_out),
    .cmd_req_toggle (cmd_req_toggle),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack_toggle (cmd_ack_toggle),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata)
  );

  cfg_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_reset  (ring_in_reset),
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
    .load           (load),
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
    .rep_rdata      (rep_rdata),
    .tab_req        (tab_req),
    .tab_write      (tab_write),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_done       (tab_done),
    .tab_rdata      (tab_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Replica port stub
  // A lane marked running refuses every access, and read data is random
  // outside the done cycle so that a late or early capture shows.
  logic [31:0] replica [LANES][256];
  logic [LANES-1:0] lane_running = '0;
  int replica_delay = 2;
  int replica_wait = 0;
  int replica_accesses = 0;
  logic [2:0] replica_lane_held;
  logic [7:0] replica_addr_held;
  logic [31:0] replica_wdata_held;
  logic replica_write_held;
  realtime memory_done_time = 0.0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rep_done <= 1'b0;
      rep_refused <= 1'b0;
      rep_rdata <= 32'd0;
      replica_wait = 0;
    end else begin
      rep_done <= 1'b0;
      rep_refused <= $urandom_range(1, 0);
      rep_rdata <= $urandom;
      if (rep_req) begin
        if (replica_wait != 0) begin
          fail("replica request while an access is open");
        end
        replica_accesses++;
        replica_wait = replica_delay;
        replica_lane_held = rep_lane;
        replica_addr_held = rep_addr;
        replica_wdata_held = rep_wdata;
        replica_write_held = rep_write;
      end else if (replica_wait != 0) begin
        if (rep_lane != replica_lane_held || rep_addr != replica_addr_held || rep_wdata != replica_wdata_held || rep_write != replica_write_held) begin
          fail("replica request changed during the access");
        end
      end
      if (replica_wait != 0) begin
        replica_wait--;
        if (replica_wait == 0) begin
          rep_done <= 1'b1;
          memory_done_time = $realtime;
          if (lane_running[replica_lane_held]) begin
            rep_refused <= 1'b1;
          end else begin
            rep_refused <= 1'b0;
            if (replica_write_held) begin
              replica[replica_lane_held][replica_addr_held] = replica_wdata_held;
            end else begin
              rep_rdata <= replica[replica_lane_held][replica_addr_held];
            end
          end
        end
      end
    end
  end

  // Table port stub
  logic [47:0] table_memory [256];
  int table_delay = 4;
  int table_wait = 0;
  int table_accesses = 0;
  logic [7:0] table_addr_held;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tab_done <= 1'b0;
      tab_rdata <= 48'd0;
      table_wait = 0;
    end else begin
      tab_done <= 1'b0;
      tab_rdata <= {$urandom, $urandom};
      if (tab_req) begin
        if (table_wait != 0) begin
          fail("table request while an access is open");
        end
        table_accesses++;
        table_wait = table_delay;
        table_addr_held = tab_addr;
      end
      if (table_wait != 0) begin
        table_wait--;
        if (table_wait == 0) begin
          tab_done <= 1'b1;
          memory_done_time = $realtime;
          if (tab_write) begin
            table_memory[table_addr_held] = tab_wdata;
          end else begin
            tab_rdata <= table_memory[table_addr_held];
          end
        end
      end
    end
  end

  // Execution monitor
  // Every execution must follow a request toggle by exactly three clk edges.
  int executions = 0;
  int edges_since_toggle = 0;
  bit toggle_open = 1'b0;
  realtime ack_time = 0.0;

  always @(posedge cmd_req_toggle or negedge cmd_req_toggle) begin
    if (u_ring.handshake_rst_n) begin
      toggle_open = 1'b1;
      edges_since_toggle = 0;
    end
  end

  always @(negedge u_ring.handshake_rst_n or negedge u_regs.handshake_rst_n) begin
    toggle_open = 1'b0;
  end

  always @(posedge cmd_ack_toggle or negedge cmd_ack_toggle) begin
    ack_time = $realtime;
  end

  always @(posedge clk) begin
    if (toggle_open) begin
      edges_since_toggle++;
    end
    if (u_regs.request) begin
      executions++;
      if (!toggle_open) begin
        fail("command executed without a request toggle");
      end else if (edges_since_toggle != 3) begin
        fail($sformatf("command executed at clk edge %0d after the toggle, not 3", edges_since_toggle));
      end
      toggle_open = 1'b0;
    end
  end

  // Register change monitor
  // A programmed value may change only at an edge that executed a command
  // or at the edge after it (settings apply one edge late, in step with the
  // trigger capture), or through the core reset.
  logic [216:0] settings;
  logic [216:0] settings_last;
  bit request_last = 1'b0;
  bit request_before_last = 1'b0;
  bit core_reset_seen = 1'b1;

  assign settings = {band_en, first_sub, nco_freq, lane_map, wave_set, shift, seg_shift, read_lag, read_count, zone1, zone2, fade_log, u_regs.mem_addr, u_regs.mem_cmd};

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (settings !== settings_last && !request_last && !request_before_last && !core_reset_seen) begin
      fail("a register changed without a command");
    end
    settings_last = settings;
    request_before_last = request_last;
    request_last = u_regs.request;
    core_reset_seen = !core_rst_n;
  end

  // Ring outputs in reset
  always @(posedge ring_clk) begin
    if (!ring_rst_n_port && (ring_frame_out !== 1'b0 || ring_out !== 1'b0)) begin
      fail("ring outputs not low in ring reset");
    end
  end

  // Response collector
  logic [47:0] received [$];
  realtime received_start [$];
  int cut_frames = 0;
  int receive_count = 0;
  logic [47:0] receive_shift;
  realtime receive_first;

  always @(posedge ring_clk) begin
    if (ring_frame_out === 1'b1) begin
      if (receive_count == 0) begin
        receive_first = $realtime;
      end
      receive_shift = {receive_shift[46:0], ring_out};
      receive_count++;
      if (receive_count > 48) begin
        fail("ring_frame_out high for more than 48 bits");
      end
    end else if (receive_count > 0) begin
      if (receive_count == 48) begin
        received.push_back(receive_shift);
        received_start.push_back(receive_first);
      end else begin
        cut_frames++;
      end
      receive_count = 0;
    end
  end

  // Ring master
  realtime last_bit_time;

  function automatic logic [47:0] make_frame(input logic [3:0] hop, input logic [1:0] op, input logic [1:0] status, input logic [7:0] addr, input logic [31:0] data);
    return {hop, op, status, addr, data};
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

  // Bits are driven 4 ns before the ring edge that samples them
  task automatic drive_frame(input logic [47:0] frame, input int bits = 48);
    for (int index = 0; index < bits; index++) begin
      @(posedge ring_clk);
      #(RING_PERIOD - 4.0);
      ring_frame_in = 1'b1;
      ring_in = (index < 48) ? frame[47 - index] : 1'b0;
    end
    @(posedge ring_clk);
    last_bit_time = $realtime;
    #(RING_PERIOD - 4.0);
    ring_frame_in = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic wait_response(output logic [47:0] frame, output bit found, input int limit = 120);
    found = 1'b0;
    frame = 48'd0;
    for (int cycle = 0; cycle < limit && received.size() == 0; cycle++) begin
      @(posedge ring_clk);
    end
    #1;
    if (received.size() != 0) begin
      frame = received.pop_front();
      void'(received_start.pop_front());
      found = 1'b1;
    end
  endtask

  task automatic expect_quiet(input int cycles, input string context_text);
    ring_cycles(cycles);
    if (received.size() != 0) begin
      fail($sformatf("%s: unexpected frame %h", context_text, received[0]));
      received.delete();
      received_start.delete();
    end
  endtask

  // Sends a request for this node and checks status, echo fields and timing
  task automatic transact(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected_status, output logic [31:0] response_data);
    logic [47:0] response;
    bit found;
    realtime sent_time;
    realtime start_time;
    realtime first_after_ack;
    int executions_before;
    executions_before = executions;
    if (received.size() != 0) begin
      fail("stale frame before a transaction");
      received.delete();
      received_start.delete();
    end
    drive_frame(make_frame(4'd0, op, STATUS_REQUEST, addr, data));
    sent_time = last_bit_time;
    for (int cycle = 0; cycle < 120 && received.size() == 0; cycle++) begin
      @(posedge ring_clk);
    end
    #1;
    response_data = 32'd0;
    if (received.size() == 0) begin
      fail($sformatf("no response to op %0d at 0x%02h", op, addr));
      return;
    end
    response = received.pop_front();
    start_time = received_start.pop_front();
    found = 1'b1;
    response_data = response[31:0];
    if (response[47:44] != 4'd0 || response[43:42] != op || response[39:32] != addr) begin
      fail($sformatf("response %h does not echo hop 0, op %0d, address 0x%02h", response, op, addr));
    end
    if (response[41:40] != expected_status) begin
      fail($sformatf("op %0d at 0x%02h: status %0d, expected %0d", op, addr, response[41:40], expected_status));
    end
    if (op != OP_READ && response[31:0] != data) begin
      fail($sformatf("op %0d at 0x%02h: data field %h, expected the write data %h", op, addr, response[31:0], data));
    end
    // Replica refusals come from the core, every other refusal from the node
    if (expected_status == STATUS_REFUSED && addr != ADDR_MEM_CMD) begin
      if (start_time - sent_time != 2 * RING_PERIOD) begin
        fail($sformatf("refusal sampled %0.1f ns after the last bit, expected at once", start_time - sent_time));
      end
      if (executions != executions_before) begin
        fail("a refused command reached the core");
      end
    end else begin
      if (executions != executions_before + 1) begin
        fail($sformatf("command executed %0d times", executions - executions_before));
      end
      first_after_ack = RING_FIRST_EDGE + RING_PERIOD * ($floor((ack_time - RING_FIRST_EDGE) / RING_PERIOD) + 1);
      if (start_time - RING_PERIOD < first_after_ack + RING_PERIOD || start_time - RING_PERIOD > first_after_ack + 2 * RING_PERIOD) begin
        fail($sformatf("response launched %0.1f ns after the acknowledge", start_time - RING_PERIOD - ack_time));
      end
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected_status = STATUS_DONE);
    logic [31:0] unused;
    transact(OP_WRITE, addr, data, expected_status, unused);
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    transact(OP_READ, addr, 32'hDEAD_BEEF, STATUS_DONE, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h reads %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic pulse_core_reset();
    rst_n_port = 1'b0;
    #(RESET_LENGTH);
    rst_n_port = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n_port = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n_port = 1'b1;
  endtask

  task automatic settle_after_reset();
    wait (core_rst_n && ring_rst_n && !core_in_reset && !ring_in_reset);
    ring_cycles(4);
  endtask

  // Test groups
  task automatic test_reset_values();
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_BAND_EN, 32'd0);
    check_reg(ADDR_FIRST_SUB, 32'd0);
    check_reg(ADDR_COMMIT, 32'd0);
    check_reg(ADDR_GAP_COUNT, 32'd0);
    check_reg(ADDR_REFUSE_COUNT, 32'd0);
    check_reg(ADDR_NCO_FREQ0, 32'd0);
    check_reg(ADDR_LANE_MAP, 32'h0000_0FFF);
    check_reg(ADDR_WAVE_SET, 32'd0);
    check_reg(ADDR_READ_COUNT, 32'd0);
    check_reg(ADDR_FADE_LOG, 32'd0);
    check_reg(ADDR_MEM_ADDR, 32'd0);
    check_reg(ADDR_MEM_DATA_HI, 32'd0);
    check_reg(ADDR_MEM_CMD, 32'd0);
  endtask

  task automatic test_write_read();
    write_reg(ADDR_BAND_EN, 32'hFFFF_FFFD);
    check_reg(ADDR_BAND_EN, 32'd5);
    if (band_en != 3'd5) begin
      fail("band_en output does not follow the write");
    end
    write_reg(ADDR_FIRST_SUB, 32'd2);
    check_reg(ADDR_FIRST_SUB, 32'd2);
    for (int band = 0; band < 3; band++) begin
      write_reg(ADDR_NCO_FREQ0 + 8'(band), 32'h1234_5670 + band);
    end
    for (int band = 0; band < 3; band++) begin
      check_reg(ADDR_NCO_FREQ0 + 8'(band), 32'h1234_5670 + band);
      if (nco_freq[band] != 32'h1234_5670 + band) begin
        fail("nco_freq output does not follow the write");
      end
    end
    write_reg(ADDR_LANE_MAP, 32'hFFFF_F6A4);
    check_reg(ADDR_LANE_MAP, 32'h0000_06A4);
    write_reg(ADDR_WAVE_SET, 32'h0000_F731);
    check_reg(ADDR_WAVE_SET, 32'h0000_0731);
    write_reg(ADDR_SHIFT, 32'hFFFF_A5A5);
    check_reg(ADDR_SHIFT, 32'h0000_25A5);
    if (shift[2] != 5'd9 || shift[1] != 5'd13 || shift[0] != 5'd5) begin
      fail("shift fields are not packed per band");
    end
    write_reg(ADDR_SEG_SHIFT, 32'd23);
    check_reg(ADDR_SEG_SHIFT, 32'd7);
    write_reg(ADDR_READ_LAG, 32'h0000_0FFF);
    check_reg(ADDR_READ_LAG, 32'h0000_01FF);
    write_reg(ADDR_READ_COUNT, 32'h0001_2345);
    check_reg(ADDR_READ_COUNT, 32'h0000_2345);
    write_reg(ADDR_ZONE1, 32'd300);
    write_reg(ADDR_ZONE2, 32'd900);
    check_reg(ADDR_ZONE1, 32'd300);
    check_reg(ADDR_ZONE2, 32'd900);
    write_reg(ADDR_FADE_LOG, 32'd5);
    check_reg(ADDR_FADE_LOG, 32'd5);
    write_reg(ADDR_FADE_LOG, 32'd7);
    check_reg(ADDR_FADE_LOG, 32'd6);
    write_reg(ADDR_MEM_ADDR, 32'hFFFF_FFFF);
    check_reg(ADDR_MEM_ADDR, 32'h0000_0FFF);
    write_reg(ADDR_MEM_DATA_LO, 32'hCAFE_F00D);
    write_reg(ADDR_MEM_DATA_HI, 32'h0012_3456);
    check_reg(ADDR_MEM_DATA_LO, 32'hCAFE_F00D);
    check_reg(ADDR_MEM_DATA_HI, 32'h0000_3456);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    write_reg(ADDR_ID, 32'h0, STATUS_ERROR);
    check_reg(ADDR_ID, ID_VALUE);
    transact(OP_READ, 8'h0B, 32'h0, STATUS_ERROR, value);
    transact(OP_READ, 8'h15, 32'h0, STATUS_ERROR, value);
    transact(OP_READ, 8'hFF, 32'h0, STATUS_ERROR, value);
    write_reg(8'h0B, 32'h55, STATUS_ERROR);
    write_reg(8'h24, 32'h55, STATUS_ERROR);
    transact(OP_RESERVED, ADDR_BAND_EN, 32'h7, STATUS_ERROR, value);
    check_reg(ADDR_BAND_EN, 32'd5);
    transact(OP_NOP, ADDR_BAND_EN, 32'h1234_5678, STATUS_DONE, value);
    transact(OP_NOP, 8'h0B, 32'h0000_5678, STATUS_DONE, value);
    check_reg(ADDR_BAND_EN, 32'd5);
  endtask

  // Frames that this node does not execute
  task automatic test_forwarding();
    logic [47:0] frame;
    logic [47:0] response;
    bit found;
    int executions_before;
    executions_before = executions;

    frame = make_frame(4'd2, OP_WRITE, STATUS_REQUEST, ADDR_BAND_EN, 32'h0000_0002);
    drive_frame(frame);
    wait_response(response, found);
    if (!found) begin
      fail("hop 2 frame not forwarded");
    end else begin
      if (response != make_frame(4'd1, OP_WRITE, STATUS_REQUEST, ADDR_BAND_EN, 32'h0000_0002)) begin
        fail($sformatf("hop 2 frame forwarded as %h", response));
      end
    end

    frame = make_frame(4'd0, OP_READ, STATUS_DONE, ADDR_BAND_EN, 32'h89AB_CDEF);
    drive_frame(frame);
    wait_response(response, found);
    if (!found || response != frame) begin
      fail($sformatf("response frame not passed on unchanged: %h", response));
    end

    frame = make_frame(4'd7, OP_WRITE, STATUS_REFUSED, ADDR_ZONE1, 32'h0000_0001);
    drive_frame(frame);
    wait_response(response, found);
    if (!found || response != frame) begin
      fail($sformatf("refused frame not passed on unchanged: %h", response));
    end

    if (executions != executions_before) begin
      fail("a forwarded frame reached the core");
    end
    check_reg(ADDR_BAND_EN, 32'd5);
  endtask

  // Short, long and overlapping frames
  task automatic test_framing();
    logic [47:0] response;
    bit found;
    int executions_before;

    drive_frame(make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_ZONE1, 32'd77), 30);
    expect_quiet(60, "short frame");
    check_reg(ADDR_ZONE1, 32'd300);

    drive_frame(make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_ZONE1, 32'd78), 53);
    wait_response(response, found);
    if (!found || response != make_frame(4'd0, OP_WRITE, STATUS_DONE, ADDR_ZONE1, 32'd78)) begin
      fail($sformatf("long frame answered as %h", response));
    end
    expect_quiet(60, "after the long frame");
    check_reg(ADDR_ZONE1, 32'd78);

    executions_before = executions;
    drive_frame(make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_ZONE2, 32'd11));
    ring_cycles(1);
    drive_frame(make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_ZONE2, 32'd22));
    wait_response(response, found);
    if (!found || response != make_frame(4'd0, OP_WRITE, STATUS_DONE, ADDR_ZONE2, 32'd11)) begin
      fail($sformatf("first of two frames answered as %h", response));
    end
    expect_quiet(60, "frame sent while the node was busy");
    if (executions != executions_before + 1) begin
      fail("a frame sent while the node was busy reached the core");
    end
    check_reg(ADDR_ZONE2, 32'd11);

    drive_frame(make_frame(4'd3, OP_READ, STATUS_REQUEST, ADDR_ZONE2, 32'd0));
    ring_cycles(20);
    drive_frame(make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_ZONE2, 32'd33));
    wait_response(response, found);
    if (!found || response != make_frame(4'd2, OP_READ, STATUS_REQUEST, ADDR_ZONE2, 32'd0)) begin
      fail($sformatf("forwarded frame came out as %h", response));
    end
    expect_quiet(60, "frame sent while the node was forwarding");
    check_reg(ADDR_ZONE2, 32'd11);
  endtask

  task automatic test_commit();
    check_reg(ADDR_COMMIT, 32'd0);
    write_reg(ADDR_COMMIT, 32'd0);
    check_reg(ADDR_COMMIT, 32'd0);
    write_reg(ADDR_COMMIT, 32'd1);
    check_reg(ADDR_COMMIT, 32'd1);
    if (!commit_pending) begin
      fail("commit_pending low after a commit");
    end
    write_reg(ADDR_FIRST_SUB, 32'd1);
    check_reg(ADDR_COMMIT, 32'd1);
    write_reg(ADDR_MEM_ADDR, 32'd0);
    check_reg(ADDR_COMMIT, 32'd1);
    write_reg(ADDR_GAP_COUNT, 32'd0);
    check_reg(ADDR_COMMIT, 32'd1);
    write_reg(ADDR_SEG_SHIFT, 32'd3);
    check_reg(ADDR_COMMIT, 32'd0);
    for (int index = 0; index < 13; index++) begin
      logic [7:0] setting_addr;
      setting_addr = (index == 0) ? ADDR_BAND_EN : (index < 4) ? ADDR_NCO_FREQ0 + 8'(index - 1) : ADDR_LANE_MAP + 8'(index - 4);
      write_reg(ADDR_COMMIT, 32'd1);
      write_reg(setting_addr, 32'd0);
      check_reg(ADDR_COMMIT, 32'd0);
    end

    write_reg(ADDR_COMMIT, 32'd1);
    @(posedge clk);
    #1;
    load = 1'b1;
    @(posedge clk);
    #1;
    load = 1'b0;
    check_reg(ADDR_COMMIT, 32'd0);

    // Commit written at a load edge stays pending
    fork
      write_reg(ADDR_COMMIT, 32'd1);
      begin
        @(cmd_req_toggle);
        @(posedge clk);
        @(posedge clk);
        #1;
        load = 1'b1;
        @(posedge clk);
        if (!u_regs.request) begin
          fail("load pulse not aligned with the commit write");
        end
        #1;
        load = 1'b0;
      end
    join
    check_reg(ADDR_COMMIT, 32'd1);
    write_reg(ADDR_READ_LAG, 32'd100);
    check_reg(ADDR_COMMIT, 32'd0);
  endtask

  task automatic test_counters();
    write_reg(ADDR_GAP_COUNT, 32'd0);
    write_reg(ADDR_LATE_COUNT, 32'd0);
    write_reg(ADDR_DROP_COUNT, 32'd0);
    @(posedge clk);
    #1;
    gap_inc = 1'b1;
    repeat (1000) @(posedge clk);
    #1;
    gap_inc = 1'b0;
    drop_inc = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    drop_inc = 1'b0;
    late_add = 2'd3;
    repeat (4) @(posedge clk);
    #1;
    late_add = 2'd2;
    @(posedge clk);
    #1;
    late_add = 2'd0;
    check_reg(ADDR_GAP_COUNT, 32'd1000);
    check_reg(ADDR_DROP_COUNT, 32'd5);
    check_reg(ADDR_LATE_COUNT, 32'd14);

    gap_inc = 1'b1;
    drop_inc = 1'b1;
    late_add = 2'd3;
    repeat (65540) @(posedge clk);
    #1;
    gap_inc = 1'b0;
    drop_inc = 1'b0;
    late_add = 2'd0;
    // Each counter has passed 65535, so it holds there with its lost-count flag in bit 16
    check_reg(ADDR_GAP_COUNT, 32'h0001_FFFF);
    check_reg(ADDR_DROP_COUNT, 32'h0001_FFFF);
    check_reg(ADDR_LATE_COUNT, 32'h0001_FFFF);
    write_reg(ADDR_GAP_COUNT, 32'h1234);
    write_reg(ADDR_LATE_COUNT, 32'h0);
    write_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    check_reg(ADDR_GAP_COUNT, 32'd0);
    check_reg(ADDR_LATE_COUNT, 32'd0);
    check_reg(ADDR_DROP_COUNT, 32'd0);
  endtask

  // Memory accesses through MEM_ADDR, MEM_DATA and MEM_CMD
  task automatic memory_command(input logic [1:0] command, input logic [1:0] expected_status);
    realtime start;
    start = $realtime;
    write_reg(ADDR_MEM_CMD, {30'd0, command}, expected_status);
    if (expected_status != STATUS_ERROR && (command == 2'd1 || command == 2'd2)) begin
      if (memory_done_time < start || ack_time <= memory_done_time) begin
        fail("memory command acknowledged before its access was done");
      end
    end
  endtask

  task automatic test_memory();
    int replica_before;
    int table_before;

    for (int lane = 0; lane < LANES; lane++) begin
      replica_delay = 1 + lane % 4;
      write_reg(ADDR_MEM_ADDR, {20'd0, 4'(lane), 8'(17 * lane + 3)});
      write_reg(ADDR_MEM_DATA_LO, 32'hA000_0000 + lane);
      memory_command(2'd1, STATUS_DONE);
      if (replica[lane][17 * lane + 3] != 32'hA000_0000 + lane) begin
        fail($sformatf("replica write to lane %0d not stored", lane));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(ADDR_MEM_ADDR, {20'd0, 4'(lane), 8'(17 * lane + 3)});
      write_reg(ADDR_MEM_DATA_LO, 32'h0);
      write_reg(ADDR_MEM_DATA_HI, 32'hFFFF);
      memory_command(2'd2, STATUS_DONE);
      check_reg(ADDR_MEM_DATA_LO, 32'hA000_0000 + lane);
      check_reg(ADDR_MEM_DATA_HI, 32'h0000_FFFF);
      check_reg(ADDR_MEM_CMD, 32'd2);
    end

    // Refused replica access
    write_reg(ADDR_REFUSE_COUNT, 32'd0);
    lane_running = 6'b000100;
    replica[2][9] = 32'h1111_2222;
    write_reg(ADDR_MEM_ADDR, {21'd0, 3'd2, 8'd9});
    write_reg(ADDR_MEM_DATA_LO, 32'h3333_4444);
    memory_command(2'd1, STATUS_REFUSED);
    if (replica[2][9] != 32'h1111_2222) begin
      fail("refused replica write changed the memory");
    end
    check_reg(ADDR_REFUSE_COUNT, 32'd1);
    memory_command(2'd2, STATUS_REFUSED);
    check_reg(ADDR_MEM_DATA_LO, 32'h3333_4444);
    check_reg(ADDR_REFUSE_COUNT, 32'd2);
    write_reg(ADDR_MEM_ADDR, {21'd0, 3'd1, 8'd9});
    memory_command(2'd1, STATUS_DONE);
    check_reg(ADDR_REFUSE_COUNT, 32'd2);
    write_reg(ADDR_BAND_EN, 32'd3);
    check_reg(ADDR_BAND_EN, 32'd3);
    lane_running = '0;
    write_reg(ADDR_REFUSE_COUNT, 32'd9);
    check_reg(ADDR_REFUSE_COUNT, 32'd0);

    // Table access
    for (int word = 0; word < 4; word++) begin
      table_delay = 1 + word;
      write_reg(ADDR_MEM_ADDR, {20'd0, 4'd8, 8'(64 * word + 5)});
      write_reg(ADDR_MEM_DATA_LO, 32'h5555_0000 + word);
      write_reg(ADDR_MEM_DATA_HI, 32'h0000_7700 + word);
      memory_command(2'd1, STATUS_DONE);
      if (table_memory[64 * word + 5] != {16'h7700 + 16'(word), 32'h5555_0000 + word}) begin
        fail($sformatf("table write to word %0d not stored", 64 * word + 5));
      end
    end
    table_memory[200] = 48'hBEEF_0123_4567;
    write_reg(ADDR_MEM_ADDR, {20'd0, 4'd8, 8'd200});
    memory_command(2'd2, STATUS_DONE);
    check_reg(ADDR_MEM_DATA_LO, 32'h0123_4567);
    check_reg(ADDR_MEM_DATA_HI, 32'h0000_BEEF);

    // Memory numbers without a memory, and commands without an access
    replica_before = replica_accesses;
    table_before = table_accesses;
    write_reg(ADDR_MEM_ADDR, {21'd0, 3'd6, 8'd0});
    memory_command(2'd1, STATUS_ERROR);
    check_reg(ADDR_MEM_CMD, 32'd1);
    write_reg(ADDR_MEM_ADDR, {21'd0, 3'd1, 8'd0});
    memory_command(2'd0, STATUS_DONE);
    memory_command(2'd3, STATUS_DONE);
    if (replica_accesses != replica_before || table_accesses != table_before) begin
      fail("memory access without a read or write command");
    end
    check_reg(ADDR_MEM_DATA_LO, 32'h0123_4567);
  endtask

  // Reset of one domain during an open handshake
  // The reset is asserted at offset_ns from the ring edge that samples the
  // request's last bit, for the minimum length. The command must be done
  // once or not at all, and its whole response, if any, must say which.
  task automatic reset_trial(input bit ring_side, input bit memory_access, input int offset_ns, input bit odd);
    logic [47:0] response;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] addr;
    logic [47:0] request_frame;
    int executions_before;
    int accesses_before;
    int executed;
    int accessed;
    bit response_done;
    logic [1:0] response_status;
    string label;

    label = $sformatf("%s reset at %0d ns, %s toggle%s", ring_side ? "ring" : "core", offset_ns, odd ? "odd" : "even", memory_access ? ", replica write" : "");
    old_value = 32'h0100_0000 + 32'(offset_ns + 1000);
    new_value = 32'h0200_0000 + 32'(offset_ns + 1000);
    replica_delay = 4;

    if (memory_access) begin
      write_reg(ADDR_MEM_ADDR, {21'd0, 3'd4, 8'd77});
      write_reg(ADDR_MEM_DATA_LO, new_value);
      replica[4][77] = old_value;
      addr = ADDR_MEM_CMD;
      request_frame = make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_MEM_CMD, 32'd1);
    end else begin
      write_reg(ADDR_NCO_FREQ2, old_value);
      addr = ADDR_NCO_FREQ2;
      request_frame = make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_NCO_FREQ2, new_value);
    end
    if (cmd_req_toggle == odd) begin
      write_reg(ADDR_ZONE1, 32'd1);
    end
    executions_before = executions;
    accesses_before = replica_accesses;
    cut_frames = 0;

    fork
      drive_frame(request_frame);
      begin
        ring_cycles(48);
        #(RING_PERIOD + offset_ns);
        if (ring_side) begin
          pulse_ring_reset();
        end else begin
          pulse_core_reset();
        end
      end
    join
    settle_after_reset();
    ring_cycles(100);

    executed = executions - executions_before;
    accessed = replica_accesses - accesses_before;
    response_done = 1'b0;
    while (received.size() != 0) begin
      response = received.pop_front();
      void'(received_start.pop_front());
      if (response_done) begin
        fail($sformatf("%s: more than one response", label));
      end
      response_done = 1'b1;
      response_status = response[41:40];
      if (response[47:0] != {request_frame[47:42], response[41:40], request_frame[39:0]}) begin
        fail($sformatf("%s: response %h does not echo the request", label, response));
      end
      if (response[41:40] == STATUS_DONE && executed != 1) begin
        fail($sformatf("%s: done reported for a command executed %0d times", label, executed));
      end
      if (response[41:40] == STATUS_REFUSED && (ring_side || executed != 0)) begin
        fail($sformatf("%s: refusal of a command executed %0d times", label, executed));
      end
      if (response[41:40] == STATUS_ERROR || response[41:40] == STATUS_REQUEST) begin
        fail($sformatf("%s: response status %0d", label, response[41:40]));
      end
    end
    if (executed > 1) begin
      fail($sformatf("%s: command executed %0d times", label, executed));
    end
    // A core reset also resets the memory port, so a started access may be lost
    if (memory_access && (ring_side ? accessed != executed : accessed > executed)) begin
      fail($sformatf("%s: %0d replica accesses for %0d executions", label, accessed, executed));
    end

    if (memory_access) begin
      expected = (executed == 1) ? new_value : old_value;
      if (replica[4][77] != expected && !(!ring_side && replica[4][77] == old_value)) begin
        fail($sformatf("%s: replica word %h, expected %h", label, replica[4][77], expected));
      end
    end else begin
      expected = ring_side ? ((executed == 1) ? new_value : old_value) : 32'd0;
      check_reg(addr, expected);
    end
    $display("  %s: executed %0d, %s%s", label, executed, response_done ? $sformatf("answered with status %0d", response_status) : "no answer", cut_frames != 0 ? ", answer cut" : "");

    // The path works again at once
    write_reg(ADDR_ZONE2, new_value);
    check_reg(ADDR_ZONE2, {16'd0, new_value[15:0]});
  endtask

  task automatic test_reset_trials();
    for (int side = 0; side < 2; side++) begin
      for (int offset = -40; offset <= 260; offset += 25) begin
        reset_trial(side[0], 1'b0, offset, 1'b1);
        reset_trial(side[0], 1'b0, offset, 1'b0);
      end
      for (int offset = -40; offset <= 260; offset += 50) begin
        reset_trial(side[0], 1'b1, offset, offset % 100 == 10);
      end
    end
  endtask

  // Refusal window around a core reset
  // Requests decided up to the second ring edge after rst_n rises are
  // refused, and one decided at the third is executed.
  task automatic test_refusal_window();
    logic [31:0] value;
    rst_n_port = 1'b0;
    ring_cycles(2);
    transact(OP_READ, ADDR_ID, 32'd0, STATUS_REFUSED, value);
    transact(OP_WRITE, ADDR_ZONE1, 32'd5, STATUS_REFUSED, value);
    for (int executes = 0; executes < 2; executes++) begin
      rst_n_port = 1'b0;
      ring_cycles(3);
      fork
        transact(OP_WRITE, ADDR_ZONE1, 32'd40 + executes, executes ? STATUS_DONE : STATUS_REFUSED, value);
        begin
          ring_cycles(executes ? 47 : 48);
          #10;
          rst_n_port = 1'b1;
        end
      join
      check_reg(ADDR_ZONE1, executes ? 32'd41 : 32'd0);
    end
  endtask

  // Frames at the first ring edge after the ring reset ends
  task automatic test_ring_reset_edges();
    logic [47:0] response;
    bit found;
    for (int first = 2; first <= 3; first++) begin
      ring_rst_n_port = 1'b0;
      ring_cycles(3);
      #10;
      ring_rst_n_port = 1'b1;
      fork
        begin
          ring_cycles(first - 2);
          drive_frame(make_frame(4'd0, OP_WRITE, STATUS_REQUEST, ADDR_READ_COUNT, 32'd600 + first));
        end
        begin
          ring_cycles(2);
          #1;
          if (!ring_rst_n) begin
            fail("ring reset not released after the second edge");
          end
        end
      join
      wait_response(response, found);
      if (first == 2 && found) begin
        fail("frame starting inside the ring reset was answered");
      end
      if (first == 3 && (!found || response != make_frame(4'd0, OP_WRITE, STATUS_DONE, ADDR_READ_COUNT, 32'd603))) begin
        fail($sformatf("frame at the first edge after the ring reset answered as %h", response));
      end
    end
    check_reg(ADDR_READ_COUNT, 32'd603);
  endtask

  initial begin
    #20_000_000;
    $display("ring unit test: FAIL, watchdog");
    $fatal(1);
  end

  // Both resets fall at 1 ns so that every reset pin sees an edge
  initial begin
    #1;
    rst_n_port = 1'b0;
    ring_rst_n_port = 1'b0;
    ring_cycles(2);
    rst_n_port = 1'b1;
    ring_rst_n_port = 1'b1;
    settle_after_reset();

    $display("reset values");
    test_reset_values();
    $display("write and read back");
    test_write_read();
    $display("errors");
    test_errors();
    $display("forwarding");
    test_forwarding();
    $display("framing");
    test_framing();
    $display("commit");
    test_commit();
    $display("counters");
    test_counters();
    $display("memory access");
    test_memory();
    $display("refusal window");
    test_refusal_window();
    $display("ring reset edges");
    test_ring_reset_edges();
    $display("resets during an open handshake");
    test_reset_trials();

    if (errors == 0) begin
      $display("ring unit test: PASS");
      $finish;
    end else begin
      $display("ring unit test: FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
