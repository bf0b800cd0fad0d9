// The decimator reduces one band by 20 with a five-stage CIC filter and then
// flattens the passband with a five-tap compensation filter. The integrators
// carry one register per stage, so stage k runs k-1 samples behind its
// definition and all five restart together with the restart sample. A slot
// counter schedules the rest of each frame: five comb steps on one subtractor
// per channel, and the filter taps of I and Q on one shared multiplier.
module decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_restart,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int WIDTH = 38;
  localparam int STAGES = 5;
  localparam int SUM_WIDTH = 22;
  localparam logic signed [6:0] TAP_OUTER = -7'sd5;
  localparam logic signed [6:0] TAP_INNER = 7'sd10;
  localparam logic signed [6:0] TAP_CENTRE = 7'sd54;

  // Schedule by input slot
  localparam logic [4:0] SLOT_CLOSE = 5'd19;
  localparam logic [4:0] SLOT_COMB_FIRST = 5'd4;
  localparam logic [4:0] SLOT_COMB_LAST = 5'd8;
  localparam logic [4:0] SLOT_HISTORY = 5'd9;
  localparam logic [4:0] SLOT_OUTPUT = 5'd12;

  // Channel 0 is I and channel 1 is Q
  logic [1:0][15:0] sample;

  assign sample[0] = in_i;
  assign sample[1] = in_q;

  // Frame timing
  // The slot register holds the slot of the sample at the input unless a
  // restart overrides it with slot 0.
  logic [4:0] slot;
  logic       sweep_open;
  logic       frame_closed;
  logic       first_pending;
  logic       output_due;

  assign output_due = frame_closed && slot == SLOT_OUTPUT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      sweep_open <= 1'b0;
      frame_closed <= 1'b0;
      first_pending <= 1'b0;
    end else if (in_restart) begin
      slot <= 5'd1;
      sweep_open <= 1'b1;
      frame_closed <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (slot == SLOT_CLOSE) begin
        slot <= '0;
      end else begin
        slot <= slot + 5'd1;
      end
      if (slot == SLOT_CLOSE && sweep_open) begin
        frame_closed <= 1'b1;
      end
      if (output_due) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Integrators
  logic [1:0][STAGES-1:0][WIDTH-1:0] integrator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (in_restart) begin
          integrator[c][0] <= {{(WIDTH - 16){sample[c][15]}}, sample[c]};
        end else begin
          integrator[c][0] <= integrator[c][0] + {{(WIDTH - 16){sample[c][15]}}, sample[c]};
        end
        for (int k = 1; k < STAGES; k++) begin
          if (in_restart) begin
            integrator[c][k] <= '0;
          end else begin
            integrator[c][k] <= integrator[c][k] + integrator[c][k-1];
          end
        end
      end
    end
  end

  // Combs
  // The delay words form a ring that turns once per frame. Each step
  // subtracts the head and pushes the step's input at the tail, so after
  // five steps the ring holds this frame's inputs in stage order again.
  logic                              comb_step;
  logic [1:0][WIDTH-1:0]             comb_input;
  logic [1:0][WIDTH-1:0]             comb_value;
  logic [1:0][STAGES-1:0][WIDTH-1:0] comb_delay;

  assign comb_step = frame_closed && slot >= SLOT_COMB_FIRST && slot <= SLOT_COMB_LAST;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (slot == SLOT_COMB_FIRST) begin
        comb_input[c] = integrator[c][STAGES-1];
      end else begin
        comb_input[c] = comb_value[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_value <= '0;
      comb_delay <= '0;
    end else if (in_restart) begin
      comb_value <= '0;
      comb_delay <= '0;
    end else if (comb_step) begin
      for (int c = 0; c < 2; c++) begin
        comb_value[c] <= comb_input[c] - comb_delay[c][0];
        comb_delay[c] <= {comb_input[c], comb_delay[c][STAGES-1:1]};
      end
    end
  end

  // Filter history
  logic [1:0][15:0]      decimated;
  logic [1:0][3:0][15:0] history;

  assign decimated[0] = comb_value[0][WIDTH-1:WIDTH-16];
  assign decimated[1] = comb_value[1][WIDTH-1:WIDTH-16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (in_restart) begin
      history <= '0;
    end else if (slot == SLOT_HISTORY) begin
      for (int c = 0; c < 2; c++) begin
        history[c] <= {history[c][2:0], decimated[c]};
      end
    end
  end

  // Tap schedule
  // The outer tap of the new sample is taken last, in slots 9 and 10. The
  // four older taps of the next output are taken in slots 12 to 19, while
  // that output's frame is still being integrated.
  logic signed [15:0] operand;
  logic signed [6:0]  coefficient;

  always_comb begin
    case (slot)
      5'd9: begin
        operand = decimated[0];
        coefficient = TAP_OUTER;
      end
      5'd10: begin
        operand = decimated[1];
        coefficient = TAP_OUTER;
      end
      5'd12: begin
        operand = history[0][0];
        coefficient = TAP_INNER;
      end
      5'd13: begin
        operand = history[1][0];
        coefficient = TAP_INNER;
      end
      5'd14: begin
        operand = history[0][1];
        coefficient = TAP_CENTRE;
      end
      5'd15: begin
        operand = history[1][1];
        coefficient = TAP_CENTRE;
      end
      5'd16: begin
        operand = history[0][2];
        coefficient = TAP_INNER;
      end
      5'd17: begin
        operand = history[1][2];
        coefficient = TAP_INNER;
      end
      5'd18: begin
        operand = history[0][3];
        coefficient = TAP_OUTER;
      end
      5'd19: begin
        operand = history[1][3];
        coefficient = TAP_OUTER;
      end
      default: begin
        operand = '0;
        coefficient = '0;
      end
    endcase
  end

  // Multiply and accumulate
  // The filter sum stays within +-1.8e6 for every input sequence (the worst
  // cases give outputs of 28011 and -28014), so 22 bits wrap exactly and the
  // output needs no clamp.
  logic signed [SUM_WIDTH-1:0] product;
  logic [1:0][SUM_WIDTH-1:0]   sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      sum <= '0;
    end else if (in_restart) begin
      product <= '0;
      sum <= '0;
    end else begin
      product <= operand * coefficient;
      case (slot)
        5'd10, 5'd13, 5'd15, 5'd17, 5'd19: begin
          sum[0] <= sum[0] + product;
        end
        5'd11, 5'd14, 5'd16, 5'd18, 5'd0: begin
          sum[1] <= sum[1] + product;
        end
        SLOT_OUTPUT: begin
          sum <= '0;
        end
        default: begin
        end
      endcase
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else if (in_restart) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= output_due;
      out_first <= output_due && first_pending;
      if (output_due) begin
        out_i <= sum[0][SUM_WIDTH-1:6];
        out_q <= sum[1][SUM_WIDTH-1:6];
      end
    end
  end

endmodule
