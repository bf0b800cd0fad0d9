// One correlator lane with its own replica memory and root clock gate.
// At each frame of its band the lane shifts its 20-sample slice of the delay line, then reads one
// replica tap a cycle for 20 cycles and multiplies it with the matching slice element.
// The complex products are summed in 40-bit accumulators that restart at the first tap, and the
// frame's sum is copied into the result registers, which hold it until the next frame ends.
module corr_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clock_enable,
  input  logic                frame_start,
  input  logic [31:0]         slice_in,
  input  logic [7:0]          replica_base,
  input  logic                access_active,
  input  logic                access_write,
  input  logic [7:0]          access_addr,
  input  logic [31:0]         access_wdata,
  input  logic                result_capture,
  output logic [31:0]         slice_last,
  output logic [31:0]         replica_data,
  output logic signed [39:0]  result_i,
  output logic signed [39:0]  result_q
);

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Delay line slice, element 0 newest
  logic [19:0][31:0] slice;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= '0;
    end else if (frame_start) begin
      slice <= {slice[18:0], slice_in};
    end
  end

  assign slice_last = slice[19];

  // Tap sequence
  logic       running;
  logic [4:0] tap;
  logic [7:0] read_address;
  logic       read_enable;

  assign read_enable = frame_start | running;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tap <= '0;
      read_address <= '0;
    end else if (read_enable && tap == 5'd19) begin
      running <= 1'b0;
      tap <= '0;
      read_address <= replica_base;
    end else if (read_enable) begin
      running <= 1'b1;
      tap <= tap + 5'd1;
      read_address <= read_address + 8'd1;
    end else begin
      read_address <= replica_base;
    end
  end

  // Replica port
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_rdata;

  assign memory_enable = access_active | read_enable;
  assign memory_write = access_active & access_write;
  assign memory_address = access_active ? access_addr : read_address;

  sram_sp_256x32 u_replica (
    .clk    (lane_clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_address),
    .wdata  (access_wdata),
    .rdata  (memory_rdata)
  );

  // The read data leaves the macro late in the cycle, so it goes into this
  // flop with no logic before it.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_data <= '0;
    end else begin
      replica_data <= memory_rdata;
    end
  end

  // Sample select
  logic [4:0]  select_tap;
  logic [31:0] sample;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_tap <= '0;
      sample <= '0;
    end else begin
      select_tap <= tap;
      sample <= slice[select_tap];
    end
  end

  // First tap marker
  logic read_first;
  logic operand_first;
  logic product_first;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      operand_first <= 1'b0;
      product_first <= 1'b0;
    end else begin
      read_first <= frame_start;
      operand_first <= read_first;
      product_first <= operand_first;
    end
  end

  // Real products
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign weight_i = replica_data[31:16];
  assign weight_q = replica_data[15:0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= sample_i * weight_i;
      product_qq <= sample_q * weight_q;
      product_iq <= sample_i * weight_q;
      product_qi <= sample_q * weight_i;
    end
  end

  // Accumulate with clear
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;
  logic signed [39:0] carried_i;
  logic signed [39:0] carried_q;

  assign carried_i = product_first ? 40'sd0 : accumulator_i;
  assign carried_q = product_first ? 40'sd0 : accumulator_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= carried_i + 40'(product_ii) - 40'(product_qq);
      accumulator_q <= carried_q + 40'(product_iq) + 40'(product_qi);
    end
  end

  // Frame result
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (result_capture) begin
      result_i <= accumulator_i;
      result_q <= accumulator_q;
    end
  end

endmodule
