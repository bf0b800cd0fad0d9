// Range alignment of one band in a two-port memory.
// Equalized cells wait in a short queue until their write edge, and each write goes to the band's
// running write pointer, so cell c of a sweep sits at the sweep's base plus c. The read side takes
// cell r at the base latched when its read sweep started, and gives zero for a cell that was not
// yet written, was overwritten since, or would meet a write of the same word in one cycle.
module align_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        source_run,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] in_cell,
  input  logic        sweep_start,
  input  logic        first_cell,
  input  logic        sweep_end,
  input  logic        write_due,
  input  logic        read_start,
  input  logic        read_select,
  input  logic        read_strobe,
  input  logic [15:0] read_cell,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_late,
  output logic        read_issued,
  output logic        busy
);

  // A result leaves the equalizer about 54 cycles after its frame close and
  // is written 81 cycles after it, so two entries are enough while that
  // latency stays above 41 cycles.
  localparam int HOLD_DEPTH = 2;
  localparam int HOLD_BITS = $clog2(HOLD_DEPTH);

  // Source qualification
  // The equalizer runs on the band clock, which can stop with its valid
  // flag high, so a result counts only in the cycle after a band clock edge.
  logic source_ticked;
  logic write_active;
  logic push;

  assign push = in_valid & source_ticked & write_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_ticked <= 1'b0;
      write_active <= 1'b0;
    end else begin
      source_ticked <= source_run;
      if (sweep_start) begin
        write_active <= 1'b1;
      end else if (sweep_end) begin
        write_active <= 1'b0;
      end
    end
  end

  // Result queue
  logic [HOLD_DEPTH-1:0][15:0] hold_i;
  logic [HOLD_DEPTH-1:0][15:0] hold_q;
  logic [HOLD_DEPTH-1:0][15:0] hold_cell;
  logic [HOLD_BITS-1:0]        hold_head;
  logic [HOLD_BITS-1:0]        hold_tail;
  logic [HOLD_BITS:0]          hold_count;
  logic                        flush;

  assign flush = sweep_start | sweep_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
      hold_cell <= '0;
      hold_head <= '0;
      hold_tail <= '0;
      hold_count <= '0;
    end else if (flush) begin
      hold_head <= '0;
      hold_tail <= '0;
      hold_count <= '0;
    end else begin
      if (push) begin
        hold_i[hold_tail] <= in_i;
        hold_q[hold_tail] <= in_q;
        hold_cell[hold_tail] <= in_cell;
        hold_tail <= hold_tail + 1'b1;
      end
      if (write_due) begin
        hold_head <= hold_head + 1'b1;
      end
      hold_count <= hold_count + (HOLD_BITS+1)'(push) - (HOLD_BITS+1)'(write_due);
    end
  end

  // Write pointer and sweep
  // A band without lanes never writes cell 0, so its sweep skips that word
  // and cell c still sits at base plus c.
  logic [9:0]  write_pointer;
  logic [9:0]  sweep_base;
  logic [15:0] write_count;
  logic        sweep_missing_first;
  logic        write_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      sweep_base <= '0;
      write_count <= '0;
      sweep_missing_first <= 1'b0;
      write_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= write_due;
      if (sweep_start) begin
        sweep_base <= write_pointer;
        write_pointer <= write_pointer + {9'd0, first_cell};
        write_count <= {15'd0, first_cell};
        sweep_missing_first <= first_cell;
      end else if (write_due) begin
        write_pointer <= write_pointer + 10'd1;
        if (write_count != 16'hFFFF) begin
          write_count <= write_count + 16'd1;
        end
        write_addr_q <= write_pointer[8:0];
        write_data_q <= {hold_i[hold_head], hold_q[hold_head]};
      end
    end
  end

  // Read sweep
  // The read side follows the band's current sweep until that sweep is
  // replaced, and then keeps the old sweep's written count.
  logic        selected;
  logic [9:0]  read_base;
  logic        read_live;
  logic [15:0] frozen_count;
  logic        frozen_missing_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      read_base <= '0;
      read_live <= 1'b0;
      frozen_count <= '0;
      frozen_missing_first <= 1'b0;
    end else begin
      if (read_start) begin
        selected <= read_select;
        read_base <= sweep_start ? write_pointer : sweep_base;
        read_live <= 1'b1;
      end else if (sweep_start & read_live) begin
        read_live <= 1'b0;
        frozen_count <= write_count;
        frozen_missing_first <= sweep_missing_first;
      end
    end
  end

  // Cell validity
  // A cell is valid if it was written before this edge and at most 511
  // writes have followed it, counting a write at this edge. The same rule
  // refuses a read of the word that this edge writes.
  logic        selected_now;
  logic [9:0]  base_now;
  logic        live_now;
  logic [15:0] count_now;
  logic        missing_first_now;
  logic [9:0]  pointer_after;
  logic [9:0]  distance;
  logic [8:0]  address_now;
  logic        valid_now;

  assign selected_now = read_start ? read_select : selected;
  assign base_now = read_start ? (sweep_start ? write_pointer : sweep_base) : read_base;
  assign live_now = read_start | read_live;
  assign count_now = live_now ? write_count : frozen_count;
  assign missing_first_now = live_now ? sweep_missing_first : frozen_missing_first;
  assign pointer_after = write_pointer + {9'd0, write_due};
  assign distance = pointer_after - (base_now + read_cell[9:0]);
  assign address_now = 9'(base_now + read_cell[9:0]);

  assign valid_now = selected_now
                   & ~(read_start & sweep_start)
                   & (read_cell < count_now)
                   & ~(missing_first_now & (read_cell == 16'd0))
                   & (distance <= 10'd512);

  // Read slots
  // Port B reads at most once in two cycles. Reads are 20 cycles apart
  // except where a new read sweep starts one cycle after a read of the old
  // one, and that read then waits one cycle, checked again against the
  // write of its new cycle.
  logic       read_slot;
  logic       read_enable_q;
  logic [8:0] read_addr_q;
  logic       defer_q;
  logic       defer_valid;
  logic       defer_selected;
  logic [8:0] defer_addr;
  logic       issue_now;
  logic       defer_conflict;
  logic       deferred_valid;

  assign issue_now = read_strobe & ~read_slot;
  assign defer_conflict = write_due & (write_pointer[8:0] == defer_addr);
  assign deferred_valid = defer_valid & ~defer_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_enable_q <= 1'b0;
      read_addr_q <= '0;
      defer_q <= 1'b0;
      defer_valid <= 1'b0;
      defer_selected <= 1'b0;
      defer_addr <= '0;
      out_late <= 1'b0;
    end else begin
      read_slot <= issue_now | defer_q;
      defer_q <= read_strobe & read_slot;
      if (issue_now) begin
        read_enable_q <= valid_now;
        read_addr_q <= address_now;
        out_late <= selected_now & ~valid_now;
      end else if (defer_q) begin
        read_enable_q <= deferred_valid;
        read_addr_q <= defer_addr;
        out_late <= defer_selected & ~deferred_valid;
      end else begin
        read_enable_q <= 1'b0;
        out_late <= 1'b0;
      end
      if (read_strobe & read_slot) begin
        defer_valid <= valid_now;
        defer_selected <= selected_now;
        defer_addr <= address_now;
      end
    end
  end

  // Memory
  logic [31:0] read_data;

  sram_2p_512x32 u_memory (
    .clk        (clk),
    .write      (write_q),
    .write_addr (write_addr_q),
    .wdata      (write_data_q),
    .read       (read_enable_q),
    .read_addr  (read_addr_q),
    .rdata      (read_data)
  );

  // Read capture
  // Read data leaves the macro 6.7 ns after its clock, so the capture flops
  // take it two cycles after the read under a multicycle constraint. They
  // sit behind their own clock gate to keep logic off that path.
  logic        slot_delay1;
  logic        slot_delay2;
  logic        read_delay1;
  logic        capture_enable;
  logic        capture_clock;
  logic [31:0] capture_data;
  logic        word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay1 <= 1'b0;
      slot_delay2 <= 1'b0;
      read_delay1 <= 1'b0;
      capture_enable <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      slot_delay1 <= read_slot;
      slot_delay2 <= slot_delay1;
      read_delay1 <= read_enable_q;
      capture_enable <= read_delay1;
      if (slot_delay2) begin
        word_valid <= capture_enable;
      end
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= read_data;
    end
  end

  assign out_i = word_valid ? capture_data[31:16] : '0;
  assign out_q = word_valid ? capture_data[15:0] : '0;

  assign read_issued = read_slot;
  assign busy = source_ticked | read_slot | defer_q | slot_delay1 | slot_delay2 | out_late;

  // Macro and queue checks
  // This clock stops across a reset, and the sampled history of a check is not reset, so the
  // checks that look back start at the third tick after a reset. Synthesis drops the counter.
  logic [1:0] ticks_since_reset;
  logic       history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks_since_reset <= '0;
    end else if (ticks_since_reset != 2'd3) begin
      ticks_since_reset <= ticks_since_reset + 2'd1;
    end
  end

  assign history_valid = (ticks_since_reset >= 2'd2);

  assert property (@(posedge clk) disable iff (!rst_n) history_valid && $past(read_enable_q) |-> !read_enable_q);
  assert property (@(posedge clk) disable iff (!rst_n) history_valid && $past(read_enable_q, 2) |-> capture_enable);
  assert property (@(posedge clk) disable iff (!rst_n) history_valid && capture_enable |-> $past(read_enable_q, 2));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_enable_q && write_q && read_addr_q == write_addr_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_strobe && defer_q));

  // The written count stops at 65535 while the cell numbers wrap, and cells past it are never read
  assert property (@(posedge clk) disable iff (!rst_n)
    write_due |-> hold_count != '0 && (write_count == 16'hFFFF || hold_cell[hold_head] == write_count));
  assert property (@(posedge clk) disable iff (!rst_n) push && !write_due |-> hold_count != (HOLD_BITS+1)'(HOLD_DEPTH));

endmodule
