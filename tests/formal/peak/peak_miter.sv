// Equivalence miter of the peak unit against its reference copy.
module peak_miter
  import cbs_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                      clk,
  input  logic [LANES-1:0]                          track_valid,
  input  logic [LANES-1:0][5:0]                     track_x,
  input  logic [LANES-1:0][5:0]                     track_y,
  input  logic [LANES-1:0][TILE_DATA_WIDTH-1:0]     track_data,
  input  logic                                      start,
  input  logic                                      have_previous,
  input  logic [4:0]                                exponent,
  input  logic [6:0]                                perf_box_width,
  input  logic [6:0]                                perf_box_height,
  input  logic [6:0]                                pic_box_width,
  input  logic [6:0]                                pic_box_height,
  input  logic [23:0]                               peak_threshold,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata
);

  localparam int ESTIMATE = 1 + 1 + 24 + 24 + 1 + 16 + 16;
  localparam int REQUESTS = TILE_BANKS * (1 + TILE_ADDR_WIDTH + 1 + 1 + TILE_ADDR_WIDTH + 2 * TILE_DATA_WIDTH);
  localparam int WIDTH = ESTIMATE + REQUESTS;

  // Reset is held for the first cycle only, so both copies start from their
  // reset state and then see the same free inputs.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  logic [WIDTH-1:0] current_ports;
  logic [WIDTH-1:0] reference_ports;

  cbs_peak #(.LANES(LANES)) u_current (
    .clk            (clk),
    .rst_n          (!first_cycle),
    .track_valid    (track_valid),
    .track_x        (track_x),
    .track_y        (track_y),
    .track_data     (track_data),
    .start          (start),
    .have_previous  (have_previous),
    .exponent       (exponent),
    .perf_box_width (perf_box_width),
    .perf_box_height(perf_box_height),
    .pic_box_width  (pic_box_width),
    .pic_box_height (pic_box_height),
    .peak_threshold (peak_threshold),
    .done           (current_ports[0]),
    .estimate_valid (current_ports[1]),
    .estimate_x     (current_ports[25:2]),
    .estimate_y     (current_ports[49:26]),
    .no_estimate    (current_ports[50]),
    .height_perf    (current_ports[66:51]),
    .height_pic     (current_ports[82:67]),
    .tile_a_ren     (current_ports[ESTIMATE +: TILE_BANKS]),
    .tile_a_addr    (current_ports[ESTIMATE + TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_a_rdata   (tile_a_rdata),
    .tile_b_ren     (current_ports[ESTIMATE + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen     (current_ports[ESTIMATE + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr    (current_ports[ESTIMATE + 12 * TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_b_wdata   (current_ports[ESTIMATE + 21 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_mask    (current_ports[ESTIMATE + 53 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH])
  );

  cbs_peak_reference #(.LANES(LANES)) u_reference (
    .clk            (clk),
    .rst_n          (!first_cycle),
    .track_valid    (track_valid),
    .track_x        (track_x),
    .track_y        (track_y),
    .track_data     (track_data),
    .start          (start),
    .have_previous  (have_previous),
    .exponent       (exponent),
    .perf_box_width (perf_box_width),
    .perf_box_height(perf_box_height),
    .pic_box_width  (pic_box_width),
    .pic_box_height (pic_box_height),
    .peak_threshold (peak_threshold),
    .done           (reference_ports[0]),
    .estimate_valid (reference_ports[1]),
    .estimate_x     (reference_ports[25:2]),
    .estimate_y     (reference_ports[49:26]),
    .no_estimate    (reference_ports[50]),
    .height_perf    (reference_ports[66:51]),
    .height_pic     (reference_ports[82:67]),
    .tile_a_ren     (reference_ports[ESTIMATE +: TILE_BANKS]),
    .tile_a_addr    (reference_ports[ESTIMATE + TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_a_rdata   (tile_a_rdata),
    .tile_b_ren     (reference_ports[ESTIMATE + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen     (reference_ports[ESTIMATE + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr    (reference_ports[ESTIMATE + 12 * TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_b_wdata   (reference_ports[ESTIMATE + 21 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_mask    (reference_ports[ESTIMATE + 53 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH])
  );

  always_comb begin
    if (!first_cycle) begin
      assert (current_ports == reference_ports);
    end
  end

  // An estimate from both surfaces is reachable under the assumption, so
  // the proof is not vacuous.
  always_comb begin
    if (!first_cycle) begin
      cover (u_current.estimate_valid && !u_current.no_estimate && u_current.estimate_x != 24'd0
          && u_current.estimate_y != 24'd0 && u_current.counts == 2'b11);
    end
  end

  // LEMMAS
  // The current copy adds the weighted sums in halves a cycle apart and
  // starts the x division a cycle later on a divider of its own. These
  // internal relations are checked like the ports, and smtbmc then keeps
  // each one as a fact for later steps, so that no step has to prove more
  // than one cycle of arithmetic.
  localparam int MAGNITUDE_X = 28;
  localparam int MEAN_LOAD_X = 29;
  localparam int MAGNITUDE_Y = 42;
  localparam int MEAN_LOAD_Y = 49;
  localparam int FINISH = 69;

  logic [35:0] reference_accumulator = '0;
  logic [35:0] reference_numerator = '0;
  logic [16:0] reference_denominator = '0;
  logic [16:0] reference_remainder = '0;
  logic [16:0] reference_divisor = '0;
  logic [18:0] reference_shift = '0;
  logic [4:0] reference_steps_left = '0;
  logic [6:0] count;
  logic [2:0] take_bank;

  assign count = u_reference.count;
  assign take_bank = u_reference.take_position[2:0] ^ u_reference.take_position[5:3]
      ^ u_reference.take_position[8:6] ^ u_reference.take_position[11:9];

  always_ff @(posedge clk) begin
    reference_accumulator <= u_reference.accumulator;
    reference_numerator <= u_reference.u_mean_divider.numerator;
    reference_denominator <= u_reference.u_mean_divider.denominator;
    reference_remainder <= u_reference.u_mean_divider.remainder;
    reference_divisor <= u_reference.u_mean_divider.divisor;
    reference_shift <= u_reference.u_mean_divider.shift;
    reference_steps_left <= u_reference.u_mean_divider.steps_left;
  end

  always_comb begin
    if (!first_cycle) begin
      // Reachable counts and divider steps
      assert (count <= 7'(FINISH));
      assert (u_reference.running || count == 7'd0 || count == 7'(FINISH));
      assert (u_reference.u_fit_divider.steps_left <= 3'd6);
      assert (u_reference.u_mean_divider.steps_left <= 5'd19);
      if (!u_reference.running || count <= 7'(MEAN_LOAD_X + 1) || count >= 7'(MEAN_LOAD_Y + 1)) begin
        assert (u_current.u_mean_x_divider.steps_left == 5'd0);
      end

      // Control, tracker and threshold
      assert (u_current.running == u_reference.running);
      assert (u_current.count == u_reference.count);
      assert (u_current.finish == u_reference.finish);
      assert (u_current.best == u_reference.best);
      assert (u_current.node == u_reference.node);
      assert (u_current.limit == u_reference.limit);
      assert (u_current.counts == u_reference.counts);
      assert (u_current.weight_sum == u_reference.weight_sum);

      // Reads and fit
      if (u_reference.at_take_left[2] || u_reference.at_take_right[2]) begin
        assert (u_current.take_bank == 8'b1 << take_bank);
        assert (u_current.take_half == u_reference.take_fit[0]);
      end
      if (u_reference.at_terms[2]) begin
        assert (u_current.left == u_reference.left);
        assert (u_current.right == u_reference.right);
      end
      if (u_reference.at_fit_load[2]) begin
        assert (u_current.slope_negative == u_reference.slope_negative);
        assert (u_current.slope_magnitude == u_reference.slope_magnitude);
        assert (u_current.curvature == u_reference.curvature);
      end
      assert (u_current.fit_negative == u_reference.fit_negative);
      assert (u_current.fit_flat == u_reference.fit_flat);
      assert (u_current.fit_steep == u_reference.fit_steep);
      assert (u_current.u_fit_divider.remainder == u_reference.u_fit_divider.remainder);
      assert (u_current.u_fit_divider.divisor == u_reference.u_fit_divider.divisor);
      assert (u_current.u_fit_divider.shift == u_reference.u_fit_divider.shift);
      assert (u_current.u_fit_divider.steps_left == u_reference.u_fit_divider.steps_left);

      // Multiplier inputs
      assert (u_current.operand == u_reference.operand);
      assert (u_current.factor == u_reference.factor);

      // Sum halves, the upper one a cycle behind, until the reference
      // takes the magnitude
      if ((count >= 7'd20 && count <= 7'(MAGNITUDE_X)) || (count >= 7'd34 && count <= 7'(MAGNITUDE_Y))) begin
        assert (u_current.sum_low == u_reference.accumulator[17:0]);
      end
      if ((count >= 7'd21 && count <= 7'(MAGNITUDE_X + 1)) || (count >= 7'd35 && count <= 7'(MAGNITUDE_Y + 1))) begin
        assert (u_current.sum_high == reference_accumulator[35:18]);
      end
      if (count != 7'(MEAN_LOAD_X)) begin
        assert (u_current.mean_negative[0] == u_reference.mean_negative[0]);
      end
      if (count != 7'(MAGNITUDE_Y + 1)) begin
        assert (u_current.mean_negative[1] == u_reference.mean_negative[1]);
      end

      // Mean dividers: x a cycle behind the shared reference divider, y in step
      if (u_current.at_mean_start_x) begin
        assert (u_current.numerator == reference_numerator);
        assert ({u_current.weight_sum_x, 1'b0} == reference_denominator);
      end
      if (u_current.at_mean_start_y) begin
        assert (u_current.numerator == u_reference.u_mean_divider.numerator);
        assert ({u_current.weight_sum, 1'b0} == u_reference.u_mean_divider.denominator);
      end
      if (u_reference.running && count >= 7'(MEAN_LOAD_X + 2) && count <= 7'(MEAN_LOAD_Y + 1)) begin
        assert (u_current.u_mean_x_divider.remainder == reference_remainder);
        assert (u_current.u_mean_x_divider.divisor == reference_divisor);
        assert (u_current.u_mean_x_divider.shift == reference_shift);
        assert (u_current.u_mean_x_divider.steps_left == reference_steps_left);
      end
      if (count >= 7'(MEAN_LOAD_Y + 1) || count <= 7'(MEAN_LOAD_X)) begin
        assert (u_current.u_mean_y_divider.remainder == u_reference.u_mean_divider.remainder);
        assert (u_current.u_mean_y_divider.divisor == u_reference.u_mean_divider.divisor);
        assert (u_current.u_mean_y_divider.shift == u_reference.u_mean_divider.shift);
        assert (u_current.u_mean_y_divider.steps_left == u_reference.u_mean_divider.steps_left);
        assert (u_current.mean_signed_x == u_reference.mean_hold);
      end
    end
  end

  // MULTIPLIER
  // Both copies form the product with the same expression from operand and
  // factor, which are asserted equal above, and both products reset to 0.
  // The two multipliers are cut in the script and their products assumed
  // equal, so the solver need not compare two multipliers in every step.
  always_comb begin
    assume (u_current.product == u_reference.product);
  end

endmodule
