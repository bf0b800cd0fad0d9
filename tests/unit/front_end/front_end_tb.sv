// Unit testbench of one band's mixer and decimator against reference files
`timescale 1ns / 1ps
module front_end_tb;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic [31:0] freq;
  logic [13:0] in_i;
  logic [13:0] in_q;
  logic [15:0] mixer_i;
  logic [15:0] mixer_q;
  logic        mixer_restart;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_i;
  logic [15:0] out_q;

  nco_mixer u_mixer (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .freq        (freq),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_i       (mixer_i),
    .out_q       (mixer_q),
    .out_restart (mixer_restart)
  );

  decimator u_decimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_restart (mixer_restart),
    .in_i       (mixer_i),
    .in_q       (mixer_q),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // Reference files
  string stimulus_path;
  string expected_path;
  int    cycles;
  int    stimulus_file;
  int    expected_file;
  int    errors;
  int    outputs;
  int    firsts;
  int    mixer_checks;

  logic [31:0] stimulus_restart;
  logic [31:0] stimulus_freq;
  logic [31:0] stimulus_i;
  logic [31:0] stimulus_q;
  logic [31:0] check_mixer;
  logic [31:0] expected_mixer_i;
  logic [31:0] expected_mixer_q;
  logic [31:0] expected_valid;
  logic [31:0] expected_first;
  logic [31:0] expected_i;
  logic [31:0] expected_q;

  task automatic report(input int cycle, input string what, input logic [31:0] seen, input logic [31:0] expected);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s is %h, expected %h", cycle, what, seen, expected);
    end
  endtask

  initial begin
    errors = 0;
    outputs = 0;
    firsts = 0;
    mixer_checks = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "FRONT END FAIL: no +stimulus file");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "FRONT END FAIL: no +expected file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "FRONT END FAIL: no +cycles count");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "FRONT END FAIL: cannot open the reference files");
    end

    rst_n = 1'b0;
    restart = 1'b0;
    freq = '0;
    in_i = '0;
    in_q = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(expected_file, "%h %h %h %h %h %h %h\n", check_mixer, expected_mixer_i, expected_mixer_q,
                  expected_valid, expected_first, expected_i, expected_q) != 7) begin
        $fatal(1, "FRONT END FAIL: expected file ends at cycle %0d", cycle);
      end
      if ($fscanf(stimulus_file, "%h %h %h %h\n", stimulus_restart, stimulus_freq, stimulus_i, stimulus_q) != 4) begin
        $fatal(1, "FRONT END FAIL: stimulus file ends at cycle %0d", cycle);
      end

      // Compare
      if (check_mixer[0]) begin
        mixer_checks++;
        if (mixer_i !== expected_mixer_i[15:0]) begin
          report(cycle, "mixer out_i", {16'd0, mixer_i}, expected_mixer_i);
        end
        if (mixer_q !== expected_mixer_q[15:0]) begin
          report(cycle, "mixer out_q", {16'd0, mixer_q}, expected_mixer_q);
        end
      end
      if (out_valid !== expected_valid[0]) begin
        report(cycle, "out_valid", {31'd0, out_valid}, expected_valid);
      end
      if (out_first !== expected_first[0]) begin
        report(cycle, "out_first", {31'd0, out_first}, expected_first);
      end
      if (expected_valid[0]) begin
        outputs++;
        if (expected_first[0]) begin
          firsts++;
        end
        if (out_i !== expected_i[15:0]) begin
          report(cycle, "out_i", {16'd0, out_i}, expected_i);
        end
        if (out_q !== expected_q[15:0]) begin
          report(cycle, "out_q", {16'd0, out_q}, expected_q);
        end
      end

      // Drive
      restart = stimulus_restart[0];
      freq = stimulus_freq;
      in_i = stimulus_i[13:0];
      in_q = stimulus_q[13:0];
      @(negedge clk);
    end

    $display("cycles %0d, mixer samples %0d, outputs %0d, first outputs %0d, errors %0d",
             cycles, mixer_checks, outputs, firsts, errors);
    if (errors == 0 && outputs > 0 && mixer_checks > 0) begin
      $display("FRONT END PASS");
    end else begin
      $display("FRONT END FAIL");
    end
    $finish;
  end

endmodule
