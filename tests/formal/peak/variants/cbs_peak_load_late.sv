// Made by tests/formal/peak/numerator_load.py from rtl/cbs_peak.sv of commit b1447ae.
// Peak unit: surface maxima, peak volumes, neighbour reads, parabolic fit and
// weighted estimate.
module cbs_peak_load_late
  import cbs_pkg::*;
#(
  parameter int LANES = 2           // track lanes, 2 x BUTTERFLIES, a power of two
) (
  input  logic clk,
  input  logic rst_n,

  // TRACK LANES
  input  logic [LANES-1:0] track_valid,
  input  logic [LANES-1:0][5:0] track_x,
  input  logic [LANES-1:0][5:0] track_y,
  input  logic [LANES-1:0][TILE_DATA_WIDTH-1:0] track_data,

  // STEP CONTROL AND SETTINGS
  input  logic start,
  input  logic have_previous,
  input  logic [4:0] exponent,
  input  logic [6:0] perf_box_width,
  input  logic [6:0] perf_box_height,
  input  logic [6:0] pic_box_width,
  input  logic [6:0] pic_box_height,
  input  logic [23:0] peak_threshold,

  // ESTIMATE
  output logic done,
  output logic estimate_valid,
  output logic signed [23:0] estimate_x,
  output logic signed [23:0] estimate_y,
  output logic no_estimate,
  output logic signed [15:0] height_perf,
  output logic signed [15:0] height_pic,

  // TILE BANK REQUESTS
  output logic [TILE_BANKS-1:0] tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0] tile_b_ren,
  output logic [TILE_BANKS-1:0] tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask
);

  localparam int NODES = LANES - 1;
  localparam int SUM_WIDTH = 36;
  localparam int FIT_WIDTH = 6;
  localparam int MEAN_WIDTH = 19;
  localparam int SPLIT = 18;
  localparam int LOW_NUMERATOR = 17;

  // SCHEDULE
  // The volume phase reads the 24 words around each surface's maximum, the
  // perforation first, one a cycle from VOLUME_START on. Each word lands
  // VOLUME_LAND counts after its issue and is added to its surface's volume.
  // The surfaces that count are decided at DECIDE, from the heights, the
  // volumes and the agreement of the two maxima, all registered by then.
  // Fit k is perforation x, picture x, perforation y and picture y for k = 0
  // to 3, so bit 0 names the surface and bit 1 the axis. Each fit runs its
  // stages at count READ_START + FIT_PERIOD * k + offset, and its reads
  // follow the volume reads on port A. The weighted sums are added in halves
  // a cycle apart, and each axis has its own mean divider. The x division
  // starts a cycle after MEAN_LOAD_X.
  localparam int VOLUME_START = 1;
  localparam int VOLUME_READS = 24;                 // per surface, the 5 x 5 words but the centre
  localparam int VOLUME_LAND = TILE_READ_LATENCY + 2;
  localparam int VOLUME_END = VOLUME_START + 2 * VOLUME_READS;
  localparam int DECIDE = VOLUME_END + VOLUME_LAND + 2;
  localparam int READ_START = VOLUME_END;
  localparam int FIT_PERIOD = 7;
  localparam int ISSUE_LEFT = 0;
  localparam int ISSUE_RIGHT = 1;
  localparam int TAKE_LEFT = ISSUE_LEFT + TILE_READ_LATENCY + 1;
  localparam int TAKE_RIGHT = ISSUE_RIGHT + TILE_READ_LATENCY + 1;
  localparam int FIT_TERMS = TAKE_RIGHT + 1;
  localparam int FIT_LOAD = FIT_TERMS + 1;
  localparam int FIT_RESULT = FIT_LOAD + FIT_WIDTH + 1;
  localparam int WEIGHT_LOW = FIT_RESULT + 2;
  localparam int WEIGHT_HIGH = WEIGHT_LOW + 1;
  localparam int ADD_LOW = WEIGHT_HIGH + 1;
  localparam int ADD_HIGH = ADD_LOW + 1;
  localparam int MAGNITUDE_X = READ_START + 1 * FIT_PERIOD + ADD_HIGH + 1;
  localparam int MAGNITUDE_Y = READ_START + 3 * FIT_PERIOD + ADD_HIGH + 1;
  localparam int MEAN_LOAD_X = MAGNITUDE_X + 1;
  localparam int MEAN_LOAD_Y = MEAN_LOAD_X + MEAN_WIDTH + 1;
  localparam int FINISH = MEAN_LOAD_Y + MEAN_WIDTH + 1;

  // The first weight is formed at READ_START + WEIGHT_LOW, after the decision.
  if (DECIDE >= READ_START + WEIGHT_LOW || FINISH > 127) begin : gen_schedule_error
    $error("cbs_peak: the decision must precede the first weight and the step must fit the count");
  end

  // A candidate travels as its rank: valid, the value with its sign bit
  // inverted and the inverted index, so one unsigned compare ranks valid
  // first, then value, then the smaller y * 64 + x.
  function automatic logic [28:0] rank_of(logic valid, logic [15:0] value, logic [5:0] y, logic [5:0] x);
    rank_of = {valid, !value[15], value[14:0], ~y, ~x};
  endfunction

  function automatic logic [11:0] neighbour(logic [11:0] centre, logic vertical, logic side);
    logic [5:0] x;
    logic [5:0] y;
    x = centre[5:0];
    y = centre[11:6];
    if (!vertical) begin
      x = side ? x + 6'd1 : x - 6'd1;
    end else begin
      y = side ? y + 6'd1 : y - 6'd1;
    end
    neighbour = {y, x};
  endfunction

  function automatic logic [2:0] bank_of(logic [11:0] position);
    bank_of = position[2:0] ^ position[5:3] ^ position[8:6] ^ position[11:9];
  endfunction

  logic running;
  logic [6:0] count;
  logic running_next;
  logic [6:0] count_next;

  // Hit flag and fit index of a per-fit stage at the next count
  function automatic logic [2:0] stage(logic active, logic [6:0] now, int offset);
    stage = 3'b000;
    for (int fit = 0; fit < 4; fit++) begin
      if (active && now == 7'(READ_START + FIT_PERIOD * fit + offset)) begin
        stage = {1'b1, 2'(fit)};
      end
    end
  endfunction

  // TRACKER
  localparam logic [27:0] REARMED = {16'h0000, 12'hFFF};  // -32768 at (0, 0)

  logic [1:0][LANES-1:0][28:0] leaf;
  logic [1:0][NODES-1:0][28:0] node;
  logic [1:0][27:0] best;
  logic [1:0] best_update;
  logic signed [15:0] best_value [2];
  logic [11:0] best_index [2];
  logic [11:0] node_index [2];
  logic [NODES-1:0] node_valid;
  logic tracker_busy;
  logic finish;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign leaf[0][lane] = rank_of(track_valid[lane], track_data[lane][31:16], track_y[lane], track_x[lane]);
    assign leaf[1][lane] = rank_of(track_valid[lane], track_data[lane][15:0], track_y[lane], track_x[lane]);
  end

  for (genvar surface = 0; surface < 2; surface++) begin : gen_surface
    for (genvar index = 0; index < NODES; index++) begin : gen_node
      logic [28:0] first;
      logic [28:0] second;

      if (2 * index + 1 >= NODES) begin : gen_from_leaves
        assign first = leaf[surface][2 * index + 1 - NODES];
        assign second = leaf[surface][2 * index + 2 - NODES];
      end else begin : gen_from_nodes
        assign first = node[surface][2 * index + 1];
        assign second = node[surface][2 * index + 2];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          node[surface][index] <= '0;
        end else begin
          node[surface][index] <= second > first ? second : first;
        end
      end
    end

    // The best position is re-armed with the lowest value at index 0 after
    // each step. It stands for position (0, 0) in the tie rule, so a surface
    // that is all -32768 still resolves to (0, 0).
    assign best_update[surface] = node[surface][0] > {1'b1, best[surface]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best[surface] <= REARMED;
      end else if (finish) begin
        best[surface] <= REARMED;
      end else if (best_update[surface]) begin
        best[surface] <= node[surface][0][27:0];
      end
    end

    assign best_value[surface] = {!best[surface][27], best[surface][26:12]};
    assign best_index[surface] = ~best[surface][11:0];
    assign node_index[surface] = ~node[surface][0][11:0];
  end

  for (genvar index = 0; index < NODES; index++) begin : gen_busy
    assign node_valid[index] = node[0][index][28];
  end

  assign tracker_busy = |node_valid;

  // STEP COUNTER
  // Every stage flag is decoded from the next count and registered, so that
  // no stage compares the count in its own cycle.
  logic [2:0] at_issue_left;
  logic [2:0] at_issue_right;
  logic [2:0] at_terms;
  logic [2:0] at_fit_load;
  logic [2:0] at_fit_result;
  logic [2:0] at_weight_low;
  logic [2:0] at_weight_high;
  logic at_add;
  logic at_add_high;
  logic at_add_keep;
  logic at_volume_first;
  logic at_volume_issue;
  logic at_volume_add;
  logic at_volume_add_pic;
  logic at_decide;
  logic at_increment_y;
  logic at_increment;
  logic at_mean_load_x;
  logic at_mean_start_x;
  logic at_mean_start_y;
  logic at_low_numerator;
  logic at_low_numerator_y;

  always_comb begin
    running_next = running;
    count_next = count;
    if (start && !running) begin
      running_next = 1'b1;
      count_next = '0;
    end else if (finish) begin
      running_next = 1'b0;
    end else if (running && (count != 0 || !tracker_busy)) begin
      count_next = count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      finish <= 1'b0;
      at_issue_left <= '0;
      at_issue_right <= '0;
      at_terms <= '0;
      at_fit_load <= '0;
      at_fit_result <= '0;
      at_weight_low <= '0;
      at_weight_high <= '0;
      at_add <= 1'b0;
      at_add_high <= 1'b0;
      at_add_keep <= 1'b0;
      at_volume_first <= 1'b0;
      at_volume_issue <= 1'b0;
      at_volume_add <= 1'b0;
      at_volume_add_pic <= 1'b0;
      at_decide <= 1'b0;
      at_increment_y <= 1'b0;
      at_increment <= 1'b0;
      at_mean_load_x <= 1'b0;
      at_mean_start_x <= 1'b0;
      at_mean_start_y <= 1'b0;
      at_low_numerator <= 1'b0;
      at_low_numerator_y <= 1'b0;
    end else begin
      running <= running_next;
      count <= count_next;
      finish <= running_next && count_next == 7'(FINISH);
      at_issue_left <= stage(running_next, count_next, ISSUE_LEFT);
      at_issue_right <= stage(running_next, count_next, ISSUE_RIGHT);
      at_terms <= stage(running_next, count_next, FIT_TERMS);
      at_fit_load <= stage(running_next, count_next, FIT_LOAD);
      at_fit_result <= stage(running_next, count_next, FIT_RESULT);
      at_weight_low <= stage(running_next, count_next, WEIGHT_LOW);
      at_weight_high <= stage(running_next, count_next, WEIGHT_HIGH);
      at_add <= stage(running_next, count_next, ADD_LOW) != 3'b000 || stage(running_next, count_next, ADD_HIGH) != 3'b000;
      at_add_high <= stage(running_next, count_next, ADD_HIGH) != 3'b000;
      at_add_keep <= stage(running_next, count_next, ADD_HIGH) != 3'b000 || stage(running_next, count_next, ADD_LOW) == 3'b101
          || stage(running_next, count_next, ADD_LOW) == 3'b111;
      at_volume_first <= running_next && count_next == 7'(VOLUME_START);
      at_volume_issue <= running_next && count_next >= 7'(VOLUME_START) && count_next < 7'(VOLUME_END);
      at_volume_add <= running_next && count_next >= 7'(VOLUME_START + VOLUME_LAND)
          && count_next < 7'(VOLUME_END + VOLUME_LAND);
      at_volume_add_pic <= count_next >= 7'(VOLUME_START + VOLUME_LAND + VOLUME_READS);
      at_decide <= running_next && count_next == 7'(DECIDE);
      at_increment_y <= running_next && count_next == 7'(MAGNITUDE_Y + 1);
      at_increment <= running_next && (count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MAGNITUDE_Y + 1));
      at_mean_load_x <= running_next && count_next == 7'(MEAN_LOAD_X);
      at_mean_start_x <= running_next && count_next == 7'(MEAN_LOAD_X + 1);
      at_mean_start_y <= running_next && count_next == 7'(MEAN_LOAD_Y);
      at_low_numerator <= running_next && (count_next == 7'(MEAN_LOAD_X + 1) || count_next == 7'(MEAN_LOAD_Y - 1));
      at_low_numerator_y <= running_next && count_next == 7'(MEAN_LOAD_Y - 1);
    end
  end

  // THRESHOLD AND LIMITS
  // PEAK_THRESHOLD is taken once, at the volume phase's first count. A value
  // reaches a limit L when value x 2^exponent >= L, compared as
  // value >= ceil(L / 2^exponent) to avoid a wide shifter. The height's limit
  // is PEAK_THRESHOLD, a volume's is VOLUME_FACTOR times it and the two
  // volumes' sum JOINT_FACTOR times it.
  localparam int LIMIT_WIDTH = 26;

  logic [23:0] threshold;
  logic [LIMIT_WIDTH-1:0] below_shift;
  logic [LIMIT_WIDTH-1:0] triple;
  logic [LIMIT_WIDTH-1:0] quadruple;
  logic [23:0] limit;
  logic [LIMIT_WIDTH-1:0] volume_limit;
  logic [LIMIT_WIDTH-1:0] joint_limit;
  logic [1:0] counts;
  logic [14:0] weight [2];
  logic [15:0] weight_sum;

  function automatic logic [LIMIT_WIDTH-1:0] ceiling_shift(logic [LIMIT_WIDTH-1:0] value,
                                                          logic [LIMIT_WIDTH-1:0] below, logic [4:0] shift);
    ceiling_shift = (value >> shift) + LIMIT_WIDTH'(|(value & below));
  endfunction

  always_comb begin
    for (int bit_index = 0; bit_index < LIMIT_WIDTH; bit_index++) begin
      below_shift[bit_index] = exponent > 5'(bit_index);
    end
  end

  assign quadruple = {threshold, 2'b00};

  always_comb begin
    for (int surface = 0; surface < 2; surface++) begin
      weight[surface] = counts[surface] ? best_value[surface][14:0] : 15'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      triple <= '0;
      limit <= '0;
      volume_limit <= '0;
      joint_limit <= '0;
      weight_sum <= '0;
    end else begin
      if (at_volume_first) begin
        threshold <= peak_threshold;
      end
      triple <= LIMIT_WIDTH'(threshold) + LIMIT_WIDTH'({threshold, 1'b0});
      limit <= 24'(ceiling_shift(LIMIT_WIDTH'(threshold), below_shift, exponent));
      volume_limit <= ceiling_shift(triple, below_shift, exponent);
      joint_limit <= ceiling_shift(quadruple, below_shift, exponent);
      weight_sum <= 16'(weight[0]) + 16'(weight[1]);
    end
  end

  // VOLUME READ POSITIONS
  // The volume reads step through the 5 x 5 words around the maximum in
  // rows, wrapped at the tile's edges, skipping the centre, first for the
  // perforation and then for the picture. After the 48th read the column,
  // row and surface are back at zero.
  logic [2:0] volume_column;
  logic [2:0] volume_row;
  logic volume_surface;
  logic [2:0] column_next;
  logic [2:0] row_next;
  logic [11:0] volume_centre;
  logic [11:0] volume_position;

  always_comb begin
    column_next = volume_column == 3'd4 ? 3'd0 : volume_column + 3'd1;
    row_next = volume_column != 3'd4 ? volume_row : volume_row == 3'd4 ? 3'd0 : volume_row + 3'd1;
    if (column_next == 3'd2 && row_next == 3'd2) begin
      column_next = 3'd3;
    end
  end

  assign volume_centre = best_index[volume_surface];
  assign volume_position = {volume_centre[11:6] + 6'(volume_row) - 6'd2, volume_centre[5:0] + 6'(volume_column) - 6'd2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volume_column <= '0;
      volume_row <= '0;
      volume_surface <= 1'b0;
    end else if (finish) begin
      volume_column <= '0;
      volume_row <= '0;
      volume_surface <= 1'b0;
    end else if (at_volume_issue) begin
      volume_column <= column_next;
      volume_row <= row_next;
      if (volume_column == 3'd4 && volume_row == 3'd4) begin
        volume_surface <= !volume_surface;
      end
    end
  end

  // NEIGHBOUR READS
  // A read is taken TILE_READ_LATENCY + 1 cycles after its issue. A fit's
  // read is taken from the bank of the neighbour of the best position in the
  // take cycle: the bank is picked a cycle early for both the current best
  // and the tracker's candidate, and the best's update decides between them.
  // A volume read carries its bank, and its word lands in right
  // VOLUME_LAND counts after the issue.
  logic issue;
  logic [1:0] issue_fit;
  logic issue_side;
  logic [11:0] issue_position;
  logic issue_surface;
  logic [TILE_READ_LATENCY-1:0][3:0] issued;   // fit read, surface, vertical, side
  logic [TILE_READ_LATENCY-1:0][3:0] volume_issued;   // volume read, bank
  logic [3:0] take_next;
  logic [TILE_BANKS-1:0] take_bank;
  logic take_half;
  logic [2:0] bank_kept;
  logic [2:0] bank_moved;
  logic [TILE_DATA_WIDTH-1:0] take_word;
  logic [TILE_ADDR_WIDTH-1:0] read_address;
  logic signed [15:0] left;
  logic signed [15:0] right;

  assign issue = at_issue_left[2] || at_issue_right[2];
  assign issue_fit = at_issue_left[2] ? at_issue_left[1:0] : at_issue_right[1:0];
  assign issue_side = at_issue_right[2];
  assign issue_position = neighbour(best_index[issue_fit[0]], issue_fit[1], issue_side);
  assign issue_surface = issue ? issue_fit[0] : volume_surface;

  assign take_next = issued[TILE_READ_LATENCY-1];
  assign bank_kept = bank_of(neighbour(best_index[take_next[2]], take_next[1], take_next[0]));
  assign bank_moved = bank_of(neighbour(node_index[take_next[2]], take_next[1], take_next[0]));

  always_comb begin
    take_word = '0;
    for (int bank = 0; bank < TILE_BANKS; bank++) begin
      take_word = take_word | (take_bank[bank] ? tile_a_rdata[bank] : '0);
    end
  end

  // The left value arrives one cycle before the right one, so a two-stage
  // shift holds both at FIT_TERMS.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_a_ren <= '0;
      read_address <= '0;
      issued <= '0;
      volume_issued <= '0;
      take_bank <= '0;
      take_half <= 1'b0;
      left <= '0;
      right <= '0;
    end else begin
      tile_a_ren <= '0;
      if (issue) begin
        tile_a_ren <= TILE_BANKS'(1) << bank_of(issue_position);
      end else if (at_volume_issue) begin
        tile_a_ren <= TILE_BANKS'(1) << bank_of(volume_position);
      end
      read_address <= issue ? {issue_position[11:6], issue_position[5:3]}
                            : {volume_position[11:6], volume_position[5:3]};
      issued <= {issued[TILE_READ_LATENCY-2:0], issue, issue_surface, issue_fit[1], issue_side};
      volume_issued <= {volume_issued[TILE_READ_LATENCY-2:0], at_volume_issue && !issue, bank_of(volume_position)};
      take_bank <= '0;
      if (take_next[3]) begin
        take_bank <= TILE_BANKS'(1) << (best_update[take_next[2]] && !finish ? bank_moved : bank_kept);
      end else if (volume_issued[TILE_READ_LATENCY-1][3]) begin
        take_bank <= TILE_BANKS'(1) << volume_issued[TILE_READ_LATENCY-1][2:0];
      end
      take_half <= take_next[2];
      left <= right;
      right <= take_half ? take_word[15:0] : take_word[31:16];
    end
  end

  for (genvar bank = 0; bank < TILE_BANKS; bank++) begin : gen_bank
    assign tile_a_addr[bank] = read_address;
  end

  assign tile_b_ren = '0;
  assign tile_b_wen = '0;
  assign tile_b_addr = '0;
  assign tile_b_wdata = '0;
  assign tile_b_mask = '0;

  // VOLUMES AND DECISION
  // Each volume starts from the height and adds the 24 words read around it.
  // A surface counts alone when its height is positive and its height or
  // its volume reaches its limit. When neither counts alone, both count
  // when both heights are positive, their maxima agree and the two volumes
  // together reach the joint limit. The maxima agree when, on each axis,
  // their shifts in frame pixels, position times box size, differ by at
  // most the larger of the two box sizes.
  localparam int VOLUME_WIDTH = 21;                 // 25 words of 16 bits

  logic signed [VOLUME_WIDTH-1:0] volume [2];
  logic signed [VOLUME_WIDTH:0] volume_sum;
  logic [1:0] height_reaches;
  logic [1:0] volume_reaches;
  logic joint_reaches;
  logic signed [13:0] scaled [2][2];                // [surface][axis]
  logic [1:0] axis_agrees;
  logic [1:0] candidate;
  logic [1:0] alone;
  logic joint;
  logic [6:0] larger_box [2];

  assign larger_box[0] = perf_box_width > pic_box_width ? perf_box_width : pic_box_width;
  assign larger_box[1] = perf_box_height > pic_box_height ? perf_box_height : pic_box_height;

  function automatic logic [6:0] box_of(logic surface, logic axis, logic [6:0] perf_width, logic [6:0] perf_height,
                                        logic [6:0] pic_width, logic [6:0] pic_height);
    case ({axis, surface})
      2'b00: box_of = perf_width;
      2'b01: box_of = pic_width;
      2'b10: box_of = perf_height;
      default: box_of = pic_height;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volume[0] <= '0;
      volume[1] <= '0;
      volume_sum <= '0;
      height_reaches <= '0;
      volume_reaches <= '0;
      joint_reaches <= 1'b0;
      for (int surface = 0; surface < 2; surface++) begin
        for (int axis = 0; axis < 2; axis++) begin
          scaled[surface][axis] <= '0;
        end
      end
      axis_agrees <= '0;
      counts <= '0;
    end else begin
      if (at_volume_first) begin
        volume[0] <= VOLUME_WIDTH'(best_value[0]);
        volume[1] <= VOLUME_WIDTH'(best_value[1]);
      end else if (at_volume_add) begin
        volume[at_volume_add_pic] <= volume[at_volume_add_pic] + VOLUME_WIDTH'(right);
      end
      volume_sum <= (VOLUME_WIDTH + 1)'(volume[0]) + (VOLUME_WIDTH + 1)'(volume[1]);
      for (int surface = 0; surface < 2; surface++) begin
        height_reaches[surface] <= 24'(best_value[surface][14:0]) >= limit;
        volume_reaches[surface] <= !volume[surface][VOLUME_WIDTH-1]
            && LIMIT_WIDTH'(volume[surface][VOLUME_WIDTH-2:0]) >= volume_limit;
        for (int axis = 0; axis < 2; axis++) begin
          scaled[surface][axis] <= $signed(axis != 0 ? best_index[surface][11:6] : best_index[surface][5:0])
              * $signed({1'b0, box_of(surface[0], axis[0], perf_box_width, perf_box_height, pic_box_width, pic_box_height)});
        end
      end
      joint_reaches <= !volume_sum[VOLUME_WIDTH] && LIMIT_WIDTH'(volume_sum[VOLUME_WIDTH-1:0]) >= joint_limit;
      for (int axis = 0; axis < 2; axis++) begin
        axis_agrees[axis] <= scaled[0][axis] - scaled[1][axis] <= $signed({7'd0, larger_box[axis]})
            && scaled[1][axis] - scaled[0][axis] <= $signed({7'd0, larger_box[axis]});
      end
      if (at_decide) begin
        counts <= alone != 2'b00 ? alone : {joint, joint};
      end
    end
  end

  for (genvar surface = 0; surface < 2; surface++) begin : gen_candidate
    assign candidate[surface] = best_value[surface] > 0;
    assign alone[surface] = candidate[surface] && (height_reaches[surface] || volume_reaches[surface]);
  end

  assign joint = candidate[0] && candidate[1] && axis_agrees == 2'b11 && joint_reaches;

  // PARABOLIC FIT
  logic signed [15:0] centre;
  logic slope_negative;
  logic [15:0] slope_magnitude;
  logic signed [17:0] curvature;
  logic fit_negative;
  logic fit_flat;
  logic fit_steep;
  logic [FIT_WIDTH-1:0] fit_quotient;
  logic [5:0] fit_magnitude;
  logic signed [6:0] delta;
  logic [11:0] peak_index;
  logic [5:0] peak_position;
  logic signed [12:0] offset;

  assign centre = best_value[at_terms[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_negative <= 1'b0;
      slope_magnitude <= '0;
      curvature <= '0;
      fit_negative <= 1'b0;
      fit_flat <= 1'b0;
      fit_steep <= 1'b0;
    end else begin
      slope_negative <= right < left;
      slope_magnitude <= right < left ? 16'(left - right) : 16'(right - left);
      curvature <= 18'(2 * centre) - 18'(left) - 18'(right);
      if (at_fit_load[2]) begin
        fit_negative <= slope_negative;
        fit_flat <= curvature <= 0;
        fit_steep <= 18'(slope_magnitude) > curvature;
      end
    end
  end

  cbs_divider #(
    .NUMERATOR_WIDTH(23),
    .DENOMINATOR_WIDTH(18),
    .QUOTIENT_WIDTH(FIT_WIDTH)
  ) u_fit_divider (
    .clk,
    .rst_n,
    .start(at_fit_load[2]),
    .numerator(23'({slope_magnitude, 6'd0}) + 23'(curvature[16:0])),
    .denominator({curvature[16:0], 1'b0}),
    .quotient(fit_quotient)
  );

  // With |slope| <= curvature the quotient is at most 32 and the divider is
  // exact. A larger slope only arises when the banks no longer hold what was
  // tracked, and the offset is then clamped to half a pixel.
  assign fit_magnitude = fit_steep ? 6'd32 : fit_quotient;

  always_comb begin
    if (fit_flat) begin
      delta = '0;
    end else if (fit_negative) begin
      delta = -7'(fit_magnitude);
    end else begin
      delta = 7'(fit_magnitude);
    end
  end

  assign peak_index = best_index[at_fit_result[0]];
  assign peak_position = at_fit_result[1] ? peak_index[11:6] : peak_index[5:0];
  assign offset = {peak_position[5], peak_position, 6'd0} + 13'(delta);

  // SCALING AND WEIGHTING
  // One multiplier takes the offset times the box size, then that shift
  // times the weight in two slices of eight bits.
  logic signed [19:0] operand;
  logic [7:0] factor;
  logic signed [28:0] product;
  logic [6:0] box;

  always_comb begin
    case (at_fit_result[1:0])
      2'd0: box = perf_box_width;
      2'd1: box = pic_box_width;
      2'd2: box = perf_box_height;
      default: box = pic_box_height;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      factor <= '0;
      product <= '0;
    end else begin
      product <= operand * $signed({1'b0, factor});
      if (at_fit_result[2]) begin
        operand <= 20'(offset);
        factor <= {1'b0, box};
      end
      if (at_weight_low[2]) begin
        operand <= product[19:0];
        factor <= weight[at_weight_low[0]][7:0];
      end
      if (at_weight_high[2]) begin
        factor <= {1'b0, weight[at_weight_high[0]][14:8]};
      end
    end
  end

  // The sum is added in two halves of 18 bits. The upper half follows a
  // cycle later with the carry of the lower one, so the sum of an axis is
  // complete one cycle after its last slice. The perforation fit of an axis
  // starts the sum, the picture fit adds to it.
  logic [SUM_WIDTH-1:0] addend;
  logic [SPLIT-1:0] sum_low;
  logic [SUM_WIDTH-SPLIT-1:0] sum_high;
  logic [SUM_WIDTH-SPLIT-1:0] upper_addend;
  logic low_carry;
  logic upper_add;
  logic upper_keep;
  logic signed [SUM_WIDTH-1:0] total;

  assign addend = at_add_high ? SUM_WIDTH'(product) <<< 8 : SUM_WIDTH'(product);
  assign total = {sum_high, sum_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= '0;
      sum_high <= '0;
      upper_addend <= '0;
      low_carry <= 1'b0;
      upper_add <= 1'b0;
      upper_keep <= 1'b0;
    end else begin
      upper_add <= at_add;
      if (at_add) begin
        {low_carry, sum_low} <= (SPLIT + 1)'(at_add_keep ? sum_low : '0) + (SPLIT + 1)'(addend[SPLIT-1:0]);
        upper_addend <= addend[SUM_WIDTH-1:SPLIT];
        upper_keep <= at_add_keep;
      end
      if (upper_add) begin
        sum_high <= (upper_keep ? sum_high : '0) + upper_addend + (SUM_WIDTH - SPLIT)'(low_carry);
      end
    end
  end

  // WEIGHTED MEAN
  // The numerator 2 |S| + W is T + W + n, with n the sign of the sum S and
  // T = 2 S inverted when n is set. Its upper part is T's with the carry of
  // the low seventeen bits, so both upper values are ready early and the
  // divider start only selects. The y weights are taken a cycle before the
  // y start, which is the weight sum that the start cycle reads.
  logic [SUM_WIDTH-1:0] doubled;
  logic [SUM_WIDTH-LOW_NUMERATOR-1:0] upper_plus_one;
  logic [15:0] weight_sum_x;
  logic [15:0] addend_first;
  logic [15:0] addend_second;
  logic [LOW_NUMERATOR:0] numerator_low;
  logic [SUM_WIDTH-1:0] numerator;
  logic [1:0] mean_negative;
  logic [MEAN_WIDTH-1:0] mean_quotient_x;
  logic [MEAN_WIDTH-1:0] mean_quotient_y;
  logic signed [MEAN_WIDTH:0] mean_signed_x;
  logic signed [MEAN_WIDTH:0] mean_signed_y;
  logic no_estimate_next;

  assign doubled = {total[SUM_WIDTH-2:0], 1'b0} ^ {SUM_WIDTH{total[SUM_WIDTH-1]}};
  assign addend_first = at_low_numerator_y ? 16'(weight[0]) : weight_sum;
  assign addend_second = at_low_numerator_y ? 16'(weight[1]) : 16'd0;
  assign numerator = {numerator_low[LOW_NUMERATOR] ? upper_plus_one : doubled[SUM_WIDTH-1:LOW_NUMERATOR],
      numerator_low[LOW_NUMERATOR-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_plus_one <= '0;
      weight_sum_x <= '0;
      numerator_low <= '0;
      mean_negative <= '0;
    end else begin
      if (at_increment) begin
        upper_plus_one <= doubled[SUM_WIDTH-1:LOW_NUMERATOR] + 1'b1;
        mean_negative[at_increment_y] <= total[SUM_WIDTH-1];
      end
      if (at_mean_load_x) begin
        weight_sum_x <= weight_sum;
      end
      if (at_low_numerator) begin
        numerator_low <= (LOW_NUMERATOR + 1)'(doubled[LOW_NUMERATOR-1:0]) + (LOW_NUMERATOR + 1)'(addend_first)
            + (LOW_NUMERATOR + 1)'(addend_second) + (LOW_NUMERATOR + 1)'(total[SUM_WIDTH-1]);
      end
    end
  end

  cbs_divider #(
    .NUMERATOR_WIDTH(SUM_WIDTH),
    .DENOMINATOR_WIDTH(17),
    .QUOTIENT_WIDTH(MEAN_WIDTH)
  ) u_mean_x_divider (
    .clk,
    .rst_n,
    .start(at_mean_start_x),
    .numerator(numerator),
    .denominator({weight_sum_x, 1'b0}),
    .quotient(mean_quotient_x)
  );

  cbs_divider #(
    .NUMERATOR_WIDTH(SUM_WIDTH),
    .DENOMINATOR_WIDTH(17),
    .QUOTIENT_WIDTH(MEAN_WIDTH)
  ) u_mean_y_divider (
    .clk,
    .rst_n,
    .start(at_mean_start_y),
    .numerator(numerator),
    .denominator({weight_sum, 1'b0}),
    .quotient(mean_quotient_y)
  );

  assign mean_signed_x = mean_negative[0] ? -(MEAN_WIDTH + 1)'(mean_quotient_x) : (MEAN_WIDTH + 1)'(mean_quotient_x);
  assign mean_signed_y = mean_negative[1] ? -(MEAN_WIDTH + 1)'(mean_quotient_y) : (MEAN_WIDTH + 1)'(mean_quotient_y);
  assign no_estimate_next = !have_previous || counts == 2'b00;

  // OUTPUTS
  logic signed [MEAN_WIDTH:0] mean_x;
  logic signed [MEAN_WIDTH:0] mean_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_x <= '0;
      mean_y <= '0;
      estimate_valid <= 1'b0;
      no_estimate <= 1'b0;
      height_perf <= '0;
      height_pic <= '0;
    end else begin
      estimate_valid <= finish;
      if (finish) begin
        mean_x <= no_estimate_next ? '0 : mean_signed_x;
        mean_y <= no_estimate_next ? '0 : mean_signed_y;
        no_estimate <= no_estimate_next;
        height_perf <= best_value[0];
        height_pic <= best_value[1];
      end
    end
  end

  assign estimate_x = 24'(mean_x);
  assign estimate_y = 24'(mean_y);
  assign done = estimate_valid;

endmodule
