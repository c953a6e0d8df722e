// Made by tests/formal/warp/snapshot.py from rtl/cbs_warp_filter.sv of commit 2e4913c.
// Four-tap cubic-convolution filter of the warp, evaluated in Horner form.
module cbs_warp_filter_reference #(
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

  typedef logic [TOTAL_WIDTH-1:0] word_t;

  typedef struct packed {
    word_t sum;
    word_t carry;
  } pair_t;

  // CARRY-SAVE SUMS
  // Sums of seven terms are reduced to two in four carry-save levels, so
  // each stage has a single carry chain. All terms wrap modulo 2^TOTAL_WIDTH.
  function automatic pair_t compress(input word_t a, input word_t b, input word_t c);
    compress.sum = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic word_t sum_of_seven(input word_t [6:0] terms);
    pair_t first_left;
    pair_t first_right;
    pair_t second_level;
    pair_t third_level;
    pair_t fourth_level;
    first_left = compress(terms[0], terms[1], terms[2]);
    first_right = compress(terms[3], terms[4], terms[5]);
    second_level = compress(first_left.sum, first_left.carry, first_right.sum);
    third_level = compress(second_level.sum, second_level.carry, first_right.carry);
    fourth_level = compress(third_level.sum, third_level.carry, terms[6]);
    return fourth_level.sum + fourth_level.carry;
  endfunction

  function automatic word_t multiply_add(input word_t value, input logic [5:0] scale, input word_t addend);
    word_t [6:0] terms;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      terms[bit_index] = scale[bit_index] ? (value << bit_index) : '0;
    end
    terms[6] = addend;
    return sum_of_seven(terms);
  endfunction

  // SAMPLES
  word_t left;
  word_t centre;
  word_t right;
  word_t far;

  assign left = TOTAL_WIDTH'($signed(samples[0]));
  assign centre = TOTAL_WIDTH'($signed(samples[1]));
  assign right = TOTAL_WIDTH'($signed(samples[2]));
  assign far = TOTAL_WIDTH'($signed(samples[3]));

  // POLYNOMIAL IN THE FRACTION
  // With t = f / 64, twice the kernel sum is 2 p0 + C t + B t^2 + A t^3,
  // where A = 3 p0 - 3 p1 + p2 - p(-1) and B = 2 p(-1) - 5 p0 + 4 p1 - p2.
  // Each negated term is inverted here and its +1 collected in the constant.
  logic signed [CUBIC_WIDTH-1:0]  cubic;
  logic signed [CUBIC_WIDTH-1:0]  quadratic;
  logic signed [SAMPLE_WIDTH:0]   linear [2];
  logic signed [SAMPLE_WIDTH-1:0] constant [3];
  logic [5:0]                     fraction_stage [3];

  always_ff @(posedge clk) begin
    cubic <= CUBIC_WIDTH'(sum_of_seven({TOTAL_WIDTH'(3), ~left, far, ~right, ~(right << 1), centre, centre << 1}));
    quadratic <= CUBIC_WIDTH'(sum_of_seven({TOTAL_WIDTH'(3), TOTAL_WIDTH'(0), ~far, right << 2, ~centre, ~(centre << 2), left << 1}));
    linear[0] <= (SAMPLE_WIDTH + 1)'(right - left);
    constant[0] <= $signed(samples[1]);
    fraction_stage[0] <= fraction;
    linear[1] <= linear[0];
    constant[1] <= constant[0];
    fraction_stage[1] <= fraction_stage[0];
    constant[2] <= constant[1];
    fraction_stage[2] <= fraction_stage[1];
  end

  // HORNER STEPS
  // The sum stays exact in units of 2^-19 and is rounded once at the end.
  logic signed [FIRST_WIDTH-1:0]  first;
  logic signed [SECOND_WIDTH-1:0] second;
  word_t                          total;

  always_ff @(posedge clk) begin
    first <= FIRST_WIDTH'(multiply_add(TOTAL_WIDTH'(cubic), fraction_stage[0], TOTAL_WIDTH'(quadratic) << 6));
    second <= SECOND_WIDTH'(multiply_add(TOTAL_WIDTH'(first), fraction_stage[1], TOTAL_WIDTH'(linear[1]) << 12));
  end

  // The centre sample starts at bit 19 and the rounding bit is bit 18, so
  // both go in as one term.
  assign total = multiply_add(TOTAL_WIDTH'(second), fraction_stage[2], (TOTAL_WIDTH'(constant[2]) << 19) | TOTAL_WIDTH'(262144));

  always_ff @(posedge clk) begin
    result <= total[36:19];
  end

endmodule
