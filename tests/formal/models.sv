// The kit's clock gate and tie cells for the formal miters

// Latch-based clock gate: the enable is taken while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
