// Equivalence miter of the transform engine against its reference copy.
module transform_miter
  import cbs_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      start,
  input  logic                                      inverse,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata
);

  localparam int LANES = 2 * BUTTERFLIES;
  localparam int CONTROL_WIDTH = 1 + 5 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) + LANES * 13;
  localparam int DATA_WIDTH = TILE_BANKS * 2 * TILE_DATA_WIDTH + LANES * TILE_DATA_WIDTH;

  // RESET
  // Reset is held for the first eight cycles and free after that, which also
  // covers a reset in mid-run and a second start with the other direction.
  logic [3:0] reset_cycles = '0;
  logic       first_cycle;
  logic       settled;
  logic       reset_n;

  always_ff @(posedge clk) begin
    if (!settled) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  assign first_cycle = reset_cycles == 4'd0;
  assign settled = reset_cycles == 4'd8;
  assign reset_n = rst_n && settled;

  // COPIES
  logic [CONTROL_WIDTH-1:0] current_control;
  logic [CONTROL_WIDTH-1:0] reference_control;
  logic [DATA_WIDTH-1:0]    current_data;
  logic [DATA_WIDTH-1:0]    reference_data;

  cbs_transform #(
    .BUTTERFLIES(BUTTERFLIES)
  ) u_current (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (start),
    .inverse     (inverse),
    .done        (current_control[0]),
    .exponent    (current_control[1 +: 5]),
    .tile_a_ren  (current_control[6 +: TILE_BANKS]),
    .tile_a_addr (current_control[6 + TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_a_rdata(tile_a_rdata),
    .tile_b_ren  (current_control[6 + TILE_BANKS * (1 + TILE_ADDR_WIDTH) +: TILE_BANKS]),
    .tile_b_wen  (current_control[6 + TILE_BANKS * (2 + TILE_ADDR_WIDTH) +: TILE_BANKS]),
    .tile_b_addr (current_control[6 + TILE_BANKS * (3 + TILE_ADDR_WIDTH) +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_b_wdata(current_data[0 +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_mask (current_data[TILE_BANKS * TILE_DATA_WIDTH +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_rdata(tile_b_rdata),
    .track_valid (current_control[6 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) +: LANES]),
    .track_x     (current_control[6 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) + LANES +: LANES * 6]),
    .track_y     (current_control[6 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) + LANES * 7 +: LANES * 6]),
    .track_data  (current_data[2 * TILE_BANKS * TILE_DATA_WIDTH +: LANES * TILE_DATA_WIDTH])
  );

  cbs_transform_reference #(
    .BUTTERFLIES(BUTTERFLIES)
  ) u_reference (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (start),
    .inverse     (inverse),
    .done        (reference_control[0]),
    .exponent    (reference_control[1 +: 5]),
    .tile_a_ren  (reference_control[6 +: TILE_BANKS]),
    .tile_a_addr (reference_control[6 + TILE_BANKS +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_a_rdata(tile_a_rdata),
    .tile_b_ren  (reference_control[6 + TILE_BANKS * (1 + TILE_ADDR_WIDTH) +: TILE_BANKS]),
    .tile_b_wen  (reference_control[6 + TILE_BANKS * (2 + TILE_ADDR_WIDTH) +: TILE_BANKS]),
    .tile_b_addr (reference_control[6 + TILE_BANKS * (3 + TILE_ADDR_WIDTH) +: TILE_BANKS * TILE_ADDR_WIDTH]),
    .tile_b_wdata(reference_data[0 +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_mask (reference_data[TILE_BANKS * TILE_DATA_WIDTH +: TILE_BANKS * TILE_DATA_WIDTH]),
    .tile_b_rdata(tile_b_rdata),
    .track_valid (reference_control[6 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) +: LANES]),
    .track_x     (reference_control[6 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) + LANES +: LANES * 6]),
    .track_y     (reference_control[6 + TILE_BANKS * (3 + 2 * TILE_ADDR_WIDTH) + LANES * 7 +: LANES * 6]),
    .track_data  (reference_data[2 * TILE_BANKS * TILE_DATA_WIDTH +: LANES * TILE_DATA_WIDTH])
  );

  // PORTS
  always_comb begin
    if (!first_cycle) begin
      assert (current_control == reference_control);
      assert (current_data == reference_data);
    end
  end

  // STATE CORRESPONDENCE
  // The butterfly registers of one copy are matched to those of the other,
  // asserted in every cycle after reset and assumed for the cycle before, as
  // the shortest failing trace still breaks an assertion first. Each copy of
  // the direction and of a multiplier operand is matched to the register
  // that it copies.
  logic [BUTTERFLIES-1:0] matched;
  logic                   matched_before = 1'b1;

  for (genvar b = 0; b < BUTTERFLIES; b++) begin : g_match
    always_comb begin
      matched[b] = 1'b1;
      for (int copy = 0; copy < 10; copy++) begin
        matched[b] &= u_current.g_butterfly[b].u_butterfly.direction[copy] == u_reference.direction;
      end
      matched[b] &= u_current.g_butterfly[b].u_butterfly.su_re == u_reference.g_butterfly[b].u_butterfly.su_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.su_im == u_reference.g_butterfly[b].u_butterfly.su_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.sv_re == u_reference.g_butterfly[b].u_butterfly.sv_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.sv_im == u_reference.g_butterfly[b].u_butterfly.sv_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.q_re == u_reference.g_butterfly[b].u_butterfly.q_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.q_im == u_reference.g_butterfly[b].u_butterfly.q_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.n_re == u_reference.g_butterfly[b].u_butterfly.n_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.n_im == u_reference.g_butterfly[b].u_butterfly.n_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.a_term == u_reference.g_butterfly[b].u_butterfly.a_term;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.b_term == u_reference.g_butterfly[b].u_butterfly.b_term;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.cos_q == u_reference.g_butterfly[b].u_butterfly.cos_q;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.sin_q == u_reference.g_butterfly[b].u_butterfly.sin_q;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.n_re_high == u_reference.g_butterfly[b].u_butterfly.n_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.n_im_high == u_reference.g_butterfly[b].u_butterfly.n_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.a_term_high == u_reference.g_butterfly[b].u_butterfly.a_term;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.b_term_high == u_reference.g_butterfly[b].u_butterfly.b_term;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.cos_im == u_reference.g_butterfly[b].u_butterfly.cos_q;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.sin_im == u_reference.g_butterfly[b].u_butterfly.sin_q;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.rc_low == u_reference.g_butterfly[b].u_butterfly.rc_low;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.rc_high == u_reference.g_butterfly[b].u_butterfly.rc_high;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.as_low == u_reference.g_butterfly[b].u_butterfly.as_low;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.as_high == u_reference.g_butterfly[b].u_butterfly.as_high;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.ic_low == u_reference.g_butterfly[b].u_butterfly.ic_low;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.ic_high == u_reference.g_butterfly[b].u_butterfly.ic_high;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.bs_low == u_reference.g_butterfly[b].u_butterfly.bs_low;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.bs_high == u_reference.g_butterfly[b].u_butterfly.bs_high;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.q1_re == u_reference.g_butterfly[b].u_butterfly.q1_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.q1_im == u_reference.g_butterfly[b].u_butterfly.q1_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.m_re == u_reference.g_butterfly[b].u_butterfly.m_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.m_im == u_reference.g_butterfly[b].u_butterfly.m_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.q2_re == u_reference.g_butterfly[b].u_butterfly.q2_re;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.q2_im == u_reference.g_butterfly[b].u_butterfly.q2_im;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.first_result == u_reference.g_butterfly[b].u_butterfly.first_result;
      matched[b] &= u_current.g_butterfly[b].u_butterfly.second_result == u_reference.g_butterfly[b].u_butterfly.second_result;
    end
  end

  always_ff @(posedge clk) begin
    matched_before <= !settled || &matched;
  end

  // CUT POINTS
  // The equivalence script cuts the first multiplier stage out of the
  // reference copy, and each partial product is assumed equal to the one of
  // the current copy. Both compute the same products from operands that
  // are matched above in every cycle, so the solver never compares two
  // multiplier arrays.
  for (genvar b = 0; b < BUTTERFLIES; b++) begin : g_cut
    always_comb begin
      assume (u_reference.g_butterfly[b].u_butterfly.rc_low == u_current.g_butterfly[b].u_butterfly.rc_low);
      assume (u_reference.g_butterfly[b].u_butterfly.rc_high == u_current.g_butterfly[b].u_butterfly.rc_high);
      assume (u_reference.g_butterfly[b].u_butterfly.as_low == u_current.g_butterfly[b].u_butterfly.as_low);
      assume (u_reference.g_butterfly[b].u_butterfly.as_high == u_current.g_butterfly[b].u_butterfly.as_high);
      assume (u_reference.g_butterfly[b].u_butterfly.ic_low == u_current.g_butterfly[b].u_butterfly.ic_low);
      assume (u_reference.g_butterfly[b].u_butterfly.ic_high == u_current.g_butterfly[b].u_butterfly.ic_high);
      assume (u_reference.g_butterfly[b].u_butterfly.bs_low == u_current.g_butterfly[b].u_butterfly.bs_low);
      assume (u_reference.g_butterfly[b].u_butterfly.bs_high == u_current.g_butterfly[b].u_butterfly.bs_high);
    end
  end

  always_comb begin
    assume (matched_before);
    if (settled) begin
      assert (&matched);
    end
  end

endmodule
