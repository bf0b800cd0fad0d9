// One port of a macro as both copies see it. The copies must write alike, so their arrays
// always hold the same words, and the array itself is left out: a read returns any value,
// the same one to both copies when both read one address at one edge. A read during a
// write returns the written word, as the kit's model does. The wrappers tie the BIST pins
// off and leave the byte mask at all ones, and the pair checks the mask.
module formal_ram_pair #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk_0,
  input  logic                 men_0,
  input  logic                 wen_0,
  input  logic                 ren_0,
  input  logic [ADDR_BITS-1:0] addr_0,
  input  logic [WIDTH-1:0]     din_0,
  input  logic [WIDTH-1:0]     bm_0,
  output logic [WIDTH-1:0]     dout_0,
  input  logic                 clk_1,
  input  logic                 men_1,
  input  logic                 wen_1,
  input  logic                 ren_1,
  input  logic [ADDR_BITS-1:0] addr_1,
  input  logic [WIDTH-1:0]     din_1,
  input  logic [WIDTH-1:0]     bm_1,
  output logic [WIDTH-1:0]     dout_1
);

  logic write_0;
  logic write_1;
  logic read_0;
  logic read_1;
  logic same_read;
  logic [WIDTH-1:0] shared_word;
  logic [WIDTH-1:0] own_word_0;
  logic [WIDTH-1:0] own_word_1;

  assign write_0 = men_0 & wen_0;
  assign write_1 = men_1 & wen_1;
  assign read_0 = men_0 & ~wen_0 & ren_0;
  assign read_1 = men_1 & ~wen_1 & ren_1;
  assign same_read = read_0 & read_1 & (addr_0 == addr_1);
  assign shared_word = $anyseq;
  assign own_word_0 = $anyseq;
  assign own_word_1 = $anyseq;

  initial dout_0 = '0;
  initial dout_1 = '0;

  always @(posedge clk_0) begin
    if (write_0 && ren_0) begin
      dout_0 <= din_0;
    end else if (read_0) begin
      dout_0 <= same_read ? shared_word : own_word_0;
    end
  end

  always @(posedge clk_1) begin
    if (write_1 && ren_1) begin
      dout_1 <= din_1;
    end else if (read_1) begin
      dout_1 <= same_read ? shared_word : own_word_1;
    end
  end

  // Both copies write alike on one clock
  always @* begin
    assert (clk_0 == clk_1);
    assert (write_0 == write_1);
    if (write_0) begin
      assert (addr_0 == addr_1);
      assert (din_0 == din_1);
      assert (bm_0 == '1 && bm_1 == '1);
    end
  end

endmodule
