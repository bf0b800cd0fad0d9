// Jerez-CHN subpulse channelizer and range-zone blender.
// The inputs are registered at the pins, and the core then runs every band from its own trigger
// through mixer, decimator, correlator and equalizer into its alignment memory. The read side
// takes one range cell of all three bands every frame on a fixed schedule, blends them and queues
// the result for the detection block. The configuration ring runs on its own clock, which scan
// mode replaces with the core clock.

// JEREZ_CHN_L6 builds the six-lane derivative, with every instance path the same.
`ifdef JEREZ_CHN_L6
module jerez_chn_l6 #(
  parameter int LANES = 6
) (
`else
module jerez_chn #(
  parameter int LANES = 8
) (
`endif
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  input  logic        adc_valid,
  input  logic        trig_valid,
  input  logic [1:0]  trig_sub,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [15:0] det_blend_i,
  output logic [15:0] det_blend_q,
  output logic [15:0] det_band0_i,
  output logic [15:0] det_band0_q,
  output logic [15:0] det_band1_i,
  output logic [15:0] det_band1_q,
  output logic [15:0] det_band2_i,
  output logic [15:0] det_band2_q,
  output logic [15:0] det_cell,
  output logic        det_first,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_frame_in,
  output logic        ring_out,
  output logic        ring_frame_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Ring clock
  logic ring_clock;

  clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (ring_clock)
  );

  // Resets
  // In scan mode both domains take rst_n from the port, so the ring
  // synchronizers are fed from it as well.
  logic ring_reset_source_n;
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic core_seen_in_ring_n;
  logic ring_seen_in_core_n;
  logic core_in_reset;
  logic ring_in_reset;

  assign ring_reset_source_n = scan_mode ? rst_n : ring_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_in_n  (ring_reset_source_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  reset_sync u_core_reset_ring (
    .clk       (ring_clock),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_seen_in_ring_n)
  );

  reset_sync u_ring_reset_core (
    .clk       (clk),
    .rst_in_n  (ring_reset_source_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_seen_in_core_n)
  );

  assign core_in_reset = ~core_seen_in_ring_n;
  assign ring_in_reset = ~ring_seen_in_core_n;

  // The ring node decides on the core's reset state only through this copy, since the
  // synchronizer above asserts at any time against ring_clk and may clear only the toggles.
  logic core_running_ring;
  logic core_reset_seen;

  sync_2ff u_core_state_ring (
    .clk   (ring_clock),
    .rst_n (ring_domain_rst_n),
    .d     (rst_n),
    .q     (core_running_ring)
  );

  assign core_reset_seen = ~core_running_ring;

  // The command and response words clear only while both domains are in reset, so a reset of
  // one domain never changes a word that the other can sample.
  logic word_rst_n;

  assign word_rst_n = core_rst_n | ring_domain_rst_n;

  // Input capture
  // The valid flag resets high so that no gap is counted before the first
  // sample is taken.
  logic [13:0] adc_i_q;
  logic [13:0] adc_q_q;
  logic        adc_valid_q;
  logic        gap_inc;
  logic        trig_valid_q;
  logic [1:0]  trig_sub_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_i_q <= '0;
      adc_q_q <= '0;
      adc_valid_q <= 1'b1;
      trig_valid_q <= 1'b0;
      trig_sub_q <= '0;
    end else begin
      adc_i_q <= adc_valid ? adc_i : '0;
      adc_q_q <= adc_valid ? adc_q : '0;
      adc_valid_q <= adc_valid;
      trig_valid_q <= trig_valid;
      trig_sub_q <= trig_sub;
    end
  end

  // Configuration ring and registers
  logic                   cmd_req_toggle;
  logic [1:0]             cmd_op;
  logic [7:0]             cmd_addr;
  logic [31:0]            cmd_wdata;
  logic                   cmd_ack_toggle;
  logic [1:0]             rsp_status;
  logic [31:0]            rsp_rdata;
  logic [2:0]             band_en;
  logic [1:0]             first_sub;
  logic                   commit_pending;
  logic                   load;
  logic [2:0][31:0]       nco_freq;
  logic [2*LANES-1:0]     lane_map;
  logic [2:0][3:0]        wave_set;
  logic [2:0][4:0]        shift;
  logic [3:0]             seg_shift;
  logic [8:0]             read_lag;
  logic [15:0]            read_count;
  logic [15:0]            zone1;
  logic [15:0]            zone2;
  logic [2:0]             fade_log;
  logic                   drop_inc;
  logic [1:0]             late_add;
  logic                   rep_req;
  logic                   rep_write;
  logic [2:0]             rep_lane;
  logic [7:0]             rep_addr;
  logic [31:0]            rep_wdata;
  logic                   rep_done;
  logic                   rep_refused;
  logic [31:0]            rep_rdata;
  logic                   tab_req;
  logic                   tab_write;
  logic [7:0]             tab_addr;
  logic [47:0]            tab_wdata;
  logic                   tab_done;
  logic [47:0]            tab_rdata;

  cfg_ring u_ring (
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_domain_rst_n),
    .word_rst_n      (word_rst_n),
    .core_in_reset   (core_in_reset),
    .core_reset_seen (core_reset_seen),
    .ring_in         (ring_in),
    .ring_frame_in   (ring_frame_in),
    .ring_out        (ring_out),
    .ring_frame_out  (ring_frame_out),
    .cmd_req_toggle  (cmd_req_toggle),
    .cmd_op          (cmd_op),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_ack_toggle  (cmd_ack_toggle),
    .rsp_status      (rsp_status),
    .rsp_rdata       (rsp_rdata)
  );

  cfg_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .word_rst_n     (word_rst_n),
    .ring_in_reset  (ring_in_reset),
    .cmd_req_toggle (cmd_req_toggle),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_ack_toggle (cmd_ack_toggle),
    .rsp_status     (rsp_status),
    .rsp_rdata      (rsp_rdata),
    .band_en        (band_en),
    .first_sub      (first_sub),
    .commit_pending (commit_pending),
    .load           (load),
    .nco_freq       (nco_freq),
    .lane_map       (lane_map),
    .wave_set       (wave_set),
    .shift          (shift),
    .seg_shift      (seg_shift),
    .read_lag       (read_lag),
    .read_count     (read_count),
    .zone1          (zone1),
    .zone2          (zone2),
    .fade_log       (fade_log),
    .gap_inc        (gap_inc),
    .drop_inc       (drop_inc),
    .late_add       (late_add),
    .rep_req        (rep_req),
    .rep_write      (rep_write),
    .rep_lane       (rep_lane),
    .rep_addr       (rep_addr),
    .rep_wdata      (rep_wdata),
    .rep_done       (rep_done),
    .rep_refused    (rep_refused),
    .rep_rdata      (rep_rdata),
    .tab_req        (tab_req),
    .tab_write      (tab_write),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_done       (tab_done),
    .tab_rdata      (tab_rdata)
  );

  // Burst, sweep and read control
  logic [2:0]         restart;
  logic [2:0]         band_run;
  logic [2:0]         band_enabled;
  logic [2:0]         work_en;
  logic [2:0]         band_abort;
  logic [2*LANES-1:0] work_lane_map;
  logic [2:0][31:0]   band_freq;
  logic [2:0][3:0]    band_wave_set;
  logic [2:0][4:0]    band_shift;
  logic [2:0][3:0]    band_seg_shift;
  logic [2:0]         sweep_start;
  logic [2:0]         sweep_first_cell;
  logic [2:0]         sweep_end;
  logic [2:0]         write_due;
  logic               read_start;
  logic [2:0]         read_select;
  logic               read_strobe;
  logic [15:0]        read_cell;
  logic [15:0]        read_zone1;
  logic [15:0]        read_zone2;
  logic [2:0]         read_fade_log;
  logic               read_busy;

  sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .trig_valid       (trig_valid_q),
    .trig_sub         (trig_sub_q),
    .band_en          (band_en),
    .first_sub        (first_sub),
    .commit_pending   (commit_pending),
    .nco_freq         (nco_freq),
    .lane_map         (lane_map),
    .wave_set         (wave_set),
    .shift            (shift),
    .seg_shift        (seg_shift),
    .read_lag         (read_lag),
    .read_count       (read_count),
    .zone1            (zone1),
    .zone2            (zone2),
    .fade_log         (fade_log),
    .load             (load),
    .restart          (restart),
    .band_run         (band_run),
    .band_enabled     (band_enabled),
    .work_en          (work_en),
    .band_abort       (band_abort),
    .work_lane_map    (work_lane_map),
    .band_freq        (band_freq),
    .band_wave_set    (band_wave_set),
    .band_shift       (band_shift),
    .band_seg_shift   (band_seg_shift),
    .sweep_start      (sweep_start),
    .sweep_first_cell (sweep_first_cell),
    .sweep_end        (sweep_end),
    .write_due        (write_due),
    .read_start       (read_start),
    .read_select      (read_select),
    .read_strobe      (read_strobe),
    .read_cell        (read_cell),
    .read_zone1       (read_zone1),
    .read_zone2       (read_zone2),
    .read_fade_log    (read_fade_log),
    .read_busy        (read_busy)
  );

  // Band root clock gates
  logic [2:0] band_clock;

  // A cycle with adc_valid low is a gap only while some band has both its programmed and its
  // working enable set, so that GAP_COUNT holds in standby
  assign gap_inc = ~adc_valid_q & (|band_enabled);

  clock_gate u_band_gate0 (
    .clk         (clk),
    .enable      (band_run[0]),
    .test_enable (scan_en),
    .gated_clk   (band_clock[0])
  );

  clock_gate u_band_gate1 (
    .clk         (clk),
    .enable      (band_run[1]),
    .test_enable (scan_en),
    .gated_clk   (band_clock[1])
  );

  clock_gate u_band_gate2 (
    .clk         (clk),
    .enable      (band_run[2]),
    .test_enable (scan_en),
    .gated_clk   (band_clock[2])
  );

  // Mixers
  logic [2:0][15:0] mix_i;
  logic [2:0][15:0] mix_q;
  logic [2:0]       mix_restart;

  nco_mixer u_mix0 (
    .clk         (band_clock[0]),
    .rst_n       (core_rst_n),
    .restart     (restart[0]),
    .freq        (band_freq[0]),
    .in_i        (adc_i_q),
    .in_q        (adc_q_q),
    .out_i       (mix_i[0]),
    .out_q       (mix_q[0]),
    .out_restart (mix_restart[0])
  );

  nco_mixer u_mix1 (
    .clk         (band_clock[1]),
    .rst_n       (core_rst_n),
    .restart     (restart[1]),
    .freq        (band_freq[1]),
    .in_i        (adc_i_q),
    .in_q        (adc_q_q),
    .out_i       (mix_i[1]),
    .out_q       (mix_q[1]),
    .out_restart (mix_restart[1])
  );

  nco_mixer u_mix2 (
    .clk         (band_clock[2]),
    .rst_n       (core_rst_n),
    .restart     (restart[2]),
    .freq        (band_freq[2]),
    .in_i        (adc_i_q),
    .in_q        (adc_q_q),
    .out_i       (mix_i[2]),
    .out_q       (mix_q[2]),
    .out_restart (mix_restart[2])
  );

  // Decimators
  logic [2:0]       dec_valid;
  logic [2:0]       dec_first;
  logic [2:0][15:0] dec_i;
  logic [2:0][15:0] dec_q;

  decimator u_dec0 (
    .clk        (band_clock[0]),
    .rst_n      (core_rst_n),
    .in_restart (mix_restart[0]),
    .in_i       (mix_i[0]),
    .in_q       (mix_q[0]),
    .out_valid  (dec_valid[0]),
    .out_first  (dec_first[0]),
    .out_i      (dec_i[0]),
    .out_q      (dec_q[0])
  );

  decimator u_dec1 (
    .clk        (band_clock[1]),
    .rst_n      (core_rst_n),
    .in_restart (mix_restart[1]),
    .in_i       (mix_i[1]),
    .in_q       (mix_q[1]),
    .out_valid  (dec_valid[1]),
    .out_first  (dec_first[1]),
    .out_i      (dec_i[1]),
    .out_q      (dec_q[1])
  );

  decimator u_dec2 (
    .clk        (band_clock[2]),
    .rst_n      (core_rst_n),
    .in_restart (mix_restart[2]),
    .in_i       (mix_i[2]),
    .in_q       (mix_q[2]),
    .out_valid  (dec_valid[2]),
    .out_first  (dec_first[2]),
    .out_i      (dec_i[2]),
    .out_q      (dec_q[2])
  );

  // Correlator
  logic [2:0]       corr_valid;
  logic [2:0][15:0] corr_i;
  logic [2:0][15:0] corr_q;
  logic [2:0][15:0] corr_cell;

  corr_array #(
    .LANES (LANES)
  ) u_corr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid),
    .dec_first   (dec_first),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .lane_map    (work_lane_map),
    .band_run    (band_run),
    .work_en     (work_en),
    .band_abort  (band_abort),
    .wave_set    (band_wave_set),
    .shift       (band_shift),
    .rep_req     (rep_req),
    .rep_write   (rep_write),
    .rep_lane    (rep_lane),
    .rep_addr    (rep_addr),
    .rep_wdata   (rep_wdata),
    .rep_done    (rep_done),
    .rep_refused (rep_refused),
    .rep_rdata   (rep_rdata),
    .band_valid  (corr_valid),
    .band_i      (corr_i),
    .band_q      (corr_q),
    .band_cell   (corr_cell)
  );

  // Equalizers and their table
  logic [2:0]       eq_req;
  logic [2:0][7:0]  eq_addr;
  logic [2:0]       eq_grant;
  logic [47:0]      eq_rdata;
  logic [2:0]       eq_valid;
  logic [2:0][15:0] eq_i;
  logic [2:0][15:0] eq_q;
  logic [2:0][15:0] eq_cell;

  equalizer u_eq0 (
    .clk       (band_clock[0]),
    .rst_n     (core_rst_n),
    .in_valid  (corr_valid[0]),
    .in_abort  (band_abort[0]),
    .in_i      (corr_i[0]),
    .in_q      (corr_q[0]),
    .in_cell   (corr_cell[0]),
    .seg_shift (band_seg_shift[0]),
    .band      (2'd0),
    .tab_req   (eq_req[0]),
    .tab_addr  (eq_addr[0]),
    .tab_grant (eq_grant[0]),
    .tab_rdata (eq_rdata),
    .out_valid (eq_valid[0]),
    .out_i     (eq_i[0]),
    .out_q     (eq_q[0]),
    .out_cell  (eq_cell[0])
  );

  equalizer u_eq1 (
    .clk       (band_clock[1]),
    .rst_n     (core_rst_n),
    .in_valid  (corr_valid[1]),
    .in_abort  (band_abort[1]),
    .in_i      (corr_i[1]),
    .in_q      (corr_q[1]),
    .in_cell   (corr_cell[1]),
    .seg_shift (band_seg_shift[1]),
    .band      (2'd1),
    .tab_req   (eq_req[1]),
    .tab_addr  (eq_addr[1]),
    .tab_grant (eq_grant[1]),
    .tab_rdata (eq_rdata),
    .out_valid (eq_valid[1]),
    .out_i     (eq_i[1]),
    .out_q     (eq_q[1]),
    .out_cell  (eq_cell[1])
  );

  equalizer u_eq2 (
    .clk       (band_clock[2]),
    .rst_n     (core_rst_n),
    .in_valid  (corr_valid[2]),
    .in_abort  (band_abort[2]),
    .in_i      (corr_i[2]),
    .in_q      (corr_q[2]),
    .in_cell   (corr_cell[2]),
    .seg_shift (band_seg_shift[2]),
    .band      (2'd2),
    .tab_req   (eq_req[2]),
    .tab_addr  (eq_addr[2]),
    .tab_grant (eq_grant[2]),
    .tab_rdata (eq_rdata),
    .out_valid (eq_valid[2]),
    .out_i     (eq_i[2]),
    .out_q     (eq_q[2]),
    .out_cell  (eq_cell[2])
  );

  eq_table u_table (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .band_run  (band_run),
    .eq_req    (eq_req),
    .eq_addr   (eq_addr),
    .eq_grant  (eq_grant),
    .eq_rdata  (eq_rdata),
    .tab_req   (tab_req),
    .tab_write (tab_write),
    .tab_addr  (tab_addr),
    .tab_wdata (tab_wdata),
    .tab_done  (tab_done),
    .tab_rdata (tab_rdata)
  );

  // Read side root clock gate
  logic       read_clock;
  logic [2:0] align_busy;
  logic       blend_busy;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|band_run) | read_busy | (|align_busy) | blend_busy),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // Alignment buffers
  logic [2:0][15:0] aligned_i;
  logic [2:0][15:0] aligned_q;
  logic [2:0]       aligned_late;
  logic [2:0]       read_issued;

  align_buffer u_align0 (
    .clk         (read_clock),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .source_run  (band_run[0]),
    .in_valid    (eq_valid[0]),
    .in_i        (eq_i[0]),
    .in_q        (eq_q[0]),
    .in_cell     (eq_cell[0]),
    .sweep_start (sweep_start[0]),
    .first_cell  (sweep_first_cell[0]),
    .sweep_end   (sweep_end[0]),
    .write_due   (write_due[0]),
    .read_start  (read_start),
    .read_select (read_select[0]),
    .read_strobe (read_strobe),
    .read_cell   (read_cell),
    .out_i       (aligned_i[0]),
    .out_q       (aligned_q[0]),
    .out_late    (aligned_late[0]),
    .read_issued (read_issued[0]),
    .busy        (align_busy[0])
  );

  align_buffer u_align1 (
    .clk         (read_clock),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .source_run  (band_run[1]),
    .in_valid    (eq_valid[1]),
    .in_i        (eq_i[1]),
    .in_q        (eq_q[1]),
    .in_cell     (eq_cell[1]),
    .sweep_start (sweep_start[1]),
    .first_cell  (sweep_first_cell[1]),
    .sweep_end   (sweep_end[1]),
    .write_due   (write_due[1]),
    .read_start  (read_start),
    .read_select (read_select[1]),
    .read_strobe (read_strobe),
    .read_cell   (read_cell),
    .out_i       (aligned_i[1]),
    .out_q       (aligned_q[1]),
    .out_late    (aligned_late[1]),
    .read_issued (read_issued[1]),
    .busy        (align_busy[1])
  );

  align_buffer u_align2 (
    .clk         (read_clock),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .source_run  (band_run[2]),
    .in_valid    (eq_valid[2]),
    .in_i        (eq_i[2]),
    .in_q        (eq_q[2]),
    .in_cell     (eq_cell[2]),
    .sweep_start (sweep_start[2]),
    .first_cell  (sweep_first_cell[2]),
    .sweep_end   (sweep_end[2]),
    .write_due   (write_due[2]),
    .read_start  (read_start),
    .read_select (read_select[2]),
    .read_strobe (read_strobe),
    .read_cell   (read_cell),
    .out_i       (aligned_i[2]),
    .out_q       (aligned_q[2]),
    .out_late    (aligned_late[2]),
    .read_issued (read_issued[2]),
    .busy        (align_busy[2])
  );

  // Blender and output queue
  logic [2:0][15:0] det_band_i;
  logic [2:0][15:0] det_band_q;

  blender u_blend (
    .clk         (read_clock),
    .rst_n       (core_rst_n),
    .read_strobe (read_strobe),
    .read_cell   (read_cell),
    .zone1       (read_zone1),
    .zone2       (read_zone2),
    .fade_log    (read_fade_log),
    .band_i      (aligned_i),
    .band_q      (aligned_q),
    .band_late   (aligned_late),
    .det_ready   (det_ready),
    .det_valid   (det_valid),
    .det_blend_i (det_blend_i),
    .det_blend_q (det_blend_q),
    .det_band_i  (det_band_i),
    .det_band_q  (det_band_q),
    .det_cell    (det_cell),
    .det_first   (det_first),
    .drop_inc    (drop_inc),
    .late_add    (late_add),
    .busy        (blend_busy)
  );

  assign det_band0_i = det_band_i[0];
  assign det_band0_q = det_band_q[0];
  assign det_band1_i = det_band_i[1];
  assign det_band1_q = det_band_q[1];
  assign det_band2_i = det_band_i[2];
  assign det_band2_q = det_band_q[2];

  // Output follows the read address
  // The detection block ties range cells to the trigger by a constant, so
  // with det_ready held high a read of any band must reach det_valid within
  // 12 cycles.
  logic read_issue;
  logic output_waiting;

  assign read_issue = |read_issued;
  assign output_waiting = det_ready & ~det_valid;

  assert property (@(posedge clk) disable iff (!core_rst_n)
    !($past(read_issue, 12)
      && $past(output_waiting, 11) && $past(output_waiting, 10) && $past(output_waiting, 9)
      && $past(output_waiting, 8) && $past(output_waiting, 7) && $past(output_waiting, 6)
      && $past(output_waiting, 5) && $past(output_waiting, 4) && $past(output_waiting, 3)
      && $past(output_waiting, 2) && $past(output_waiting, 1) && output_waiting));

endmodule
