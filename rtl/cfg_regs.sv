// Configuration registers
//
// The ring node's request toggle is synchronized into the core clock, and
// each toggle executes the command word once: a register write, a read into
// the response word, or a memory access through the MEM_ registers. The
// acknowledge toggles when the command is done, which for a memory access is
// when the replica or table port reports it done. Besides the registers this
// keeps the commit flag and the saturating status counters.
module cfg_regs #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   word_rst_n,
  input  logic                   ring_in_reset,
  input  logic                   cmd_req_toggle,
  input  logic [1:0]             cmd_op,
  input  logic [7:0]             cmd_addr,
  input  logic [31:0]            cmd_wdata,
  output logic                   cmd_ack_toggle,
  output logic [1:0]             rsp_status,
  output logic [31:0]            rsp_rdata,
  output logic [2:0]             band_en,
  output logic [1:0]             first_sub,
  output logic                   commit_pending,
  input  logic                   load,
  output logic [2:0][31:0]       nco_freq,
  output logic [2*LANES-1:0]     lane_map,
  output logic [2:0][3:0]        wave_set,
  output logic [2:0][4:0]        shift,
  output logic [3:0]             seg_shift,
  output logic [8:0]             read_lag,
  output logic [15:0]            read_count,
  output logic [15:0]            zone1,
  output logic [15:0]            zone2,
  output logic [2:0]             fade_log,
  input  logic                   gap_inc,
  input  logic                   drop_inc,
  input  logic [1:0]             late_add,
  output logic                   rep_req,
  output logic                   rep_write,
  output logic [2:0]             rep_lane,
  output logic [7:0]             rep_addr,
  output logic [31:0]            rep_wdata,
  input  logic                   rep_done,
  input  logic                   rep_refused,
  input  logic [31:0]            rep_rdata,
  output logic                   tab_req,
  output logic                   tab_write,
  output logic [7:0]             tab_addr,
  output logic [47:0]            tab_wdata,
  input  logic                   tab_done,
  input  logic [47:0]            tab_rdata
);

  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_BAND_EN = 8'h01;
  localparam logic [7:0] ADDR_FIRST_SUB = 8'h02;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_GAP_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LATE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_REFUSE_COUNT = 8'h07;
  localparam logic [7:0] ADDR_NCO_FREQ0 = 8'h08;
  localparam logic [7:0] ADDR_NCO_FREQ1 = 8'h09;
  localparam logic [7:0] ADDR_NCO_FREQ2 = 8'h0A;
  localparam logic [7:0] ADDR_LANE_MAP = 8'h0C;
  localparam logic [7:0] ADDR_WAVE_SET = 8'h0D;
  localparam logic [7:0] ADDR_SHIFT = 8'h0E;
  localparam logic [7:0] ADDR_SEG_SHIFT = 8'h0F;
  localparam logic [7:0] ADDR_READ_LAG = 8'h10;
  localparam logic [7:0] ADDR_READ_COUNT = 8'h11;
  localparam logic [7:0] ADDR_ZONE1 = 8'h12;
  localparam logic [7:0] ADDR_ZONE2 = 8'h13;
  localparam logic [7:0] ADDR_FADE_LOG = 8'h14;
  localparam logic [7:0] ADDR_MEM_ADDR = 8'h20;
  localparam logic [7:0] ADDR_MEM_DATA_LO = 8'h21;
  localparam logic [7:0] ADDR_MEM_DATA_HI = 8'h22;
  localparam logic [7:0] ADDR_MEM_CMD = 8'h23;

  localparam logic [1:0] MEM_WRITE = 2'd1;
  localparam logic [1:0] MEM_READ = 2'd2;
  localparam logic [3:0] MEMORY_TABLE = 4'd8;
  localparam logic [31:0] ID_VALUE = 32'h4A43_0000 + 32'(LANES);
  localparam logic [7:0] METAL_REVISION = 8'h03;

  logic handshake_rst_n;
  logic req_sync;
  logic req_last;
  logic request;
  logic is_read;
  logic is_write;
  logic [7:0] revision;
  logic [31:0] read_value;
  logic address_known;
  logic address_writable;
  logic setting_write;
  logic commit_write;
  logic [1:0] command_status;
  logic [3:0] memory_select;
  logic table_selected;
  logic replica_selected;
  logic mem_cmd_write;
  logic access_start;
  logic access_busy;
  logic access_done;
  logic access_refused;
  logic access_reads;
  logic [11:0] mem_addr;
  logic [31:0] mem_data_lo;
  logic [15:0] mem_data_hi;
  logic [1:0] mem_cmd;
  logic [15:0] gap_count;
  logic [15:0] late_count;
  logic [15:0] drop_count;
  logic [15:0] refuse_count;
  logic gap_lost;
  logic late_lost;
  logic drop_lost;
  logic refuse_lost;

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A count is lost when the increment would take the counter past 65535:
  // the carry out of the same 17-bit sum
  function automatic logic count_lost(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16];
  endfunction

  // Request synchronizer
  // Both handshake halves are cleared while either domain is in reset, so a
  // reset of one domain alone never shows the core a request edge. The
  // toggle reaches req_sync at the second clk edge after the ring edge that
  // made it, and request is its edge against req_last, so the command is
  // executed at the third clk edge after that ring edge.
  assign handshake_rst_n = rst_n & ~ring_in_reset;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (cmd_req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req_last <= 1'b0;
      cmd_ack_toggle <= 1'b0;
    end else begin
      req_last <= req_sync;
      if ((request & ~access_start) | access_done) begin
        cmd_ack_toggle <= ~cmd_ack_toggle;
      end
    end
  end

  assign request = req_sync ^ req_last;
  assign is_read = request & (cmd_op == OP_READ);
  assign is_write = request & (cmd_op == OP_WRITE);

  // Register read
  // Bits 15:8 of ID come from tie cells rather than the constant, so that a metal-only
  // change can step the revision.
  metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .revision (revision)
  );

  always_comb begin
    read_value = 32'd0;
    address_known = 1'b1;
    case (cmd_addr)
      ADDR_ID: read_value = {ID_VALUE[31:16], revision, ID_VALUE[7:0]};
      ADDR_BAND_EN: read_value[2:0] = band_en;
      ADDR_FIRST_SUB: read_value[1:0] = first_sub;
      ADDR_COMMIT: read_value[0] = commit_pending;
      ADDR_GAP_COUNT: read_value[16:0] = {gap_lost, gap_count};
      ADDR_LATE_COUNT: read_value[16:0] = {late_lost, late_count};
      ADDR_DROP_COUNT: read_value[16:0] = {drop_lost, drop_count};
      ADDR_REFUSE_COUNT: read_value[16:0] = {refuse_lost, refuse_count};
      ADDR_NCO_FREQ0: read_value = nco_freq[0];
      ADDR_NCO_FREQ1: read_value = nco_freq[1];
      ADDR_NCO_FREQ2: read_value = nco_freq[2];
      ADDR_LANE_MAP: read_value[2*LANES-1:0] = lane_map;
      ADDR_WAVE_SET: read_value[11:0] = wave_set;
      ADDR_SHIFT: read_value[14:0] = shift;
      ADDR_SEG_SHIFT: read_value[3:0] = seg_shift;
      ADDR_READ_LAG: read_value[8:0] = read_lag;
      ADDR_READ_COUNT: read_value[15:0] = read_count;
      ADDR_ZONE1: read_value[15:0] = zone1;
      ADDR_ZONE2: read_value[15:0] = zone2;
      ADDR_FADE_LOG: read_value[2:0] = fade_log;
      ADDR_MEM_ADDR: read_value[11:0] = mem_addr;
      ADDR_MEM_DATA_LO: read_value = mem_data_lo;
      ADDR_MEM_DATA_HI: read_value[15:0] = mem_data_hi;
      ADDR_MEM_CMD: read_value[1:0] = mem_cmd;
      default: address_known = 1'b0;
    endcase
  end

  // Write classes
  assign address_writable = address_known & (cmd_addr != ADDR_ID);
  logic apply_write;
  logic [7:0] apply_addr;
  logic [31:0] apply_data;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_write <= 1'b0;
      apply_addr <= '0;
      apply_data <= '0;
    end else begin
      apply_write <= is_write;
      if (is_write) begin
        apply_addr <= cmd_addr;
        apply_data <= cmd_wdata;
      end
    end
  end
  assign commit_write = apply_write & (apply_addr == ADDR_COMMIT) & apply_data[0];

  always_comb begin
    case (apply_addr)
      ADDR_BAND_EN,
      ADDR_NCO_FREQ0,
      ADDR_NCO_FREQ1,
      ADDR_NCO_FREQ2,
      ADDR_LANE_MAP,
      ADDR_WAVE_SET,
      ADDR_SHIFT,
      ADDR_SEG_SHIFT,
      ADDR_READ_LAG,
      ADDR_READ_COUNT,
      ADDR_ZONE1,
      ADDR_ZONE2,
      ADDR_FADE_LOG: setting_write = apply_write;
      default: setting_write = 1'b0;
    endcase
  end

  // Memory select
  // With LANES at 8, memory 7 is lane 7 and the table cannot be reached.
  assign memory_select = mem_addr[11:8];
  assign replica_selected = (memory_select < 4'(LANES));
  assign table_selected = (memory_select == MEMORY_TABLE);
  assign mem_cmd_write = is_write & (cmd_addr == ADDR_MEM_CMD);
  assign access_start = mem_cmd_write & (table_selected | replica_selected) & ((cmd_wdata[1:0] == MEM_WRITE) | (cmd_wdata[1:0] == MEM_READ));

  // Command status
  always_comb begin
    command_status = STATUS_DONE;
    if (cmd_op == OP_RESERVED) begin
      command_status = STATUS_ERROR;
    end else if ((cmd_op != OP_NOP) & ~address_known) begin
      command_status = STATUS_ERROR;
    end else if ((cmd_op == OP_WRITE) & ~address_writable) begin
      command_status = STATUS_ERROR;
    end else if ((cmd_op == OP_WRITE) & (cmd_addr == ADDR_MEM_CMD) & ~table_selected & ~replica_selected) begin
      command_status = STATUS_ERROR;
    end
  end

  // Response word
  // The ring node samples it, so only a reset of both domains clears it.
  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      rsp_status <= 2'd0;
      rsp_rdata <= 32'd0;
    end else begin
      if (request & ~access_start) begin
        rsp_status <= command_status;
      end else if (access_done) begin
        rsp_status <= access_refused ? STATUS_REFUSED : STATUS_DONE;
      end
      if (is_read) begin
        rsp_rdata <= read_value;
      end
    end
  end

  // Datapath settings and direct registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_en <= 3'd0;
      first_sub <= 2'd0;
      nco_freq <= '0;
      lane_map <= '1;
      wave_set <= '0;
      shift <= '0;
      seg_shift <= 4'd0;
      read_lag <= 9'd0;
      read_count <= 16'd0;
      zone1 <= 16'd0;
      zone2 <= 16'd0;
      fade_log <= 3'd0;
    end else if (apply_write) begin
      case (apply_addr)
        ADDR_BAND_EN: band_en <= apply_data[2:0];
        ADDR_FIRST_SUB: first_sub <= apply_data[1:0];
        ADDR_NCO_FREQ0: nco_freq[0] <= apply_data;
        ADDR_NCO_FREQ1: nco_freq[1] <= apply_data;
        ADDR_NCO_FREQ2: nco_freq[2] <= apply_data;
        ADDR_LANE_MAP: lane_map <= apply_data[2*LANES-1:0];
        ADDR_WAVE_SET: wave_set <= apply_data[11:0];
        ADDR_SHIFT: shift <= apply_data[14:0];
        ADDR_SEG_SHIFT: seg_shift <= apply_data[3:0];
        ADDR_READ_LAG: read_lag <= apply_data[8:0];
        ADDR_READ_COUNT: read_count <= apply_data[15:0];
        ADDR_ZONE1: zone1 <= apply_data[15:0];
        ADDR_ZONE2: zone2 <= apply_data[15:0];
        ADDR_FADE_LOG: fade_log <= (apply_data[2:0] == 3'd7) ? 3'd6 : apply_data[2:0];
        default: ;
      endcase
    end
  end

  // Commit flag
  // A commit written at a load edge stays pending for the next load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end else if (load | setting_write) begin
      commit_pending <= 1'b0;
    end
  end

  // Status counters
  // Bit 16 of each counter's address is its sticky lost-count flag. It sets at
  // an edge where the increment would pass 65535 and clears with its counter,
  // on a write to its own address (which wins) and on reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 16'd0;
      late_count <= 16'd0;
      drop_count <= 16'd0;
      refuse_count <= 16'd0;
      gap_lost <= 1'b0;
      late_lost <= 1'b0;
      drop_lost <= 1'b0;
      refuse_lost <= 1'b0;
    end else begin
      if (is_write & (cmd_addr == ADDR_GAP_COUNT)) begin
        gap_count <= 16'd0;
        gap_lost <= 1'b0;
      end else if (gap_inc) begin
        gap_count <= count_up(gap_count, 2'd1);
        if (count_lost(gap_count, 2'd1)) begin
          gap_lost <= 1'b1;
        end
      end
      if (is_write & (cmd_addr == ADDR_LATE_COUNT)) begin
        late_count <= 16'd0;
        late_lost <= 1'b0;
      end else if (late_add != 2'd0) begin
        late_count <= count_up(late_count, late_add);
        if (count_lost(late_count, late_add)) begin
          late_lost <= 1'b1;
        end
      end
      if (is_write & (cmd_addr == ADDR_DROP_COUNT)) begin
        drop_count <= 16'd0;
        drop_lost <= 1'b0;
      end else if (drop_inc) begin
        drop_count <= count_up(drop_count, 2'd1);
        if (count_lost(drop_count, 2'd1)) begin
          drop_lost <= 1'b1;
        end
      end
      if (is_write & (cmd_addr == ADDR_REFUSE_COUNT)) begin
        refuse_count <= 16'd0;
        refuse_lost <= 1'b0;
      end else if (access_done & access_refused) begin
        refuse_count <= count_up(refuse_count, 2'd1);
        if (count_lost(refuse_count, 2'd1)) begin
          refuse_lost <= 1'b1;
        end
      end
    end
  end

  // Memory access
  // An access runs to its end even when a ring reset cuts the handshake, so
  // MEM_DATA and REFUSE_COUNT always show what the memory port did.
  assign access_done = access_busy & (table_selected ? tab_done : rep_done);
  assign access_refused = ~table_selected & rep_refused;
  assign access_reads = (mem_cmd == MEM_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      rep_req <= 1'b0;
      tab_req <= 1'b0;
      mem_addr <= 12'd0;
      mem_data_lo <= 32'd0;
      mem_data_hi <= 16'd0;
      mem_cmd <= 2'd0;
    end else begin
      rep_req <= access_start & ~table_selected;
      tab_req <= access_start & table_selected;
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end

      if (is_write & (cmd_addr == ADDR_MEM_ADDR)) begin
        mem_addr <= cmd_wdata[11:0];
      end
      if (mem_cmd_write) begin
        mem_cmd <= cmd_wdata[1:0];
      end

      if (is_write & (cmd_addr == ADDR_MEM_DATA_LO)) begin
        mem_data_lo <= cmd_wdata;
      end else if (access_done & access_reads & ~access_refused) begin
        mem_data_lo <= table_selected ? tab_rdata[31:0] : rep_rdata;
      end
      if (is_write & (cmd_addr == ADDR_MEM_DATA_HI)) begin
        mem_data_hi <= cmd_wdata[15:0];
      end else if (access_done & access_reads & table_selected) begin
        mem_data_hi <= tab_rdata[47:32];
      end
    end
  end

  assign rep_write = (mem_cmd == MEM_WRITE);
  assign rep_lane = memory_select[2:0];
  assign rep_addr = mem_addr[7:0];
  assign rep_wdata = mem_data_lo;
  assign tab_write = (mem_cmd == MEM_WRITE);
  assign tab_addr = mem_addr[7:0];
  assign tab_wdata = {mem_data_hi, mem_data_lo};

endmodule
