// Equivalence miter of the capture unit against its reference copy.
module capture_miter
  import cbs_pkg::*;
#(
  parameter bit LEMMAS = 1'b0
) (
  input  logic                                      clk,
  input  logic [15:0]                               ana_tdata,
  input  logic                                      ana_tvalid,
  input  logic                                      ana_tlast,
  input  logic [1:0]                                ana_tuser,
  input  logic [12:0]                               perf_x,
  input  logic [12:0]                               perf_y,
  input  logic [6:0]                                perf_width,
  input  logic [6:0]                                perf_height,
  input  logic [12:0]                               pic_x,
  input  logic [12:0]                               pic_y,
  input  logic [6:0]                                pic_width,
  input  logic [6:0]                                pic_height,
  input  logic                                      arm,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata
);

  localparam int WIDTH = 4 + TILE_BANKS * (1 + 9 + 1 + 1 + 9 + 32 + 32);

  // Reset is held for the first cycle only, so both copies start from their
  // reset state and then see the same free inputs.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  logic [WIDTH-1:0] current_ports;
  logic [WIDTH-1:0] reference_ports;

  cbs_capture u_current (
    .clk           (clk),
    .rst_n         (!first_cycle),
    .ana_tdata     (ana_tdata),
    .ana_tvalid    (ana_tvalid),
    .ana_tlast     (ana_tlast),
    .ana_tuser     (ana_tuser),
    .perf_tvalid   (ana_tvalid),
    .perf_tuser    (ana_tuser[0]),
    .pic_tvalid    (ana_tvalid),
    .pic_tuser     (ana_tuser[0]),
    .perf_x        (perf_x),
    .perf_y        (perf_y),
    .perf_width    (perf_width),
    .perf_height   (perf_height),
    .pic_x         (pic_x),
    .pic_y         (pic_y),
    .pic_width     (pic_width),
    .pic_height    (pic_height),
    .arm           (arm),
    .frame_accepted(current_ports[0]),
    .frame_splice  (current_ports[1]),
    .last_pixel    (current_ports[2]),
    .done          (current_ports[3]),
    .tile_a_ren    (current_ports[4 +: TILE_BANKS]),
    .tile_a_addr   (current_ports[4 + TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_a_rdata  (tile_a_rdata),
    .tile_b_ren    (current_ports[4 + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen    (current_ports[4 + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr   (current_ports[4 + 12 * TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_b_wdata  (current_ports[4 + 21 * TILE_BANKS +: 32 * TILE_BANKS]),
    .tile_b_mask   (current_ports[4 + 53 * TILE_BANKS +: 32 * TILE_BANKS]),
    .tile_b_rdata  (tile_b_rdata)
  );

  cbs_capture_reference u_reference (
    .clk           (clk),
    .rst_n         (!first_cycle),
    .ana_tdata     (ana_tdata),
    .ana_tvalid    (ana_tvalid),
    .ana_tlast     (ana_tlast),
    .ana_tuser     (ana_tuser),
    .perf_x        (perf_x),
    .perf_y        (perf_y),
    .perf_width    (perf_width),
    .perf_height   (perf_height),
    .pic_x         (pic_x),
    .pic_y         (pic_y),
    .pic_width     (pic_width),
    .pic_height    (pic_height),
    .arm           (arm),
    .frame_accepted(reference_ports[0]),
    .frame_splice  (reference_ports[1]),
    .last_pixel    (reference_ports[2]),
    .done          (reference_ports[3]),
    .tile_a_ren    (reference_ports[4 +: TILE_BANKS]),
    .tile_a_addr   (reference_ports[4 + TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_a_rdata  (tile_a_rdata),
    .tile_b_ren    (reference_ports[4 + 10 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_wen    (reference_ports[4 + 11 * TILE_BANKS +: TILE_BANKS]),
    .tile_b_addr   (reference_ports[4 + 12 * TILE_BANKS +: 9 * TILE_BANKS]),
    .tile_b_wdata  (reference_ports[4 + 21 * TILE_BANKS +: 32 * TILE_BANKS]),
    .tile_b_mask   (reference_ports[4 + 53 * TILE_BANKS +: 32 * TILE_BANKS]),
    .tile_b_rdata  (tile_b_rdata)
  );

  always_comb begin
    if (!first_cycle) begin
      assert (current_ports == reference_ports);
    end
  end

  // REGISTER CORRESPONDENCE
  // Every register of the current copy is tied to the reference register that
  // it stands for. The set is inductive, so k-induction proves the ports equal
  // for every depth, and BMC gets each step from the one before.
  if (LEMMAS) begin : g_lemmas
    always_comb begin
      if (!first_cycle) begin
        // input copies, run and slot registers
        assert (u_current.in_valid == u_reference.in_valid);
        assert (u_current.perf_pixel_valid == u_reference.in_valid);
        assert (u_current.pic_pixel_valid == u_reference.in_valid);
        assert (u_current.in_last == u_reference.in_last);
        assert (u_current.perf_pixel_last == u_reference.in_last);
        assert (u_current.pic_pixel_last == u_reference.in_last);
        assert (u_current.perf_end == u_reference.in_end);
        assert (u_current.pic_end == u_reference.in_end);
        assert (u_current.in_data == u_reference.in_data);
        assert (u_current.column_position == u_reference.column_position);
        assert (u_current.line_position == u_reference.line_position);
        assert (u_current.columns_overlap == u_reference.columns_overlap);
        assert (u_current.run_valid == u_reference.run_valid);
        assert (u_current.run_half == u_reference.run_half);
        assert (u_current.run_first == u_reference.run_first);
        assert (u_current.run_last == u_reference.run_last);
        assert (u_current.run_row_end == u_reference.run_row_end);
        assert (u_current.run_bank == u_reference.run_bank);
        assert (u_current.run_row == u_reference.run_row);
        assert (u_current.run_column == u_reference.run_column);
        assert (u_current.run_sum == u_reference.run_sum);
        assert (u_current.run_read == u_reference.run_read);
        for (int b = 0; b < TILE_BANKS; b++) begin
          assert (u_reference.run_read[b]
                  == (u_reference.run_valid && !u_reference.run_first && u_reference.run_bank == 3'(b)));
        end
        assert (u_current.slot_valid == u_reference.slot_valid);
        assert (u_current.slot_half == u_reference.slot_half);
        assert (u_current.slot_first == u_reference.slot_first);
        assert (u_current.slot_last == u_reference.slot_last);
        for (int i = 0; i < 8; i++) begin
          assert (u_current.slot_bank[i] == u_reference.slot_bank[i]);
          assert (u_current.slot_row[i] == u_reference.slot_row[i]);
          assert (u_current.slot_column[i] == u_reference.slot_column[i]);
        end
        assert (u_current.perf_rows == u_reference.perf_rows);
        assert (u_current.pic_rows == u_reference.pic_rows);

        // contribution and box sum
        assert (u_current.slot_sum == u_reference.slot_sum);
        assert (u_current.slot_shift == u_reference.slot_shift);
        assert (u_current.shifted_q == u_reference.shifted_q);
        for (int i = 2; i <= 4; i++) begin
          assert (u_current.contribution[i] == u_reference.contribution[i]);
        end
        assert (u_current.column_weight_q == u_reference.column_weight_q);
        assert (u_current.row_weight_q == u_reference.row_weight_q);
        assert (u_current.coefficient == u_reference.coefficient);
        assert (u_current.u_coefficient.low_partial == u_reference.u_coefficient.low_partial);
        assert (u_current.u_coefficient.high_partial == u_reference.u_coefficient.high_partial);
        assert (u_current.read_half == u_reference.read_half);
        assert (u_current.box_sum == u_reference.box_sum);
        assert (u_current.box_sum_q == u_reference.box_sum_q);
        assert (u_current.u_window.low_partial == u_reference.u_window.low_partial);
        assert (u_current.u_window.high_partial == u_reference.u_window.high_partial);

        // zero pass, write request and hand-off
        assert (u_current.zeroing == u_reference.zeroing);
        assert (u_current.zero_row == u_reference.zero_row);
        assert (u_current.zero_group == u_reference.zero_group);
        assert (u_current.tile_a_ren == u_reference.tile_a_ren);
        assert (u_current.read_address == u_reference.read_address);
        assert (u_current.tile_b_wen == u_reference.tile_b_wen);
        assert (u_current.write_address == u_reference.write_address);
        assert (u_current.write_data == u_reference.write_data);
        assert (u_current.write_real == u_reference.write_real);
        assert (u_current.write_imag == u_reference.write_imag);
        assert (u_current.busy == u_reference.busy);
        assert (u_current.perf_busy == u_reference.busy);
        assert (u_current.pic_busy == u_reference.busy);
        assert (u_current.frame_accepted == u_reference.frame_accepted);
        assert (u_current.frame_splice == u_reference.frame_splice);
        assert (u_current.last_pixel == u_reference.last_pixel);
        assert (u_current.done == u_reference.done);
      end
    end

    for (genvar r = 0; r < 2; r++) begin : g_region
      // The reference's flags stand for compares of its counters. The
      // induction needs those compares as well, or it starts from flags that
      // no run can reach.
      always_comb begin
        if (!first_cycle) begin
          if (r == 0) begin
            assert (u_current.u_perf.state == u_reference.u_perf.state);
            assert (u_current.u_perf.column_before_first == u_reference.u_perf.column_before_first);
            assert (u_current.u_perf.line_before_first == u_reference.u_perf.line_before_first);
            assert (u_current.u_perf.width_less_one == u_reference.u_perf.width_less_one);
            assert (u_current.u_perf.height_less_one == u_reference.u_perf.height_less_one);
            assert (u_current.u_perf.line_entered == u_reference.u_perf.line_entered);
            assert (u_current.u_perf.line_complete == u_reference.u_perf.line_complete);
            assert (u_current.u_perf.pixel_in_box == u_reference.u_perf.pixel_in_box);
            assert (u_current.u_perf.box_column == u_reference.u_perf.box_column);
            assert (u_current.u_perf.line_in_box == u_reference.u_perf.line_in_box);
            assert (u_current.u_perf.box_row == u_reference.u_perf.box_row);
            assert (u_current.u_perf.accumulator == u_reference.u_perf.accumulator);
            assert (u_current.u_perf.area_less_one == u_reference.u_perf.area_less_one);
            assert (u_current.u_perf.first_column_match == u_reference.u_perf.first_column_match);
            assert (u_current.u_perf.first_line_match == u_reference.u_perf.first_line_match);
            assert (u_current.u_perf.box_start == u_reference.u_perf.box_start);
            assert (u_current.u_perf.box_end == u_reference.u_perf.box_end);
            assert (u_current.u_perf.last_box == u_reference.u_perf.last_box);
            assert (u_current.u_perf.first_line == u_reference.u_perf.first_line);
            assert (u_current.u_perf.last_line == u_reference.u_perf.last_line);
            assert (u_current.u_perf.last_row == u_reference.u_perf.last_row);
            assert (u_reference.u_perf.first_column_match
                    == (u_reference.column_position == u_reference.u_perf.column_before_first + 13'd1));
            assert (u_reference.u_perf.first_line_match
                    == (u_reference.line_position == u_reference.u_perf.line_before_first + 13'd1));
            assert (u_reference.u_perf.box_start == (u_reference.u_perf.pixel_in_box == 6'd0));
            assert (u_reference.u_perf.box_end
                    == (u_reference.u_perf.pixel_in_box == u_reference.u_perf.width_less_one));
            assert (u_reference.u_perf.last_box == (u_reference.u_perf.box_column == 6'd63));
            assert (u_reference.u_perf.last_row == (u_reference.u_perf.box_row == 6'd63));
          end else begin
            assert (u_current.u_pic.state == u_reference.u_pic.state);
            assert (u_current.u_pic.column_before_first == u_reference.u_pic.column_before_first);
            assert (u_current.u_pic.line_before_first == u_reference.u_pic.line_before_first);
            assert (u_current.u_pic.width_less_one == u_reference.u_pic.width_less_one);
            assert (u_current.u_pic.height_less_one == u_reference.u_pic.height_less_one);
            assert (u_current.u_pic.line_entered == u_reference.u_pic.line_entered);
            assert (u_current.u_pic.line_complete == u_reference.u_pic.line_complete);
            assert (u_current.u_pic.pixel_in_box == u_reference.u_pic.pixel_in_box);
            assert (u_current.u_pic.box_column == u_reference.u_pic.box_column);
            assert (u_current.u_pic.line_in_box == u_reference.u_pic.line_in_box);
            assert (u_current.u_pic.box_row == u_reference.u_pic.box_row);
            assert (u_current.u_pic.accumulator == u_reference.u_pic.accumulator);
            assert (u_current.u_pic.area_less_one == u_reference.u_pic.area_less_one);
            assert (u_current.u_pic.first_column_match == u_reference.u_pic.first_column_match);
            assert (u_current.u_pic.first_line_match == u_reference.u_pic.first_line_match);
            assert (u_current.u_pic.box_start == u_reference.u_pic.box_start);
            assert (u_current.u_pic.box_end == u_reference.u_pic.box_end);
            assert (u_current.u_pic.last_box == u_reference.u_pic.last_box);
            assert (u_current.u_pic.first_line == u_reference.u_pic.first_line);
            assert (u_current.u_pic.last_line == u_reference.u_pic.last_line);
            assert (u_current.u_pic.last_row == u_reference.u_pic.last_row);
            assert (u_reference.u_pic.first_column_match
                    == (u_reference.column_position == u_reference.u_pic.column_before_first + 13'd1));
            assert (u_reference.u_pic.first_line_match
                    == (u_reference.line_position == u_reference.u_pic.line_before_first + 13'd1));
            assert (u_reference.u_pic.box_start == (u_reference.u_pic.pixel_in_box == 6'd0));
            assert (u_reference.u_pic.box_end
                    == (u_reference.u_pic.pixel_in_box == u_reference.u_pic.width_less_one));
            assert (u_reference.u_pic.last_box == (u_reference.u_pic.box_column == 6'd63));
            assert (u_reference.u_pic.last_row == (u_reference.u_pic.box_row == 6'd63));
          end
        end
      end
    end
  end

endmodule
