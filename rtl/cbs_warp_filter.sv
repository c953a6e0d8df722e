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
  localparam int ROUNDED_WIDTH = 37;  // bits of the last sum that reach the result

  // One copy of the fraction serves this many product bits.
  localparam int SLICE_WIDTH = 12;
  localparam int FIRST_COPIES = (FIRST_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int SECOND_COPIES = (SECOND_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int TOTAL_COPIES = (ROUNDED_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  typedef logic [TOTAL_WIDTH-1:0] word_t;
  typedef logic [TOTAL_WIDTH-1:0][5:0] scale_t;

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

  // The carry chain is written as a Kogge-Stone prefix tree, because
  // synthesis otherwise maps it to a ripple chain of about 40 gates.
  function automatic word_t prefix_add(input word_t a, input word_t b, input logic carry_in);
    word_t generate_bits;
    word_t propagate_bits;
    word_t next_generate;
    word_t next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < TOTAL_WIDTH; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int position = span; position < TOTAL_WIDTH; position++) begin
        next_generate[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        next_propagate[position] = propagate_bits[position] & propagate_bits[position - span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return a ^ b ^ {generate_bits[TOTAL_WIDTH-2:0], carry_in};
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
    return prefix_add(fourth_level.sum, fourth_level.carry, 1'b0);
  endfunction

  // Every product bit takes the fraction from the copy of its own slice.
  function automatic word_t multiply_add(input word_t value, input scale_t scale, input word_t addend);
    word_t [6:0] terms;
    word_t       shifted;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      shifted = value << bit_index;
      for (int position = 0; position < TOTAL_WIDTH; position++) begin
        terms[bit_index][position] = scale[position][bit_index] & shifted[position];
      end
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

  always_ff @(posedge clk) begin
    cubic <= CUBIC_WIDTH'(sum_of_seven({TOTAL_WIDTH'(3), ~left, far, ~right, ~(right << 1), centre, centre << 1}));
    quadratic <= CUBIC_WIDTH'(sum_of_seven({TOTAL_WIDTH'(3), TOTAL_WIDTH'(0), ~far, right << 2, ~centre, ~(centre << 2), left << 1}));
    linear[0] <= (SAMPLE_WIDTH + 1)'(prefix_add(right, ~left, 1'b1));
    constant[0] <= $signed(samples[1]);
    linear[1] <= linear[0];
    constant[1] <= constant[0];
    constant[2] <= constant[1];
  end

  // FRACTION COPIES
  // Each fraction bit gates a whole product row, so every stage holds
  // several copies of the fraction to keep the fanout of each one low.
  logic [FIRST_COPIES-1:0][5:0] fraction_first;
  logic [SECOND_COPIES-1:0][5:0] fraction_second;
  logic [TOTAL_COPIES-1:0][5:0] fraction_total;

  for (genvar copy = 0; copy < FIRST_COPIES; copy++) begin : g_first_copy
    (* keep *)
    always_ff @(posedge clk) begin
      fraction_first[copy] <= fraction;
    end
  end

  for (genvar copy = 0; copy < SECOND_COPIES; copy++) begin : g_second_copy
    (* keep *)
    always_ff @(posedge clk) begin
      fraction_second[copy] <= fraction_first[0];
    end
  end

  for (genvar copy = 0; copy < TOTAL_COPIES; copy++) begin : g_total_copy
    (* keep *)
    always_ff @(posedge clk) begin
      fraction_total[copy] <= fraction_second[0];
    end
  end

  scale_t first_scale;
  scale_t second_scale;
  scale_t total_scale;

  always_comb begin
    for (int position = 0; position < TOTAL_WIDTH; position++) begin
      first_scale[position] = fraction_first[(position / SLICE_WIDTH < FIRST_COPIES) ? position / SLICE_WIDTH : FIRST_COPIES - 1];
      second_scale[position] = fraction_second[(position / SLICE_WIDTH < SECOND_COPIES) ? position / SLICE_WIDTH : SECOND_COPIES - 1];
      total_scale[position] = fraction_total[(position / SLICE_WIDTH < TOTAL_COPIES) ? position / SLICE_WIDTH : TOTAL_COPIES - 1];
    end
  end

  // HORNER STEPS
  // The sum stays exact in units of 2^-19 and is rounded once at the end.
  logic signed [FIRST_WIDTH-1:0]  first;
  logic signed [SECOND_WIDTH-1:0] second;
  word_t                          total;

  always_ff @(posedge clk) begin
    first <= FIRST_WIDTH'(multiply_add(TOTAL_WIDTH'(cubic), first_scale, TOTAL_WIDTH'(quadratic) << 6));
    second <= SECOND_WIDTH'(multiply_add(TOTAL_WIDTH'(first), second_scale, TOTAL_WIDTH'(linear[1]) << 12));
  end

  // The centre sample starts at bit 19 and the rounding bit is bit 18, so
  // both go in as one term.
  assign total = multiply_add(TOTAL_WIDTH'(second), total_scale, (TOTAL_WIDTH'(constant[2]) << 19) | TOTAL_WIDTH'(262144));

  always_ff @(posedge clk) begin
    result <= total[36:19];
  end

endmodule
