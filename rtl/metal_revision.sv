// Metal revision field of ID, from a pair of kit tie cells a bit
module metal_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Both cells of a pair stay in the netlist and the layout, and VALUE only picks which of
  // them drives the bit. A later revision step is then a change of wiring alone.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_tie_high (
      .L_HI (high)
    );

    sg13g2_tielo u_tie_low (
      .L_LO (low)
    );

    if (VALUE[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
