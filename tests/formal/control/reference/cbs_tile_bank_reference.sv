// Made by tests/formal/control/snapshot.py from rtl/cbs_tile_bank.sv of commit 4735e85.
// Tile bank: one two-port 512x32 SRAM with registers beside it on both sides.
module cbs_tile_bank_reference
  import cbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // PORT A, READ
  input  logic                       a_ren,
  input  logic [TILE_ADDR_WIDTH-1:0] a_addr,
  output logic [TILE_DATA_WIDTH-1:0] a_rdata,

  // PORT B, READ OR WRITE
  input  logic                       b_ren,
  input  logic                       b_wen,
  input  logic [TILE_ADDR_WIDTH-1:0] b_addr,
  input  logic [TILE_DATA_WIDTH-1:0] b_wdata,
  input  logic [TILE_DATA_WIDTH-1:0] b_mask,
  output logic [TILE_DATA_WIDTH-1:0] b_rdata
);

  logic                       a_ren_q;
  logic [TILE_ADDR_WIDTH-1:0] a_addr_q;
  logic                       b_ren_q;
  logic                       b_wen_q;
  logic [TILE_ADDR_WIDTH-1:0] b_addr_q;
  logic [TILE_DATA_WIDTH-1:0] b_wdata_q;
  logic [TILE_DATA_WIDTH-1:0] b_mask_q;
  logic [TILE_DATA_WIDTH-1:0] a_dout;
  logic [TILE_DATA_WIDTH-1:0] b_dout;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_ren_q <= 1'b0;
      b_ren_q <= 1'b0;
      b_wen_q <= 1'b0;
    end else begin
      a_ren_q <= a_ren;
      b_ren_q <= b_ren;
      b_wen_q <= b_wen;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= a_addr;
    b_addr_q <= b_addr;
    b_wdata_q <= b_wdata;
    b_mask_q <= b_mask;
  end

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_ren_q),
    .A_WEN       (1'b0),
    .A_REN       (a_ren_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_ren_q | b_wen_q),
    .B_WEN       (b_wen_q),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_wdata_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask_q),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
