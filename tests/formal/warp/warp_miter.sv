// Equivalence miter of the warp against its reference copy.
module warp_miter
  import cbs_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [31:0]                                s_warp_tdata,
  input  logic                                       s_warp_tvalid,
  input  logic                                       s_warp_tlast,
  input  logic [1:0]                                 s_warp_tuser,
  input  logic [5:0]                                 frac_x,
  input  logic [5:0]                                 frac_y,
  input  logic [12:0]                                warp_width,
  input  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_rdata
);

  localparam int BANK_WIDTH = LINE_BANKS * (1 + 1 + LINE_ADDR_WIDTH + 2 * LINE_DATA_WIDTH);
  localparam int WIDTH = 1 + BANK_WIDTH + 16 + 1 + 1 + 2;

  // Reset is held in the first cycle, so both copies start from their reset
  // state. After that rst_n is free like every other input.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  logic reset_n;

  assign reset_n = rst_n & !first_cycle;

  logic [WIDTH-1:0] current_ports;
  logic [WIDTH-1:0] reference_ports;

  cbs_warp u_current (
    .clk           (clk),
    .rst_n         (reset_n),
    .s_warp_tdata  (s_warp_tdata),
    .s_warp_tvalid (s_warp_tvalid),
    .s_warp_tlast  (s_warp_tlast),
    .s_warp_tuser  (s_warp_tuser),
    .s_warp_tready (current_ports[0]),
    .frac_x        (frac_x),
    .frac_y        (frac_y),
    .warp_width    (warp_width),
    .line_en       (current_ports[1 +: LINE_BANKS]),
    .line_wen      (current_ports[1 + LINE_BANKS +: LINE_BANKS]),
    .line_addr     (current_ports[1 + 2 * LINE_BANKS +: LINE_BANKS * LINE_ADDR_WIDTH]),
    .line_wdata    (current_ports[1 + LINE_BANKS * (2 + LINE_ADDR_WIDTH) +: LINE_BANKS * LINE_DATA_WIDTH]),
    .line_mask     (current_ports[1 + LINE_BANKS * (2 + LINE_ADDR_WIDTH + LINE_DATA_WIDTH) +: LINE_BANKS * LINE_DATA_WIDTH]),
    .line_rdata    (line_rdata),
    .m_warp_tdata  (current_ports[1 + BANK_WIDTH +: 16]),
    .m_warp_tvalid (current_ports[1 + BANK_WIDTH + 16]),
    .m_warp_tlast  (current_ports[1 + BANK_WIDTH + 17]),
    .m_warp_tuser  (current_ports[1 + BANK_WIDTH + 18 +: 2])
  );

  cbs_warp_reference u_reference (
    .clk           (clk),
    .rst_n         (reset_n),
    .s_warp_tdata  (s_warp_tdata),
    .s_warp_tvalid (s_warp_tvalid),
    .s_warp_tlast  (s_warp_tlast),
    .s_warp_tuser  (s_warp_tuser),
    .s_warp_tready (reference_ports[0]),
    .frac_x        (frac_x),
    .frac_y        (frac_y),
    .warp_width    (warp_width),
    .line_en       (reference_ports[1 +: LINE_BANKS]),
    .line_wen      (reference_ports[1 + LINE_BANKS +: LINE_BANKS]),
    .line_addr     (reference_ports[1 + 2 * LINE_BANKS +: LINE_BANKS * LINE_ADDR_WIDTH]),
    .line_wdata    (reference_ports[1 + LINE_BANKS * (2 + LINE_ADDR_WIDTH) +: LINE_BANKS * LINE_DATA_WIDTH]),
    .line_mask     (reference_ports[1 + LINE_BANKS * (2 + LINE_ADDR_WIDTH + LINE_DATA_WIDTH) +: LINE_BANKS * LINE_DATA_WIDTH]),
    .line_rdata    (line_rdata),
    .m_warp_tdata  (reference_ports[1 + BANK_WIDTH +: 16]),
    .m_warp_tvalid (reference_ports[1 + BANK_WIDTH + 16]),
    .m_warp_tlast  (reference_ports[1 + BANK_WIDTH + 17]),
    .m_warp_tuser  (reference_ports[1 + BANK_WIDTH + 18 +: 2])
  );

  always_comb begin
    if (!first_cycle) begin
      assert (current_ports == reference_ports);
    end
  end

endmodule
