// Miter of the peak unit against a copy whose mean division loads its low numerator at other counts.
module numerator_load_miter
  import cbs_pkg::*;
(
  input  logic                                      clk,
  input  logic [1:0]                                track_valid,
  input  logic [1:0][5:0]                           track_x,
  input  logic [1:0][5:0]                           track_y,
  input  logic [1:0][TILE_DATA_WIDTH-1:0]           track_data,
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
  localparam int MEAN_LOAD_X = 77;
  localparam int MEAN_LOAD_Y = 97;
  localparam int FINISH = 117;

  // Reset is held for the first cycle only, so both copies start from their
  // reset state and then see the same free inputs.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  logic [WIDTH-1:0] rtl_ports;
  logic [WIDTH-1:0] variant_ports;

  cbs_peak #(.LANES(2)) u_rtl (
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
    .done           (rtl_ports[0]),
    .estimate_valid (rtl_ports[1]),
    .estimate_x     (rtl_ports[25:2]),
    .estimate_y     (rtl_ports[49:26]),
    .no_estimate    (rtl_ports[50]),
    .height_perf    (rtl_ports[66:51]),
    .height_pic     (rtl_ports[82:67]),
    .tile_a_ren     (rtl_ports[ESTIMATE +: TILE_BANKS]),
    .tile_a_addr    (rtl_ports[ESTIMATE + TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_a_rdata   (tile_a_rdata),
    .tile_b_ren     (rtl_ports[ESTIMATE + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen     (rtl_ports[ESTIMATE + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr    (rtl_ports[ESTIMATE + 12 * TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_b_wdata   (rtl_ports[ESTIMATE + 21 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_mask    (rtl_ports[ESTIMATE + 53 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH])
  );

  `VARIANT #(.LANES(2)) u_variant (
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
    .done           (variant_ports[0]),
    .estimate_valid (variant_ports[1]),
    .estimate_x     (variant_ports[25:2]),
    .estimate_y     (variant_ports[49:26]),
    .no_estimate    (variant_ports[50]),
    .height_perf    (variant_ports[66:51]),
    .height_pic     (variant_ports[82:67]),
    .tile_a_ren     (variant_ports[ESTIMATE +: TILE_BANKS]),
    .tile_a_addr    (variant_ports[ESTIMATE + TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_a_rdata   (tile_a_rdata),
    .tile_b_ren     (variant_ports[ESTIMATE + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen     (variant_ports[ESTIMATE + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr    (variant_ports[ESTIMATE + 12 * TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_b_wdata   (variant_ports[ESTIMATE + 21 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_mask    (variant_ports[ESTIMATE + 53 * TILE_BANKS +: TILE_BANKS * TILE_DATA_WIDTH])
  );

  always_comb begin
    if (!first_cycle) begin
      assert (rtl_ports == variant_ports);
    end
  end

  // LEMMAS
  // Every register of the two copies is equal except the low numerator, and
  // that is equal whenever a mean divider starts. The stage flags follow the
  // count, so a start always comes in the cycle after a count at which the
  // RTL loads the numerator. Each lemma is checked like the ports, and
  // k-induction then keeps it as a fact for later steps.
  always_comb begin
    if (!first_cycle) begin
      // Stage flags of the RTL copy against its count
      assert (u_rtl.at_low_numerator == (u_rtl.running
          && (u_rtl.count == 7'(MEAN_LOAD_X) || u_rtl.count == 7'(MEAN_LOAD_Y - 1))));
      assert (u_rtl.at_mean_start_x == (u_rtl.running && u_rtl.count == 7'(MEAN_LOAD_X + 1)));
      assert (u_rtl.at_mean_start_y == (u_rtl.running && u_rtl.count == 7'(MEAN_LOAD_Y)));
      assert (u_rtl.running || u_rtl.count == 7'd0 || u_rtl.count == 7'(FINISH));

      // The low numerator where a divider reads it
      if (u_rtl.at_mean_start_x || u_rtl.at_mean_start_y) begin
        assert (u_rtl.numerator_low == u_variant.numerator_low);
      end

      // Every other register
      assert (u_rtl.running == u_variant.running);
      assert (u_rtl.count == u_variant.count);
      assert (u_rtl.finish == u_variant.finish);
      assert (u_rtl.node == u_variant.node);
      assert (u_rtl.best == u_variant.best);
      assert (u_rtl.at_issue_left == u_variant.at_issue_left);
      assert (u_rtl.at_issue_right == u_variant.at_issue_right);
      assert (u_rtl.at_terms == u_variant.at_terms);
      assert (u_rtl.at_fit_load == u_variant.at_fit_load);
      assert (u_rtl.at_fit_result == u_variant.at_fit_result);
      assert (u_rtl.at_weight_low == u_variant.at_weight_low);
      assert (u_rtl.at_weight_high == u_variant.at_weight_high);
      assert (u_rtl.at_add == u_variant.at_add);
      assert (u_rtl.at_add_high == u_variant.at_add_high);
      assert (u_rtl.at_add_keep == u_variant.at_add_keep);
      assert (u_rtl.at_volume_first == u_variant.at_volume_first);
      assert (u_rtl.at_volume_issue == u_variant.at_volume_issue);
      assert (u_rtl.at_volume_add == u_variant.at_volume_add);
      assert (u_rtl.at_volume_add_pic == u_variant.at_volume_add_pic);
      assert (u_rtl.at_decide == u_variant.at_decide);
      assert (u_rtl.at_increment_y == u_variant.at_increment_y);
      assert (u_rtl.at_increment == u_variant.at_increment);
      assert (u_rtl.at_mean_load_x == u_variant.at_mean_load_x);
      assert (u_rtl.at_mean_start_x == u_variant.at_mean_start_x);
      assert (u_rtl.at_mean_start_y == u_variant.at_mean_start_y);
      assert (u_rtl.at_low_numerator_y == u_variant.at_low_numerator_y);
      assert (u_rtl.threshold == u_variant.threshold);
      assert (u_rtl.triple == u_variant.triple);
      assert (u_rtl.limit == u_variant.limit);
      assert (u_rtl.volume_limit == u_variant.volume_limit);
      assert (u_rtl.joint_limit == u_variant.joint_limit);
      assert (u_rtl.volume_column == u_variant.volume_column);
      assert (u_rtl.volume_row == u_variant.volume_row);
      assert (u_rtl.volume_surface == u_variant.volume_surface);
      assert (u_rtl.volume_issued == u_variant.volume_issued);
      assert (u_rtl.volume[0] == u_variant.volume[0]);
      assert (u_rtl.volume[1] == u_variant.volume[1]);
      assert (u_rtl.volume_sum == u_variant.volume_sum);
      assert (u_rtl.height_reaches == u_variant.height_reaches);
      assert (u_rtl.volume_reaches == u_variant.volume_reaches);
      assert (u_rtl.joint_reaches == u_variant.joint_reaches);
      for (int surface = 0; surface < 2; surface++) begin
        for (int axis = 0; axis < 2; axis++) begin
          assert (u_rtl.scaled[surface][axis] == u_variant.scaled[surface][axis]);
        end
      end
      assert (u_rtl.axis_agrees == u_variant.axis_agrees);
      assert (u_rtl.counts == u_variant.counts);
      assert (u_rtl.weight_sum == u_variant.weight_sum);
      assert (u_rtl.issued == u_variant.issued);
      assert (u_rtl.take_bank == u_variant.take_bank);
      assert (u_rtl.take_half == u_variant.take_half);
      assert (u_rtl.read_address == u_variant.read_address);
      assert (u_rtl.tile_a_ren == u_variant.tile_a_ren);
      assert (u_rtl.left == u_variant.left);
      assert (u_rtl.right == u_variant.right);
      assert (u_rtl.slope_negative == u_variant.slope_negative);
      assert (u_rtl.slope_magnitude == u_variant.slope_magnitude);
      assert (u_rtl.curvature == u_variant.curvature);
      assert (u_rtl.fit_negative == u_variant.fit_negative);
      assert (u_rtl.fit_flat == u_variant.fit_flat);
      assert (u_rtl.fit_steep == u_variant.fit_steep);
      assert (u_rtl.u_fit_divider.remainder == u_variant.u_fit_divider.remainder);
      assert (u_rtl.u_fit_divider.divisor == u_variant.u_fit_divider.divisor);
      assert (u_rtl.u_fit_divider.shift == u_variant.u_fit_divider.shift);
      assert (u_rtl.u_fit_divider.steps_left == u_variant.u_fit_divider.steps_left);
      assert (u_rtl.operand == u_variant.operand);
      assert (u_rtl.factor == u_variant.factor);
      assert (u_rtl.sum_low == u_variant.sum_low);
      assert (u_rtl.sum_high == u_variant.sum_high);
      assert (u_rtl.upper_addend == u_variant.upper_addend);
      assert (u_rtl.low_carry == u_variant.low_carry);
      assert (u_rtl.upper_add == u_variant.upper_add);
      assert (u_rtl.upper_keep == u_variant.upper_keep);
      assert (u_rtl.upper_plus_one == u_variant.upper_plus_one);
      assert (u_rtl.weight_sum_x == u_variant.weight_sum_x);
      assert (u_rtl.mean_negative == u_variant.mean_negative);
      assert (u_rtl.u_mean_x_divider.remainder == u_variant.u_mean_x_divider.remainder);
      assert (u_rtl.u_mean_x_divider.divisor == u_variant.u_mean_x_divider.divisor);
      assert (u_rtl.u_mean_x_divider.shift == u_variant.u_mean_x_divider.shift);
      assert (u_rtl.u_mean_x_divider.steps_left == u_variant.u_mean_x_divider.steps_left);
      assert (u_rtl.u_mean_y_divider.remainder == u_variant.u_mean_y_divider.remainder);
      assert (u_rtl.u_mean_y_divider.divisor == u_variant.u_mean_y_divider.divisor);
      assert (u_rtl.u_mean_y_divider.shift == u_variant.u_mean_y_divider.shift);
      assert (u_rtl.u_mean_y_divider.steps_left == u_variant.u_mean_y_divider.steps_left);
      assert (u_rtl.mean_x == u_variant.mean_x);
      assert (u_rtl.mean_y == u_variant.mean_y);
      assert (u_rtl.estimate_valid == u_variant.estimate_valid);
      assert (u_rtl.no_estimate == u_variant.no_estimate);
      assert (u_rtl.height_perf == u_variant.height_perf);
      assert (u_rtl.height_pic == u_variant.height_pic);
    end
  end

  // MULTIPLIER
  // Both copies form the product with the same expression from operand and
  // factor, which are asserted equal above. The multipliers are cut in the
  // script and their products assumed equal, because a SAT solver cannot
  // compare two multipliers bit by bit in useful time.
  always_comb begin
    assume (u_rtl.product == u_variant.product);
  end

  // The two low numerators do differ, and an estimate from both surfaces is
  // reachable, so the proof is not vacuous.
  always_comb begin
    if (!first_cycle) begin
      cover (u_rtl.numerator_low != u_variant.numerator_low);
      cover (u_rtl.estimate_valid && !u_rtl.no_estimate && u_rtl.estimate_x != 24'd0 && u_rtl.estimate_y != 24'd0
          && u_rtl.counts == 2'b11);
    end
  end

endmodule
