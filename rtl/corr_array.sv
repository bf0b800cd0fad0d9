// Correlator array: the lanes, their input select, the band sums and the scaling to 16 bits.
// Each lane takes its band's decimated sample, or the last slice element of the lane below when both
// lanes serve one band, so a band's lanes form one delay line. A phase counter per band follows the
// lanes' taps and has them hold their frame results, and one adder tree then sums a band a cycle,
// lowest band first. Frame k gives cell k - (20 n - 1), issued only from cell 0 on and until an abort.
module corr_array #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             dec_valid,
  input  logic [2:0]             dec_first,
  input  logic [2:0][15:0]       dec_i,
  input  logic [2:0][15:0]       dec_q,
  input  logic [2*LANES-1:0]     lane_map,
  input  logic [2:0]             band_run,
  input  logic [2:0]             work_en,
  input  logic [2:0]             band_abort,
  input  logic [2:0][3:0]        wave_set,
  input  logic [2:0][4:0]        shift,
  // held by the requester from rep_req until rep_done
  input  logic                   rep_req,
  input  logic                   rep_write,
  input  logic [2:0]             rep_lane,
  input  logic [7:0]             rep_addr,
  input  logic [31:0]            rep_wdata,
  output logic                   rep_done,
  output logic                   rep_refused,
  output logic [31:0]            rep_rdata,
  output logic [2:0]             band_valid,
  output logic [2:0][15:0]       band_i,
  output logic [2:0][15:0]       band_q,
  output logic [2:0][15:0]       band_cell
);

  localparam int FRAME = 20;

  function automatic logic [15:0] scale(input logic signed [39:0] value, input logic [4:0] amount);
    logic signed [39:0] shifted;
    shifted = value >>> amount;
    if (shifted > 40'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -40'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Working lane map
  logic [LANES-1:0][1:0] lane_band;
  logic [2:0][3:0]       lane_count;

  assign lane_band = lane_map;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      lane_count[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_band[i] == 2'(b)) begin
          lane_count[b] = lane_count[b] + 4'd1;
        end
      end
    end
  end

  // Decimator frames
  // The decimators run on their band clocks, which can stop with the valid
  // flag high, so a frame counts only in the cycle after a band clock edge.
  logic [2:0] band_ticked;
  logic [2:0] frame_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ticked <= '0;
    end else begin
      band_ticked <= band_run;
    end
  end

  assign frame_valid = dec_valid & band_ticked;

  // Band 3 marks an unused lane
  logic [3:0] frame_by_band;
  logic [3:0] run_by_band;
  logic [3:0] work_by_band;
  logic [3:0] capture_by_band;

  assign frame_by_band = {1'b0, frame_valid};
  assign run_by_band = {1'b0, band_run};
  assign work_by_band = {1'b0, work_en};

  // Replica access from the ring
  logic [7:0][1:0]  lane_band_all;
  logic [7:0][31:0] replica_data_all;
  logic             rep_lane_running;
  logic             access_busy;
  logic             access_capture;

  always_comb begin
    lane_band_all = '1;
    lane_band_all[LANES-1:0] = lane_band;
  end

  assign rep_lane_running = work_by_band[lane_band_all[rep_lane]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_capture <= 1'b0;
      rep_done <= 1'b0;
      rep_refused <= 1'b0;
    end else begin
      access_busy <= rep_req & ~rep_lane_running;
      access_capture <= access_busy;
      rep_done <= (rep_req & rep_lane_running) | access_capture;
      rep_refused <= rep_req & rep_lane_running;
    end
  end

  // Lanes
  (* keep *) logic [LANES-1:0]       frame_bcast_q;
  (* keep *) logic [LANES-1:0][31:0] sample_bcast_q;

  logic [LANES-1:0][31:0] slice_last;
  logic [LANES-1:0][31:0] replica_data;
  logic signed [39:0]     result_i [LANES];
  logic signed [39:0]     result_q [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [1:0]  band;
    logic        frame;
    logic        lane_selected;
    logic [31:0] band_sample;
    logic [7:0]  replica_base;
    logic [31:0] slice_in;

    assign band = lane_band[i];
    assign frame = frame_by_band[band];
    assign lane_selected = (rep_lane == 3'(i));

    always_comb begin
      case (band)
        2'd0: band_sample = {dec_i[0], dec_q[0]};
        2'd1: band_sample = {dec_i[1], dec_q[1]};
        2'd2: band_sample = {dec_i[2], dec_q[2]};
        default: band_sample = '0;
      endcase
    end

    always_comb begin
      case (band)
        2'd0: replica_base = 8'(wave_set[0] * 8'd20);
        2'd1: replica_base = 8'(wave_set[1] * 8'd20);
        2'd2: replica_base = 8'(wave_set[2] * 8'd20);
        default: replica_base = '0;
      endcase
    end

    // Broadcast register near the lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_bcast_q[i] <= 1'b0;
      end else begin
        frame_bcast_q[i] <= frame;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_bcast_q[i] <= '0;
      end else if (frame) begin
        sample_bcast_q[i] <= band_sample;
      end
    end

    if (i == 0) begin : g_first
      assign slice_in = sample_bcast_q[i];
    end else begin : g_chain
      assign slice_in = (lane_band[i] == lane_band[i-1]) ? slice_last[i-1] : sample_bcast_q[i];
    end

    corr_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clock_enable   (run_by_band[band] | ((access_busy | access_capture) & lane_selected)),
      .frame_start    (frame_bcast_q[i]),
      .slice_in       (slice_in),
      .replica_base   (replica_base),
      .access_active  (access_busy & lane_selected),
      .access_write   (rep_write),
      .access_addr    (rep_addr),
      .access_wdata   (rep_wdata),
      .result_capture (capture_by_band[band]),
      .slice_last     (slice_last[i]),
      .replica_data   (replica_data[i]),
      .result_i       (result_i[i]),
      .result_q       (result_q[i])
    );
  end

  always_comb begin
    replica_data_all = '0;
    replica_data_all[LANES-1:0] = replica_data;
  end

  assign rep_rdata = replica_data_all[rep_lane];

  // Band frames
  logic [2:0]       result_issue;
  logic [2:0][15:0] result_cell;
  logic [2:0]       pending;
  logic [2:0]       ready_by_band;

  assign capture_by_band[3] = 1'b0;

  for (genvar b = 0; b < 3; b++) begin : g_band
    logic        armed;
    logic        frame_issue;
    logic [15:0] frame_cell;
    logic        phase_run;
    logic [4:0]  phase;
    logic        phase_last;
    logic [3:0]  tail;

    assign phase_last = phase_run && (phase == 5'(FRAME - 1));

    // Cell number of the frame, counted from the band's first frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
        frame_issue <= 1'b0;
        frame_cell <= '0;
      end else if (band_abort[b]) begin
        armed <= 1'b0;
        frame_issue <= 1'b0;
      end else if (frame_valid[b] && dec_first[b]) begin
        armed <= 1'b1;
        frame_issue <= (lane_count[b] == 4'd0);
        frame_cell <= 16'd1 - 16'(FRAME) * 16'(lane_count[b]);
      end else if (frame_valid[b] && armed) begin
        frame_issue <= frame_issue | (frame_cell == 16'hFFFF);
        frame_cell <= frame_cell + 16'd1;
      end
    end

    // Tap phase of the band's lanes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_run <= 1'b0;
        phase <= '0;
      end else if (band_abort[b]) begin
        phase_run <= 1'b0;
        phase <= '0;
      end else if (frame_valid[b]) begin
        phase_run <= 1'b1;
        phase <= '0;
      end else if (phase_run) begin
        phase_run <= !phase_last;
        phase <= phase + 5'd1;
      end
    end

    // The last tap's product reaches the accumulators three cycles after
    // its read, and the lanes hold the sum one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail <= '0;
      end else if (band_abort[b]) begin
        tail <= '0;
      end else begin
        tail <= {tail[2:0], phase_last};
      end
    end

    assign ready_by_band[b] = tail[2];
    assign capture_by_band[b] = tail[3];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_issue[b] <= 1'b0;
        result_cell[b] <= '0;
      end else if (band_abort[b]) begin
        result_issue[b] <= 1'b0;
      end else if (phase_last) begin
        result_issue[b] <= frame_issue;
        result_cell[b] <= frame_cell;
      end
    end

    assign band_cell[b] = result_cell[b];

    // Frames of a band come at least 20 cycles apart
    assert property (@(posedge clk) disable iff (!rst_n) frame_valid[b] |-> !phase_run || phase_last);
  end

  // Band sum, one band a cycle. The band to sum is chosen a cycle ahead,
  // while its lanes take their results, so the tree starts from flops.
  logic [2:0]             serve;
  logic [1:0]             serve_band;
  logic                   select_valid;
  logic [1:0]             select_band;
  logic [LANES-1:0]       lane_in_sum;
  logic signed [39:0]     total_i;
  logic signed [39:0]     total_q;
  logic                   sum_valid;
  logic [1:0]             sum_band;
  logic signed [39:0]     sum_i;
  logic signed [39:0]     sum_q;

  assign serve[0] = pending[0];
  assign serve[1] = pending[1] & ~pending[0];
  assign serve[2] = pending[2] & ~pending[1] & ~pending[0];
  assign serve_band = serve[0] ? 2'd0 : (serve[1] ? 2'd1 : 2'd2);

  // Band 0 always wins, so it is served in the cycle after its lanes are
  // ready and its pending flag is the capture flag of its lanes.
  assign pending[0] = capture_by_band[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[2:1] <= '0;
    end else begin
      pending[2:1] <= ((pending[2:1] & ~serve[2:1]) | ready_by_band[2:1]) & ~band_abort[2:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_band <= '0;
      lane_in_sum <= '0;
    end else begin
      select_valid <= |serve;
      select_band <= serve_band;
      for (int i = 0; i < LANES; i++) begin
        lane_in_sum[i] <= (|serve) && (lane_band[i] == serve_band);
      end
    end
  end

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int i = 0; i < LANES; i++) begin
      total_i = total_i + (lane_in_sum[i] ? result_i[i] : 40'sd0);
      total_q = total_q + (lane_in_sum[i] ? result_q[i] : 40'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_band <= '0;
    end else begin
      sum_valid <= select_valid;
      sum_band <= select_band;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (select_valid) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // Scaling
  logic [4:0]  sum_shift;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  always_comb begin
    case (sum_band)
      2'd0: sum_shift = shift[0];
      2'd1: sum_shift = shift[1];
      default: sum_shift = shift[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else if (sum_valid) begin
      scaled_i <= scale(sum_i, sum_shift);
      scaled_q <= scale(sum_q, sum_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        band_valid[b] <= sum_valid && (sum_band == 2'(b)) && result_issue[b] && band_run[b] && !band_abort[b];
      end
    end
  end

  assign band_i = {3{scaled_i}};
  assign band_q = {3{scaled_q}};

endmodule
