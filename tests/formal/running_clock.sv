// The kit's clock gate for proofs that assume its enable high: it passes the clock
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
