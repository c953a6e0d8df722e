// Made by tests/formal/smoother/snapshot.py from rtl/cbs_smoother.sv of commit 2d662a6, with the correction negated.
// Path smoother: one TR-BDF2 step per frame and axis, and the correction split.
module cbs_smoother_reference (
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
  localparam int PRODUCT_WIDTH = STATE_WIDTH + SLICE_WIDTH + 1;
  localparam int SUM_WIDTH = 47;
  localparam int WIDE = STATE_WIDTH + 5;

  // Pair 0 subtracts the estimate. Pairs 1 to 3 each form two sums of two
  // products. A product takes four coefficient slices, so a pair issues at
  // steps 0 to 15 and writes back at steps 10 and 18.
  localparam logic [1:0] PAIR_LOAD = 2'd0;
  localparam logic [1:0] PAIR_TRAPEZOID = 2'd1;
  localparam logic [1:0] PAIR_BDF2_RIGHT = 2'd2;
  localparam logic [1:0] PAIR_BDF2_SOLVE = 2'd3;
  localparam int LAST_ISSUE = 15;
  localparam int FIRST_WRITEBACK = 10;
  localparam int LAST_STEP = 18;

  typedef logic signed [STATE_WIDTH-1:0] state_t;

  function automatic state_t saturate(logic signed [WIDE-1:0] value);
    if (value > WIDE'(2 ** (STATE_WIDTH - 1) - 1)) begin
      saturate = {1'b0, {(STATE_WIDTH - 1){1'b1}}};
    end else if (value < -WIDE'(2 ** (STATE_WIDTH - 1))) begin
      saturate = {1'b1, {(STATE_WIDTH - 1){1'b0}}};
    end else begin
      saturate = value[STATE_WIDTH-1:0];
    end
  endfunction

  // Round to 1/64 pixel and split with floor into pixels and fraction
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

  // SEQUENCE
  logic running;
  logic axis;
  logic [1:0] pair;
  logic [4:0] step;
  logic pair_end;
  logic finish;

  assign pair_end = pair == PAIR_LOAD || step == 5'(LAST_STEP);
  assign finish = running && axis && pair == PAIR_BDF2_SOLVE && step == 5'(LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      axis <= 1'b0;
      pair <= PAIR_LOAD;
      step <= '0;
    end else if (start && !running) begin
      running <= 1'b1;
      axis <= 1'b0;
      pair <= PAIR_LOAD;
      step <= '0;
    end else if (running) begin
      if (pair_end) begin
        step <= '0;
        pair <= pair + 2'd1;
        if (pair == PAIR_BDF2_SOLVE) begin
          axis <= 1'b1;
          running <= !axis;
        end
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // STATE
  // The BDF2 right-hand side goes to the stage registers, not to e and v,
  // because the solve reads all of it after its first result is written.
  state_t error [2];                // e = p - m, 1/4096 pixel
  state_t velocity [2];             // v, 1/4096 pixel per frame
  state_t stage_value [2];          // value at gamma h, then the BDF2 right-hand side
  state_t writeback;
  logic write_error;
  logic write_velocity;
  logic write_stage;

  // ISSUE
  logic multiply_pair;
  logic issue;
  logic issue_op;
  logic issue_term;
  logic [1:0] issue_slice;
  logic [2:0] coefficient_index;
  logic [17:0] issue_coefficient;
  state_t issue_operand;
  state_t operand;
  logic signed [SLICE_WIDTH:0] slice;

  assign multiply_pair = running && pair != PAIR_LOAD;
  assign issue = multiply_pair && step <= 5'(LAST_ISSUE);
  assign issue_op = step[3];
  assign issue_term = step[2];
  assign issue_slice = step[1:0];

  always_comb begin
    case (pair)
      PAIR_BDF2_RIGHT: begin
        coefficient_index = {2'b10, issue_term};
        if (!issue_term) begin
          issue_operand = stage_value[issue_op];
        end else if (issue_op) begin
          issue_operand = velocity[axis];
        end else begin
          issue_operand = error[axis];
        end
      end
      PAIR_BDF2_SOLVE: begin
        coefficient_index = {1'b0, issue_op, issue_term};
        issue_operand = stage_value[issue_term];
      end
      default: begin
        coefficient_index = {1'b0, issue_op, issue_term};
        issue_operand = issue_term ? velocity[axis] : error[axis];
      end
    endcase
  end

  assign issue_coefficient = coefficient[coefficient_index];

  // MULTIPLY AND ACCUMULATE
  // A coefficient is applied in four slices from the bottom, three unsigned
  // slices of five bits and a signed one of three, each shifted into the sum.
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] addend;
  logic sum_active;
  logic sum_first;
  logic [1:0] sum_slice;

  assign sum_active = multiply_pair && step >= 5'd2 && step <= 5'(LAST_ISSUE + 2);
  assign sum_first = step == 5'd2 || step == 5'(FIRST_WRITEBACK);
  assign sum_slice = {!step[1], step[0]};
  assign addend = SUM_WIDTH'(product) <<< (SLICE_WIDTH * sum_slice);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      slice <= '0;
      product <= '0;
      sum <= '0;
    end else begin
      if (issue) begin
        operand <= issue_operand;
        case (issue_slice)
          2'd0: slice <= {1'b0, issue_coefficient[4:0]};
          2'd1: slice <= {1'b0, issue_coefficient[9:5]};
          2'd2: slice <= {1'b0, issue_coefficient[14:10]};
          default: slice <= {{3{issue_coefficient[17]}}, issue_coefficient[17:15]};
        endcase
      end
      product <= operand * slice;
      if (sum_active) begin
        sum <= (sum_first ? SUM_WIDTH'(2 ** (COEFFICIENT_FRACTION - 1)) : sum) + addend;
      end
    end
  end

  // WRITEBACK
  logic writeback_step;
  logic writeback_op;
  logic signed [WIDE-1:0] rounded;
  logic signed [WIDE-1:0] minuend;
  logic signed [WIDE-1:0] subtrahend;
  logic signed [23:0] measured;

  assign writeback_step = step == 5'(FIRST_WRITEBACK) || step == 5'(LAST_STEP);
  assign writeback_op = step == 5'(LAST_STEP);
  assign rounded = WIDE'(sum >>> COEFFICIENT_FRACTION);
  assign measured = no_estimate ? '0 : axis ? estimate_y : estimate_x;

  always_comb begin
    minuend = rounded;
    subtrahend = '0;
    write_error = 1'b0;
    write_velocity = 1'b0;
    write_stage = 1'b0;
    case (pair)
      PAIR_LOAD: begin
        minuend = WIDE'(error[axis]);
        subtrahend = WIDE'(measured) <<< STATE_FRACTION;
        write_error = running;
      end
      PAIR_TRAPEZOID: begin
        minuend = rounded <<< 1;
        subtrahend = writeback_op ? WIDE'(velocity[axis]) : WIDE'(error[axis]);
        write_stage = running && writeback_step;
      end
      PAIR_BDF2_RIGHT: begin
        write_stage = running && writeback_step;
      end
      default: begin
        write_error = running && writeback_step && !writeback_op;
        write_velocity = running && writeback_step && writeback_op;
      end
    endcase
  end

  assign writeback = saturate(minuend - subtrahend);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error[0] <= '0;
      error[1] <= '0;
      velocity[0] <= '0;
      velocity[1] <= '0;
      stage_value[0] <= '0;
      stage_value[1] <= '0;
    end else begin
      if (write_error) begin
        error[axis] <= writeback;
      end
      if (write_velocity) begin
        velocity[axis] <= writeback;
      end
      if (write_stage) begin
        stage_value[writeback_op] <= writeback;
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
