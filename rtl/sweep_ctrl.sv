// Burst, sweep and read schedule control.
// A FIRST_SUB trigger starts a burst and loads the working copy when a commit was pending, and each
// accepted band trigger restarts that band's frames, latches its band copies and opens a new sweep.
// The read side counts the working lag from the burst start and then reads one cell every 20 cycles.
// Pin events arrive one cycle after their edge, so an edge's actions are decided in the cycle after
// it and registered at the next edge.
module sweep_ctrl #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               trig_valid,
  input  logic [1:0]         trig_sub,
  input  logic [2:0]         band_en,
  input  logic [1:0]         first_sub,
  input  logic               commit_pending,
  input  logic [2:0][31:0]   nco_freq,
  input  logic [2*LANES-1:0] lane_map,
  input  logic [2:0][3:0]    wave_set,
  input  logic [2:0][4:0]    shift,
  input  logic [3:0]         seg_shift,
  input  logic [8:0]         read_lag,
  input  logic [15:0]        read_count,
  input  logic [15:0]        zone1,
  input  logic [15:0]        zone2,
  input  logic [2:0]         fade_log,
  output logic               load,
  output logic [2:0]         restart,
  output logic [2:0]         band_run,
  output logic [2:0]         band_enabled,
  output logic [2:0]         work_en,
  output logic [2:0]         band_abort,
  output logic [2*LANES-1:0] work_lane_map,
  output logic [2:0][31:0]   band_freq,
  output logic [2:0][3:0]    band_wave_set,
  output logic [2:0][4:0]    band_shift,
  output logic [2:0][3:0]    band_seg_shift,
  output logic [2:0]         sweep_start,
  output logic [2:0]         sweep_first_cell,
  output logic [2:0]         sweep_end,
  output logic [2:0]         write_due,
  output logic               read_start,
  output logic [2:0]         read_select,
  output logic               read_strobe,
  output logic [15:0]        read_cell,
  output logic [15:0]        read_zone1,
  output logic [15:0]        read_zone2,
  output logic [2:0]         read_fade_log,
  output logic               read_busy
);

  localparam logic [4:0] FRAME_LAST = 5'd19;

  // Burst start and load
  // Register writes apply one edge after their execution edge, in step with
  // the trigger capture register, so the flag seen here is the one that
  // stood before the trigger's own edge.
  logic       burst_open;
  logic       burst_start;
  logic [2:0] trigger_band;

  assign burst_start = trig_valid & (trig_sub != 2'd3) & (trig_sub == first_sub);
  assign load = burst_start & commit_pending;

  always_comb begin
    trigger_band = '0;
    if (trig_valid & (trig_sub != 2'd3)) begin
      trigger_band[trig_sub] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else begin
      burst_open <= burst_open | burst_start;
    end
  end

  // Working copy
  logic [2:0][31:0] work_freq;
  logic [2:0][3:0]  work_wave_set;
  logic [2:0][4:0]  work_shift;
  logic [3:0]       work_seg_shift;
  logic [8:0]       work_read_lag;
  logic [15:0]      work_read_count;
  logic [15:0]      work_zone1;
  logic [15:0]      work_zone2;
  logic [2:0]       work_fade_log;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_lane_map <= '1;
      work_freq <= '0;
      work_wave_set <= '0;
      work_shift <= '0;
      work_seg_shift <= '0;
      work_read_lag <= '0;
      work_read_count <= '0;
      work_zone1 <= '0;
      work_zone2 <= '0;
      work_fade_log <= '0;
    end else if (load) begin
      work_lane_map <= lane_map;
      work_freq <= nco_freq;
      work_wave_set <= wave_set;
      work_shift <= shift;
      work_seg_shift <= seg_shift;
      work_read_lag <= read_lag;
      work_read_count <= read_count;
      work_zone1 <= zone1;
      work_zone2 <= zone2;
      work_fade_log <= fade_log;
    end
  end

  // Values after this edge's load
  logic [2:0]       loaded_en;
  logic [2:0][31:0] loaded_freq;
  logic [2:0][3:0]  loaded_wave_set;
  logic [2:0][4:0]  loaded_shift;
  logic [3:0]       loaded_seg_shift;
  logic [8:0]       loaded_read_lag;
  logic [15:0]      loaded_read_count;
  logic [15:0]      loaded_zone1;
  logic [15:0]      loaded_zone2;
  logic [2:0]       loaded_fade_log;

  assign loaded_en = load ? band_en : work_en;
  assign loaded_freq = load ? nco_freq : work_freq;
  assign loaded_wave_set = load ? wave_set : work_wave_set;
  assign loaded_shift = load ? shift : work_shift;
  assign loaded_seg_shift = load ? seg_shift : work_seg_shift;
  assign loaded_read_lag = load ? read_lag : work_read_lag;
  assign loaded_read_count = load ? read_count : work_read_count;
  assign loaded_zone1 = load ? zone1 : work_zone1;
  assign loaded_zone2 = load ? zone2 : work_zone2;
  assign loaded_fade_log = load ? fade_log : work_fade_log;

  // Lanes per band
  // Frame k gives cell k - (20 n - 1), and cell c is written 20 (c + 20 n + 4)
  // cycles after the trigger. A band without lanes starts at cell 1.
  logic [LANES-1:0][1:0] lane_band;
  logic [2:0][3:0]       lane_count;
  logic [2:0][7:0]       write_frame;

  assign lane_band = work_lane_map;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      lane_count[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_band[i] == 2'(b)) begin
          lane_count[b] = lane_count[b] + 4'd1;
        end
      end
      if (lane_count[b] == 4'd0) begin
        write_frame[b] = 8'd5;
      end else begin
        write_frame[b] = 8'd20 * 8'(lane_count[b]) + 8'd4;
      end
    end
  end

  // Band frames and sweeps
  // Frames count at every edge from the band's latest accepted trigger, in a sweep or not, so a
  // disable takes effect at the next frame close even after a load has ended the sweep. A band
  // with no trigger since reset counts from the core's first active edge, which the reset phase
  // puts at phase 0.
  localparam logic [4:0] RESET_PHASE = 5'd18;

  logic [2:0]      accept;
  logic [2:0][4:0] frame_phase;
  logic [2:0][7:0] frame_count;
  logic [2:0][4:0] phase_now;
  logic [2:0][7:0] count_now;
  logic [2:0]      frame_close;
  logic [2:0]      disable_now;
  logic [2:0]      in_sweep;
  logic [2:0]      sweep_stop;
  logic [2:0]      write_now;
  logic [2:0]      started_now;

  assign accept = trigger_band & loaded_en & {3{burst_open | burst_start}};
  assign restart = accept;
  assign band_enabled = band_en & loaded_en;

  // A band's clocks run while its working enable is set and at the edge that clears it, so the
  // abort that ends its sweep reaches its pipeline.
  assign band_run = work_en | loaded_en;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      if (accept[b]) begin
        phase_now[b] = '0;
        count_now[b] = '0;
      end else if (frame_phase[b] == FRAME_LAST) begin
        phase_now[b] = '0;
        count_now[b] = frame_count[b] + {7'd0, in_sweep[b] & (frame_count[b] != 8'hFF)};
      end else begin
        phase_now[b] = frame_phase[b] + 5'd1;
        count_now[b] = frame_count[b];
      end
      frame_close[b] = (phase_now[b] == FRAME_LAST);
      disable_now[b] = frame_close[b] & loaded_en[b] & ~band_en[b];
      sweep_stop[b] = in_sweep[b] & (load | disable_now[b]);
      write_now[b] = in_sweep[b] & ~accept[b] & ~load & (phase_now[b] == 5'd0) & (count_now[b] >= write_frame[b]);
    end
  end

  assign band_abort = accept | sweep_stop;

  // The read select register holds the bands started since the burst start
  assign started_now = burst_start ? accept : (read_select | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_en <= '0;
      frame_phase <= {3{RESET_PHASE}};
      frame_count <= '0;
      in_sweep <= '0;
    end else begin
      work_en <= loaded_en & ~disable_now;
      frame_phase <= phase_now;
      frame_count <= count_now;
      in_sweep <= accept | (in_sweep & ~sweep_stop);
    end
  end

  // Band copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_freq <= '0;
      band_wave_set <= '0;
      band_shift <= '0;
      band_seg_shift <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (accept[b]) begin
          band_freq[b] <= loaded_freq[b];
          band_wave_set[b] <= loaded_wave_set[b];
          band_shift[b] <= loaded_shift[b];
          band_seg_shift[b] <= loaded_seg_shift;
        end
      end
    end
  end

  // Read lag
  // The read sweep of a burst starts 20 LAG cycles after the burst start. A
  // later burst replaces a start that has not come yet.
  logic        lag_pending;
  logic [13:0] lag_remaining;
  logic [13:0] remaining_now;
  logic        read_start_now;

  always_comb begin
    if (burst_start) begin
      remaining_now = 14'(loaded_read_lag) * 14'd20;
    end else begin
      remaining_now = lag_remaining - 14'd1;
    end
  end

  assign read_start_now = burst_start ? (loaded_read_lag == '0) : (lag_pending & (lag_remaining == 14'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_pending <= 1'b0;
      lag_remaining <= '0;
    end else begin
      lag_pending <= (burst_start | lag_pending) & ~read_start_now;
      if (burst_start | lag_pending) begin
        lag_remaining <= remaining_now;
      end
    end
  end

  // Read sweep
  logic        read_active;
  logic [4:0]  read_phase;
  logic [15:0] next_cell;
  logic [15:0] sweep_count;
  logic        active_now;
  logic [4:0]  read_phase_now;
  logic [15:0] cell_now;
  logic        last_now;
  logic        strobe_now;

  always_comb begin
    if (read_start_now) begin
      active_now = (loaded_read_count != '0);
      read_phase_now = '0;
      cell_now = '0;
      last_now = (loaded_read_count == 16'd1);
    end else begin
      active_now = read_active;
      read_phase_now = (read_phase == FRAME_LAST) ? 5'd0 : read_phase + 5'd1;
      cell_now = next_cell;
      last_now = (next_cell + 16'd1 == sweep_count);
    end
  end

  assign strobe_now = active_now & (read_phase_now == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_phase <= '0;
      next_cell <= '0;
      sweep_count <= '0;
      read_zone1 <= '0;
      read_zone2 <= '0;
      read_fade_log <= '0;
    end else begin
      read_active <= active_now & ~(strobe_now & last_now);
      if (active_now) begin
        read_phase <= read_phase_now;
      end
      if (strobe_now) begin
        next_cell <= cell_now + 16'd1;
      end else begin
        next_cell <= cell_now;
      end
      if (read_start_now) begin
        sweep_count <= loaded_read_count;
        read_zone1 <= loaded_zone1;
        read_zone2 <= loaded_zone2;
        read_fade_log <= loaded_fade_log;
      end
    end
  end

  // Events for the read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= '0;
      sweep_end <= '0;
      write_due <= '0;
      read_start <= 1'b0;
      read_select <= '0;
      read_strobe <= 1'b0;
      read_cell <= '0;
    end else begin
      sweep_start <= accept;
      sweep_end <= sweep_stop & ~accept;
      write_due <= write_now;
      read_start <= read_start_now;
      read_select <= started_now;
      read_strobe <= strobe_now;
      if (strobe_now) begin
        read_cell <= cell_now;
      end
    end
  end

  // The lane map of a sweep is in the working copy by the time its start
  // event is seen.
  for (genvar b = 0; b < 3; b++) begin : g_first_cell
    assign sweep_first_cell[b] = (lane_count[b] == 4'd0);
  end

  assign read_busy = read_active | read_start | read_strobe | (|sweep_start) | (|sweep_end) | (|write_due);

endmodule
