// The mixer brings one band to baseband by multiplying every sample with the
// conjugate of an NCO phasor. The 32-bit phase is zero for the restart sample
// and then advances by the frequency word each sample, and a quarter-wave table
// folded by the two top phase bits gives sine and cosine. Four register stages
// hold the sample and its phase, the table values, the products and the sums.
module nco_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [31:0] freq,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_restart
);

  `include "nco_sine_table.svh"

  // Sample and phase
  logic               phase_restart;
  logic        [31:0] phase;
  logic signed [13:0] phase_i;
  logic signed [13:0] phase_q;

  // The frequency word is first used in the cycle after the restart, so the
  // band copy may load in the same cycle as the restart pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_restart <= 1'b0;
      phase <= '0;
      phase_i <= '0;
      phase_q <= '0;
    end else begin
      phase_restart <= restart;
      phase_i <= in_i;
      phase_q <= in_q;
      if (restart) begin
        phase <= '0;
      end else begin
        phase <= phase + freq;
      end
    end
  end

  // Quarter-wave fold
  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [14:0] near;
  logic [14:0] far;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = phase[31:30];
  assign index = phase[29:22];
  assign near = SINE_TABLE[index];
  assign far = SINE_TABLE[~index];
  assign sine_magnitude = quadrant[0] ? far : near;
  assign cosine_magnitude = quadrant[0] ? near : far;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  // Table values
  logic               table_restart;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [13:0] table_i;
  logic signed [13:0] table_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_restart <= 1'b0;
      sine <= '0;
      cosine <= '0;
      table_i <= '0;
      table_q <= '0;
    end else begin
      table_restart <= phase_restart;
      sine <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      table_i <= phase_i;
      table_q <= phase_q;
    end
  end

  // Products
  logic               product_restart;
  logic signed [29:0] product_i_cosine;
  logic signed [29:0] product_q_sine;
  logic signed [29:0] product_q_cosine;
  logic signed [29:0] product_i_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_restart <= 1'b0;
      product_i_cosine <= '0;
      product_q_sine <= '0;
      product_q_cosine <= '0;
      product_i_sine <= '0;
    end else begin
      product_restart <= table_restart;
      product_i_cosine <= table_i * cosine;
      product_q_sine <= table_q * sine;
      product_q_cosine <= table_q * cosine;
      product_i_sine <= table_i * sine;
    end
  end

  // Sums
  // The sums stay below 2**29 in magnitude because sine and cosine are never
  // both at full scale, so 30 bits wrap safely and the outputs need no clamp.
  logic [29:0] sum_i;
  logic [29:0] sum_q;

  assign sum_i = product_i_cosine + product_q_sine;
  assign sum_q = product_q_cosine - product_i_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_restart <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_restart <= product_restart;
      out_i <= sum_i[29:14];
      out_q <= sum_q[29:14];
    end
  end

endmodule
