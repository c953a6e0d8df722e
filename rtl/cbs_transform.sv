// In-place 2-D radix-2 transform engine on the eight tile banks.
module cbs_transform
  import cbs_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  input  logic clk,
  input  logic rst_n,

  // SEQUENCER
  input  logic       start,
  input  logic       inverse,
  output logic       done,
  output logic [4:0] exponent,

  // TILE BANKS
  output logic [TILE_BANKS-1:0]                      tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0]                      tile_b_ren,
  output logic [TILE_BANKS-1:0]                      tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata,

  // PEAK TRACK
  output logic [2*BUTTERFLIES-1:0]                      track_valid,
  output logic [2*BUTTERFLIES-1:0][5:0]                 track_x,
  output logic [2*BUTTERFLIES-1:0][5:0]                 track_y,
  output logic [2*BUTTERFLIES-1:0][TILE_DATA_WIDTH-1:0] track_data
);

  localparam int LANES = 2 * BUTTERFLIES;
  localparam int DEPTH = 10;                      // read request to write request
  localparam int GROUPS = 3;
  localparam int GAP = 5;
  localparam int INDEX_WIDTH = BUTTERFLIES == 1 ? 11 : 10;
  localparam int READ_STAGE = TILE_READ_LATENCY;
  localparam int TWIDDLE_STAGE = READ_STAGE + 2;
  localparam int RESULT_STAGE = READ_STAGE + 6;

  // BANK MAP
  function automatic logic [2:0] bank_of(input logic [11:0] point);
    return point[2:0] ^ point[5:3] ^ point[8:6] ^ point[11:9];
  endfunction

  function automatic logic [8:0] address_of(input logic [11:0] point);
    return {point[11:6], point[5:3]};
  endfunction

  // T0 to T3 lie in the north arm, T4 and T5 at the elbow, T6 and T7 in the
  // southeast arm.
  function automatic logic [GROUPS-1:0] groups_of(input logic [TILE_BANKS-1:0] banks);
    return {|banks[7:6], |banks[5:4], |banks[3:0]};
  endfunction

  function automatic logic [TILE_BANKS-1:0] banks_read(input logic valid,
                                                       input logic [LANES-1:0][11:0] points);
    logic [TILE_BANKS-1:0] banks;
    banks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      banks[bank_of(points[lane])] = valid;
    end
    return banks;
  endfunction

  // RUN CONTROL
  logic                   busy;
  logic                   active;
  logic                   direction;            // 1 for the inverse
  logic                   axis;                 // 0 pairs along x, 1 along y
  logic [2:0]             stage_bit;
  logic [INDEX_WIDTH-1:0] index;
  logic [2:0]             gap;
  logic                   stall;
  logic                   advance;
  logic                   last_group;
  logic                   last_bit;
  logic                   last_pass;
  logic                   run_end;
  logic                   run_start;

  assign run_start = start && !busy;
  assign advance = !stall;
  assign last_group = &index;
  assign last_bit = stage_bit == (direction ? 3'd5 : 3'd0);
  assign last_pass = axis & last_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      active <= 1'b0;
      direction <= 1'b0;
      axis <= 1'b0;
      stage_bit <= '0;
      index <= '0;
      gap <= '0;
    end else if (run_start) begin
      busy <= 1'b1;
      active <= 1'b1;
      direction <= inverse;
      axis <= 1'b0;
      stage_bit <= inverse ? 3'd0 : 3'd5;
      index <= '0;
      gap <= '0;
    end else begin
      if (run_end) begin
        busy <= 1'b0;
      end

      if (advance && gap != 3'd0) begin
        gap <= gap - 3'd1;
      end else if (advance && active) begin
        index <= index + 1'b1;
        if (last_group && last_pass) begin
          active <= 1'b0;
        end else if (last_group) begin
          gap <= 3'(GAP);
          if (last_bit) begin
            axis <= 1'b1;
            stage_bit <= direction ? 3'd0 : 3'd5;
          end else if (direction) begin
            stage_bit <= stage_bit + 3'd1;
          end else begin
            stage_bit <= stage_bit - 3'd1;
          end
        end
      end
    end
  end

  // BUTTERFLY ORDER
  // The along-axis coordinate of a butterfly's first point is the group
  // index with a zero inserted at the stage bit, and with two butterflies
  // also at the partner bit (stage bit + 1) mod 6.
  function automatic logic [5:0] first_coordinate(input logic [4:0] low, input logic [2:0] bit_index);
    if (BUTTERFLIES == 1) begin
      case (bit_index)
        3'd0: return {low, 1'b0};
        3'd1: return {low[4:1], 1'b0, low[0]};
        3'd2: return {low[4:2], 1'b0, low[1:0]};
        3'd3: return {low[4:3], 1'b0, low[2:0]};
        3'd4: return {low[4], 1'b0, low[3:0]};
        default: return {1'b0, low};
      endcase
    end else begin
      case (bit_index)
        3'd0: return {low[3:0], 2'b00};
        3'd1: return {low[3:1], 2'b00, low[0]};
        3'd2: return {low[3:2], 2'b00, low[1:0]};
        3'd3: return {low[3], 2'b00, low[2:0]};
        3'd4: return {2'b00, low[3:0]};
        default: return {1'b0, low[3:0], 1'b0};
      endcase
    end
  endfunction

  function automatic logic [4:0] twiddle_of(input logic [5:0] coordinate, input logic [2:0] bit_index);
    case (bit_index)
      3'd0: return 5'd0;
      3'd1: return {coordinate[0], 4'd0};
      3'd2: return {coordinate[1:0], 3'd0};
      3'd3: return {coordinate[2:0], 2'd0};
      3'd4: return {coordinate[3:0], 1'd0};
      default: return coordinate[4:0];
    endcase
  endfunction

  function automatic logic [11:0] point_of(input logic column, input logic [5:0] line,
                                           input logic [5:0] coordinate);
    return column ? {coordinate, line} : {line, coordinate};
  endfunction

  logic [5:0]                      line;
  logic [5:0]                      base;
  logic [2:0]                      partner_bit;
  logic [5:0]                      stage_step;
  logic [5:0]                      partner_step;
  logic                            issue_valid;
  logic [LANES-1:0][11:0]          issue_points;
  logic [BUTTERFLIES-1:0][4:0]     issue_twiddle;

  assign line = index[INDEX_WIDTH-1 -: 6];
  assign base = first_coordinate(5'(index), stage_bit);
  assign partner_bit = stage_bit == 3'd5 ? 3'd0 : stage_bit + 3'd1;
  assign stage_step = 6'd1 << stage_bit;
  assign partner_step = 6'd1 << partner_bit;
  assign issue_valid = active && gap == 3'd0;

  for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_order
    logic [5:0] coordinate;

    assign coordinate = butterfly == 0 ? base : base | partner_step;
    assign issue_points[2*butterfly] = point_of(axis, line, coordinate);
    assign issue_points[2*butterfly+1] = point_of(axis, line, coordinate | stage_step);
    assign issue_twiddle[butterfly] = twiddle_of(coordinate, stage_bit);
  end

  // ISSUE
  // The butterfly after next and the next one wait in two registers, so that
  // the hazard check of a butterfly runs one cycle before its issue.
  logic                        after_valid;
  logic [LANES-1:0][11:0]      after_points;
  logic [BUTTERFLIES-1:0][4:0] after_twiddle;
  logic                        after_track;
  logic                        after_pass_end;
  logic                        after_run_end;
  logic                        head_valid;
  logic [LANES-1:0][11:0]      head_points;
  logic [BUTTERFLIES-1:0][4:0] head_twiddle;
  logic                        head_track;
  logic                        head_pass_end;
  logic                        head_run_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_valid <= 1'b0;
      after_points <= '0;
      after_twiddle <= '0;
      after_track <= 1'b0;
      after_pass_end <= 1'b0;
      after_run_end <= 1'b0;
      head_valid <= 1'b0;
      head_points <= '0;
      head_twiddle <= '0;
      head_track <= 1'b0;
      head_pass_end <= 1'b0;
      head_run_end <= 1'b0;
    end else if (advance) begin
      after_valid <= issue_valid;
      after_points <= issue_points;
      after_twiddle <= issue_twiddle;
      after_track <= direction & last_pass;
      after_pass_end <= last_group & !last_pass;
      after_run_end <= last_group & last_pass;
      head_valid <= after_valid;
      head_points <= after_points;
      head_twiddle <= after_twiddle;
      head_track <= after_track;
      head_pass_end <= after_pass_end;
      head_run_end <= after_run_end;
    end
  end

  // PIPELINE TAGS
  logic [RESULT_STAGE:0]                       tag_valid;
  logic [RESULT_STAGE:0][LANES-1:0][11:0]      tag_points;
  logic [TWIDDLE_STAGE:0][BUTTERFLIES-1:0][4:0] tag_twiddle;
  logic [RESULT_STAGE:0]                       tag_track;
  logic [RESULT_STAGE:0]                       tag_pass_end;
  logic [RESULT_STAGE+1:0]                     tag_run_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_points <= '0;
      tag_twiddle <= '0;
      tag_track <= '0;
      tag_pass_end <= '0;
      tag_run_end <= '0;
    end else begin
      tag_valid <= {tag_valid[RESULT_STAGE-1:0], head_valid & advance};
      tag_points <= {tag_points[RESULT_STAGE-1:0], head_points};
      tag_twiddle <= {tag_twiddle[TWIDDLE_STAGE-1:0], head_twiddle};
      tag_track <= {tag_track[RESULT_STAGE-1:0], head_track};
      tag_pass_end <= {tag_pass_end[RESULT_STAGE-1:0], head_pass_end & head_valid & advance};
      tag_run_end <= {tag_run_end[RESULT_STAGE:0], head_run_end & head_valid & advance};
    end
  end

  assign run_end = tag_run_end[RESULT_STAGE+1];

  // HAZARD CHECK
  logic [GROUPS-1:0] stall_group;

  cbs_transform_hazard #(
    .LANES (LANES),
    .DEPTH (DEPTH),
    .GROUPS(GROUPS)
  ) u_hazard (
    .clk         (clk),
    .rst_n       (rst_n),
    .after_valid (after_valid),
    .after_points(after_points),
    .after_groups(groups_of(banks_read(after_valid, after_points))),
    .head_valid  (head_valid),
    .head_points (head_points),
    .head_groups (groups_of(banks_read(head_valid, head_points))),
    .stage_valid (tag_valid[DEPTH-2:0]),
    .stage_points(tag_points[DEPTH-2:0]),
    .stall       (stall),
    .stall_copy  (stall_group)
  );

  // READ REQUESTS
  logic [TILE_BANKS-1:0] head_banks;

  assign head_banks = banks_read(head_valid, head_points);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_a_ren <= '0;
      tile_a_addr <= '0;
    end else begin
      for (int bank = 0; bank < TILE_BANKS; bank++) begin
        tile_a_ren[bank] <= head_banks[bank] & !stall_group[bank < 4 ? 0 : bank < 6 ? 1 : 2];
        tile_a_addr[bank] <= '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (head_valid && bank_of(head_points[lane]) == 3'(bank)) begin
            tile_a_addr[bank] <= address_of(head_points[lane]);
          end
        end
      end
    end
  end

  // READ CROSSBAR
  logic [LANES-1:0][TILE_DATA_WIDTH-1:0] operand;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] = tile_a_rdata[bank_of(tag_points[READ_STAGE][lane])];
    end
  end

  // BUTTERFLIES
  logic [1:0]                            shift;
  logic [LANES-1:0][TILE_DATA_WIDTH-1:0] result;

  for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_butterfly
    logic [15:0] cos_neg;
    logic [15:0] sin_neg;

    cbs_twiddle u_twiddle (
      .index  (tag_twiddle[TWIDDLE_STAGE][butterfly]),
      .cos_neg(cos_neg),
      .sin_neg(sin_neg)
    );

    cbs_butterfly u_butterfly (
      .clk           (clk),
      .rst_n         (rst_n),
      .load_direction(run_start),
      .run_inverse   (inverse),
      .first         (operand[2*butterfly]),
      .second        (operand[2*butterfly+1]),
      .shift         (shift),
      .cos_neg       (cos_neg),
      .sin_neg       (sin_neg),
      .first_result  (result[2*butterfly]),
      .second_result (result[2*butterfly+1])
    );
  end

  // BLOCK FLOATING POINT
  // The next pass's input shift comes from the largest component magnitude
  // written by this pass. The first pass of a run takes 2, because the
  // input maximum is not known before the first read.
  function automatic logic reaches_half(input logic signed [15:0] value);
    return value >= 16'sd16384 || value <= -16'sd16384;
  endfunction

  function automatic logic reaches_quarter(input logic signed [15:0] value);
    return value >= 16'sd8192 || value <= -16'sd8192;
  endfunction

  logic       half_scale;
  logic       quarter_scale;
  logic       seen_half;
  logic       seen_quarter;
  logic [1:0] pass_shift;

  always_comb begin
    half_scale = 1'b0;
    quarter_scale = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      half_scale = half_scale | reaches_half(result[lane][31:16]) | reaches_half(result[lane][15:0]);
      quarter_scale = quarter_scale | reaches_quarter(result[lane][31:16]) | reaches_quarter(result[lane][15:0]);
    end
    half_scale = half_scale & tag_valid[RESULT_STAGE];
    quarter_scale = quarter_scale & tag_valid[RESULT_STAGE];
  end

  assign pass_shift = (seen_half | half_scale) ? 2'd2 : (seen_quarter | quarter_scale) ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_half <= 1'b0;
      seen_quarter <= 1'b0;
      shift <= 2'd2;
      exponent <= '0;
    end else if (run_start) begin
      seen_half <= 1'b0;
      seen_quarter <= 1'b0;
      shift <= 2'd2;
      exponent <= 5'd2;
    end else if (tag_pass_end[RESULT_STAGE]) begin
      seen_half <= 1'b0;
      seen_quarter <= 1'b0;
      shift <= pass_shift;
      exponent <= exponent + 5'(pass_shift);
    end else begin
      seen_half <= seen_half | half_scale;
      seen_quarter <= seen_quarter | quarter_scale;
    end
  end

  // WRITE REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_b_wen <= '0;
      tile_b_addr <= '0;
      tile_b_wdata <= '0;
    end else begin
      for (int bank = 0; bank < TILE_BANKS; bank++) begin
        tile_b_wen[bank] <= 1'b0;
        tile_b_addr[bank] <= '0;
        tile_b_wdata[bank] <= '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (tag_valid[RESULT_STAGE] && bank_of(tag_points[RESULT_STAGE][lane]) == 3'(bank)) begin
            tile_b_wen[bank] <= 1'b1;
            tile_b_addr[bank] <= address_of(tag_points[RESULT_STAGE][lane]);
            tile_b_wdata[bank] <= result[lane];
          end
        end
      end
    end
  end

  assign tile_b_ren = '0;
  assign tile_b_mask = '1;

  // PEAK TRACK
  logic track_write;

  assign track_write = tag_valid[RESULT_STAGE] & tag_track[RESULT_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_x <= '0;
      track_y <= '0;
      track_data <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        track_valid[lane] <= track_write;
        track_x[lane] <= track_write ? tag_points[RESULT_STAGE][lane][5:0] : 6'd0;
        track_y[lane] <= track_write ? tag_points[RESULT_STAGE][lane][11:6] : 6'd0;
        track_data[lane] <= track_write ? result[lane] : '0;
      end
    end
  end

  // DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= run_end;
    end
  end

endmodule
