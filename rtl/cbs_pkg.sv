// Shared widths, latencies and register addresses of Crossbeam-STAB.
package cbs_pkg;

  // TILE GEOMETRY
  localparam int TILE_BANKS = 8;
  localparam int TILE_ADDR_WIDTH = 9;
  localparam int TILE_DATA_WIDTH = 32;
  localparam int TILE_READ_LATENCY = 3;

  // PHASE AND LINE BANKS
  localparam int PHASE_BANKS = 3;
  localparam int PHASE_ADDR_WIDTH = 9;
  localparam int PHASE_DATA_WIDTH = 64;
  localparam int LINE_BANKS = 5;
  localparam int LINE_ADDR_WIDTH = 8;
  localparam int LINE_DATA_WIDTH = 32;
  localparam int BANK_READ_LATENCY = 3;

  // TILE BANK OWNERS
  typedef enum logic [1:0] {
    OWNER_CAPTURE = 2'd0,
    OWNER_TRANSFORM = 2'd1,
    OWNER_CROSS_POWER = 2'd2,
    OWNER_PEAK = 2'd3
  } owner_t;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PERF_ORIGIN = 12'h020;
  localparam logic [11:0] REG_PERF_BOX = 12'h024;
  localparam logic [11:0] REG_PIC_ORIGIN = 12'h028;
  localparam logic [11:0] REG_PIC_BOX = 12'h02C;
  localparam logic [11:0] REG_PEAK_THRESHOLD = 12'h030;
  localparam logic [11:0] REG_SMOOTH_COEF0 = 12'h040;
  localparam logic [11:0] REG_WARP_WIDTH = 12'h060;
  localparam logic [11:0] REG_CORR_LAST = 12'h070;
  localparam logic [11:0] REG_FRAC_LAST = 12'h074;
  localparam logic [11:0] REG_ESTIMATE_X = 12'h078;
  localparam logic [11:0] REG_ESTIMATE_Y = 12'h07C;
  localparam logic [11:0] REG_LATENCY = 12'h080;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h084;
  localparam logic [11:0] REG_EXPONENT = 12'h088;
  localparam logic [11:0] REG_PEAK_HEIGHT = 12'h08C;

  localparam logic [31:0] ID_VALUE = 32'h43425301;

  // REGISTER RESET VALUES
  localparam logic [23:0] PEAK_THRESHOLD_RESET = 24'h800000;
  localparam int SMOOTH_COEFS = 6;
  localparam int SMOOTH_COEF_WIDTH = 18;
  localparam logic [SMOOTH_COEFS*SMOOTH_COEF_WIDTH-1:0] SMOOTH_COEF_RESET = {
    18'h3CAFB,                      // SMOOTH_COEF5, -b
    18'h13505,                      // SMOOTH_COEF4, a
    18'h0FFAE,                      // SMOOTH_COEF3, M11
    18'h3FEE9,                      // SMOOTH_COEF2, M10
    18'h045C7,                      // SMOOTH_COEF1, M01
    18'h0EE3C                       // SMOOTH_COEF0, M00
  };

endpackage
