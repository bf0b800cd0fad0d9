// The configuration registers against their mutant, with the memory ports answering as
// the array and the table do and ring commands as far apart as the ring allows
// LANES sizes lane_map only. The unit takes the same value from the RTL reader's options.
module regs_miter #(
  parameter int LANES = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        word_rst_n,
  input logic        ring_in_reset,
  input logic        cmd_req_toggle,
  input logic [1:0]  cmd_op,
  input logic [7:0]  cmd_addr,
  input logic [31:0] cmd_wdata,
  input logic        load,
  input logic        gap_inc,
  input logic        drop_inc,
  input logic [1:0]  late_add,
  input logic        rep_done,
  input logic        rep_refused,
  input logic [31:0] rep_rdata,
  input logic        tab_done,
  input logic [47:0] tab_rdata
);

  logic [0:0] cmd_ack_toggle [2];
  logic [1:0] rsp_status [2];
  logic [31:0] rsp_rdata [2];
  logic [2:0] band_en [2];
  logic [1:0] first_sub [2];
  logic [0:0] commit_pending [2];
  logic [95:0] nco_freq [2];
  logic [2*LANES-1:0] lane_map [2];
  logic [11:0] wave_set [2];
  logic [14:0] shift [2];
  logic [3:0] seg_shift [2];
  logic [8:0] read_lag [2];
  logic [15:0] read_count [2];
  logic [15:0] zone1 [2];
  logic [15:0] zone2 [2];
  logic [2:0] fade_log [2];
  logic [0:0] rep_req [2];
  logic [0:0] rep_write [2];
  logic [2:0] rep_lane [2];
  logic [7:0] rep_addr [2];
  logic [31:0] rep_wdata [2];
  logic [0:0] tab_req [2];
  logic [0:0] tab_write [2];
  logic [7:0] tab_addr [2];
  logic [47:0] tab_wdata [2];

  cfg_regs u_original (
    .clk, .rst_n, .word_rst_n, .ring_in_reset, .cmd_req_toggle, .cmd_op, .cmd_addr, .cmd_wdata, .load,
    .gap_inc, .drop_inc, .late_add, .rep_done, .rep_refused, .rep_rdata, .tab_done, .tab_rdata,
    .cmd_ack_toggle (cmd_ack_toggle[0]),
    .rsp_status (rsp_status[0]),
    .rsp_rdata (rsp_rdata[0]),
    .band_en (band_en[0]),
    .first_sub (first_sub[0]),
    .commit_pending (commit_pending[0]),
    .nco_freq (nco_freq[0]),
    .lane_map (lane_map[0]),
    .wave_set (wave_set[0]),
    .shift (shift[0]),
    .seg_shift (seg_shift[0]),
    .read_lag (read_lag[0]),
    .read_count (read_count[0]),
    .zone1 (zone1[0]),
    .zone2 (zone2[0]),
    .fade_log (fade_log[0]),
    .rep_req (rep_req[0]),
    .rep_write (rep_write[0]),
    .rep_lane (rep_lane[0]),
    .rep_addr (rep_addr[0]),
    .rep_wdata (rep_wdata[0]),
    .tab_req (tab_req[0]),
    .tab_write (tab_write[0]),
    .tab_addr (tab_addr[0]),
    .tab_wdata (tab_wdata[0])
  );

  cfg_regs_mutant u_mutant (
    .clk, .rst_n, .word_rst_n, .ring_in_reset, .cmd_req_toggle, .cmd_op, .cmd_addr, .cmd_wdata, .load,
    .gap_inc, .drop_inc, .late_add, .rep_done, .rep_refused, .rep_rdata, .tab_done, .tab_rdata,
    .cmd_ack_toggle (cmd_ack_toggle[1]),
    .rsp_status (rsp_status[1]),
    .rsp_rdata (rsp_rdata[1]),
    .band_en (band_en[1]),
    .first_sub (first_sub[1]),
    .commit_pending (commit_pending[1]),
    .nco_freq (nco_freq[1]),
    .lane_map (lane_map[1]),
    .wave_set (wave_set[1]),
    .shift (shift[1]),
    .seg_shift (seg_shift[1]),
    .read_lag (read_lag[1]),
    .read_count (read_count[1]),
    .zone1 (zone1[1]),
    .zone2 (zone2[1]),
    .fade_log (fade_log[1]),
    .rep_req (rep_req[1]),
    .rep_write (rep_write[1]),
    .rep_lane (rep_lane[1]),
    .rep_addr (rep_addr[1]),
    .rep_wdata (rep_wdata[1]),
    .tab_req (tab_req[1]),
    .tab_write (tab_write[1]),
    .tab_addr (tab_addr[1]),
    .tab_wdata (tab_wdata[1])
  );

  // Inputs, assumed and not proved here. The request toggle changes at most once in 40
  // cycles, because a command is a whole ring frame of 48 ring clock edges and the ring
  // clock is never faster than clk. Either reset clears the toggle in the ring node before
  // the core sees that reset end. The replica port answers each request once, one or
  // three edges later, and the table port two to eight edges later. A core reset drops
  // an answer that is still due.
  logic       toggle_last;
  logic [5:0] since_toggle;
  logic       replica_due;
  logic [3:0] replica_age;
  logic       table_due;
  logic [3:0] table_age;

  always @(posedge clk) begin
    toggle_last <= cmd_req_toggle;
    since_toggle <= (cmd_req_toggle != toggle_last) ? 6'd1 : (since_toggle == 6'd63 ? 6'd63 : since_toggle + 6'd1);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_due <= 1'b0;
      replica_age <= '0;
      table_due <= 1'b0;
      table_age <= '0;
    end else begin
      if (rep_req[0]) begin
        replica_due <= 1'b1;
        replica_age <= 4'd1;
      end else if (rep_done) begin
        replica_due <= 1'b0;
      end else if (replica_due) begin
        replica_age <= replica_age + 4'd1;
      end
      if (tab_req[0]) begin
        table_due <= 1'b1;
        table_age <= 4'd1;
      end else if (tab_done) begin
        table_due <= 1'b0;
      end else if (table_due) begin
        table_age <= table_age + 4'd1;
      end
    end
  end

  initial begin
    toggle_last = 1'b0;
    since_toggle = 6'd63;
  end

  always @* begin
    if (!rst_n || ring_in_reset) begin
      assume (!cmd_req_toggle);
    end
    if (cmd_req_toggle != toggle_last) begin
      assume (since_toggle >= 6'd40);
    end
    assume (!rep_done || (replica_due && (replica_age == 4'd1 || replica_age == 4'd3)));
    assume (!(replica_due && replica_age > 4'd3));
    assume (!rep_refused || rep_done);
    assume (!tab_done || (table_due && table_age >= 4'd2));
    assume (!(table_due && table_age > 4'd8));
  end

  always @* begin
    assert (cmd_ack_toggle[0] == cmd_ack_toggle[1]);
    assert (rsp_status[0] == rsp_status[1]);
    assert (rsp_rdata[0] == rsp_rdata[1]);
    assert (band_en[0] == band_en[1]);
    assert (first_sub[0] == first_sub[1]);
    assert (commit_pending[0] == commit_pending[1]);
    assert (nco_freq[0] == nco_freq[1]);
    assert (lane_map[0] == lane_map[1]);
    assert (wave_set[0] == wave_set[1]);
    assert (shift[0] == shift[1]);
    assert (seg_shift[0] == seg_shift[1]);
    assert (read_lag[0] == read_lag[1]);
    assert (read_count[0] == read_count[1]);
    assert (zone1[0] == zone1[1]);
    assert (zone2[0] == zone2[1]);
    assert (fade_log[0] == fade_log[1]);
    assert (rep_req[0] == rep_req[1]);
    assert (rep_write[0] == rep_write[1]);
    assert (rep_lane[0] == rep_lane[1]);
    assert (rep_addr[0] == rep_addr[1]);
    assert (rep_wdata[0] == rep_wdata[1]);
    assert (tab_req[0] == tab_req[1]);
    assert (tab_write[0] == tab_write[1]);
    assert (tab_addr[0] == tab_addr[1]);
    assert (tab_wdata[0] == tab_wdata[1]);
  end

endmodule
