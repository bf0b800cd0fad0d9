// A correlator lane against its mutant, under the frame timing that the array gives its lanes
module lane_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        clock_enable,
  input logic        frame_start,
  input logic [31:0] slice_in,
  input logic [7:0]  replica_base,
  input logic        access_active,
  input logic        access_write,
  input logic [7:0]  access_addr,
  input logic [31:0] access_wdata,
  input logic        result_capture
);

  logic [31:0]        slice_last [2];
  logic [31:0]        replica_data [2];
  logic signed [39:0] result_i [2];
  logic signed [39:0] result_q [2];

  corr_lane u_original (
    .clk, .rst_n, .scan_en, .clock_enable, .frame_start, .slice_in, .replica_base,
    .access_active, .access_write, .access_addr, .access_wdata, .result_capture,
    .slice_last (slice_last[0]), .replica_data (replica_data[0]),
    .result_i (result_i[0]), .result_q (result_q[0])
  );

  corr_lane_mutant u_mutant (
    .clk, .rst_n, .scan_en, .clock_enable, .frame_start, .slice_in, .replica_base,
    .access_active, .access_write, .access_addr, .access_wdata, .result_capture,
    .slice_last (slice_last[1]), .replica_data (replica_data[1]),
    .result_i (result_i[1]), .result_q (result_q[1])
  );

  // Frame timing, assumed and not proved here: the lane clock runs, frames start at least
  // 20 edges apart, and a frame's sum is captured exactly 23 edges after its frame_start,
  // with no ring access in between. The weights of its 20 products are the replica_data
  // of the 20 edges after frame_start.
  logic [4:0] since_frame;
  logic       frame_clean;
  logic [1:0] ring_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_frame <= 5'd31;
      frame_clean <= 1'b0;
      ring_read <= '0;
    end else begin
      if (frame_start) begin
        since_frame <= 5'd1;
        frame_clean <= ~access_active;
      end else begin
        since_frame <= (since_frame == 5'd31) ? 5'd31 : since_frame + 5'd1;
        frame_clean <= frame_clean & ~access_active;
      end
      ring_read <= {ring_read[0], access_active & ~access_write};
    end
  end

  always @* begin
    assume (clock_enable);
    if (frame_start) begin
      assume (since_frame >= 5'd20);
    end
    if (result_capture) begin
      assume (since_frame == 5'd23 && frame_clean && !access_active && !frame_start);
    end
  end

  // The ring reads replica_data one edge after its read edge, two after its access
  always @* begin
    assert (slice_last[0] == slice_last[1]);
    if (frame_clean && since_frame >= 5'd2 && since_frame <= 5'd21) begin
      assert (replica_data[0] == replica_data[1]);
    end
    if (ring_read[1]) begin
      assert (replica_data[0] == replica_data[1]);
    end
  end

endmodule
