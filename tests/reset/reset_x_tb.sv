// Four-state reset from an unknown start: control outputs known once each reset has acted
`timescale 1ns/10ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 8ns;
  localparam realtime RING_PERIOD = 50ns;
  localparam realtime RING_PHASE = 13.7ns;
  localparam realtime RESET_START = 1ns;
  localparam realtime RESET_LENGTH = 150ns;
  localparam int ACT_EDGE = 3;
  localparam int WINDOW = 2000;
  localparam int RING_WINDOW = 300;
  localparam realtime TIME_LIMIT = 40us;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic [13:0] adc_i;
  logic [13:0] adc_q;
  logic        adc_valid;
  logic        trig_valid;
  logic [1:0]  trig_sub;
  logic        det_ready;
  logic        ring_in;
  logic        ring_frame_in;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  wire         det_valid;
  wire         det_first;
  wire  [15:0] det_cell;
  wire  [15:0] det_blend_i;
  wire  [15:0] det_blend_q;
  wire  [15:0] det_band0_i;
  wire  [15:0] det_band0_q;
  wire  [15:0] det_band1_i;
  wire  [15:0] det_band1_q;
  wire  [15:0] det_band2_i;
  wire  [15:0] det_band2_q;
  wire         ring_out;
  wire         ring_frame_out;
  wire  [15:0] scan_out;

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

  // Clocks, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Inputs stay unknown until the resets assert, and then take functional values. ADC data and
  // det_ready are random, and no trigger comes, so no burst starts.
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    trig_valid = 1'b0;
    trig_sub = 2'd0;
    ring_in = 1'b0;
    ring_frame_in = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  always @(negedge clk) begin
    if ($realtime >= RESET_START) begin
      adc_i = 14'($urandom);
      adc_q = 14'($urandom);
      adc_valid = 1'($urandom);
      det_ready = 1'($urandom);
    end
  end

  // Edges since release
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) if (rst_n === 1'b1) core_edges++;
  always @(posedge ring_clk) if (ring_rst_n === 1'b1) ring_edges++;

  // Checks
  // det_valid must be low from the assertion on, and the ring outputs low until the ring's
  // reset has acted and known after it. scan_out must be known once both resets have acted.
  int failures[string];
  realtime first_failure[string];
  int samples = 0;

  task automatic check(string signal, logic value, logic allowed_high);
    if ($isunknown(value) || (value && !allowed_high)) begin
      if (!failures.exists(signal)) begin
        failures[signal] = 0;
        first_failure[signal] = $realtime;
        $display("%0.1f ns: %s is %b", $realtime, signal, value);
      end
      failures[signal]++;
    end
  endtask

  initial begin
    #(RESET_START + 1ns);
    while (core_edges < ACT_EDGE + WINDOW || ring_edges < ACT_EDGE + RING_WINDOW) begin
      @(negedge clk);
      samples++;
      check("det_valid", det_valid, 1'b0);
      check("ring_out", ring_out, ring_edges >= ACT_EDGE);
      check("ring_frame_out", ring_frame_out, ring_edges >= ACT_EDGE);
      if (core_edges >= ACT_EDGE && ring_edges >= ACT_EDGE)
        for (int bit_index = 0; bit_index < 16; bit_index++)
          check($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index], 1'b1);
      if ($realtime > TIME_LIMIT) begin
        $display("%0d clk and %0d ring_clk edges after release by %0.1f ns", core_edges, ring_edges, $realtime);
        failures["clocks"] = 1;
        first_failure["clocks"] = $realtime;
        break;
      end
    end

    // Verdict
    foreach (failures[signal])
      $display("failed: %s in %0d of %0d samples from %0.1f ns", signal, failures[signal], samples,
               first_failure[signal]);
    if (failures.size()) begin
      string names = "";
      foreach (failures[signal]) names = {names, " ", signal};
      $display("RESET X FAIL:%s", names);
      $error("reset check failed");
    end else begin
      $display("RESET X PASS: %0d samples, up to %0d clk and %0d ring_clk cycles after release", samples,
               core_edges, ring_edges);
    end
    $finish;
  end

endmodule
