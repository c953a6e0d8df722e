// Equivalence miter of the cross-power unit against its reference copy.
module cross_power_miter
  import cbs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        start,
  input  logic                                        have_previous,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0]   tile_a_rdata,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0]   tile_b_rdata,
  input  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_rdata
);

  localparam int CONTROL_WIDTH = 1 + TILE_BANKS * (1 + 9 + 1 + 1 + 9) + PHASE_BANKS * (1 + 1 + 9);
  localparam int DATA_WIDTH = TILE_BANKS * 64 + PHASE_BANKS * 128;

  // Reset is held for the first eight cycles, so both copies start from their
  // reset state and the read-return pipeline, which has no reset, is filled.
  // After that rst_n is free, which also covers a reset in mid-pass.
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

  logic [CONTROL_WIDTH-1:0] current_control;
  logic [CONTROL_WIDTH-1:0] reference_control;
  logic [DATA_WIDTH-1:0]    current_data;
  logic [DATA_WIDTH-1:0]    reference_data;

  cbs_cross_power u_current (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (start),
    .have_previous (have_previous),
    .done          (current_control[0]),
    .tile_a_ren    (current_control[1 +: TILE_BANKS]),
    .tile_a_addr   (current_control[1 + TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_a_rdata  (tile_a_rdata),
    .tile_b_ren    (current_control[1 + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen    (current_control[1 + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr   (current_control[1 + 12 * TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_b_wdata  (current_data[0 +: 32 * TILE_BANKS]),
    .tile_b_mask   (current_data[32 * TILE_BANKS +: 32 * TILE_BANKS]),
    .tile_b_rdata  (tile_b_rdata),
    .phase_en      (current_control[1 + 21 * TILE_BANKS +: PHASE_BANKS]),
    .phase_we      (current_control[1 + 21 * TILE_BANKS + PHASE_BANKS +: PHASE_BANKS]),
    .phase_addr    (current_control[1 + 21 * TILE_BANKS + 2 * PHASE_BANKS +: 9 * PHASE_BANKS]),
    .phase_wdata   (current_data[64 * TILE_BANKS +: 64 * PHASE_BANKS]),
    .phase_mask    (current_data[64 * TILE_BANKS + 64 * PHASE_BANKS +: 64 * PHASE_BANKS]),
    .phase_rdata   (phase_rdata)
  );

  cbs_cross_power_reference u_reference (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (start),
    .have_previous (have_previous),
    .done          (reference_control[0]),
    .tile_a_ren    (reference_control[1 +: TILE_BANKS]),
    .tile_a_addr   (reference_control[1 + TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_a_rdata  (tile_a_rdata),
    .tile_b_ren    (reference_control[1 + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen    (reference_control[1 + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr   (reference_control[1 + 12 * TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_b_wdata  (reference_data[0 +: 32 * TILE_BANKS]),
    .tile_b_mask   (reference_data[32 * TILE_BANKS +: 32 * TILE_BANKS]),
    .tile_b_rdata  (tile_b_rdata),
    .phase_en      (reference_control[1 + 21 * TILE_BANKS +: PHASE_BANKS]),
    .phase_we      (reference_control[1 + 21 * TILE_BANKS + PHASE_BANKS +: PHASE_BANKS]),
    .phase_addr    (reference_control[1 + 21 * TILE_BANKS + 2 * PHASE_BANKS +: 9 * PHASE_BANKS]),
    .phase_wdata   (reference_data[64 * TILE_BANKS +: 64 * PHASE_BANKS]),
    .phase_mask    (reference_data[64 * TILE_BANKS + 64 * PHASE_BANKS +: 64 * PHASE_BANKS]),
    .phase_rdata   (phase_rdata)
  );

  always_comb begin
    if (!first_cycle) begin
      assert (current_control == reference_control);
      assert (current_data == reference_data);
    end
  end

  // CUT POINTS
  // The equivalence script cuts the CORDICs and multipliers out of the
  // reference copy and drives their output wires from the current copy.
  // Those modules are proved equal to the current ones on their own, so
  // their inputs must match in every cycle after reset. No phase or product
  // reaches a port during reset, because the unit is idle. The operands may
  // differ in the cycle that a reset asserts, because the current copy
  // chose them a cycle ahead. A product made from them is cleared, so the
  // operands must match only where the next cycle's clear is low.
  logic operands_equal;
  logic operands_equal_before = 1'b1;

  assign operands_equal = u_current.current_lane == u_reference.current_lane && u_current.previous_lane == u_reference.previous_lane;

  always_ff @(posedge clk) begin
    operands_equal_before <= operands_equal;
  end

  always_comb begin
    if (settled) begin
      assert (u_current.perforation_re == u_reference.perforation_re);
      assert (u_current.perforation_im == u_reference.perforation_im);
      assert (u_current.picture_re == u_reference.picture_re);
      assert (u_current.picture_im == u_reference.picture_im);
      assert (u_current.force_zero == u_reference.force_zero);
      assert (operands_equal_before || !u_reference.previous_valid);
      assert (u_current.product_clear == !u_reference.previous_valid);
    end
  end

  // STATE CORRESPONDENCE
  // Each register of one copy is matched to the same state of the other,
  // asserted in every cycle after reset and assumed for the cycle before.
  // A shortest failing trace still breaks an assertion first, so the
  // assumption loses nothing. It saved abc about half the time of each
  // frame after the first writes.
  logic matched;
  logic matched_before = 1'b1;

  always_comb begin
    matched = 1'b1;
    matched &= u_current.active == u_reference.active;
    matched &= u_current.count == u_reference.count;
    matched &= u_current.now == u_reference.now;
    matched &= u_current.previous_valid == u_reference.previous_valid;
    matched &= u_current.product_clear == u_reference.product_clear;
    matched &= u_current.hold_valid == u_reference.hold_valid;
    matched &= !u_reference.hold_valid || u_current.hold_banks == u_reference.hold_banks;
    matched &= !u_reference.hold_valid || u_current.hold_addr == u_reference.hold_addr;
    matched &= !u_reference.hold_valid || u_current.hold_data == u_reference.hold_data;
    for (int group = 0; group < 8; group++) begin
      matched &= u_current.active_copy[group] == u_reference.active;
      matched &= u_current.past_last_write_copy[group] == u_reference.now.past_last_write;
      matched &= u_current.hold_valid_copy[group] == u_reference.hold_valid;
      matched &= u_current.lanes_copy[group] == u_reference.now.multiply_lanes;
    end
    matched &= u_current.collect == u_reference.collect;
    matched &= u_current.previous == u_reference.previous;
    for (int i = 0; i < TILE_READ_LATENCY; i++) begin
      matched &= u_current.select_bank_k[i] == u_reference.select_bank_k[i];
      matched &= u_current.select_bank_mirror[i] == u_reference.select_bank_mirror[i];
      matched &= u_current.select_shared[i] == u_reference.select_shared[i];
    end
    for (int i = 0; i < TILE_READ_LATENCY + 3; i++) begin
      matched &= u_current.select_self[i] == u_reference.select_self[i];
    end
    matched &= u_current.return_k_banks == u_reference.return_k_banks;
    matched &= u_current.return_mirror_a_banks == u_reference.return_mirror_a_banks;
    matched &= u_current.return_mirror_b_banks == u_reference.return_mirror_b_banks;
    matched &= u_current.word_k == u_reference.word_k;
    matched &= u_current.word_mirror == u_reference.word_mirror;
    matched &= u_current.perforation_re == u_reference.perforation_re;
    matched &= u_current.perforation_im == u_reference.perforation_im;
    matched &= u_current.picture_re == u_reference.picture_re;
    matched &= u_current.picture_im == u_reference.picture_im;
    matched &= operands_equal_before || !u_reference.previous_valid;
    matched &= current_control == reference_control;
    matched &= current_data == reference_data;
  end

  always_ff @(posedge clk) begin
    matched_before <= !settled || matched;
  end

  always_comb begin
    assume (matched_before);
    if (settled) begin
      assert (matched);
    end
  end

endmodule
