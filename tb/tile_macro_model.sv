// Model of the tile banks' two-port SRAM that also checks one address on both ports.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  localparam int WORDS = 512;

  reg [31:0] words [0:WORDS-1];
  reg [31:0] a_out;
  reg [31:0] b_out;

  // BIST MULTIPLEXER
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

  // ACCESS
  // As the kit's functional model: the write under the bit mask, the write-through read
  // when REN is set with WEN, non-blocking updates, and outputs that hold without a read.
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      words[a_addr] <= (words[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) a_out <= (words[a_addr] & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_out <= words[a_addr];
    end
  end

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      words[b_addr] <= (words[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) b_out <= (words[b_addr] & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      b_out <= words[b_addr];
    end
  end

  // SAME-ADDRESS CHECK
  // The macro has no conflict handling (datasheet, Introduction), so a read of a word at
  // the edge at which the other port writes it returns undefined data on silicon, where
  // the access code above returns the old word. Each port keeps the time and request of
  // its latest edge, and the port whose edge comes second in a time step compares.
  // Before the design's reset has acted its registers hold whatever the simulator started
  // them with, so the testbench sets tile_macro_check::armed once the reset has acted,
  // and a run whose clocks ran without that fails at its end.
  realtime   a_time = -1.0;
  realtime   b_time = -1.0;
  reg        a_read, a_write, b_read, b_write;
  reg [8:0]  a_seen_addr, b_seen_addr;
  longint    compared = 0;

  task automatic compare_ports;
    compared = compared + 1;
    if (tile_macro_check::armed && a_seen_addr == b_seen_addr
        && ((a_read && b_write) || (a_write && b_read) || (a_write && b_write))) begin
      string a_kind, b_kind;
      a_kind = a_write ? "writes" : "reads";
      b_kind = b_write ? "writes" : "reads";
      $error("same-address access at %0t: port A %s and port B %s address %0d at one edge",
             $time, a_kind, b_kind, a_seen_addr);
    end
  endtask

  always @(posedge a_clk) begin
    a_time = $realtime;
    a_read = a_men === 1'b1 && a_ren === 1'b1;
    a_write = a_men === 1'b1 && a_wen === 1'b1;
    a_seen_addr = a_addr;
    if (b_time == a_time) compare_ports();
  end

  always @(posedge b_clk) begin
    b_time = $realtime;
    b_read = b_men === 1'b1 && b_ren === 1'b1;
    b_write = b_men === 1'b1 && b_wen === 1'b1;
    b_seen_addr = b_addr;
    if (a_time == b_time) compare_ports();
  end

  final begin
    if (compared > 0 && !tile_macro_check::armed) begin
      $error("the same-address check never armed in %0d edges: the testbench did not set tile_macro_check::armed", compared);
    end
  end

endmodule
