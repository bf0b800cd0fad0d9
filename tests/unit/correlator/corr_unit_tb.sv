// Correlator and equalizer unit testbench, checked against reference.py
`timescale 1ns/1ps

module corr_unit_tb;

  localparam int LANES = 6;
  localparam int STIM_BITS = 268;
  localparam int FIELD_BITS = 265;
  localparam int MAX_LINES = 1 << 15;
  localparam int MAX_ITEMS = 4096;
  localparam int DRAIN = 100;

  // Latency bounds from the module contract
  localparam int BAND_LATENCY_MAX = 30;
  localparam int EQUALIZER_LATENCY_MAX = 30;
  localparam int FRAME_TO_WRITE_MAX = 54;
  localparam int REPLICA_DONE_MAX = 4;
  localparam int TABLE_DONE_MAX = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  // Stimulus fields, in the order of reference.py
  logic [STIM_BITS-1:0] line;
  logic [2:0]            dec_valid;
  logic [2:0]            dec_first;
  logic [2:0][15:0]      dec_i;
  logic [2:0][15:0]      dec_q;
  logic [2:0]            band_run;
  logic [2:0]            work_en;
  logic [2:0]            band_abort;
  logic [2*LANES-1:0]    lane_map;
  logic [2:0][3:0]       wave_set;
  logic [2:0][4:0]       shift;
  logic [2:0][3:0]       seg_shift;
  logic                  rep_req;
  logic                  rep_write;
  logic [2:0]            rep_lane;
  logic [7:0]            rep_addr;
  logic [31:0]           rep_wdata;
  logic                  tab_req;
  logic                  tab_write;
  logic [7:0]            tab_addr;
  logic [47:0]           tab_wdata;

  assign {dec_valid, dec_first, dec_i, dec_q, band_run, work_en, band_abort, lane_map, wave_set, shift,
          seg_shift, rep_req, rep_write, rep_lane, rep_addr, rep_wdata, tab_req, tab_write, tab_addr,
          tab_wdata} = line[FIELD_BITS-1:0];

  // Design under test
  logic              rep_done;
  logic              rep_refused;
  logic [31:0]       rep_rdata;
  logic [2:0]        band_valid;
  logic [2:0][15:0]  band_i;
  logic [2:0][15:0]  band_q;
  logic [2:0][15:0]  band_cell;
  logic [2:0]        eq_req;
  logic [2:0][7:0]   eq_addr;
  logic [2:0]        eq_grant;
  logic [47:0]       eq_rdata;
  logic              tab_done;
  logic [47:0]       tab_rdata;
  logic [2:0]        out_valid;
  logic [2:0][15:0]  out_i;
  logic [2:0][15:0]  out_q;
  logic [2:0][15:0]  out_cell;

  corr_array #(.LANES(LANES)) u_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .dec_valid   (dec_valid),
    .dec_first   (dec_first),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .lane_map    (lane_map),
    .band_run    (band_run),
    .work_en     (work_en),
    .band_abort  (band_abort),
    .wave_set    (wave_set),
    .shift       (shift),
    .rep_req     (rep_req),
    .rep_write   (rep_write),
    .rep_lane    (rep_lane),
    .rep_addr    (rep_addr),
    .rep_wdata   (rep_wdata),
    .rep_done    (rep_done),
    .rep_refused (rep_refused),
    .rep_rdata   (rep_rdata),
    .band_valid  (band_valid),
    .band_i      (band_i),
    .band_q      (band_q),
    .band_cell   (band_cell)
  );

  for (genvar b = 0; b < 3; b++) begin : g_eq
    equalizer u_eq (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (band_valid[b]),
      .in_abort  (band_abort[b]),
      .in_i      (band_i[b]),
      .in_q      (band_q[b]),
      .in_cell   (band_cell[b]),
      .seg_shift (seg_shift[b]),
      .band      (2'(b)),
      .tab_req   (eq_req[b]),
      .tab_addr  (eq_addr[b]),
      .tab_grant (eq_grant[b]),
      .tab_rdata (eq_rdata),
      .out_valid (out_valid[b]),
      .out_i     (out_i[b]),
      .out_q     (out_q[b]),
      .out_cell  (out_cell[b])
    );
  end

  eq_table u_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .band_run  (band_run),
    .eq_req    (eq_req),
    .eq_addr   (eq_addr),
    .eq_grant  (eq_grant),
    .eq_rdata  (eq_rdata),
    .tab_req   (tab_req),
    .tab_write (tab_write),
    .tab_addr  (tab_addr),
    .tab_wdata (tab_wdata),
    .tab_done  (tab_done),
    .tab_rdata (tab_rdata)
  );

  // Expected results
  logic [STIM_BITS-1:0] stim [MAX_LINES];
  logic [79:0]          band_expect [3][MAX_ITEMS];
  logic [79:0]          eq_expect [3][MAX_ITEMS];
  logic [39:0]          rep_expect [MAX_ITEMS];
  logic [51:0]          tab_expect [MAX_ITEMS];
  logic [31:0]          info [9];

  logic [79:0] band_file [MAX_ITEMS];
  logic [79:0] eq_file [MAX_ITEMS];

  string case_dir;
  int    cycles;
  int    band_count [3];
  int    eq_count [3];
  int    band_seen [3];
  int    eq_seen [3];
  int    rep_count;
  int    rep_seen;
  int    tab_count;
  int    tab_seen;
  int    passed;
  int    failed;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/corr/unit/case";
    end
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/stim.hex"}, stim);
    for (int b = 0; b < 3; b++) begin
      string index;
      index.itoa(b);
      $readmemh({case_dir, "/band", index, ".hex"}, band_file);
      for (int k = 0; k < MAX_ITEMS; k++) begin
        band_expect[b][k] = band_file[k];
      end
      $readmemh({case_dir, "/eq", index, ".hex"}, eq_file);
      for (int k = 0; k < MAX_ITEMS; k++) begin
        eq_expect[b][k] = eq_file[k];
      end
    end
    $readmemh({case_dir, "/rep.hex"}, rep_expect);
    $readmemh({case_dir, "/tab.hex"}, tab_expect);
    cycles = int'(info[0]);
    band_count[0] = int'(info[1]);
    band_count[1] = int'(info[2]);
    band_count[2] = int'(info[3]);
    eq_count[0] = int'(info[4]);
    eq_count[1] = int'(info[5]);
    eq_count[2] = int'(info[6]);
    rep_count = int'(info[7]);
    tab_count = int'(info[8]);
    if ($isunknown(info[0]) || cycles <= 0 || cycles > MAX_LINES) begin
      $fatal(1, "no stimulus in %s", case_dir);
    end
  end

  // Stimulus, half a cycle ahead of the edge that samples it
  int  line_index = 0;
  int  now = -1;
  logic started = 1'b0;

  initial begin
    line = '0;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
  end

  localparam logic [STIM_BITS-1:0] PULSES = {3'b0, 3'b111, 3'b111, 96'b0, 3'b000, 3'b000, 3'b111, 12'b0,
                                             12'b0, 15'b0, 12'b0, 1'b1, 1'b0, 3'b0, 8'b0, 32'b0, 1'b1,
                                             1'b0, 8'b0, 48'b0};

  always @(negedge clk) begin
    if (started) begin
      if (line_index < cycles) begin
        line <= stim[line_index];
      end else begin
        line <= stim[cycles-1] & ~PULSES;
      end
      line_index <= line_index + 1;
    end
  end

  // Checks at each edge
  int band_latency_min = 1000;
  int band_latency_max = 0;
  int eq_latency_min = 1000;
  int eq_latency_max = 0;
  int total_latency_max = 0;
  int rep_issue = -1;
  int tab_issue = -1;
  int rep_latency_max = 0;
  int tab_latency_max = 0;
  int tab_waited = 0;
  int band_time [3][MAX_ITEMS];
  int eq_source [3];
  int frame_time [3][MAX_ITEMS];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISMATCH at edge %0d: %s", now, what);
    end
  endtask

  always @(posedge clk) begin
    if (started && line_index > 0) begin
      now = line_index - 1;

      if ($isunknown({band_valid, out_valid, rep_done, tab_done, eq_req, eq_grant})) begin
        failed++;
        $display("MISMATCH at edge %0d: unknown control output", now);
      end

      for (int b = 0; b < 3; b++) begin
        if (band_valid[b] === 1'b1) begin
          if (band_seen[b] >= band_count[b]) begin
            check(1'b0, $sformatf("band %0d result past the expected %0d", b, band_count[b]));
          end else begin
            logic [79:0] entry;
            int          latency;
            entry = band_expect[b][band_seen[b]];
            latency = now - int'(entry[79:48]);
            check(band_cell[b] == entry[47:32] && band_i[b] == entry[31:16] && band_q[b] == entry[15:0],
                  $sformatf("band %0d result %0d: cell %0d i %h q %h, expected cell %0d i %h q %h", b,
                            band_seen[b], band_cell[b], band_i[b], band_q[b], entry[47:32], entry[31:16],
                            entry[15:0]));
            check(latency <= BAND_LATENCY_MAX, $sformatf("band %0d latency %0d", b, latency));
            band_latency_min = (latency < band_latency_min) ? latency : band_latency_min;
            band_latency_max = (latency > band_latency_max) ? latency : band_latency_max;
            band_time[b][band_seen[b]] = now;
            frame_time[b][band_seen[b]] = int'(entry[79:48]);
            band_seen[b]++;
          end
        end

        if (out_valid[b] === 1'b1) begin
          if (eq_seen[b] >= eq_count[b]) begin
            check(1'b0, $sformatf("equalizer %0d result past the expected %0d", b, eq_count[b]));
          end else begin
            logic [79:0] entry;
            int          latency;
            int          total;
            entry = eq_expect[b][eq_seen[b]];
            while (eq_source[b] < band_seen[b] && frame_time[b][eq_source[b]] != int'(entry[79:48])) begin
              eq_source[b]++;
            end
            latency = (eq_source[b] < band_seen[b]) ? now - band_time[b][eq_source[b]] : 1000;
            total = now - int'(entry[79:48]);
            check(out_cell[b] == entry[47:32] && out_i[b] == entry[31:16] && out_q[b] == entry[15:0],
                  $sformatf("equalizer %0d result %0d: cell %0d i %h q %h, expected cell %0d i %h q %h", b,
                            eq_seen[b], out_cell[b], out_i[b], out_q[b], entry[47:32], entry[31:16],
                            entry[15:0]));
            check(latency <= EQUALIZER_LATENCY_MAX, $sformatf("equalizer %0d latency %0d", b, latency));
            check(total <= FRAME_TO_WRITE_MAX, $sformatf("equalizer %0d frame to output %0d", b, total));
            eq_latency_min = (latency < eq_latency_min) ? latency : eq_latency_min;
            eq_latency_max = (latency > eq_latency_max) ? latency : eq_latency_max;
            total_latency_max = (total > total_latency_max) ? total : total_latency_max;
            eq_seen[b]++;
          end
        end
      end

      // Replica accesses
      if (rep_done === 1'b1) begin
        if (rep_issue < 0 || rep_seen >= rep_count) begin
          check(1'b0, "replica done without a request");
        end else begin
          logic [39:0] entry;
          entry = rep_expect[rep_seen];
          check(rep_refused == entry[36], $sformatf("replica access %0d refused %0b", rep_seen, rep_refused));
          if (entry[32]) begin
            check(rep_rdata == entry[31:0], $sformatf("replica read %0d: %h, expected %h", rep_seen,
                                                      rep_rdata, entry[31:0]));
          end
          rep_latency_max = (now - rep_issue > rep_latency_max) ? now - rep_issue : rep_latency_max;
          rep_issue = -1;
          rep_seen++;
        end
      end
      if (rep_issue >= 0 && now - rep_issue > REPLICA_DONE_MAX) begin
        check(1'b0, $sformatf("replica access %0d not done", rep_seen));
        rep_issue = -1;
      end
      if (rep_req === 1'b1) begin
        check(rep_issue < 0, "replica request while one is open");
        rep_issue = now;
      end

      // Table accesses
      if (tab_done === 1'b1) begin
        if (tab_issue < 0 || tab_seen >= tab_count) begin
          check(1'b0, "table done without a request");
        end else begin
          logic [51:0] entry;
          entry = tab_expect[tab_seen];
          if (entry[48]) begin
            check(tab_rdata == entry[47:0], $sformatf("table read %0d: %h, expected %h", tab_seen,
                                                      tab_rdata, entry[47:0]));
          end
          tab_latency_max = (now - tab_issue > tab_latency_max) ? now - tab_issue : tab_latency_max;
          tab_waited += (now - tab_issue > 2) ? 1 : 0;
          tab_issue = -1;
          tab_seen++;
        end
      end
      if (tab_issue >= 0 && now - tab_issue > TABLE_DONE_MAX) begin
        check(1'b0, $sformatf("table access %0d not done", tab_seen));
        tab_issue = -1;
      end
      if (tab_req === 1'b1) begin
        check(tab_issue < 0, "table request while one is open");
        tab_issue = now;
      end

      if (now == cycles + DRAIN) begin
        for (int b = 0; b < 3; b++) begin
          check(band_seen[b] == band_count[b], $sformatf("band %0d gave %0d of %0d results", b, band_seen[b],
                                                         band_count[b]));
          check(eq_seen[b] == eq_count[b], $sformatf("equalizer %0d gave %0d of %0d results", b, eq_seen[b],
                                                     eq_count[b]));
        end
        check(rep_seen == rep_count, $sformatf("%0d of %0d replica accesses done", rep_seen, rep_count));
        check(tab_seen == tab_count, $sformatf("%0d of %0d table accesses done", tab_seen, tab_count));
        check(band_latency_max > band_latency_min, "no band result waited for the adder tree");
        check(tab_waited > 0, "no table access waited for an equalizer");
        $display("band latency, frame to band_valid: %0d to %0d edges", band_latency_min, band_latency_max);
        $display("equalizer latency, in_valid to out_valid: %0d to %0d edges", eq_latency_min, eq_latency_max);
        $display("frame to equalizer output: at most %0d edges", total_latency_max);
        $display("replica done: at most %0d edges, table done: at most %0d edges, %0d table accesses waited",
                 rep_latency_max, tab_latency_max, tab_waited);
        $display("correlator: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
          $fatal(1, "correlator unit test failed");
        end
        $finish;
      end
    end
  end

endmodule
