`timescale 1ns / 1ps
`include "metal_revision.svh"
// Directed smoke test of the whole block: one band, one burst, one point echo
module top_smoke_tb;

  localparam int LANES = 6;
  localparam real CLK_PERIOD = 8.0;
  localparam real RING_PERIOD = 50.0;
  localparam int READ_LAG = 40;
  localparam int READ_COUNT = 32;
  localparam int ECHO_SAMPLE = 200;
  localparam int ECHO_LEVEL = 8000;
  localparam int WATCHDOG_NS = 2_000_000;

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd1;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Design
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [13:0] adc_i = '0;
  logic [13:0] adc_q = '0;
  logic        adc_valid = 1'b0;
  logic        trig_valid = 1'b0;
  logic [1:0]  trig_sub = '0;
  logic        det_valid;
  logic        det_ready = 1'b1;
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
  logic        ring_in = 1'b0;
  logic        ring_frame_in = 1'b0;
  logic        ring_out;
  logic        ring_frame_out;
  logic [15:0] scan_out;

  jerez_chn #(
    .LANES (LANES)
  ) dut (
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Edge numbers
  int unsigned edge_number = 0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

  // Ring master
  logic [47:0] response;

  task automatic ring_exchange(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
    logic [47:0] frame;
    frame = {4'd0, op, 2'd0, address, data};
    for (int i = 47; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_frame_in = 1'b1;
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_frame_in = 1'b0;
    ring_in = 1'b0;
    @(posedge ring_clk iff ring_frame_out);
    for (int i = 47; i >= 0; i--) begin
      response[i] = ring_out;
      if (i > 0) begin
        @(posedge ring_clk);
      end
    end
    @(negedge ring_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    ring_exchange(OP_WRITE, address, data);
    if (response[41:40] != STATUS_DONE) begin
      fail($sformatf("write of register %02h answered with status %0d", address, response[41:40]));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    ring_exchange(OP_READ, address, 32'd0);
    if (response[41:40] != STATUS_DONE) begin
      fail($sformatf("read of register %02h answered with status %0d", address, response[41:40]));
    end
    data = response[31:0];
  endtask

  task automatic write_memory(input logic [11:0] address, input logic [47:0] word);
    write_register(8'h21, word[31:0]);
    write_register(8'h22, {16'd0, word[47:32]});
    write_register(8'h20, {20'd0, address});
    write_register(8'h23, 32'd1);
  endtask

  // Output monitor
  int unsigned trigger_edge;
  int          received = 0;
  int          peak_cell = -1;
  int          peak_level = 0;
  int          edge_offset = 0;
  bit          verbose = 1'b0;

  always @(posedge clk) begin
    if (rst_n && det_valid && det_ready) begin
      int unsigned expected_edge;
      int          level;
      expected_edge = trigger_edge + 20 * (READ_LAG + received) + 10 + edge_offset;
      if (edge_number != expected_edge) begin
        fail($sformatf("cell %0d transferred at edge %0d, expected %0d", det_cell, edge_number, expected_edge));
      end
      if (det_cell != 16'(received)) begin
        fail($sformatf("cell number %0d where %0d was due", det_cell, received));
      end
      if (det_first != (received == 0)) begin
        fail($sformatf("det_first is %0b on cell %0d", det_first, det_cell));
      end
      if (det_blend_i != det_band0_i || det_blend_q != det_band0_q) begin
        fail($sformatf("blend of cell %0d differs from band 0 inside zone 0", det_cell));
      end
      if (det_band1_i != 0 || det_band1_q != 0 || det_band2_i != 0 || det_band2_q != 0) begin
        fail($sformatf("a disabled band gave a nonzero word in cell %0d", det_cell));
      end
      if (verbose) begin
        $display("cell %0d band0 %0d %0d", det_cell, $signed(det_band0_i), $signed(det_band0_q));
      end
      level = $signed(det_band0_i);
      if (level < 0) begin
        level = -level;
      end
      if (level > peak_level) begin
        peak_level = level;
        peak_cell = received;
      end
      received++;
    end
  end

  // Stimulus
  initial begin
    logic [31:0] value;

    verbose = $test$plusargs("verbose");
    if ($value$plusargs("edge_offset=%d", edge_offset)) begin
      $display("expected output edges shifted by %0d", edge_offset);
    end

    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    read_register(8'h00, value);
    if (value != {16'h4A43, `METAL_REVISION, 8'(LANES)}) begin
      fail($sformatf("ID reads %08h", value));
    end

    // Replica of lane 0: a single tap at the end of the slice
    for (int tap = 0; tap < 20; tap++) begin
      write_memory(12'(tap), (tap == 19) ? {16'd0, 16'd16384, 16'd0} : 48'd0);
    end

    // Table word of band 0, segment 0: unit gain, no floor, unit norm
    write_memory({4'd8, 8'd0}, {16'd4096, 16'd0, 16'd16384});

    // Band 0 on lane 0, read sweep after 40 cells
    write_register(8'h0C, 32'hFFC);
    write_register(8'h0E, 32'd14);
    write_register(8'h0F, 32'd15);
    write_register(8'h10, READ_LAG);
    write_register(8'h11, READ_COUNT);
    write_register(8'h12, 32'd1000);
    write_register(8'h13, 32'd2000);
    write_register(8'h01, 32'd1);
    write_register(8'h02, 32'd0);
    write_register(8'h03, 32'd1);

    // Trigger and echo
    @(posedge clk);
    #1;
    adc_valid = 1'b1;
    repeat (7) @(posedge clk);
    #1;
    trig_valid = 1'b1;
    trig_sub = 2'd0;
    @(posedge clk);
    trigger_edge = edge_number;
    #1;
    trig_valid = 1'b0;
    repeat (ECHO_SAMPLE - 1) @(posedge clk);
    #1;
    adc_i = 14'(ECHO_LEVEL);
    @(posedge clk);
    #1;
    adc_i = '0;

    wait (received == READ_COUNT);
    repeat (100) @(posedge clk);

    read_register(8'h05, value);
    if (value != 0) begin
      fail($sformatf("LATE_COUNT reads %0d", value));
    end
    read_register(8'h06, value);
    if (value != 0) begin
      fail($sformatf("DROP_COUNT reads %0d", value));
    end
    read_register(8'h03, value);
    if (value != 0) begin
      fail("COMMIT still pending after the burst");
    end

    $display("echo peak %0d in cell %0d", peak_level, peak_cell);
    if (peak_level == 0) begin
      fail("band 0 gave no echo");
    end else if (peak_cell < ECHO_SAMPLE / 20 || peak_cell > ECHO_SAMPLE / 20 + 8) begin
      fail($sformatf("echo peak in cell %0d, far from cell %0d", peak_cell, ECHO_SAMPLE / 20));
    end

    if (errors == 0) begin
      $display("top smoke: %0d cells, all checks passed", received);
      $display("1 passed, 0 failed");
    end else begin
      $display("top smoke: %0d errors", errors);
      $display("0 passed, 1 failed");
      $error("top smoke failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("0 passed, 1 failed");
    $error("watchdog: %0d of %0d cells after %0d ns", received, READ_COUNT, WATCHDOG_NS);
    $finish;
  end

endmodule
