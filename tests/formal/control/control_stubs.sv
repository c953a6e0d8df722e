// Port-only stand-ins for the units, the SRAM macros and the clock gate cell in the control miter.

// Each stand-in packs its inputs into `inputs`, which the miter compares, and
// takes its outputs from `outputs`, which the miter drives with the same free
// value in both copies of the top.
package control_stub_pkg;
  import cbs_pkg::*;

  localparam int TILE_REQUEST_BITS = TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH + 2 * TILE_DATA_WIDTH);
  localparam int TILE_READ_BITS = 2 * TILE_BANKS * TILE_DATA_WIDTH;
  localparam int PHASE_REQUEST_BITS = PHASE_BANKS * (2 + PHASE_ADDR_WIDTH + 2 * PHASE_DATA_WIDTH);
  localparam int LINE_REQUEST_BITS = LINE_BANKS * (2 + LINE_ADDR_WIDTH + 2 * LINE_DATA_WIDTH);

  localparam int CAPTURE_INPUTS = 2 + 20 + 4 * 13 + 4 * 7 + 1 + TILE_READ_BITS;
  localparam int CAPTURE_OUTPUTS = 4 + TILE_REQUEST_BITS;
  localparam int TRANSFORM_INPUTS = 4 + TILE_READ_BITS;
  localparam int CROSS_POWER_INPUTS = 4 + TILE_READ_BITS + PHASE_BANKS * PHASE_DATA_WIDTH;
  localparam int CROSS_POWER_OUTPUTS = 1 + TILE_REQUEST_BITS + PHASE_REQUEST_BITS;
  localparam int PEAK_OUTPUTS = 1 + 1 + 24 + 24 + 1 + 16 + 16 + TILE_REQUEST_BITS;
  localparam int SMOOTHER_INPUTS = 3 + 24 + 24 + 1 + 6 * 18;
  localparam int SMOOTHER_OUTPUTS = 1 + 1 + 16 + 16 + 6 + 6 + 1;
  localparam int WARP_INPUTS = 2 + 36 + 6 + 6 + 13 + LINE_BANKS * LINE_DATA_WIDTH;
  localparam int WARP_OUTPUTS = 1 + LINE_REQUEST_BITS + 16 + 1 + 1 + 2;

  function automatic int transform_output_width(input int butterflies);
    return 1 + 5 + TILE_REQUEST_BITS + 2 * butterflies * (1 + 6 + 6 + TILE_DATA_WIDTH);
  endfunction

  function automatic int peak_input_width(input int lanes);
    return 2 + lanes * (1 + 6 + 6 + TILE_DATA_WIDTH) + 2 + 5 + 24 + TILE_BANKS * TILE_DATA_WIDTH;
  endfunction
endpackage

module cbs_capture
  import cbs_pkg::*;
  import control_stub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] ana_tdata,
  input  logic        ana_tvalid,
  input  logic        ana_tlast,
  input  logic [1:0]  ana_tuser,
  input  logic [12:0] perf_x,
  input  logic [12:0] perf_y,
  input  logic [6:0]  perf_width,
  input  logic [6:0]  perf_height,
  input  logic [12:0] pic_x,
  input  logic [12:0] pic_y,
  input  logic [6:0]  pic_width,
  input  logic [6:0]  pic_height,
  input  logic        arm,
  output logic        frame_accepted,
  output logic        frame_splice,
  output logic        last_pixel,
  output logic        done,
  output logic [TILE_BANKS-1:0]                      tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0]                      tile_b_ren,
  output logic [TILE_BANKS-1:0]                      tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata
);

  logic [CAPTURE_INPUTS-1:0]  inputs;
  logic [CAPTURE_OUTPUTS-1:0] outputs;

  assign inputs = {clk, rst_n, ana_tdata, ana_tvalid, ana_tlast, ana_tuser, perf_x, perf_y, perf_width,
                   perf_height, pic_x, pic_y, pic_width, pic_height, arm, tile_a_rdata, tile_b_rdata};
  assign {frame_accepted, frame_splice, last_pixel, done, tile_a_ren, tile_a_addr, tile_b_ren, tile_b_wen,
          tile_b_addr, tile_b_wdata, tile_b_mask} = outputs;

endmodule

module cbs_transform
  import cbs_pkg::*;
  import control_stub_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic       start,
  input  logic       inverse,
  output logic       done,
  output logic [4:0] exponent,
  output logic [TILE_BANKS-1:0]                      tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0]                      tile_b_ren,
  output logic [TILE_BANKS-1:0]                      tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata,
  output logic [2*BUTTERFLIES-1:0]                      track_valid,
  output logic [2*BUTTERFLIES-1:0][5:0]                 track_x,
  output logic [2*BUTTERFLIES-1:0][5:0]                 track_y,
  output logic [2*BUTTERFLIES-1:0][TILE_DATA_WIDTH-1:0] track_data
);

  logic [TRANSFORM_INPUTS-1:0]                     inputs;
  logic [transform_output_width(BUTTERFLIES)-1:0] outputs;

  assign inputs = {clk, rst_n, start, inverse, tile_a_rdata, tile_b_rdata};
  assign {done, exponent, tile_a_ren, tile_a_addr, tile_b_ren, tile_b_wen, tile_b_addr, tile_b_wdata, tile_b_mask,
          track_valid, track_x, track_y, track_data} = outputs;

endmodule

