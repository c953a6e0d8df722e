// Four-tap filter of the warp with Q1.14 coefficient magnitudes.
module cbs_warp_filter #(
  parameter int SAMPLE_WIDTH = 18
) (
  input  logic                         clk,
  input  logic [3:0][SAMPLE_WIDTH-1:0] samples,      // signed, tap -1 in element 0
  input  logic [10:0]                  outer_left,   // subtracted
  input  logic [14:0]                  inner_left,
  input  logic [14:0]                  inner_right,
  input  logic [10:0]                  outer_right,  // subtracted
  output logic signed [17:0]           result
);

  localparam int LOW_WIDTH = SAMPLE_WIDTH + 9;
  localparam int HIGH_WIDTH = SAMPLE_WIDTH + 8;

  logic [3:0][14:0] coefficients;

  assign coefficients[0] = {4'b0, outer_left};
  assign coefficients[1] = inner_left;
  assign coefficients[2] = inner_right;
  assign coefficients[3] = {4'b0, outer_right};

  // PARTIAL PRODUCTS
  // Each coefficient is split at bit 8 so that a product stage stays within
  // one clock. The halves are joined in the sum stage.
  logic signed [LOW_WIDTH-1:0]  low  [4];
  logic signed [HIGH_WIDTH-1:0] high [4];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      low[tap] <= $signed(samples[tap]) * $signed({1'b0, coefficients[tap][7:0]});
      high[tap] <= $signed(samples[tap]) * $signed({1'b0, coefficients[tap][14:8]});
    end
  end

  // SUM AND ROUND
  logic signed [33:0] terms [4];
  logic signed [33:0] sum;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      terms[tap] = (34'(high[tap]) <<< 8) + 34'(low[tap]);
    end
    sum = terms[1] + terms[2] - terms[0] - terms[3] + 34'sd8192;
  end

  always_ff @(posedge clk) begin
    result <= sum[31:14];
  end

endmodule
