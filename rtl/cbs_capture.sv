// Capture unit: box sums of the perforation band and the picture window in the tile banks, then a pass that
// subtracts each region's mean and applies the window.
module cbs_capture
  import cbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ANALYSIS STREAM
  input  logic [15:0] ana_tdata,
  input  logic        ana_tvalid,
  input  logic        ana_tlast,
  input  logic [1:0]  ana_tuser,
  input  logic        perf_tvalid,         // copies of ana_tvalid and ana_tuser[0] for the perforation band
  input  logic        perf_tuser,
  input  logic        pic_tvalid,          // and for the picture window
  input  logic        pic_tuser,

  // REGION SETTINGS
  input  logic [12:0] perf_x,
  input  logic [12:0] perf_y,
  input  logic [6:0]  perf_width,
  input  logic [6:0]  perf_height,
  input  logic [12:0] pic_x,
  input  logic [12:0] pic_y,
  input  logic [6:0]  pic_width,
  input  logic [6:0]  pic_height,

  // SEQUENCER
  input  logic        arm,
  output logic        frame_accepted,
  output logic        frame_splice,
  output logic        last_pixel,
  output logic        done,

  // TILE BANKS
  output logic [TILE_BANKS-1:0]                      tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0]                      tile_b_ren,
  output logic [TILE_BANKS-1:0]                      tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata
);

  localparam int STAGES = 8;

  function automatic logic [2:0] bank_of(input logic [5:0] row, input logic [5:0] column);
    return column[2:0] ^ column[5:3] ^ row[2:0] ^ row[5:3];
  endfunction

  // FRAME CONTROL
  // Each region takes its frame start decision from its own copies of the
  // port registers and of busy, so that no accept net spans the unit.
  logic busy;
  logic perf_busy;
  logic pic_busy;
  logic settled;
  logic settled_next;
  logic frame_start;
  logic perf_frame_start;
  logic pic_frame_start;
  logic accept;
  logic perf_accept;
  logic pic_accept;
  logic mean_load;
  logic mean_pass_end;

  assign frame_start = ana_tvalid && ana_tuser[0];
  assign perf_frame_start = perf_tvalid && perf_tuser;
  assign pic_frame_start = pic_tvalid && pic_tuser;
  assign accept = frame_start && arm && !busy;
  assign perf_accept = perf_frame_start && arm && !perf_busy;
  assign pic_accept = pic_frame_start && arm && !pic_busy;

  // INPUT REGISTER
  logic        in_valid;
  logic        in_last;
  logic [15:0] in_data;
  logic [12:0] column_position;
  logic [12:0] line_position;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= '0;
      column_position <= '0;
      line_position <= '0;
    end else begin
      in_valid <= ana_tvalid && (accept || (busy && !settled && !frame_start));
      in_last <= ana_tlast;
      in_data <= ana_tdata;

      if (accept) begin
        column_position <= '0;
        line_position <= '0;
      end else if (in_valid && in_last) begin
        column_position <= '0;
        line_position <= line_position + 13'd1;
      end else if (in_valid) begin
        column_position <= column_position + 13'd1;
      end
    end
  end

  // REGION INPUT COPIES
  // keep on these and on the input register stops synthesis from merging the
  // copies back into one register.
  logic perf_pixel_valid;
  logic perf_pixel_last;
  logic perf_end;                          // frame start that ends an incomplete frame
  logic pic_pixel_valid;
  logic pic_pixel_last;
  logic pic_end;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_pixel_valid <= 1'b0;
      perf_pixel_last <= 1'b0;
      perf_end <= 1'b0;
      perf_busy <= 1'b0;
    end else begin
      perf_pixel_valid <= perf_tvalid && (perf_accept || (perf_busy && !settled && !perf_frame_start));
      perf_pixel_last <= ana_tlast;
      perf_end <= perf_frame_start && perf_busy && !settled;
      if (perf_accept) begin
        perf_busy <= 1'b1;
      end else if (mean_pass_end) begin
        perf_busy <= 1'b0;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_pixel_valid <= 1'b0;
      pic_pixel_last <= 1'b0;
      pic_end <= 1'b0;
      pic_busy <= 1'b0;
    end else begin
      pic_pixel_valid <= pic_tvalid && (pic_accept || (pic_busy && !settled && !pic_frame_start));
      pic_pixel_last <= ana_tlast;
      pic_end <= pic_frame_start && pic_busy && !settled;
      if (pic_accept) begin
        pic_busy <= 1'b1;
      end else if (mean_pass_end) begin
        pic_busy <= 1'b0;
      end
    end
  end

  // REGIONS
  logic        perf_row_active;
  logic        perf_settled;
  logic        perf_settling;
  logic        perf_stop;
  logic        perf_drop;
  logic [3:0]  perf_pre_shift;
  logic        perf_complete;
  logic [21:0] perf_sum;
  logic [5:0]  perf_column;
  logic [5:0]  perf_row;
  logic        perf_first;
  logic        perf_last;
  logic        perf_row_end;

  logic        pic_row_active;
  logic        pic_settled;
  logic        pic_settling;
  logic        pic_stop;
  logic        pic_drop;
  logic [3:0]  pic_pre_shift;
  logic        pic_complete;
  logic [21:0] pic_sum;
  logic [5:0]  pic_column;
  logic [5:0]  pic_row;
  logic        pic_first;
  logic        pic_last;
  logic        pic_row_end;

  logic columns_overlap;
  logic shared_line;

  // A line that both regions would cover with overlapping columns stops the
  // picture window before it counts a pixel, so no pixel is summed twice. The
  // overlap is found from the settings as they are latched.
  function automatic logic [13:0] column_end(input logic [12:0] origin, input logic [6:0] width);
    logic [6:0] size;
    size = width[5:0] == 6'd0 ? 7'd64 : {1'b0, width[5:0]};
    return {1'b0, origin} + {1'b0, size, 6'd0};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_overlap <= 1'b0;
    end else if (accept) begin
      columns_overlap <= {1'b0, perf_x} < column_end(pic_x, pic_width)
                         && {1'b0, pic_x} < column_end(perf_x, perf_width);
    end
  end

  assign shared_line = pic_pixel_valid && perf_row_active && pic_row_active && columns_overlap;

  cbs_capture_region u_perf (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (perf_accept),
    .origin_x        (perf_x),
    .origin_y        (perf_y),
    .box_width       (perf_width),
    .box_height      (perf_height),
    .pixel_valid     (perf_pixel_valid),
    .pixel_last      (perf_pixel_last),
    .pixel_data      (in_data),
    .column_position (column_position),
    .line_position   (line_position),
    .stop_request    (perf_end),
    .row_active      (perf_row_active),
    .settled         (perf_settled),
    .settling        (perf_settling),
    .stop            (perf_stop),
    .pre_shift       (perf_pre_shift),
    .complete        (perf_complete),
    .run_sum         (perf_sum),
    .box_column      (perf_column),
    .box_row         (perf_row),
    .first_line      (perf_first),
    .last_line       (perf_last),
    .row_end         (perf_row_end),
    .drop            (perf_drop)
  );

  cbs_capture_region u_pic (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (pic_accept),
    .origin_x        (pic_x),
    .origin_y        (pic_y),
    .box_width       (pic_width),
    .box_height      (pic_height),
    .pixel_valid     (pic_pixel_valid),
    .pixel_last      (pic_pixel_last),
    .pixel_data      (in_data),
    .column_position (column_position),
    .line_position   (line_position),
    .stop_request    (pic_end || shared_line),
    .row_active      (pic_row_active),
    .settled         (pic_settled),
    .settling        (pic_settling),
    .stop            (pic_stop),
    .pre_shift       (pic_pre_shift),
    .complete        (pic_complete),
    .run_sum         (pic_sum),
    .box_column      (pic_column),
    .box_row         (pic_row),
    .first_line      (pic_first),
    .last_line       (pic_last),
    .row_end         (pic_row_end),
    .drop            (pic_drop)
  );

  assign settled = perf_settled && pic_settled;
  assign settled_next = (perf_settled || perf_settling) && (pic_settled || pic_settling);

  // RUN REGISTER
  // The regions never count the same pixel, so at most one run ends per cycle.
  logic        run_valid;
  logic        run_half;                   // 0 perforation band (real), 1 picture window (imaginary)
  logic        run_first;                  // first line of its box row, written without a read
  logic        run_last;                   // last line of its box row, adds to the region's total
  logic        run_row_end;                // last run of its box row
  logic [2:0]  run_bank;
  logic [5:0]  run_row;
  logic [5:0]  run_column;
  logic [21:0] run_sum;
  logic [TILE_BANKS-1:0] run_read;         // bank of a run that reads, decoded
  logic        run_next;
  logic        first_next;
  logic [2:0]  bank_next;

  assign run_next = (perf_complete && !perf_stop) || (pic_complete && !pic_stop);
  assign first_next = pic_complete ? pic_first : perf_first;
  assign bank_next = pic_complete ? bank_of(pic_row, pic_column) : bank_of(perf_row, perf_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_half <= 1'b0;
      run_first <= 1'b0;
      run_last <= 1'b0;
      run_row_end <= 1'b0;
      run_bank <= '0;
      run_row <= '0;
      run_column <= '0;
      run_sum <= '0;
      run_read <= '0;
    end else begin
      run_valid <= run_next;
      run_half <= pic_complete;
      run_first <= first_next;
      run_last <= pic_complete ? pic_last : perf_last;
      run_row_end <= pic_complete ? pic_row_end : perf_row_end;
      run_bank <= bank_next;
      run_row <= pic_complete ? pic_row : perf_row;
      run_column <= pic_complete ? pic_column : perf_column;
      run_sum <= pic_complete ? pic_sum : perf_sum;
      for (int b = 0; b < TILE_BANKS; b++) begin
        run_read[b] <= run_next && !first_next && bank_next == 3'(b);
      end
    end
  end

  // DROPPED RUNS
  // The mean pass reads a stopped region's unfinished box row as 0. Its runs
  // that are three or more cycles from their write request are dropped,
  // because after a short line their writes could meet the other region's
  // reads of the same words on the next line. Later runs write before any such
  // read. The last run of a box row finishes it and is never dropped, so the
  // row counts below need not wait for the drop.
  function automatic logic dropped(input logic half, input logic [5:0] row);
    return half ? pic_drop && row == pic_row : perf_drop && row == perf_row;
  endfunction

  // SLOT PIPELINE
  // Slot 0 holds the read request, slot 6 the last step before the write
  // request and slot 7 the write request itself. Runs and the mean pass's
  // words share it; a pass word is never dropped.
  localparam int LAST_DROP = 4;
  logic [STAGES-1:0] slot_valid;
  logic [STAGES-1:0] slot_pass;
  logic [STAGES-1:0] slot_half;
  logic [STAGES-1:0] slot_first;
  logic [STAGES-1:0] slot_last;
  logic [STAGES-1:0] slot_row_end;
  logic [2:0]        slot_bank [STAGES];
  logic [5:0]        slot_row [STAGES];
  logic [5:0]        slot_column [STAGES];
  logic              issue;
  logic              drained;
  logic [6:0]        perf_rows;            // box rows whose last run has ended
  logic [6:0]        pic_rows;

  assign issue = run_valid && !dropped(run_half, run_row);
  assign drained = !run_valid && slot_valid == '0;

  // MEAN PASS ISSUE
  // Once the means are loaded, words 0 to 4,095 of the tile are read one a
  // cycle in row-major order, both halves at once, and written back with each
  // region's mean subtracted and the window applied. No run is in flight then.
  logic        passing;
  logic [12:0] pass_index;                 // word being issued, 4,096 once all are
  logic        pass_issue;
  logic [5:0]  pass_row;
  logic [5:0]  pass_column;
  logic        mean_loaded;

  assign pass_issue = passing && !pass_index[12];
  assign pass_row = pass_index[11:6];
  assign pass_column = pass_index[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passing <= 1'b0;
      pass_index <= '0;
      mean_loaded <= 1'b0;
    end else begin
      mean_loaded <= mean_load;
      if (mean_loaded) begin
        passing <= 1'b1;
        pass_index <= '0;
      end else if (pass_issue) begin
        pass_index <= pass_index + 13'd1;
      end else if (mean_pass_end) begin
        passing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_pass <= '0;
      slot_half <= '0;
      slot_first <= '0;
      slot_last <= '0;
      slot_row_end <= '0;
      for (int i = 0; i < STAGES; i++) begin
        slot_bank[i] <= '0;
        slot_row[i] <= '0;
        slot_column[i] <= '0;
      end
    end else begin
      slot_valid[0] <= issue || pass_issue;
      slot_pass[0] <= pass_issue;
      slot_half[0] <= run_half;
      slot_first[0] <= run_first;
      slot_last[0] <= run_last;
      slot_row_end[0] <= run_row_end;
      slot_bank[0] <= pass_issue ? bank_of(pass_row, pass_column) : run_bank;
      slot_row[0] <= pass_issue ? pass_row : run_row;
      slot_column[0] <= pass_issue ? pass_column : run_column;
      for (int i = 1; i < STAGES; i++) begin
        slot_valid[i] <= slot_valid[i - 1]
                         && (slot_pass[i - 1] || !(i - 1 <= LAST_DROP && dropped(slot_half[i - 1], slot_row[i - 1])));
        slot_pass[i] <= slot_pass[i - 1];
        slot_half[i] <= slot_half[i - 1];
        slot_first[i] <= slot_first[i - 1];
        slot_last[i] <= slot_last[i - 1];
        slot_row_end[i] <= slot_row_end[i - 1];
        slot_bank[i] <= slot_bank[i - 1];
        slot_row[i] <= slot_row[i - 1];
        slot_column[i] <= slot_column[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_rows <= '0;
      pic_rows <= '0;
    end else if (accept) begin
      perf_rows <= '0;
      pic_rows <= '0;
    end else if (run_valid && run_row_end) begin
      if (run_half) begin
        pic_rows <= pic_rows + 7'd1;
      end else begin
        perf_rows <= perf_rows + 7'd1;
      end
    end
  end

  // READ REQUEST
  logic [TILE_ADDR_WIDTH-1:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_a_ren <= '0;
      read_address <= '0;
    end else begin
      for (int b = 0; b < TILE_BANKS; b++) begin
        tile_a_ren[b] <= (run_read[b] && !dropped(run_half, run_row))
                         || (pass_issue && bank_of(pass_row, pass_column) == 3'(b));
      end
      read_address <= pass_issue ? {pass_row, pass_column[5:3]} : {run_row, run_column[5:3]};
    end
  end

  // RUN CONTRIBUTION
  // Shift right by s with rounding, as ((sum >> (s - 1)) + 1) >> 1. The shift
  // and the rounding add take one slot each.
  logic [21:0] slot_sum;
  logic [3:0]  slot_shift;
  logic [21:0] shifted;
  logic [16:0] shifted_q;                  // slot 1
  logic [16:0] rounded;
  logic [15:0] contribution [2:4];

  assign shifted = slot_sum >> slot_shift;
  assign rounded = shifted_q + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sum <= '0;
      slot_shift <= '0;
      shifted_q <= '0;
      for (int i = 2; i <= 4; i++) begin
        contribution[i] <= '0;
      end
    end else begin
      slot_sum <= run_sum;
      slot_shift <= run_half ? pic_pre_shift : perf_pre_shift;
      shifted_q <= shifted[16:0];
      contribution[2] <= rounded[16:1];
      for (int i = 3; i <= 4; i++) begin
        contribution[i] <= contribution[i - 1];
      end
    end
  end

  // WINDOW COEFFICIENT
  logic [9:0] column_weight;
  logic [9:0] row_weight;
  logic [9:0] column_weight_q;
  logic [9:0] row_weight_q;
  logic [9:0] window_product;
  logic [9:0] coefficient;

  cbs_capture_window_table u_column_table (
    .index  (slot_column[2]),
    .weight (column_weight)
  );

  cbs_capture_window_table u_row_table (
    .index  (slot_row[2]),
    .weight (row_weight)
  );

  cbs_capture_multiplier #(
    .VALUE_WIDTH    (10),
    .FRACTION_WIDTH (10)
  ) u_coefficient (
    .clk      (clk),
    .rst_n    (rst_n),
    .value    (column_weight_q),
    .fraction (row_weight_q),
    .product  (window_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_weight_q <= '0;
      row_weight_q <= '0;
      coefficient <= '0;
    end else begin
      column_weight_q <= column_weight;
      row_weight_q <= row_weight;
      coefficient <= window_product;
    end
  end

  // BOX SUM
  // Tile halves hold 0 to 32,767 until the mean pass, so bit 15 is not read.
  logic [31:0] read_word;
  logic [14:0] read_half;
  logic [14:0] previous_sum;
  logic [16:0] total;
  logic [14:0] box_sum;
  logic [14:0] box_sum_q;

  assign read_word = tile_a_rdata[slot_bank[3]];
  assign previous_sum = slot_first[4] ? 15'd0 : read_half;
  assign total = 17'(previous_sum) + 17'(contribution[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= '0;
      box_sum <= '0;
      box_sum_q <= '0;
    end else begin
      read_half <= slot_half[3] ? read_word[14:0] : read_word[30:16];
      box_sum <= total > 17'd32767 ? 15'd32767 : total[14:0];
      box_sum_q <= box_sum;
    end
  end

  // REGION TOTALS
  // The box sums of a box row are added up as its last line is written, and
  // the row's sum joins the region's total with the row's last run. A row that
  // a stopped region leaves unfinished never joins it. The mean
  // is the total over the 4,096 halves, rounded half up.
  logic [20:0] perf_row_total;
  logic [20:0] pic_row_total;
  logic [26:0] perf_total;
  logic [26:0] pic_total;
  logic [14:0] perf_mean;
  logic [14:0] pic_mean;
  logic        total_write;
  logic [26:0] row_with_last;

  assign total_write = slot_valid[6] && !slot_pass[6] && slot_last[6];
  assign row_with_last = 27'(slot_half[6] ? pic_row_total : perf_row_total) + 27'(box_sum_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_row_total <= '0;
      pic_row_total <= '0;
      perf_total <= '0;
      pic_total <= '0;
    end else if (accept) begin
      perf_row_total <= '0;
      pic_row_total <= '0;
      perf_total <= '0;
      pic_total <= '0;
    end else if (total_write) begin
      if (slot_half[6]) begin
        pic_row_total <= slot_row_end[6] ? 21'd0 : row_with_last[20:0];
        if (slot_row_end[6]) begin
          pic_total <= pic_total + row_with_last;
        end
      end else begin
        perf_row_total <= slot_row_end[6] ? 21'd0 : row_with_last[20:0];
        if (slot_row_end[6]) begin
          perf_total <= perf_total + row_with_last;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_mean <= '0;
      pic_mean <= '0;
    end else if (mean_load) begin
      perf_mean <= 15'((perf_total + 27'd2048) >> 12);
      pic_mean <= 15'((pic_total + 27'd2048) >> 12);
    end
  end

  // MEAN AND WINDOW
  // A pass word's halves less their region's means, (v - mean) k(x, y)
  // rounded half up. Both differences lie within +-32,767, and so do the
  // products, since k is at most 1,022. A box row that a stopped region left
  // unfinished is read as 0, whatever its runs wrote before the stop.
  logic signed [15:0] perf_difference;
  logic signed [15:0] pic_difference;
  logic signed [15:0] perf_windowed;
  logic signed [15:0] pic_windowed;
  logic [14:0]        pass_real;
  logic [14:0]        pass_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_real <= '0;
      pass_imag <= '0;
      perf_difference <= '0;
      pic_difference <= '0;
    end else begin
      pass_real <= {1'b0, slot_row[3]} < perf_rows ? read_word[30:16] : 15'd0;
      pass_imag <= {1'b0, slot_row[3]} < pic_rows ? read_word[14:0] : 15'd0;
      perf_difference <= $signed({1'b0, pass_real}) - $signed({1'b0, perf_mean});
      pic_difference <= $signed({1'b0, pass_imag}) - $signed({1'b0, pic_mean});
    end
  end

  cbs_capture_multiplier #(
    .VALUE_WIDTH    (16),
    .FRACTION_WIDTH (10),
    .SIGNED_VALUE   (1'b1)
  ) u_perf_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .value    (perf_difference),
    .fraction (coefficient),
    .product  (perf_windowed)
  );

  cbs_capture_multiplier #(
    .VALUE_WIDTH    (16),
    .FRACTION_WIDTH (10),
    .SIGNED_VALUE   (1'b1)
  ) u_pic_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .value    (pic_difference),
    .fraction (coefficient),
    .product  (pic_windowed)
  );

  // MEAN LOAD
  // Once both regions have settled and no run is in flight, the means are
  // loaded for the pass. mean_taken keeps it to once a frame.
  logic mean_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_taken <= 1'b0;
    end else if (accept) begin
      mean_taken <= 1'b0;
    end else if (mean_load) begin
      mean_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_load <= 1'b0;
    end else begin
      mean_load <= busy && settled && drained && !mean_load && !mean_taken;
    end
  end

  // WRITE REQUEST
  logic [TILE_ADDR_WIDTH-1:0] write_address;
  logic [TILE_DATA_WIDTH-1:0] write_data;
  logic                       write_real;
  logic                       write_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_b_wen <= '0;
      write_address <= '0;
      write_data <= '0;
      write_real <= 1'b0;
      write_imag <= 1'b0;
    end else begin
      for (int b = 0; b < TILE_BANKS; b++) begin
        tile_b_wen[b] <= slot_valid[6] && slot_bank[6] == 3'(b);
      end
      write_address <= {slot_row[6], slot_column[6][5:3]};
      if (slot_pass[6]) begin
        write_data <= {perf_windowed, pic_windowed};
      end else begin
        write_data <= {1'b0, box_sum_q, 1'b0, box_sum_q};
      end
      write_real <= slot_pass[6] || !slot_half[6];
      write_imag <= slot_pass[6] || slot_half[6];
    end
  end

  // HAND-OFF
  // The mean pass ends as the write request of its last word is registered.
  assign mean_pass_end = slot_valid[6] && slot_pass[6] && slot_row[6] == 6'd63 && slot_column[6] == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      frame_accepted <= 1'b0;
      frame_splice <= 1'b0;
      last_pixel <= 1'b0;
      done <= 1'b0;
    end else begin
      frame_accepted <= accept;
      if (accept) begin
        frame_splice <= ana_tuser[1];
      end
      last_pixel <= busy && !settled && settled_next;
      done <= mean_pass_end;
      if (accept) begin
        busy <= 1'b1;
      end else if (mean_pass_end) begin
        busy <= 1'b0;
      end
    end
  end

  // BANK PORTS
  for (genvar b = 0; b < TILE_BANKS; b++) begin : g_bank
    assign tile_a_addr[b] = read_address;
    assign tile_b_ren[b] = 1'b0;
    assign tile_b_addr[b] = write_address;
    assign tile_b_wdata[b] = write_data;
    assign tile_b_mask[b] = {{16{write_real}}, {16{write_imag}}};
  end

endmodule
