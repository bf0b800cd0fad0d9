// Scan shift through every chain of a stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 50ns;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

`ifdef JEREZ_CHN_L6
  jerez_chn_l6 dut (
`else
  jerez_chn dut (
`endif
    .clk            (clk),
    .rst_n          (1'b1),
    .adc_i          (14'd0),
    .adc_q          (14'd0),
    .adc_valid      (1'b0),
    .trig_valid     (1'b0),
    .trig_sub       (2'd0),
    .det_valid      (),
    .det_ready      (1'b0),
    .det_blend_i    (),
    .det_blend_q    (),
    .det_band0_i    (),
    .det_band0_q    (),
    .det_band1_i    (),
    .det_band1_q    (),
    .det_band2_i    (),
    .det_band2_q    (),
    .det_cell       (),
    .det_first      (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in        (1'b0),
    .ring_frame_in  (1'b0),
    .ring_out       (),
    .ring_frame_out (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Chain lengths
  int length [CHAINS];
  int longest;
  int span;
  int missing;

  initial begin
    longest = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        length[chain] = 0;
        missing++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    span = longest + 17;
  end

  // Walking one, then alternating bits. The one and the phase differ from chain to chain, so
  // that swapped chains show.
  function automatic logic pattern(int chain, int index);
    if (index < span) return index == chain + 1;
    return (index + chain) % 2 == 1;
  endfunction

  // Shift and compare
  // Bit k enters at edge k + 1 and reaches the chain's last flop, and so its scan_out, at
  // edge k + length. scan_out changes only at rising edges, so it is compared and scan_in is
  // driven at the falling edges.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_edge [CHAINS];
  int checked [CHAINS];

  initial begin
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_edge[chain] = -1;
      checked[chain] = 0;
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);

    for (int edge_count = 1; edge_count <= longest + 2 * span; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (length[chain] == 0) continue;
        index = edge_count - length[chain];
        if (index >= 0 && index < 2 * span) begin
          expected = pattern(chain, index);
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_edge[chain] = edge_count;
              $display("chain %0d: after edge %0d scan_out is %b, expected %b (bit %0d)",
                       chain, edge_count, scan_out[chain], expected, index);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    // Verdict
    failed = missing;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) continue;
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches, %0d unknown",
               chain, length[chain], checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || checked[chain] != 2 * span) failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains of up to %0d flops, %0d bits each", CHAINS, longest, 2 * span);
    end
    $finish;
  end

endmodule
