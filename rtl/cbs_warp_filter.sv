// Four-tap cubic-convolution filter of the warp, evaluated in Horner form.
module cbs_warp_filter #(
  parameter int SAMPLE_WIDTH = 18
) (
  input  logic                         clk,
  input  logic [3:0][SAMPLE_WIDTH-1:0] samples,   // signed, tap -1 in element 0
  input  logic [5:0]                   fraction,  // 1/64 pixel
  output logic signed [17:0]           result
);

  localparam int CUBIC_WIDTH = SAMPLE_WIDTH + 3;
  localparam int FIRST_WIDTH = SAMPLE_WIDTH + 10;
  localparam int SECOND_WIDTH = SAMPLE_WIDTH + 17;
  localparam int TOTAL_WIDTH = SAMPLE_WIDTH + 24;

  logic signed [CUBIC_WIDTH-1:0] left;
  logic signed [CUBIC_WIDTH-1:0] centre;
  logic signed [CUBIC_WIDTH-1:0] right;
  logic signed [CUBIC_WIDTH-1:0] far;
  logic signed [CUBIC_WIDTH-1:0] step;

  assign left = CUBIC_WIDTH'($signed(samples[0]));
  assign centre = CUBIC_WIDTH'($signed(samples[1]));
  assign right = CUBIC_WIDTH'($signed(samples[2]));
  assign far = CUBIC_WIDTH'($signed(samples[3]));
  assign step = centre - right;

  // POLYNOMIAL IN THE FRACTION
  // With t = f / 64, twice the kernel sum is 2 p0 + C t + B t^2 + A t^3.
  logic signed [CUBIC_WIDTH-1:0]  cubic;
  logic signed [CUBIC_WIDTH-1:0]  quadratic;
  logic signed [SAMPLE_WIDTH:0]   linear_0;
  logic signed [SAMPLE_WIDTH-1:0] constant_0;
  logic [5:0]                     fraction_0;

  always_ff @(posedge clk) begin
    cubic <= (step <<< 1) + step + far - left;
    quadratic <= (left <<< 1) - (centre <<< 2) - centre + (right <<< 2) - far;
    linear_0 <= (SAMPLE_WIDTH + 1)'(right - left);
    constant_0 <= $signed(samples[1]);
    fraction_0 <= fraction;
  end

  // HORNER STEPS
  // The sum is kept exact in units of 2^-19 and rounded once at the end.
  logic signed [FIRST_WIDTH-1:0]  first;
  logic signed [SAMPLE_WIDTH:0]   linear_1;
  logic signed [SAMPLE_WIDTH-1:0] constant_1;
  logic [5:0]                     fraction_1;
  logic signed [SECOND_WIDTH-1:0] second;
  logic signed [SAMPLE_WIDTH-1:0] constant_2;
  logic [5:0]                     fraction_2;
  logic signed [TOTAL_WIDTH-1:0]  total;

  always_ff @(posedge clk) begin
    first <= FIRST_WIDTH'(cubic) * FIRST_WIDTH'($signed({1'b0, fraction_0})) + (FIRST_WIDTH'(quadratic) <<< 6);
    linear_1 <= linear_0;
    constant_1 <= constant_0;
    fraction_1 <= fraction_0;
  end

  always_ff @(posedge clk) begin
    second <= SECOND_WIDTH'(first) * SECOND_WIDTH'($signed({1'b0, fraction_1})) + (SECOND_WIDTH'(linear_1) <<< 12);
    constant_2 <= constant_1;
    fraction_2 <= fraction_1;
  end

  always_comb begin
    total = TOTAL_WIDTH'(second) * TOTAL_WIDTH'($signed({1'b0, fraction_2}))
          + (TOTAL_WIDTH'(constant_2) <<< 19)
          + TOTAL_WIDTH'(262144);
  end

  always_ff @(posedge clk) begin
    result <= total[36:19];
  end

endmodule
