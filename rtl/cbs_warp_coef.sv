// Cubic-convolution coefficient magnitudes for one fraction of the warp.
module cbs_warp_coef (
  input  logic        clk,
  input  logic [5:0]  fraction,
  output logic [10:0] outer_left,   // tap -1, subtracted
  output logic [14:0] inner_left,   // tap 0
  output logic [14:0] inner_right,  // tap 1
  output logic [10:0] outer_right   // tap 2, subtracted
);

  // POWERS OF THE FRACTION
  logic [5:0]  fraction_1;
  logic [5:0]  fraction_2;
  logic [11:0] square_1;
  logic [11:0] square_2;
  logic [17:0] cube_2;

  always_ff @(posedge clk) begin
    fraction_1 <= fraction;
    square_1 <= fraction * fraction;
    fraction_2 <= fraction_1;
    square_2 <= square_1;
    cube_2 <= square_1 * fraction_1;
  end

  // WEIGHTS IN UNITS OF 2^-19
  // The left weight f g^2 = 4096 f - 128 f^2 + f^3 is formed modulo 2^20,
  // where its partial sums can wrap, and the final value is positive.
  logic [19:0] left_weight;
  logic [19:0] right_weight;
  logic [19:0] inner_weight;

  assign left_weight = {2'b0, fraction_2, 12'b0} - {1'b0, square_2, 7'b0} + {2'b0, cube_2} + 20'd16;
  assign right_weight = {2'b0, square_2, 6'b0} - {2'b0, cube_2} + 20'd16;
  assign inner_weight = {2'b0, fraction_2, 12'b0} + {square_2, 8'b0} - {cube_2, 1'b0} - {2'b0, cube_2} + 20'd16;

  // ROUNDING TO Q1.14
  always_ff @(posedge clk) begin
    outer_left <= left_weight[15:5];
    outer_right <= right_weight[15:5];
    inner_right <= inner_weight[19:5];
  end

  // TAP 0 TAKES THE REMAINDER
  always_ff @(posedge clk) begin
    inner_left <= 15'd16384 + {4'b0, outer_left} + {4'b0, outer_right} - inner_right;
  end

endmodule
