// Band equalizer: gain, noise floor and normalization of one compressed sample a frame.
// The cell's segment word is fetched from the shared table, then one multiplier does the four
// products in turn (I and Q by the gain, then I and Q by the normalization), so a sample takes
// nine cycles against the twenty of a frame. Intermediate values stay in the sample registers.
module equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_abort,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_cell,
  input  logic [3:0]  seg_shift,
  input  logic [1:0]  band,
  output logic        tab_req,
  output logic [7:0]  tab_addr,
  input  logic        tab_grant,
  input  logic [47:0] tab_rdata,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] out_cell
);

  // Segment of the cell
  logic [15:0] segment_wide;
  logic [5:0]  segment;

  assign segment_wide = in_cell >> seg_shift;
  assign segment = (segment_wide > 16'd63) ? 6'd63 : segment_wide[5:0];

  // Step 1 follows the grant, the table word arrives at step 2 and the
  // multiplier is busy from step 3 to step 6.
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_req <= 1'b0;
      tab_addr <= '0;
      step <= '0;
    end else if (in_abort) begin
      tab_req <= 1'b0;
      step <= '0;
    end else if (in_valid) begin
      tab_req <= 1'b1;
      tab_addr <= {band, segment};
      step <= '0;
    end else if (tab_req && tab_grant) begin
      tab_req <= 1'b0;
      step <= 3'd1;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  // Table word
  logic [15:0] gain;
  logic [15:0] floor_level;
  logic [15:0] normalization;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      floor_level <= '0;
      normalization <= '0;
    end else if (step == 3'd2) begin
      gain <= tab_rdata[47:32];
      floor_level <= tab_rdata[31:16];
      normalization <= tab_rdata[15:0];
    end
  end

  // Shared multiplier
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic signed [15:0] factor_a;
  logic        [15:0] factor_b;
  logic signed [31:0] product;

  assign factor_a = step[0] ? value_i : value_q;
  assign factor_b = (step >= 3'd5) ? normalization : gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (step >= 3'd3) begin
      product <= 32'(factor_a * $signed({1'b0, factor_b}));
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -32'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Gain with noise floor, and normalization
  logic signed [15:0] gained;
  logic signed [17:0] above;
  logic signed [17:0] below;
  logic signed [15:0] floored;
  logic signed [15:0] normalized;
  logic signed [15:0] result;

  assign gained = saturate(product >>> 12);
  assign above = 18'(gained) - 18'($signed({1'b0, floor_level}));
  assign below = 18'(gained) + 18'($signed({1'b0, floor_level}));
  assign normalized = saturate(product >>> 14);

  always_comb begin
    if (above > 18'sd0) begin
      floored = above[15:0];
    end else if (below < 18'sd0) begin
      floored = below[15:0];
    end else begin
      floored = '0;
    end
  end

  assign result = (step >= 3'd6) ? normalized : floored;

  // Sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_i <= '0;
      value_q <= '0;
      out_cell <= '0;
    end else if (in_valid) begin
      value_i <= in_i;
      value_q <= in_q;
      out_cell <= in_cell;
    end else if (step == 3'd4 || step == 3'd6) begin
      value_i <= result;
    end else if (step == 3'd5 || step == 3'd7) begin
      value_q <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (step == 3'd7) & ~in_abort & ~in_valid;
    end
  end

  assign out_i = value_i;
  assign out_q = value_q;

endmodule
