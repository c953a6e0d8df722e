// Made by tests/formal/control/snapshot.py from rtl/cbs_phase_bank.sv of commit 4735e85.
// Phase bank: one single-port 512x64 SRAM with registers beside it on both sides.
module cbs_phase_bank_reference
  import cbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        en,
  input  logic                        wen,
  input  logic [PHASE_ADDR_WIDTH-1:0] addr,
  input  logic [PHASE_DATA_WIDTH-1:0] wdata,
  input  logic [PHASE_DATA_WIDTH-1:0] mask,
  output logic [PHASE_DATA_WIDTH-1:0] rdata
);

  logic                        en_q;
  logic                        wen_q;
  logic [PHASE_ADDR_WIDTH-1:0] addr_q;
  logic [PHASE_DATA_WIDTH-1:0] wdata_q;
  logic [PHASE_DATA_WIDTH-1:0] mask_q;
  logic [PHASE_DATA_WIDTH-1:0] dout;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      en_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      en_q <= en;
      wen_q <= wen;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
    mask_q <= mask;
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en_q),
    .A_WEN       (wen_q),
    .A_REN       (en_q & ~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
