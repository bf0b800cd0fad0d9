`timescale 1ns / 1ps
// Unit test of the core's first active edge after each reset, seen in the burst flag of the sweep control
module core_reset_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_RISE = 21.0;
  localparam int RESET_LINES = 19;
  localparam int WATCHDOG_CYCLES = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] adc_i = '0;
  logic [13:0] adc_q = '0;
  logic        adc_valid = 1'b1;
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
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_frame_in = 1'b0;
  logic        ring_out;
  logic        ring_frame_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef JEREZ_CHN_L6
  jerez_chn_l6 dut (.*);
`else
  jerez_chn dut (.*);
`endif

  // Clocks
  // Edge n of clk is at n P + P/2, and the inputs of line n are applied at n P,
  // as in the testbench.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_RISE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endfunction

  task automatic lines(int count);
    repeat (count) @(negedge clk);
  endtask

  // A reset of RESET_LINES lines and a trigger for subpulse 0, which starts a burst out of reset.
  // rst_n rises at line R, the synchronizer releases the core after edge R + 1, and so edge R + 2
  // is the first active one. The trigger is given in line R + 2 + offset.
  task automatic reset_and_trigger(string name, bit ring_too, int offset);
    bit opened;
    lines(1);
    rst_n = 1'b0;
    if (ring_too)
      ring_rst_n = 1'b0;
    lines(RESET_LINES);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lines(2 + offset);
    trig_valid = 1'b1;
    lines(1);
    trig_valid = 1'b0;
    lines(4);
    opened = dut.u_sweep.burst_open;
    if (offset < 0 && opened !== 1'b0)
      fail($sformatf("%s: a trigger %0d edge before the first active edge opened a burst", name, -offset));
    if (offset == 0 && opened !== 1'b1)
      fail($sformatf("%s: the trigger at the first active edge opened no burst", name));
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("core reset unit test: FAIL, watchdog at cycle %0d", cycle);
    $fatal(1);
  end

  initial begin
    lines(RESET_LINES);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lines(10);

    reset_and_trigger("core reset", 1'b0, 0);
    reset_and_trigger("core reset", 1'b0, -1);
    reset_and_trigger("both resets", 1'b1, 0);
    reset_and_trigger("both resets", 1'b1, -1);

    // A ring reset alone leaves the core working, with its burst open
    reset_and_trigger("core reset", 1'b0, 0);
    lines(1);
    ring_rst_n = 1'b0;
    lines(RESET_LINES);
    ring_rst_n = 1'b1;
    lines(10);
    if (dut.u_sweep.burst_open !== 1'b1)
      fail("ring reset: the core's burst was closed");

    if (errors == 0) begin
      $display("core reset unit test: PASS at cycle %0d", cycle);
      $finish;
    end else begin
      $display("core reset unit test: FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
