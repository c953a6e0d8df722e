// Equivalence miter of the smoother against its reference copy.
module smoother_miter (
  input  logic clk,
  input  logic start,
  input  logic signed [23:0] estimate_x,
  input  logic signed [23:0] estimate_y,
  input  logic no_estimate,
  input  logic [5:0][17:0] coefficient
);

  localparam int WIDTH = 1 + 1 + 16 + 16 + 6 + 6 + 1;

  // Reset is held for the first cycle only, so both copies start from their
  // reset state and then see the same free inputs.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // The specification has the estimates and no_estimate stable from start
  // to corr_valid. The reference reads the coefficients all through the
  // step, where the current copy takes them at start, so they hold too.
  logic signed [23:0] last_estimate_x;
  logic signed [23:0] last_estimate_y;
  logic last_no_estimate;
  logic [5:0][17:0] last_coefficient;

  always_ff @(posedge clk) begin
    last_estimate_x <= estimate_x;
    last_estimate_y <= estimate_y;
    last_no_estimate <= no_estimate;
    last_coefficient <= coefficient;
  end

  always_comb begin
    if (!first_cycle && u_reference.running) begin
      assume (estimate_x == last_estimate_x);
      assume (estimate_y == last_estimate_y);
      assume (no_estimate == last_no_estimate);
      assume (coefficient == last_coefficient);
    end
  end

  logic [WIDTH-1:0] current_ports;
  logic [WIDTH-1:0] reference_ports;

  cbs_smoother u_current (
    .clk             (clk),
    .rst_n           (!first_cycle),
    .start           (start),
    .estimate_x      (estimate_x),
    .estimate_y      (estimate_y),
    .no_estimate     (no_estimate),
    .coefficient     (coefficient),
    .done            (current_ports[0]),
    .corr_valid      (current_ports[1]),
    .corr_x          (current_ports[17:2]),
    .corr_y          (current_ports[33:18]),
    .frac_x          (current_ports[39:34]),
    .frac_y          (current_ports[45:40]),
    .corr_no_estimate(current_ports[46])
  );

  cbs_smoother_reference u_reference (
    .clk             (clk),
    .rst_n           (!first_cycle),
    .start           (start),
    .estimate_x      (estimate_x),
    .estimate_y      (estimate_y),
    .no_estimate     (no_estimate),
    .coefficient     (coefficient),
    .done            (reference_ports[0]),
    .corr_valid      (reference_ports[1]),
    .corr_x          (reference_ports[17:2]),
    .corr_y          (reference_ports[33:18]),
    .frac_x          (reference_ports[39:34]),
    .frac_y          (reference_ports[45:40]),
    .corr_no_estimate(reference_ports[46])
  );

  always_comb begin
    if (!first_cycle) begin
      assert (current_ports == reference_ports);
    end
  end

  // A corrected pulse with a nonzero correction is reachable under the
  // assumptions, so the proof is not vacuous.
  always_comb begin
    if (!first_cycle) begin
      cover (u_current.corr_valid && u_current.corr_x != 16'd0 && u_current.frac_y != 6'd0);
    end
  end

  // LEMMAS
  // The current copy runs the reference's arithmetic in carry-save form and
  // one to four cycles later. These internal relations are checked like the
  // ports, and smtbmc then keeps each one as a fact for later steps, so that
  // no step has to prove more than one cycle of arithmetic.
  logic signed [27:0] reference_operand = '0;
  logic [5:0] reference_slice = '0;
  logic signed [33:0] reference_product = '0;
  logic [46:0] reference_sum = '0;
  logic reference_sum_active = 1'b0;
  logic reference_sum_first = 1'b0;
  logic [1:0] reference_sum_slice = '0;
  logic [1:0][32:0] reference_rounded = '0;
  logic [2:0][32:0] reference_minuend = '0;
  logic [2:0][32:0] reference_subtrahend = '0;
  logic [3:0][27:0] reference_writeback = '0;
  logic [3:0][1:0][27:0] reference_stage = '0;
  logic [3:0][1:0][27:0] reference_velocity = '0;

  always_ff @(posedge clk) begin
    reference_operand <= u_reference.operand;
    reference_slice <= u_reference.slice;
    reference_product <= u_reference.product;
    reference_sum <= u_reference.sum;
    reference_sum_active <= u_reference.sum_active;
    reference_sum_first <= u_reference.sum_first;
    reference_sum_slice <= u_reference.sum_slice;
    reference_rounded <= {reference_rounded[0], u_reference.rounded};
    reference_minuend <= {reference_minuend[1:0], u_reference.minuend};
    reference_subtrahend <= {reference_subtrahend[1:0], u_reference.subtrahend};
    reference_writeback <= {reference_writeback[2:0], u_reference.writeback};
    reference_stage <= {reference_stage[2:0], u_reference.stage_value[1], u_reference.stage_value[0]};
    reference_velocity <= {reference_velocity[2:0], u_reference.velocity[1], u_reference.velocity[0]};
  end

  // The estimate is written a cycle late, and a solve result for e four
  // cycles late, and nothing reads e in between.
  logic error_lagging;

  assign error_lagging = u_reference.running && ((u_reference.pair == 2'd1 && u_reference.step == 5'd0)
      || (u_reference.pair == 2'd3 && u_reference.step >= 5'd11 && u_reference.step <= 5'd14));

  always_comb begin
    if (!first_cycle) begin
      assert (u_current.running == u_reference.running);
      assert (!u_current.running || u_current.held_coefficient == coefficient);
      assert (u_current.axis == u_reference.axis);
      assert (u_current.pair == u_reference.pair);
      assert (u_current.step == u_reference.step);
      if (u_current.multiply_valid) begin
        assert (u_current.operand == reference_operand);
        assert (u_current.multiply_slice == reference_slice);
      end
      assert (u_current.accumulate == reference_sum_active);
      if (u_current.accumulate) begin
        assert (u_current.accumulate_first == reference_sum_first);
        assert (u_current.product_shift == 4'b0001 << reference_sum_slice);
      end
      assert (47'(u_current.sum_save + u_current.sum_carry) == reference_sum);
      if (u_current.round_token.valid) begin
        assert (u_current.rounded == reference_rounded[1][30:0]);
      end
      if (u_current.difference_token.valid) begin
        assert (u_current.minuend == reference_minuend[2]);
        assert (u_current.negated == ~reference_subtrahend[2]);
      end
      if (u_current.high_token.valid) begin
        assert (u_current.writeback == reference_writeback[3]);
      end
      for (int index = 0; index < 2; index++) begin
        assert (u_current.stage_value[index] == reference_stage[3][index]);
        assert (u_current.velocity[index] == reference_velocity[3][index]);
        if (!error_lagging) begin
          assert (u_current.error[index] == u_reference.error[index]);
        end
      end
    end
  end

  // ARITHMETIC
  // tests/formal/smoother/arithmetic.sh proves that the product words add
  // up to the operand times the slice, and that one accumulation adds the
  // shifted product to the sum words. The script below cuts both, and they
  // are assumed here in word form, so that the solver need not find them
  // again in every step. The operand and slice assertions tie the
  // multiplier's inputs to the reference's, whose product is cut as well.
  logic current_accumulate = 1'b0;
  logic current_first = 1'b0;
  logic [3:0] current_shift = '0;
  logic [46:0] current_product = '0;
  logic [46:0] current_sum = '0;
  logic [46:0] current_shifted;

  always_ff @(posedge clk) begin
    current_accumulate <= u_current.accumulate;
    current_first <= u_current.accumulate_first;
    current_shift <= u_current.product_shift;
    current_product <= 47'(u_current.product_save + u_current.product_carry);
    current_sum <= 47'(u_current.sum_save + u_current.sum_carry);
  end

  assign current_shifted = (current_shift[0] ? current_product : '0) | (current_shift[1] ? current_product << 5 : '0)
      | (current_shift[2] ? current_product << 10 : '0) | (current_shift[3] ? current_product << 15 : '0);

  always_comb begin
    if (!first_cycle) begin
      if (u_current.accumulate) begin
        assume (47'(u_current.product_save + u_current.product_carry) == 47'(reference_product));
      end
      if (current_accumulate) begin
        assume (47'(u_current.sum_save + u_current.sum_carry) == (current_first ? 47'h8000 : current_sum) + current_shifted);
      end
    end
  end

endmodule