module cbs_cross_power
  import cbs_pkg::*;
  import control_stub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic have_previous,
  output logic done,
  output logic [TILE_BANKS-1:0]                      tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0]                      tile_b_ren,
  output logic [TILE_BANKS-1:0]                      tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata,
  output logic [PHASE_BANKS-1:0]                       phase_en,
  output logic [PHASE_BANKS-1:0]                       phase_we,
  output logic [PHASE_BANKS-1:0][PHASE_ADDR_WIDTH-1:0] phase_addr,
  output logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_wdata,
  output logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_mask,
  input  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_rdata
);

  logic [CROSS_POWER_INPUTS-1:0]  inputs;
  logic [CROSS_POWER_OUTPUTS-1:0] outputs;

  assign inputs = {clk, rst_n, start, have_previous, tile_a_rdata, tile_b_rdata, phase_rdata};
  assign {done, tile_a_ren, tile_a_addr, tile_b_ren, tile_b_wen, tile_b_addr, tile_b_wdata, tile_b_mask,
          phase_en, phase_we, phase_addr, phase_wdata, phase_mask} = outputs;

endmodule

module cbs_peak
  import cbs_pkg::*;
  import control_stub_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES-1:0] track_valid,
  input  logic [LANES-1:0][5:0] track_x,
  input  logic [LANES-1:0][5:0] track_y,
  input  logic [LANES-1:0][TILE_DATA_WIDTH-1:0] track_data,
  input  logic start,
  input  logic have_previous,
  input  logic [4:0] exponent,
  input  logic [6:0] perf_box_width,
  input  logic [6:0] perf_box_height,
  input  logic [6:0] pic_box_width,
  input  logic [6:0] pic_box_height,
  input  logic [23:0] peak_threshold,
  output logic done,
  output logic estimate_valid,
  output logic signed [23:0] estimate_x,
  output logic signed [23:0] estimate_y,
  output logic no_estimate,
  output logic signed [15:0] height_perf,
  output logic signed [15:0] height_pic,
  output logic [TILE_BANKS-1:0] tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0] tile_b_ren,
  output logic [TILE_BANKS-1:0] tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask
);

  logic [peak_input_width(LANES)-1:0] inputs;
  logic [3:0][6:0]                    box_sizes;       // compared apart, see the miter
  logic [PEAK_OUTPUTS-1:0]            outputs;

  assign inputs = {clk, rst_n, track_valid, track_x, track_y, track_data, start, have_previous, exponent,
                   peak_threshold, tile_a_rdata};
  assign box_sizes = {perf_box_width, perf_box_height, pic_box_width, pic_box_height};
  assign {done, estimate_valid, estimate_x, estimate_y, no_estimate, height_perf, height_pic, tile_a_ren,
          tile_a_addr, tile_b_ren, tile_b_wen, tile_b_addr, tile_b_wdata, tile_b_mask} = outputs;

endmodule

module cbs_smoother
  import control_stub_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [23:0] estimate_x,
  input  logic signed [23:0] estimate_y,
  input  logic no_estimate,
  input  logic [5:0][17:0] coefficient,
  output logic done,
  output logic corr_valid,
  output logic signed [15:0] corr_x,
  output logic signed [15:0] corr_y,
  output logic [5:0] frac_x,
  output logic [5:0] frac_y,
  output logic corr_no_estimate
);

  logic [SMOOTHER_INPUTS-1:0]  inputs;
  logic [SMOOTHER_OUTPUTS-1:0] outputs;

  assign inputs = {clk, rst_n, start, estimate_x, estimate_y, no_estimate, coefficient};
  assign {done, corr_valid, corr_x, corr_y, frac_x, frac_y, corr_no_estimate} = outputs;

endmodule

module cbs_warp
  import cbs_pkg::*;
  import control_stub_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [31:0]                                s_warp_tdata,
  input  logic                                       s_warp_tvalid,
  input  logic                                       s_warp_tlast,
  input  logic [1:0]                                 s_warp_tuser,
  output logic                                       s_warp_tready,
  input  logic [5:0]                                 frac_x,
  input  logic [5:0]                                 frac_y,
  input  logic [12:0]                                warp_width,
  output logic [LINE_BANKS-1:0]                      line_en,
  output logic [LINE_BANKS-1:0]                      line_wen,
  output logic [LINE_BANKS-1:0][LINE_ADDR_WIDTH-1:0] line_addr,
  output logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_wdata,
  output logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_mask,
  input  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_rdata,
  output logic [15:0]                                m_warp_tdata,
  output logic                                       m_warp_tvalid,
  output logic                                       m_warp_tlast,
  output logic [1:0]                                 m_warp_tuser
);

  logic [WARP_INPUTS-1:0]  inputs;
  logic [WARP_OUTPUTS-1:0] outputs;

  assign inputs = {clk, rst_n, s_warp_tdata, s_warp_tvalid, s_warp_tlast, s_warp_tuser, frac_x, frac_y,
                   warp_width, line_rdata};
  assign {s_warp_tready, line_en, line_wen, line_addr, line_wdata, line_mask, m_warp_tdata, m_warp_tvalid,
          m_warp_tlast, m_warp_tuser} = outputs;

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [2 * (10 + 9 + 32 + 32 + 9 + 32 + 32)-1:0] inputs;
  logic [63:0]                                     outputs;

  assign inputs = {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                   A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
                   B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_BM, B_BIST_CLK, B_BIST_EN, B_BIST_MEN,
                   B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};
  assign {A_DOUT, B_DOUT} = outputs;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [10 + 9 + 64 + 64 + 9 + 64 + 64-1:0] inputs;
  logic [63:0]                               outputs;

  assign inputs = {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                   A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
  assign A_DOUT = outputs;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [10 + 8 + 32 + 32 + 8 + 32 + 32-1:0] inputs;
  logic [31:0]                               outputs;

  assign inputs = {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                   A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
  assign A_DOUT = outputs;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic [2:0] inputs;
  logic       outputs;

  assign inputs = {GATE, CLK, SCE};
  assign GCLK = outputs;

endmodule
