// Self-checking top-level testbench of jerez_chn or jerez_chn_l6, driven by the vector files of one test case or by its scan-mode run
`timescale 1ns / 1ps
`include "metal_revision.svh"

module jerez_chn_tb;

  localparam int STIMULUS_DEPTH = 1 << 21;
  localparam int EXPECTED_DEPTH = 1 << 16;
  localparam int FRAME_DEPTH = 1 << 12;
  localparam int FRAME_BITS = 48;
  localparam int DRAIN_RING_CYCLES = 400;
  localparam int SUMMARY_LIMIT = 5;
  localparam realtime SETTLE = 0.1;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_RISE = 21.0;
`ifdef JEREZ_CHN_L6
  localparam int LANES = 6;
  localparam string LEVEL_CASES = "tests/cases/jerez_chn_l6";
`else
  localparam int LANES = 8;
  localparam string LEVEL_CASES = "tests/cases/jerez_chn";
`endif
  localparam int SCAN_RESET_CYCLES = 20;
  localparam int SCAN_RESPONSE_CYCLES = 100;
  localparam int SCAN_QUIET_CYCLES = 120;
  localparam int SCAN_LONG_TAIL = 200;
  localparam int SCAN_WATCHDOG_CYCLES = 10000;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ZONE1 = 8'h12;
  localparam logic [7:0] ADDRESS_ZONE2 = 8'h13;
  localparam logic [7:0] METAL_REVISION = `METAL_REVISION;
  localparam logic [31:0] ID_VALUE = {16'h4A43, METAL_REVISION, 8'(LANES)};
  localparam logic [31:0] ID_FIXED_BITS = 32'hFFFF_00FF;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic [13:0] adc_i = '0;
  logic [13:0] adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        trig_valid = 1'b0;
  logic [1:0]  trig_sub = '0;
  logic        det_valid;
  logic        det_ready = 1'b0;
  logic [15:0] det_blend_i;
  logic [15:0] det_blend_q;
  logic [15:0] det_band0_i;
  logic [15:0] det_band0_q;
  logic [15:0] det_band1_i;
  logic [15:0] det_band1_q;
  logic [15:0] det_band2_i;
  logic [15:0] det_band2_q;
  logic [15:0] det_cell;
  logic        det_first;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in = 1'b0;
  logic        ring_frame_in = 1'b0;
  logic        ring_out;
  logic        ring_frame_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef JEREZ_CHN_L6
  jerez_chn_l6 dut (
`else
  jerez_chn dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .trig_valid     (trig_valid),
    .trig_sub       (trig_sub),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_blend_i    (det_blend_i),
    .det_blend_q    (det_blend_q),
    .det_band0_i    (det_band0_i),
    .det_band0_q    (det_band0_q),
    .det_band1_i    (det_band1_i),
    .det_band1_q    (det_band1_q),
    .det_band2_i    (det_band2_i),
    .det_band2_q    (det_band2_q),
    .det_cell       (det_cell),
    .det_first      (det_first),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_frame_in  (ring_frame_in),
    .ring_out       (ring_out),
    .ring_frame_out (ring_frame_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Vector files
  // Every store is one bit wider than its file format. The top bit is set
  // before loading and must be clear afterwards, so a short or long file is caught.
  logic [35:0]  info [0:7];
  logic [35:0]  stimulus [0:STIMULUS_DEPTH - 1];
  logic [83:0]  transmit [0:FRAME_DEPTH - 1];
  logic [55:0]  response [0:FRAME_DEPTH - 1];
  logic [183:0] expected [0:EXPECTED_DEPTH - 1];

  string   cases_folder;
  int      print_limit;
  string   test_name;
  realtime period_ns;
  int      cycles;
  int      transmit_count;
  int      response_count;
  int      expected_count;
  bit      workload;
  bit      streaming;

  // Run state
  int      errors;
  string   first_errors [$];
  bit      finished;
  int      cycle;
  int      ring_edge;
  event    ring_sampled;

  // Core side
  int          core_run;
  bit          core_reset_acted;
  bit          ring_reset_acted;
  bit          hold_pending;
  bit          no_backlog_since_reset;
  logic [16:0] held_control;
  logic [127:0] held_data;
  int          expected_index;
  int          transfer_count;
  int          first_transfer_edge;
  int          last_transfer_edge;
  bit          valid_before;
  bit          previous_valid;
  bit          sweep_open;
  bit          sweep_timed;
  logic [15:0] sweep_cell;
  longint      sweep_delay;
  int          sweep_count;
  int          timed_count;
  int          on_schedule_count;

  // Ring side
  int          transmit_index;
  bit          receiving;
  logic [47:0] received_bits;
  int          received_length;
  int          received_count;
  bit          alive [0:FRAME_DEPTH];
  bit          next_alive [0:FRAME_DEPTH];
  int          required_from [0:FRAME_DEPTH];

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors <= print_limit)
      $display("%0.1f ns: %s", $realtime, message);
    if (first_errors.size() < SUMMARY_LIMIT)
      first_errors.push_back(message);
  endfunction

  // Loading
  function automatic bit load_file(string name, int count, int width);
    string path;
    path = {cases_folder, "/", test_name, "/", name};
    case (name)
      "info.hex":    begin for (int k = 0; k < 8; k++) info[k] = '1; $readmemh(path, info); end
      "stim.hex":    begin for (int k = 0; k <= count; k++) stimulus[k] = '1; $readmemh(path, stimulus); end
      "ring_tx.hex": begin for (int k = 0; k <= count; k++) transmit[k] = '1; $readmemh(path, transmit); end
      "ring_rx.hex": begin for (int k = 0; k <= count; k++) response[k] = '1; $readmemh(path, response); end
      default:       begin for (int k = 0; k <= count; k++) expected[k] = '1; $readmemh(path, expected); end
    endcase
    for (int k = 0; k <= count; k++) begin
      logic top;
      logic unknown;
      case (name)
        "info.hex":    begin top = info[k][35]; unknown = $isunknown(info[k]); end
        "stim.hex":    begin top = stimulus[k][35]; unknown = $isunknown(stimulus[k]); end
        "ring_tx.hex": begin top = transmit[k][83]; unknown = $isunknown(transmit[k]); end
        "ring_rx.hex": begin top = response[k][55]; unknown = $isunknown(response[k]); end
        default:       begin top = expected[k][183]; unknown = $isunknown(expected[k]); end
      endcase
      if (k < count && (top !== 1'b0 || unknown)) begin
        fail($sformatf("%s: line %0d missing or unreadable (%0d %0d-bit entries expected)", path, k, count, width));
        return 1'b0;
      end
      if (k == count && top !== 1'b1) begin
        fail($sformatf("%s: more than %0d entries", path, count));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The case folders of the tree that holds this file, so that a patched copy of the
  // project runs its own vectors
  function automatic string default_cases();
    string source;
    int slashes;
    source = `__FILE__;
    slashes = 0;
    for (int k = source.len() - 1; k >= 0; k--) begin
      if (source[k] == "/")
        slashes++;
      if (slashes == 2)
        return {source.substr(0, k), LEVEL_CASES};
    end
    return LEVEL_CASES;
  endfunction

  function automatic bit load_case();
    if (!load_file("info.hex", 5, 32))
      return 1'b0;
    cycles = int'(info[0]);
    transmit_count = int'(info[1]);
    response_count = int'(info[2]);
    expected_count = int'(info[3]);
    workload = info[4][0];
    if (cycles < 1 || cycles >= STIMULUS_DEPTH || transmit_count >= FRAME_DEPTH
        || response_count >= FRAME_DEPTH || expected_count >= EXPECTED_DEPTH) begin
      fail($sformatf("info.hex: sizes %0d %0d %0d %0d outside the testbench's stores",
                     cycles, transmit_count, response_count, expected_count));
      return 1'b0;
    end
    if (!load_file("stim.hex", cycles, 35) || !load_file("ring_tx.hex", transmit_count, 80)
        || !load_file("ring_rx.hex", response_count, 52) || !load_file("expect.hex", expected_count, 180))
      return 1'b0;

    for (int k = 1; k < transmit_count; k++)
      if (transmit[k][79:48] < transmit[k - 1][79:48] + FRAME_BITS + 1) begin
        fail($sformatf("ring_tx.hex: frame %0d starts at ring edge %0d, before frame %0d has ended and a gap edge passed",
                       k, transmit[k][79:48], k - 1));
        return 1'b0;
      end
    for (int k = 1; k < expected_count; k++)
      if (expected[k][179:148] <= expected[k - 1][179:148]) begin
        fail($sformatf("expect.hex: entry %0d at edge %0d is not after entry %0d", k, expected[k][179:148], k - 1));
        return 1'b0;
      end

    // Delay check only where det_ready never holds the output back
    streaming = 1'b1;
    for (int k = 0; k < cycles; k++)
      if (stimulus[k][34] && !stimulus[k][32])
        streaming = 1'b0;

    for (int k = 0; k < response_count; k++)
      if (!response[k][49] && !identification_matches(response[k][47:0], ID_FIXED_BITS)) begin
        fail($sformatf("ring_rx.hex: response %0d reads ID %h, not %h of a testbench with %0d lanes",
                       k, response[k][31:0], ID_VALUE, LANES));
        return 1'b0;
      end

    required_from[response_count] = response_count;
    for (int k = response_count - 1; k >= 0; k--)
      required_from[k] = response[k][48] ? required_from[k + 1] : k;
    for (int k = 0; k <= response_count; k++)
      alive[k] = (k == 0);
    return 1'b1;
  endfunction

  // Core inputs
  task automatic drive_core();
    logic [35:0] line;
    line = stimulus[cycle < cycles ? cycle : cycles - 1];
    rst_n = line[34];
    ring_rst_n = line[33];
    det_ready = line[32];
    adc_valid = line[31];
    trig_valid = line[30];
    trig_sub = line[29:28];
    adc_i = line[27:14];
    adc_q = line[13:0];
    core_run = rst_n ? core_run + 1 : 0;
  endtask

  function automatic string describe(logic [16:0] control, logic [127:0] data);
    return $sformatf("first %0d cell %0d blend %h %h band0 %h %h band1 %h %h band2 %h %h",
                     control[16], control[15:0], data[127:112], data[111:96], data[95:80], data[79:64],
                     data[63:48], data[47:32], data[31:16], data[15:0]);
  endfunction

  // Data outputs after a core reset
  // No cell can have waited behind another before the first edge that
  // finds det_valid high and det_ready low, so the check runs until then.
  function automatic void check_cleared(string where, logic [16:0] control, logic [127:0] data);
    if (rst_n === 1'b0)
      no_backlog_since_reset = 1'b1;
    else if (det_valid === 1'b1 && det_ready === 1'b0)
      no_backlog_since_reset = 1'b0;
    if (no_backlog_since_reset && det_valid !== 1'b1 && (control !== '0 || data !== '0)) begin
      fail($sformatf("%s: det_ outputs not 0 with det_valid low after core reset, %s",
                     where, describe(control, data)));
      no_backlog_since_reset = 1'b0;
    end
  endfunction

  // Ring output checks, at every core and ring sample
  function automatic void check_ring_outputs(string where);
    if (ring_reset_acted && $isunknown({ring_out, ring_frame_out}))
      fail($sformatf("%s: ring_out %b ring_frame_out %b unknown after ring reset", where, ring_out, ring_frame_out));
    if (ring_reset_acted && ring_rst_n === 1'b0 && (ring_out !== 1'b0 || ring_frame_out !== 1'b0))
      fail($sformatf("%s: ring_out %b ring_frame_out %b while ring_rst_n is low", where, ring_out, ring_frame_out));
  endfunction

  // Core outputs just before edge 'cycle'
  task automatic sample_core();
    logic [16:0]  control;
    logic [127:0] data;
    bit           transfer;
    string        where;
    where = $sformatf("edge %0d", cycle);
    control = {det_first, det_cell};
    data = {det_blend_i, det_blend_q, det_band0_i, det_band0_q, det_band1_i, det_band1_q, det_band2_i, det_band2_q};

    check_ring_outputs(where);

    // Nothing is judged before an edge has seen rst_n low
    if (!core_reset_acted) begin
      core_reset_acted = (rst_n === 1'b0);
      return;
    end

    // Protocol
    if ($isunknown(det_valid))
      fail($sformatf("%s: det_valid unknown after core reset", where));
    if (core_run < 4 && det_valid === 1'b1)
      fail($sformatf("%s: det_valid high while the core is in reset", where));
    check_cleared(where, control, data);
    if (hold_pending && rst_n === 1'b1) begin
      if (det_valid !== 1'b1)
        fail($sformatf("%s: det_valid fell while det_ready was low", where));
      else if (control !== held_control || data !== held_data)
        fail($sformatf("%s: det_ outputs changed while det_ready was low, held %s now %s",
                       where, describe(held_control, held_data), describe(control, data)));
    end
    valid_before = previous_valid;
    previous_valid = (det_valid === 1'b1);
    hold_pending = (det_valid === 1'b1 && det_ready === 1'b0);
    held_control = control;
    held_data = data;
    if (rst_n === 1'b0)
      sweep_open = 1'b0;

    // Missed transfers
    while (expected_index < expected_count && int'(expected[expected_index][179:148]) < cycle) begin
      fail($sformatf("edge %0d: expected transfer %0d (%s) did not happen", expected[expected_index][179:148],
                     expected_index, describe(expected[expected_index][144:128], expected[expected_index][127:0])));
      expected_index++;
    end

    // Scoreboard
    transfer = (det_valid === 1'b1 && det_ready === 1'b1);
    if (!transfer)
      return;
    if (transfer_count == 0)
      first_transfer_edge = cycle;
    last_transfer_edge = cycle;
    transfer_count++;
    if (cycle >= cycles)
      fail($sformatf("%s: transfer after the last stimulus edge %0d (%s)", where, cycles - 1, describe(control, data)));
    if (expected_index < expected_count && int'(expected[expected_index][179:148]) == cycle) begin
      if (control !== expected[expected_index][144:128] || data !== expected[expected_index][127:0])
        fail($sformatf("%s: transfer %0d got %s expected %s", where, expected_index, describe(control, data),
                       describe(expected[expected_index][144:128], expected[expected_index][127:0])));
      expected_index++;
    end else if (expected_index < expected_count) begin
      fail($sformatf("%s: unexpected transfer (%s), next expected at edge %0d", where, describe(control, data),
                     expected[expected_index][179:148]));
    end else begin
      fail($sformatf("%s: unexpected transfer (%s) after all %0d expected", where, describe(control, data), expected_count));
    end

    // Trigger-to-cell delay
    // Where det_ready can be low, only a transfer that follows an empty FIFO
    // is sure to be on its schedule, so only those are compared.
    begin
      longint delay;
      logic [15:0] range_cell;
      range_cell = control[15:0];
      delay = longint'(cycle) - 20 * longint'(range_cell);
      if (control[16] === 1'b1 || !sweep_open || range_cell <= sweep_cell) begin
        if (streaming && control[16] !== 1'b1)
          fail($sformatf("%s: cell %0d transferred before any det_first of its sweep", where, range_cell));
        if (control[16] === 1'b1 && range_cell !== 16'd0)
          fail($sformatf("%s: det_first with cell %0d", where, range_cell));
        sweep_open = 1'b1;
        sweep_timed = 1'b0;
        sweep_count++;
      end
      sweep_cell = range_cell;
      if (streaming || !valid_before) begin
        if (!sweep_timed) begin
          sweep_timed = 1'b1;
          sweep_delay = delay;
          timed_count++;
        end else if (delay != sweep_delay) begin
          fail($sformatf("%s: cell %0d at delay %0d, its sweep started at delay %0d", where, range_cell, delay, sweep_delay));
        end
        on_schedule_count++;
      end
    end
  endtask

  // Ring master
  task automatic drive_ring();
    int offset;
    ring_frame_in = 1'b0;
    ring_in = 1'b0;
    while (transmit_index < transmit_count && ring_edge - int'(transmit[transmit_index][79:48]) >= FRAME_BITS)
      transmit_index++;
    if (transmit_index == transmit_count)
      return;
    offset = ring_edge - int'(transmit[transmit_index][79:48]);
    if (offset >= 0) begin
      ring_frame_in = 1'b1;
      ring_in = transmit[transmit_index][FRAME_BITS - 1 - offset];
    end
  endtask

  // ID responses
  // A read of ID must give the lane count this testbench was built for and its metal
  // revision, whatever the vectors hold. The vectors' own revision field is replaced by
  // METAL_REVISION, so a revision step changes the RTL and the header alone. A frame that
  // was sent as it stands is only forwarded.
  function automatic bit is_identification(logic [47:0] bits);
    return bits[47:32] === {4'd0, OP_READ, STATUS_DONE, ADDRESS_ID};
  endfunction

  function automatic bit identification_matches(logic [47:0] bits, logic [31:0] compared);
    if (!is_identification(bits) || ((bits[31:0] ^ ID_VALUE) & compared) === '0)
      return 1'b1;
    for (int k = 0; k < transmit_count; k++)
      if (transmit[k][47:0] === bits)
        return 1'b1;
    return 1'b0;
  endfunction

  // Response matching
  // The expected list may hold optional entries, so the receiver keeps every
  // position in the list that the frames so far can have reached.
  function automatic bit frame_matches(int index, logic [47:0] bits, int length);
    logic [47:0] mask;
    logic [47:0] wanted;
    mask = response[index][49] ? 48'hFFFF_0000_0000 : '1;
    wanted = response[index][47:0];
    if (is_identification(wanted))
      wanted[15:8] = METAL_REVISION;
    if (length < FRAME_BITS) begin
      if (!response[index][48])
        return 1'b0;
      mask = mask >> (FRAME_BITS - length);
      wanted = wanted >> (FRAME_BITS - length);
    end
    return ((bits ^ wanted) & mask) == '0;
  endfunction

  function automatic int first_alive();
    for (int k = 0; k <= response_count; k++)
      if (alive[k])
        return k;
    return -1;
  endfunction

  function automatic bit responses_complete();
    for (int k = 0; k <= response_count; k++)
      if (alive[k] && required_from[k] == response_count)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void receive_frame(logic [47:0] bits, int length);
    bit any;
    int position;
    int due;
    any = 1'b0;
    for (int k = 0; k <= response_count; k++)
      next_alive[k] = 1'b0;
    for (int p = 0; p < response_count; p++) begin
      if (!alive[p])
        continue;
      for (int j = p; j < response_count; j++) begin
        if (frame_matches(j, bits, length)) begin
          next_alive[j + 1] = 1'b1;
          any = 1'b1;
        end
        if (!response[j][48])
          break;
      end
    end
    received_count++;
    if (length == FRAME_BITS && !identification_matches(bits, '1))
      fail($sformatf("ring edge %0d: frame %0d reads ID %h, not %h of %0d lanes and revision %h", ring_edge,
                     received_count - 1, bits[31:0], ID_VALUE, LANES, METAL_REVISION));
    if (any) begin
      for (int k = 0; k <= response_count; k++)
        alive[k] = next_alive[k];
      return;
    end

    position = first_alive();
    due = required_from[position];
    if (length < FRAME_BITS) begin
      fail($sformatf("ring edge %0d: frame %0d cut after %0d bits (%h) where no optional response can be cut",
                     ring_edge, received_count - 1, length, bits));
    end else if (due == response_count) begin
      fail($sformatf("ring edge %0d: frame %0d %h arrived after all expected responses", ring_edge, received_count - 1, bits));
    end else begin
      fail($sformatf("ring edge %0d: frame %0d %h does not match response %0d %h (flags %h)",
                     ring_edge, received_count - 1, bits, due, response[due][47:0], response[due][51:48]));
      for (int k = 0; k <= response_count; k++)
        alive[k] = (k == due + 1);
    end
  endfunction

  // Ring outputs just before ring edge 'ring_edge'
  task automatic sample_ring();
    check_ring_outputs($sformatf("ring edge %0d", ring_edge));
    if (!ring_reset_acted) begin
      ring_reset_acted = (ring_rst_n === 1'b0);
      return;
    end
    if (ring_frame_out === 1'b1) begin
      if (!receiving) begin
        receiving = 1'b1;
        received_bits = '0;
        received_length = 0;
      end
      if (received_length < FRAME_BITS)
        received_bits = {received_bits[46:0], ring_out};
      received_length++;
      if (received_length == FRAME_BITS + 1)
        fail($sformatf("ring edge %0d: ring_frame_out high for more than %0d edges", ring_edge, FRAME_BITS));
    end else if (receiving) begin
      receiving = 1'b0;
      receive_frame(received_bits, received_length > FRAME_BITS ? FRAME_BITS : received_length);
    end
  endtask

  // Clocks
  task automatic run_core_clock();
    realtime half;
    half = period_ns / 2.0;
    forever begin
      drive_core();
      #(half - SETTLE);
      sample_core();
      #(SETTLE);
      clk = 1'b1;
      #(half);
      clk = 1'b0;
      cycle++;
    end
  endtask

  task automatic run_ring_clock();
    drive_ring();
    #(RING_RISE - SETTLE);
    forever begin
      sample_ring();
      -> ring_sampled;
      #(SETTLE);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      ring_edge++;
      drive_ring();
      #(RING_PERIOD / 2.0 - SETTLE);
    end
  endtask

  // Run, then drain
  task automatic run_case();
    realtime limit;
    fork
      run_core_clock();
      run_ring_clock();
    join_none

    // Watchdog
    limit = cycles * period_ns + (DRAIN_RING_CYCLES + 2 * FRAME_BITS) * RING_PERIOD;
    if ($value$plusargs("watchdog_ns=%f", limit) && limit <= 0.0)
      fail("+watchdog_ns must be positive");
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run not finished at %0.1f ns", $realtime));
        finish_run();
      end
    join_none

    wait (cycle == cycles);
    for (int k = 0; k < DRAIN_RING_CYCLES; k++) begin
      if (transmit_index == transmit_count && !receiving && responses_complete())
        break;
      @(ring_sampled);
    end

    while (expected_index < expected_count) begin
      fail($sformatf("edge %0d: expected transfer %0d (%s) did not happen by the end", expected[expected_index][179:148],
                     expected_index, describe(expected[expected_index][144:128], expected[expected_index][127:0])));
      expected_index++;
    end
    if (transmit_index < transmit_count)
      fail($sformatf("ring frames %0d to %0d were not sent before the end", transmit_index, transmit_count - 1));
    if (receiving)
      fail("ring frame still arriving at the end");
    if (!responses_complete())
      fail($sformatf("ring response %0d %h never arrived", required_from[first_alive()],
                     response[required_from[first_alive()]][47:0]));
  endtask

  // Scan-mode run
  // ring_clk stays low and ring_rst_n stays asserted, so the ring node
  // answers only if it runs on clk and takes its reset from rst_n.
  logic [47:0] scan_received [$];

  function automatic void sample_scan();
    string       where;
    logic [16:0] control;
    logic [127:0] data;
    where = $sformatf("edge %0d", cycle);
    control = {det_first, det_cell};
    data = {det_blend_i, det_blend_q, det_band0_i, det_band0_q, det_band1_i, det_band1_q, det_band2_i, det_band2_q};
    if (!core_reset_acted)
      core_reset_acted = (rst_n === 1'b0);
    if (!core_reset_acted)
      return;

    if ($isunknown({det_valid, ring_out, ring_frame_out}))
      fail($sformatf("%s: det_valid %b ring_out %b ring_frame_out %b unknown after reset",
                     where, det_valid, ring_out, ring_frame_out));
    if (det_valid !== 1'b0)
      fail($sformatf("%s: det_valid high with no trigger", where));
    check_cleared(where, control, data);
    if (rst_n === 1'b0 && (ring_out !== 1'b0 || ring_frame_out !== 1'b0))
      fail($sformatf("%s: ring_out %b ring_frame_out %b while rst_n is low", where, ring_out, ring_frame_out));

    if (ring_frame_out === 1'b1) begin
      if (!receiving) begin
        receiving = 1'b1;
        received_bits = '0;
        received_length = 0;
      end
      if (received_length < FRAME_BITS)
        received_bits = {received_bits[46:0], ring_out};
      received_length++;
      if (received_length == FRAME_BITS + 1)
        fail($sformatf("%s: ring_frame_out high for more than %0d edges", where, FRAME_BITS));
    end else if (receiving) begin
      receiving = 1'b0;
      received_count++;
      if (received_length < FRAME_BITS)
        fail($sformatf("%s: response cut after %0d bits (%h)", where, received_length, received_bits));
      scan_received.push_back(received_bits);
    end
  endfunction

  task automatic run_scan_clock();
    realtime half;
    half = period_ns / 2.0;
    forever begin
      #(half - SETTLE);
      sample_scan();
      #(SETTLE);
      clk = 1'b1;
      #(half);
      clk = 1'b0;
      cycle++;
    end
  endtask

  task automatic scan_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // One request, with tail extra edges of ring_frame_in high and ring_in low
  // after its 48 bits, and the one response it must bring.
  task automatic scan_command(logic [47:0] request, int tail, logic [47:0] answer);
    int waited;
    scan_received.delete();
    for (int k = 0; k < FRAME_BITS + tail; k++) begin
      ring_frame_in = 1'b1;
      ring_in = k < FRAME_BITS ? request[FRAME_BITS - 1 - k] : 1'b0;
      @(negedge clk);
    end
    ring_frame_in = 1'b0;
    ring_in = 1'b0;
    transmit_index++;
    waited = 0;
    while (scan_received.size() == 0 && waited < SCAN_RESPONSE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    scan_cycles(SCAN_QUIET_CYCLES);
    if (scan_received.size() == 0)
      fail($sformatf("edge %0d: no response to request %h", cycle, request));
    else if (scan_received[0] !== answer)
      fail($sformatf("edge %0d: response %h to request %h, expected %h", cycle, scan_received[0], request, answer));
    if (scan_received.size() > 1)
      fail($sformatf("edge %0d: %0d responses to request %h, the second %h", cycle, scan_received.size(),
                     request, scan_received[1]));
  endtask

  task automatic scan_read(logic [7:0] address, logic [31:0] value);
    scan_command({4'd0, OP_READ, STATUS_REQUEST, address, 32'd0}, 0, {4'd0, OP_READ, STATUS_DONE, address, value});
  endtask

  task automatic scan_write(logic [7:0] address, logic [31:0] value, int tail);
    scan_command({4'd0, OP_WRITE, STATUS_REQUEST, address, value}, tail, {4'd0, OP_WRITE, STATUS_DONE, address, value});
  endtask

  task automatic run_scan_mode();
    realtime limit;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    ring_rst_n = 1'b0;
    det_ready = 1'b1;
    adc_valid = 1'b1;
    rst_n = 1'b0;
    cycles = 0;
    fork
      run_scan_clock();
    join_none

    // Watchdog
    limit = SCAN_WATCHDOG_CYCLES * period_ns;
    if ($value$plusargs("watchdog_ns=%f", limit) && limit <= 0.0)
      fail("+watchdog_ns must be positive");
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: run not finished at %0.1f ns", $realtime));
        finish_run();
      end
    join_none

    // Reset, then requests at the clk rate
    scan_cycles(SCAN_RESET_CYCLES);
    rst_n = 1'b1;
    scan_cycles(SCAN_RESET_CYCLES);
    scan_read(ADDRESS_ID, ID_VALUE);
    scan_write(ADDRESS_ZONE1, 32'h2C5A, 0);
    scan_read(ADDRESS_ZONE1, 32'h2C5A);

    // Bits past the 48th are ignored, also after the response has gone
    scan_write(ADDRESS_ZONE2, 32'h1A2B, SCAN_LONG_TAIL);
    scan_read(ADDRESS_ZONE2, 32'h1A2B);

    // rst_n alone resets both domains
    rst_n = 1'b0;
    scan_cycles(SCAN_RESET_CYCLES);
    rst_n = 1'b1;
    scan_cycles(SCAN_RESET_CYCLES);
    scan_read(ADDRESS_ZONE1, 32'h0);
    cycles = cycle;
  endtask

  // Verdict
  task automatic finish_run();
    string noun;
    if (finished)
      return;
    if (workload) begin
      if (transfer_count < 2)
        fail($sformatf("workload gave %0d transfers, too few for cycles_per_sample", transfer_count));
      else begin
        $display("FIGURE cycles_per_sample %0.3f",
                 real'(last_transfer_edge - first_transfer_edge) / real'(transfer_count - 1));
        // Streaming window for the sign-off power and IR drop. The idle-power check takes the
        // middle 4000 cycles of the same stretch from expect.hex, whose edges the scoreboard
        // holds every transfer to, so its window lies inside this one.
        $display("FIGURE stream_from_ns %0.1f", first_transfer_edge * period_ns + period_ns / 2.0);
        $display("FIGURE stream_to_ns %0.1f", last_transfer_edge * period_ns + period_ns / 2.0);
      end
    end
    finished = 1'b1;
    $display("test %s with %0d lanes: %0d cycles, %0d transfers for %0d expected, %0d ring frames sent, %0d received",
             test_name, LANES, cycles, transfer_count, expected_count, transmit_index, received_count);
    if (test_name != "scanmode")
      $display("vectors from %s", cases_folder);
    $display("trigger-to-cell delay: %0d transfers on schedule in %0d of %0d read sweeps",
             on_schedule_count, timed_count, sweep_count);
    noun = errors == 1 ? "error" : "errors";
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first mismatches:");
      foreach (first_errors[k])
        $display("  %s", first_errors[k]);
      $display("BENCH FAIL with %0d %s", errors, noun);
    end
    $finish;
  endtask

  initial begin : control
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    ring_edge = 0;
    core_run = 0;
    core_reset_acted = 1'b0;
    ring_reset_acted = 1'b0;
    hold_pending = 1'b0;
    no_backlog_since_reset = 1'b0;
    expected_index = 0;
    transfer_count = 0;
    first_transfer_edge = 0;
    last_transfer_edge = 0;
    sweep_open = 1'b0;
    valid_before = 1'b0;
    previous_valid = 1'b0;
    sweep_timed = 1'b0;
    sweep_cell = '0;
    sweep_delay = 0;
    sweep_count = 0;
    timed_count = 0;
    on_schedule_count = 0;
    transmit_index = 0;
    receiving = 1'b0;
    received_count = 0;
    workload = 1'b0;
    streaming = 1'b0;

    period_ns = 8.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns < 1.0)
      fail($sformatf("+period_ns=%0f is too short", period_ns));
    print_limit = 20;
    if ($value$plusargs("print_limit=%d", print_limit) && print_limit < 0)
      print_limit = 0;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = default_cases();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    else if (test_name == "scanmode")
      run_scan_mode();
    else if (errors == 0 && load_case())
      run_case();
    finish_run();
  end

endmodule
