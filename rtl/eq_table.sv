// Gain and noise table shared by the three equalizers and the ring
module eq_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       band_run,
  input  logic [2:0]       eq_req,
  input  logic [2:0][7:0]  eq_addr,
  output logic [2:0]       eq_grant,
  output logic [47:0]      eq_rdata,
  // held by the requester from tab_req until tab_done
  input  logic             tab_req,
  input  logic             tab_write,
  input  logic [7:0]       tab_addr,
  input  logic [47:0]      tab_wdata,
  output logic             tab_done,
  output logic [47:0]      tab_rdata
);

  // Equalizers first, in band order, and the ring in the first cycle none
  // of them wants. Each asks once a frame, so the ring waits three cycles at most.
  // An equalizer is served only in a cycle that ends with an edge of its band
  // clock, since a stopped band clock holds its request.
  logic [2:0] eq_asks;
  logic ring_pending;
  logic ring_request;
  logic ring_grant;
  logic ring_served;

  assign eq_asks = eq_req & band_run;
  assign eq_grant[0] = eq_asks[0];
  assign eq_grant[1] = eq_asks[1] & ~eq_asks[0];
  assign eq_grant[2] = eq_asks[2] & ~eq_asks[1] & ~eq_asks[0];
  assign ring_request = tab_req | ring_pending;
  assign ring_grant = ring_request & ~(|eq_asks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_served <= 1'b0;
      tab_done <= 1'b0;
    end else begin
      ring_pending <= ring_request & ~ring_grant;
      ring_served <= ring_grant;
      tab_done <= ring_served;
    end
  end

  // Table port
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [47:0] memory_rdata;
  logic [47:0] read_data;

  assign memory_enable = (|eq_asks) | ring_grant;
  assign memory_write = ring_grant & tab_write;

  always_comb begin
    if (eq_asks[0]) begin
      memory_address = eq_addr[0];
    end else if (eq_asks[1]) begin
      memory_address = eq_addr[1];
    end else if (eq_asks[2]) begin
      memory_address = eq_addr[2];
    end else begin
      memory_address = tab_addr;
    end
  end

  sram_sp_256x48 u_table (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_address),
    .wdata  (tab_wdata),
    .rdata  (memory_rdata)
  );

  // The read data leaves the macro late in the cycle, so it goes into this
  // flop with no logic before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_rdata;
    end
  end

  assign eq_rdata = read_data;
  assign tab_rdata = read_data;

endmodule
