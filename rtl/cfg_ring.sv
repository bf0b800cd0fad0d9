// Configuration ring node
//
// One 48-bit register takes a frame in from the previous node, holds it and
// shifts it out to the next one, so the node stores a whole frame before it
// sends anything. A response, or a request for a node further on, is sent on
// at once (with hop less one for a request). A request for this node is
// answered as refused while the core is seen in reset, and is otherwise
// handed to the core by a request toggle, with the answer loaded into the
// register when the acknowledge toggle returns. The command fields of the
// register are the word that the core samples, so only a reset of both
// domains clears them.
module cfg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        word_rst_n,
  input  logic        core_in_reset,
  input  logic        core_reset_seen,
  input  logic        ring_in,
  input  logic        ring_frame_in,
  output logic        ring_out,
  output logic        ring_frame_out,
  output logic        cmd_req_toggle,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_ack_toggle,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam int FRAME_BITS = 48;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    EXECUTE,
    SEND
  } state_t;

  state_t state;
  logic [5:0] bit_count;
  logic [3:0] frame_hop;
  logic [1:0] frame_status;
  logic [FRAME_BITS-1:0] frame;
  logic frame_in_last;
  logic frame_start;
  logic frame_complete;
  logic send_complete;
  logic for_this_node;
  logic execute_start;
  logic frame_shift;
  logic response_load;
  logic [FRAME_BITS-1:0] frame_shifted;
  logic handshake_rst_n;
  logic ack_sync;
  logic ack_last;
  logic ack_event;

  // Handshake reset
  // Either domain's reset clears both toggles and the acknowledge history at
  // once. A reset of one domain alone then cannot make or hide a toggle.
  assign handshake_rst_n = ring_rst_n & ~core_in_reset;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (cmd_ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_last <= 1'b0;
      cmd_req_toggle <= 1'b0;
    end else begin
      ack_last <= ack_sync;
      if (execute_start) begin
        cmd_req_toggle <= ~cmd_req_toggle;
      end
    end
  end

  assign ack_event = ack_sync ^ ack_last;

  // Frame decode
  assign frame = {frame_hop, cmd_op, frame_status, cmd_addr, cmd_wdata};
  assign frame_start = ring_frame_in & ~frame_in_last;
  assign frame_complete = (bit_count == 6'(FRAME_BITS));
  assign send_complete = (bit_count == 6'(FRAME_BITS - 1));
  assign for_this_node = (frame_status == STATUS_REQUEST) & (frame_hop == 4'd0);
  assign execute_start = (state == RECEIVE) & frame_complete & for_this_node & ~core_reset_seen;
  assign frame_shifted = {frame[FRAME_BITS-2:0], ring_in};
  assign response_load = (state == EXECUTE) & ~core_reset_seen & ack_event;

  always_comb begin
    case (state)
      IDLE: frame_shift = frame_start;
      RECEIVE: frame_shift = ~frame_complete & ring_frame_in;
      SEND: frame_shift = ~send_complete;
      default: frame_shift = 1'b0;
    endcase
  end

  // Command word
  always_ff @(posedge ring_clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      cmd_op <= 2'd0;
      cmd_addr <= 8'd0;
      cmd_wdata <= 32'd0;
    end else if (frame_shift) begin
      cmd_op <= frame_shifted[43:42];
      cmd_addr <= frame_shifted[39:32];
      cmd_wdata <= frame_shifted[31:0];
    end else if (response_load && cmd_op == OP_READ) begin
      cmd_wdata <= rsp_rdata;
    end
  end

  // Node sequence
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      bit_count <= 6'd0;
      frame_hop <= 4'd0;
      frame_status <= 2'd0;
      frame_in_last <= 1'b0;
      ring_frame_out <= 1'b0;
    end else begin
      frame_in_last <= ring_frame_in;
      if (frame_shift) begin
        frame_hop <= frame_shifted[47:44];
        frame_status <= frame_shifted[41:40];
      end
      case (state)
        IDLE: begin
          if (frame_start) begin
            bit_count <= 6'd1;
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (frame_complete) begin
            bit_count <= 6'd0;
            if (execute_start) begin
              state <= EXECUTE;
            end else begin
              if (frame_status == STATUS_REQUEST) begin
                if (frame_hop != 4'd0) begin
                  frame_hop <= frame_hop - 4'd1;
                end else begin
                  frame_status <= STATUS_REFUSED;
                end
              end
              ring_frame_out <= 1'b1;
              state <= SEND;
            end
          end else if (ring_frame_in) begin
            bit_count <= bit_count + 6'd1;
          end else begin
            state <= IDLE;
          end
        end

        // A core reset cuts the handshake and drops the answer.
        EXECUTE: begin
          if (core_reset_seen) begin
            state <= IDLE;
          end else if (ack_event) begin
            frame_status <= rsp_status;
            ring_frame_out <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (send_complete) begin
            ring_frame_out <= 1'b0;
            state <= IDLE;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end
      endcase
    end
  end

  assign ring_out = frame[FRAME_BITS-1] & ring_frame_out;

endmodule
