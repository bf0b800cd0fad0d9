// The table arbiter against its mutant. Its read data counts only where a reader takes it.
module table_miter (
  input logic             clk,
  input logic             rst_n,
  input logic [2:0]       band_run,
  input logic [2:0]       eq_req,
  input logic [23:0]      eq_addr,
  input logic             tab_req,
  input logic             tab_write,
  input logic [7:0]       tab_addr,
  input logic [47:0]      tab_wdata
);

  logic [2:0]  eq_grant [2];
  logic [47:0] eq_rdata [2];
  logic        tab_done [2];
  logic [47:0] tab_rdata [2];

  eq_table u_original (
    .clk, .rst_n, .band_run, .eq_req, .eq_addr, .tab_req, .tab_write, .tab_addr, .tab_wdata,
    .eq_grant (eq_grant[0]), .eq_rdata (eq_rdata[0]),
    .tab_done (tab_done[0]), .tab_rdata (tab_rdata[0])
  );

  eq_table_mutant u_mutant (
    .clk, .rst_n, .band_run, .eq_req, .eq_addr, .tab_req, .tab_write, .tab_addr, .tab_wdata,
    .eq_grant (eq_grant[1]), .eq_rdata (eq_rdata[1]),
    .tab_done (tab_done[1]), .tab_rdata (tab_rdata[1])
  );

  // Ring access, assumed and not proved here: one request at a time, held to the same
  // command until it is done
  logic outstanding;
  logic outstanding_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      outstanding_write <= 1'b0;
    end else if (tab_req) begin
      outstanding <= 1'b1;
      outstanding_write <= tab_write;
    end else if (tab_done[0]) begin
      outstanding <= 1'b0;
    end
  end

  always @* begin
    if (outstanding) begin
      assume (!tab_req && tab_write == outstanding_write);
    end
  end

  // An equalizer takes the word two edges after its grant, and the registers take it
  // at the edge where tab_done is high, for a read only
  logic [1:0] granted;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= {granted[0], |eq_grant[0]};
    end
  end

  always @* begin
    assert (eq_grant[0] == eq_grant[1]);
    assert (tab_done[0] == tab_done[1]);
    if (granted[1]) begin
      assert (eq_rdata[0] == eq_rdata[1]);
    end
    if (tab_done[0] && !tab_write) begin
      assert (tab_rdata[0] == tab_rdata[1]);
    end
  end

endmodule
