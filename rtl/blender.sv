// Zone blender and output queue.
// At each read the cell number is placed against the two fade zones, and five cycles later the
// three band words of that cell are crossfaded between the two bands that meet there. Cell r
// then enters a four-entry queue at edge T0 + 20 (LAG + r) + 9, or is dropped and counted when the
// queue is full, so a delivered cell always keeps its delay from the trigger.
module blender (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_strobe,
  input  logic [15:0]      read_cell,
  input  logic [15:0]      zone1,
  input  logic [15:0]      zone2,
  input  logic [2:0]       fade_log,
  input  logic [2:0][15:0] band_i,
  input  logic [2:0][15:0] band_q,
  input  logic [2:0]       band_late,
  input  logic             det_ready,
  output logic             det_valid,
  output logic [15:0]      det_blend_i,
  output logic [15:0]      det_blend_q,
  output logic [2:0][15:0] det_band_i,
  output logic [2:0][15:0] det_band_q,
  output logic [15:0]      det_cell,
  output logic             det_first,
  output logic             drop_inc,
  output logic [1:0]       late_add,
  output logic             busy
);

  // Zone of the cell
  // The fade starts are tried in order. Outside a fade the lower band is
  // taken alone with a fade position of zero.
  logic [6:0]  width;
  logic [15:0] offset1;
  logic [15:0] offset2;
  logic [1:0]  zone_band;
  logic [5:0]  zone_position;

  assign width = 7'd1 << fade_log;
  assign offset1 = read_cell - zone1;
  assign offset2 = read_cell - zone2;

  always_comb begin
    zone_band = 2'd2;
    zone_position = '0;
    if (read_cell < zone1) begin
      zone_band = 2'd0;
    end else if (offset1 < {9'd0, width}) begin
      zone_band = 2'd0;
      zone_position = offset1[5:0];
    end else if (read_cell < zone2) begin
      zone_band = 2'd1;
    end else if (offset2 < {9'd0, width}) begin
      zone_band = 2'd1;
      zone_position = offset2[5:0];
    end
  end

  // Cells in flight
  // Band words arrive five cycles after the read. Two reads can be one
  // cycle apart when a read sweep starts, so two cells are kept.
  logic [4:0]       strobe_delay;
  logic             store_write;
  logic             store_read;
  logic [1:0][1:0]  store_band;
  logic [1:0][5:0]  store_position;
  logic [1:0][2:0]  store_fade;
  logic [1:0][15:0] store_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      store_write <= 1'b0;
      store_read <= 1'b0;
      store_band <= '0;
      store_position <= '0;
      store_fade <= '0;
      store_cell <= '0;
    end else begin
      strobe_delay <= {strobe_delay[3:0], read_strobe};
      if (read_strobe) begin
        store_write <= ~store_write;
        store_band[store_write] <= zone_band;
        store_position[store_write] <= zone_position;
        store_fade[store_write] <= fade_log;
        store_cell[store_write] <= read_cell;
      end
      if (strobe_delay[4]) begin
        store_read <= ~store_read;
      end
    end
  end

  // Fade operands
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;

  always_comb begin
    case (store_band[store_read])
      2'd0: begin
        low_i = band_i[0];
        low_q = band_q[0];
        high_i = band_i[1];
        high_q = band_q[1];
      end
      2'd1: begin
        low_i = band_i[1];
        low_q = band_q[1];
        high_i = band_i[2];
        high_q = band_q[2];
      end
      default: begin
        low_i = band_i[2];
        low_q = band_q[2];
        high_i = band_i[2];
        high_q = band_q[2];
      end
    endcase
  end

  logic                    operand_valid;
  logic signed [15:0]      operand_low_i;
  logic signed [15:0]      operand_low_q;
  logic signed [16:0]      operand_step_i;
  logic signed [16:0]      operand_step_q;
  logic [5:0]              operand_position;
  logic [2:0]              operand_fade;
  logic [15:0]             operand_cell;
  logic [2:0][15:0]        operand_band_i;
  logic [2:0][15:0]        operand_band_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_low_i <= '0;
      operand_low_q <= '0;
      operand_step_i <= '0;
      operand_step_q <= '0;
      operand_position <= '0;
      operand_fade <= '0;
      operand_cell <= '0;
      operand_band_i <= '0;
      operand_band_q <= '0;
    end else begin
      operand_valid <= strobe_delay[4];
      if (strobe_delay[4]) begin
        operand_low_i <= low_i;
        operand_low_q <= low_q;
        operand_step_i <= 17'(high_i) - 17'(low_i);
        operand_step_q <= 17'(high_q) - 17'(low_q);
        operand_position <= store_position[store_read];
        operand_fade <= store_fade[store_read];
        operand_cell <= store_cell[store_read];
        operand_band_i <= band_i;
        operand_band_q <= band_q;
      end
    end
  end

  // Crossfade
  // x (W - d) + y d shifted back by FADE_LOG equals x + ((y - x) d >>> FADE_LOG),
  // because x W has no bits below FADE_LOG. The product is registered and the
  // sum is taken on the way into the queue, and it always fits 16 bits.
  logic                    product_valid;
  logic signed [15:0]      product_low_i;
  logic signed [15:0]      product_low_q;
  logic signed [22:0]      product_i;
  logic signed [22:0]      product_q;
  logic [2:0]              product_fade;
  logic [15:0]             product_cell;
  logic [2:0][15:0]        product_band_i;
  logic [2:0][15:0]        product_band_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_low_i <= '0;
      product_low_q <= '0;
      product_i <= '0;
      product_q <= '0;
      product_fade <= '0;
      product_cell <= '0;
      product_band_i <= '0;
      product_band_q <= '0;
    end else begin
      product_valid <= operand_valid;
      if (operand_valid) begin
        product_low_i <= operand_low_i;
        product_low_q <= operand_low_q;
        product_i <= operand_step_i * $signed({1'b0, operand_position});
        product_q <= operand_step_q * $signed({1'b0, operand_position});
        product_fade <= operand_fade;
        product_cell <= operand_cell;
        product_band_i <= operand_band_i;
        product_band_q <= operand_band_q;
      end
    end
  end

  logic signed [22:0] fade_i;
  logic signed [22:0] fade_q;
  logic [15:0]        blend_i;
  logic [15:0]        blend_q;

  assign fade_i = product_i >>> product_fade;
  assign fade_q = product_q >>> product_fade;
  assign blend_i = 16'(product_low_i + fade_i[15:0]);
  assign blend_q = 16'(product_low_q + fade_q[15:0]);

  // Output queue
  // Entry 0 drives the ports. A pop shifts every entry down, and a push
  // fills the first entry left empty.
  logic [3:0]            queue_valid;
  logic [3:0][15:0]      queue_blend_i;
  logic [3:0][15:0]      queue_blend_q;
  logic [3:0][2:0][15:0] queue_band_i;
  logic [3:0][2:0][15:0] queue_band_q;
  logic [3:0][15:0]      queue_cell;
  logic [3:0]            queue_first;
  logic                  pop;
  logic                  push;
  logic [4:0]            shifted_valid;
  logic [3:0]            take_new;

  assign pop = queue_valid[0] & det_ready;
  assign push = product_valid & ~queue_valid[3];
  assign drop_inc = product_valid & queue_valid[3];

  always_comb begin
    shifted_valid = pop ? {2'b00, queue_valid[3:1]} : {1'b0, queue_valid};
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        take_new[i] = push & ~shifted_valid[0];
      end else begin
        take_new[i] = push & ~shifted_valid[i] & shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_blend_i <= '0;
      queue_blend_q <= '0;
      queue_band_i <= '0;
      queue_band_q <= '0;
      queue_cell <= '0;
      queue_first <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        queue_valid[i] <= shifted_valid[i] | take_new[i];
        if (take_new[i]) begin
          queue_blend_i[i] <= blend_i;
          queue_blend_q[i] <= blend_q;
          queue_band_i[i] <= product_band_i;
          queue_band_q[i] <= product_band_q;
          queue_cell[i] <= product_cell;
          queue_first[i] <= (product_cell == 16'd0);
        end else if (pop && i < 3) begin
          queue_blend_i[i] <= queue_blend_i[i+1];
          queue_blend_q[i] <= queue_blend_q[i+1];
          queue_band_i[i] <= queue_band_i[i+1];
          queue_band_q[i] <= queue_band_q[i+1];
          queue_cell[i] <= queue_cell[i+1];
          queue_first[i] <= queue_first[i+1];
        end
      end
    end
  end

  assign det_valid = queue_valid[0];
  assign det_blend_i = queue_blend_i[0];
  assign det_blend_q = queue_blend_q[0];
  assign det_band_i = queue_band_i[0];
  assign det_band_q = queue_band_q[0];
  assign det_cell = queue_cell[0];
  assign det_first = queue_first[0];

  // Late cells of the selected bands
  assign late_add = 2'({1'b0, band_late[0]} + {1'b0, band_late[1]} + {1'b0, band_late[2]});

  assign busy = (|strobe_delay) | operand_valid | product_valid | queue_valid[0];

endmodule
