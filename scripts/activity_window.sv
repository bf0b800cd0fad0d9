// Switching activity of the block over one window of a testbench run, bound into the testbench
module activity_window;

  string    dump_path;
  realtime  from_ns;
  realtime  to_ns;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", dump_path))
      $fatal(1, "activity window: no +activity_vcd=FILE");
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns))
      $fatal(1, "activity window: no +activity_from_ns or +activity_to_ns");
    if (to_ns <= from_ns)
      $fatal(1, "activity window: ends at %0.1f ns, before it starts at %0.1f ns", to_ns, from_ns);

    $dumpfile(dump_path);
    #(from_ns * 1ns);
    $dumpvars(0, jerez_chn_tb.dut);
    #((to_ns - from_ns) * 1ns);
    $dumpflush;
    $display("activity window: %0.1f to %0.1f ns in %s", from_ns, to_ns, dump_path);
    $finish;
  end

endmodule

bind jerez_chn_tb activity_window u_activity_window ();
