// Path smoother: one TR-BDF2 step per frame and axis, and the correction split.
module cbs_smoother (
  input  logic clk,
  input  logic rst_n,

  // STEP CONTROL AND SETTINGS
  input  logic start,
  input  logic signed [23:0] estimate_x,
  input  logic signed [23:0] estimate_y,
  input  logic no_estimate,
  input  logic [5:0][17:0] coefficient,     // SMOOTH_COEF0 to SMOOTH_COEF5

  // CORRECTION
  output logic done,
  output logic corr_valid,
  output logic signed [15:0] corr_x,
  output logic signed [15:0] corr_y,
  output logic [5:0] frac_x,
  output logic [5:0] frac_y,
  output logic corr_no_estimate
);

  localparam int STATE_WIDTH = 28;
  localparam int STATE_FRACTION = 6;
  localparam int COEFFICIENT_FRACTION = 16;
  localparam int SLICE_WIDTH = 5;
  localparam int SLICES = 4;
  localparam int SUM_WIDTH = 47;
  localparam int SUM_SPLIT = 24;
  localparam int WIDE = STATE_WIDTH + 5;
  localparam int LOW_WIDTH = 17;
  localparam int LOAD_SPLIT = 12;

  // Pair 0 subtracts the estimate. Pairs 1 to 3 each form two sums of two
  // products. A product takes four coefficient slices, so a pair issues at
  // steps 0 to 15. The sum of an op is complete three cycles after its last
  // issue and is written four cycles later, at the end of step 14, or of
  // step 3 of the next pair. Every later read of a result comes after that.
  localparam logic [1:0] PAIR_LOAD = 2'd0;
  localparam logic [1:0] PAIR_TRAPEZOID = 2'd1;
  localparam logic [1:0] PAIR_BDF2_RIGHT = 2'd2;
  localparam logic [1:0] PAIR_BDF2_SOLVE = 2'd3;
  localparam int LAST_ISSUE = 15;
  localparam int LAST_STEP = 18;

  // Operand sources, one-hot
  localparam int SOURCE_ERROR = 0;
  localparam int SOURCE_VELOCITY = 2;
  localparam int SOURCE_STAGE = 4;
  localparam int SOURCES = 6;

  typedef logic signed [STATE_WIDTH-1:0] state_t;
  typedef logic [SUM_WIDTH-1:0] sum_t;

  function automatic state_t saturate(logic signed [WIDE-1:0] value);
    if (value > WIDE'(2 ** (STATE_WIDTH - 1) - 1)) begin
      saturate = {1'b0, {(STATE_WIDTH - 1){1'b1}}};
    end else if (value < -WIDE'(2 ** (STATE_WIDTH - 1))) begin
      saturate = {1'b1, {(STATE_WIDTH - 1){1'b0}}};
    end else begin
      saturate = value[STATE_WIDTH-1:0];
    end
  endfunction

  // The correction is m - p = -e, rounded half up to 1/64 pixel and split
  // with floor into pixels and fraction. -e + 1/128 is ~e + 1 + 1/128.
  function automatic logic [21:0] correction_fields(state_t state);
    logic signed [STATE_WIDTH:0] biased;
    logic signed [22:0] nearest;
    biased = ~(STATE_WIDTH + 1)'(state) + (STATE_WIDTH + 1)'(2 ** (STATE_FRACTION - 1) + 1);
    nearest = 23'(biased >>> STATE_FRACTION);
    if (nearest > 23'sd2097151) begin
      nearest = 23'sd2097151;
    end
    correction_fields = nearest[21:0];
  endfunction

  // Carry-save adder: the carry word is already shifted up by one bit
  function automatic logic [2*SUM_WIDTH-1:0] compress(sum_t first, sum_t second, sum_t third);
    logic [SUM_WIDTH-2:0] carry;
    carry = (first[SUM_WIDTH-2:0] & second[SUM_WIDTH-2:0]) | (first[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0])
        | (second[SUM_WIDTH-2:0] & third[SUM_WIDTH-2:0]);
    compress = {carry, 1'b0, first ^ second ^ third};
  endfunction

  // SEQUENCE
  logic running;
  logic axis;
  logic [1:0] pair;
  logic [4:0] step;
  logic running_next;
  logic axis_next;
  logic [1:0] pair_next;
  logic [4:0] step_next;
  logic pair_end;

  assign pair_end = pair == PAIR_LOAD || step == 5'(LAST_STEP);

  always_comb begin
    running_next = running;
    axis_next = axis;
    pair_next = pair;
    step_next = step;
    if (start && !running) begin
      running_next = 1'b1;
      axis_next = 1'b0;
      pair_next = PAIR_LOAD;
      step_next = '0;
    end else if (running) begin
      if (pair_end) begin
        step_next = '0;
        pair_next = pair + 2'd1;
        if (pair == PAIR_BDF2_SOLVE) begin
          axis_next = 1'b1;
          running_next = !axis;
        end
      end else begin
        step_next = step + 5'd1;
      end
    end
  end

  // SETTINGS
  // The six coefficients are taken at start and held for the whole step, as
  // the step reads each of them in slices over most of its cycles. A write or
  // a reset of the register file during the step reaches the next step.
  logic [5:0][17:0] held_coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_coefficient <= '0;
    end else if (start && !running) begin
      held_coefficient <= coefficient;
    end
  end

  // Decoded one cycle ahead from the next count, so that the coefficient
  // slice is picked in the issue cycle itself, as the inputs are sampled there.
  logic load;
  logic issue;
  logic finish;
  logic [5:0] coefficient_select;
  logic [SLICES-1:0] slice_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      axis <= 1'b0;
      pair <= PAIR_LOAD;
      step <= '0;
      load <= 1'b0;
      issue <= 1'b0;
      finish <= 1'b0;
      coefficient_select <= '0;
      slice_select <= '0;
    end else begin
      running <= running_next;
      axis <= axis_next;
      pair <= pair_next;
      step <= step_next;
      load <= running_next && pair_next == PAIR_LOAD;
      issue <= running_next && pair_next != PAIR_LOAD && step_next <= 5'(LAST_ISSUE);
      finish <= running_next && axis_next && pair_next == PAIR_BDF2_SOLVE && step_next == 5'(LAST_STEP);
      coefficient_select <= '0;
      if (pair_next == PAIR_BDF2_RIGHT) begin
        coefficient_select[{2'b10, step_next[2]}] <= 1'b1;
      end else begin
        coefficient_select[{1'b0, step_next[3:2]}] <= 1'b1;
      end
      slice_select <= SLICES'(1) << step_next[1:0];
    end
  end

  // STATE
  // The BDF2 right-hand side goes to the stage registers, not to e and v,
  // because the solve reads all of it after its first result is written.
  state_t error [2];                // e = p - m, 1/4096 pixel; the correction is -e
  state_t velocity [2];             // v, 1/4096 pixel per frame
  state_t stage_value [2];          // value at gamma h, then the BDF2 right-hand side

  // ISSUE
  // Step bits: op, term, slice. The operand is read one cycle after its
  // coefficient slice, which leaves the estimate subtraction two cycles.
  logic issue_op;
  logic issue_term;
  logic [SOURCES-1:0] issue_source;
  logic [5:0] slice;
  logic [17:0] picked;

  assign issue_op = step[3];
  assign issue_term = step[2];

  always_comb begin
    issue_source = '0;
    case (pair)
      PAIR_BDF2_RIGHT: begin
        if (!issue_term) begin
          issue_source[SOURCE_STAGE + 32'(issue_op)] = 1'b1;
        end else if (issue_op) begin
          issue_source[SOURCE_VELOCITY + 32'(axis)] = 1'b1;
        end else begin
          issue_source[SOURCE_ERROR + 32'(axis)] = 1'b1;
        end
      end
      PAIR_BDF2_SOLVE: begin
        issue_source[SOURCE_STAGE + 32'(issue_term)] = 1'b1;
      end
      default: begin
        if (issue_term) begin
          issue_source[SOURCE_VELOCITY + 32'(axis)] = 1'b1;
        end else begin
          issue_source[SOURCE_ERROR + 32'(axis)] = 1'b1;
        end
      end
    endcase
  end

  always_comb begin
    picked = '0;
    for (int index = 0; index < 6; index++) begin
      picked = picked | (coefficient_select[index] ? held_coefficient[index] : 18'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= '0;
    end else if (issue) begin
      slice <= (slice_select[0] ? {1'b0, picked[4:0]} : 6'd0)
          | (slice_select[1] ? {1'b0, picked[9:5]} : 6'd0)
          | (slice_select[2] ? {1'b0, picked[14:10]} : 6'd0)
          | (slice_select[3] ? {{3{picked[17]}}, picked[17:15]} : 6'd0);
    end
  end

  // OPERAND
  logic [SOURCES-1:0] operand_source;
  logic [SLICES-1:0] operand_shift;
  logic operand_valid;
  logic operand_first;
  logic [STATE_WIDTH-1:0] chosen;
  state_t operand;
  logic [SLICES-1:0] multiply_shift;
  logic [5:0] multiply_slice;
  logic multiply_valid;
  logic multiply_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_source <= '0;
      operand_shift <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_source <= issue ? issue_source : '0;
      operand_shift <= slice_select;
      operand_valid <= issue;
      operand_first <= issue && step[2:0] == 3'd0;
    end
  end

  always_comb begin
    chosen = '0;
    for (int index = 0; index < 2; index++) begin
      chosen = chosen | (operand_source[SOURCE_ERROR + index] ? error[index] : '0);
      chosen = chosen | (operand_source[SOURCE_VELOCITY + index] ? velocity[index] : '0);
      chosen = chosen | (operand_source[SOURCE_STAGE + index] ? stage_value[index] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      multiply_shift <= '0;
      multiply_slice <= '0;
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
    end else begin
      operand <= chosen;
      multiply_shift <= operand_shift;
      multiply_slice <= slice;
      multiply_valid <= operand_valid;
      multiply_first <= operand_first;
    end
  end

  // MULTIPLY
  // The six partial products of the signed slice are reduced to two words
  // in carry-save form. The negative one is inverted, and its +1 goes into
  // the free low bit of the carry word. The rows are sign-extended to the
  // sum width, so the two words add up to the product modulo 2^47.
  sum_t partial [6];
  logic [2*SUM_WIDTH-1:0] level_a;
  logic [2*SUM_WIDTH-1:0] level_b;
  logic [2*SUM_WIDTH-1:0] level_c;
  logic [2*SUM_WIDTH-1:0] level_d;
  sum_t product_save_next;
  sum_t product_carry_next;
  sum_t product_save;
  sum_t product_carry;
  logic [SLICES-1:0] product_shift;
  logic accumulate;
  logic accumulate_first;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      partial[index] = multiply_slice[index] ? SUM_WIDTH'(operand) << index : '0;
    end
    partial[5] = multiply_slice[5] ? ~(SUM_WIDTH'(operand) << 5) : '0;
  end

  assign level_a = compress(partial[0], partial[1], partial[2]);
  assign level_b = compress(partial[3], partial[4], partial[5]);
  assign level_c = compress(level_a[SUM_WIDTH-1:0], level_a[2*SUM_WIDTH-1:SUM_WIDTH], level_b[SUM_WIDTH-1:0]);
  assign level_d = compress(level_c[SUM_WIDTH-1:0], level_c[2*SUM_WIDTH-1:SUM_WIDTH], level_b[2*SUM_WIDTH-1:SUM_WIDTH]);
  assign product_save_next = level_d[SUM_WIDTH-1:0];
  assign product_carry_next = level_d[2*SUM_WIDTH-1:SUM_WIDTH] | SUM_WIDTH'(multiply_slice[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_save <= '0;
      product_carry <= '0;
      product_shift <= '0;
      accumulate <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      product_save <= product_save_next;
      product_carry <= product_carry_next;
      product_shift <= multiply_shift;
      accumulate <= multiply_valid;
      accumulate_first <= multiply_first;
    end
  end

  // ACCUMULATE
  // The running sum is kept in carry-save form too, so no carry runs along
  // the 47 bits in a cycle.
  sum_t shifted_save;
  sum_t shifted_carry;
  sum_t sum_carry_in;
  sum_t sum_save_in;
  sum_t sum_save_next;
  sum_t sum_carry_next;
  sum_t sum_save;
  sum_t sum_carry;
  logic [2*SUM_WIDTH-1:0] level_e;
  logic [2*SUM_WIDTH-1:0] level_f;

  always_comb begin
    shifted_save = '0;
    shifted_carry = '0;
    for (int index = 0; index < SLICES; index++) begin
      shifted_save = shifted_save | (product_shift[index] ? product_save << (SLICE_WIDTH * index) : '0);
      shifted_carry = shifted_carry | (product_shift[index] ? product_carry << (SLICE_WIDTH * index) : '0);
    end
  end

  assign sum_save_in = accumulate_first ? SUM_WIDTH'(2 ** (COEFFICIENT_FRACTION - 1)) : sum_save;
  assign sum_carry_in = accumulate_first ? '0 : sum_carry;
  assign level_e = compress(sum_save_in, sum_carry_in, shifted_save);
  assign level_f = compress(level_e[SUM_WIDTH-1:0], level_e[2*SUM_WIDTH-1:SUM_WIDTH], shifted_carry);
  assign sum_save_next = level_f[SUM_WIDTH-1:0];
  assign sum_carry_next = level_f[2*SUM_WIDTH-1:SUM_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_save <= '0;
      sum_carry <= '0;
    end else if (accumulate) begin
      sum_save <= sum_save_next;
      sum_carry <= sum_carry_next;
    end
  end

  // WRITEBACK
  // An op's last issue starts a token (pair, op, axis) that follows its data
  // down the pipeline: the sum's low half, its high half and the rounding,
  // the difference's low half, then its high half and the saturation.
  // Trapezoid results are 2 r(..) - e or 2 r(..) - v.
  typedef struct packed {
    logic valid;
    logic [1:0] pair;
    logic op;
    logic axis;
  } token_t;

  token_t [3:0] token;
  token_t round_token;
  token_t difference_token;
  token_t high_token;
  token_t issue_token;
  logic [SUM_SPLIT:0] sum_low;
  logic [SUM_SPLIT-COEFFICIENT_FRACTION-1:0] rounded_low;
  logic rounded_carry;
  logic [SUM_WIDTH-SUM_SPLIT-1:0] held_save;
  logic [SUM_WIDTH-SUM_SPLIT-1:0] held_carry;
  logic signed [SUM_WIDTH-COEFFICIENT_FRACTION-1:0] rounded;
  logic [WIDE-1:0] minuend;
  logic [WIDE-1:0] negation;
  logic [WIDE-1:0] negated;
  logic [LOW_WIDTH:0] difference_low;
  logic [LOW_WIDTH-1:0] low_result;
  logic low_carry;
  logic signed [WIDE-1:0] result;
  state_t writeback;

  assign issue_token = '{valid: issue && step[2:0] == 3'd7, pair: pair, op: issue_op, axis: axis};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[2:0], issue_token};
    end
  end

  // Round: floor(sum / 2^16) in two halves split at bit 24. The sum words
  // are taken over because the next op's sum starts in the same cycle.
  assign sum_low = (SUM_SPLIT + 1)'(sum_save[SUM_SPLIT-1:0]) + (SUM_SPLIT + 1)'(sum_carry[SUM_SPLIT-1:0]);
  assign rounded = {held_save + held_carry + (SUM_WIDTH - SUM_SPLIT)'(rounded_carry), rounded_low};

  // Subtract: the subtrahend is 0 outside the trapezoid. It is read with
  // the rounding, as e and v do not change until the op's result is written.
  always_comb begin
    negation = '1;
    if (round_token.pair == PAIR_TRAPEZOID) begin
      negation = ~WIDE'(round_token.op ? velocity[round_token.axis] : error[round_token.axis]);
    end
  end

  assign difference_low = (LOW_WIDTH + 1)'(minuend[LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(negated[LOW_WIDTH-1:0]) + 1'b1;
  assign result = {minuend[WIDE-1:LOW_WIDTH] + negated[WIDE-1:LOW_WIDTH] + (WIDE - LOW_WIDTH)'(low_carry), low_result};
  assign writeback = saturate(result);

  // Minuend and subtrahend hold until the next op's token, eight cycles
  // later, so the high half is added from them directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_token <= '0;
      difference_token <= '0;
      high_token <= '0;
      rounded_low <= '0;
      rounded_carry <= 1'b0;
      held_save <= '0;
      held_carry <= '0;
      minuend <= '0;
      negated <= '0;
      low_result <= '0;
      low_carry <= 1'b0;
    end else begin
      round_token <= token[3];
      difference_token <= round_token;
      high_token <= difference_token;
      if (token[3].valid) begin
        rounded_low <= sum_low[SUM_SPLIT-1:COEFFICIENT_FRACTION];
        rounded_carry <= sum_low[SUM_SPLIT];
        held_save <= sum_save[SUM_WIDTH-1:SUM_SPLIT];
        held_carry <= sum_carry[SUM_WIDTH-1:SUM_SPLIT];
      end
      if (round_token.valid) begin
        minuend <= round_token.pair == PAIR_TRAPEZOID ? WIDE'(rounded) <<< 1 : WIDE'(rounded);
        negated <= negation;
      end
      if (difference_token.valid) begin
        low_result <= difference_low[LOW_WIDTH-1:0];
        low_carry <= difference_low[LOW_WIDTH];
      end
    end
  end

  // ESTIMATE SUBTRACTION
  // e - 64 d leaves the six fraction bits alone. The rest is split at bit 12
  // across two cycles. d is sampled in the load cycle, and e is read again in
  // the second, which nothing else writes.
  logic signed [23:0] measured;
  logic [LOAD_SPLIT-1:0] loaded_error;
  logic load_late;
  logic load_axis;
  logic [LOAD_SPLIT:0] load_low;
  logic [23-LOAD_SPLIT:0] load_measured_high;
  logic [STATE_WIDTH-STATE_FRACTION-LOAD_SPLIT-1:0] load_error_high;
  logic [STATE_FRACTION-1:0] load_error_low;
  logic signed [24:0] load_difference;
  state_t load_result;

  assign measured = no_estimate ? '0 : axis ? estimate_y : estimate_x;
  assign loaded_error = error[axis][STATE_FRACTION +: LOAD_SPLIT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_late <= 1'b0;
      load_axis <= 1'b0;
      load_low <= '0;
      load_measured_high <= '0;
    end else begin
      load_late <= load;
      if (load) begin
        load_axis <= axis;
        load_low <= (LOAD_SPLIT + 1)'(loaded_error) - (LOAD_SPLIT + 1)'(measured[LOAD_SPLIT-1:0]);
        load_measured_high <= measured[23:LOAD_SPLIT];
      end
    end
  end

  // Bit 12 of load_low is the borrow of the low part
  assign load_error_high = error[load_axis][STATE_WIDTH-1:STATE_FRACTION+LOAD_SPLIT];
  assign load_error_low = error[load_axis][STATE_FRACTION-1:0];
  assign load_difference[LOAD_SPLIT-1:0] = load_low[LOAD_SPLIT-1:0];
  assign load_difference[24:LOAD_SPLIT] = (25 - LOAD_SPLIT)'(signed'(load_error_high))
      - (25 - LOAD_SPLIT)'(signed'(load_measured_high)) - (25 - LOAD_SPLIT)'(load_low[LOAD_SPLIT]);

  always_comb begin
    if (load_difference[24:21] == 4'b0000 || load_difference[24:21] == 4'b1111) begin
      load_result = {load_difference[21:0], load_error_low};
    end else begin
      load_result = {load_difference[24], {(STATE_WIDTH - 1){!load_difference[24]}}};
    end
  end

  // STATE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error[0] <= '0;
      error[1] <= '0;
      velocity[0] <= '0;
      velocity[1] <= '0;
      stage_value[0] <= '0;
      stage_value[1] <= '0;
    end else begin
      if (high_token.valid) begin
        if (high_token.pair != PAIR_BDF2_SOLVE) begin
          stage_value[high_token.op] <= writeback;
        end else if (high_token.op) begin
          velocity[high_token.axis] <= writeback;
        end else begin
          error[high_token.axis] <= writeback;
        end
      end
      if (load_late) begin
        error[load_axis] <= load_result;
      end
    end
  end

  // CORRECTION OUTPUT
  logic [21:0] fields_x;
  logic [21:0] fields_y;

  assign fields_x = correction_fields(error[0]);
  assign fields_y = correction_fields(error[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_x <= '0;
      corr_y <= '0;
      frac_x <= '0;
      frac_y <= '0;
      corr_no_estimate <= 1'b0;
    end else begin
      corr_valid <= finish;
      if (finish) begin
        corr_x <= fields_x[21:6];
        corr_y <= fields_y[21:6];
        frac_x <= fields_x[5:0];
        frac_y <= fields_y[5:0];
        corr_no_estimate <= no_estimate;
      end
    end
  end

  assign done = corr_valid;

endmodule
