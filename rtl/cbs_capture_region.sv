// One capture region: where the pixel lies in the box grid, and the run sum of its box.
module cbs_capture_region (
  input  logic        clk,
  input  logic        rst_n,

  // SETTINGS
  input  logic        load,
  input  logic [12:0] origin_x,
  input  logic [12:0] origin_y,
  input  logic [6:0]  box_width,
  input  logic [6:0]  box_height,

  // PIXEL
  input  logic        pixel_valid,
  input  logic        pixel_last,
  input  logic [15:0] pixel_data,
  input  logic [12:0] column_position,
  input  logic [12:0] line_position,
  input  logic        stop_request,

  // REGION STATE
  output logic        row_active,
  output logic        settled,
  output logic        settling,
  output logic        stop,
  output logic [3:0]  pre_shift,

  // BOX RUN
  output logic        complete,
  output logic [21:0] run_sum,
  output logic [5:0]  box_column,
  output logic [5:0]  box_row,
  output logic        first_line,
  output logic        last_line,
  output logic        row_end,
  output logic        drop
);

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    ACTIVE = 2'd1,
    FINISHED = 2'd2,
    STOPPED = 2'd3
  } state_t;

  state_t      state;
  logic [12:0] column_before_first;        // origin minus one, so the compare needs no incrementer
  logic [12:0] line_before_first;
  logic [5:0]  width_less_one;
  logic [5:0]  height_less_one;
  logic        line_entered;
  logic        line_complete;
  logic [5:0]  pixel_in_box;
  logic [5:0]  line_in_box;
  logic [21:0] accumulator;
  logic [11:0] area_less_one;

  // Flags of the counters above, each computed a cycle ahead from the counter's
  // next value. Their reset values are those of the compares they stand for.
  logic        first_column_match;         // column_position == X
  logic        first_line_match;           // line_position == Y
  logic        box_start;                  // pixel_in_box == 0
  logic        box_end;                    // pixel_in_box == W - 1
  logic        last_box;                   // box_column == 63
  logic        last_row;                   // box_row == 63

  logic column_active;
  logic in_grid;                           // a valid pixel here would be counted
  logic box_ready;                         // and would end its box run
  logic last_run;                          // and would end box (63, 63)
  logic line_short;                        // a line end here would stop the region
  logic row_ready;                         // a line end here would step the box row
  logic counting;
  logic line_step;
  logic row_step;
  logic final_run;
  logic short_line;

  // POSITION
  assign row_active = state == ACTIVE || (state == WAITING && first_line_match);
  assign column_active = line_entered ? !line_complete : first_column_match;
  assign counting = pixel_valid && in_grid && !stop_request;
  assign line_step = pixel_valid && pixel_last;

  // REGISTER-ONLY TERMS
  // These take no pixel input, so they settle while pixel_valid, pixel_last
  // and stop_request are still being buffered out to the region.
  assign in_grid = row_active && column_active;
  assign box_ready = in_grid && box_end;
  assign last_run = box_ready && last_line && last_box && last_row;
  assign line_short = row_active && !line_complete && !(box_ready && last_box);
  assign row_ready = row_active && !line_short && !last_run;

  // RUN
  assign run_sum = (box_start ? 22'd0 : accumulator) + 22'(pixel_data);
  assign complete = pixel_valid && box_ready && !stop_request;
  assign row_end = last_line && last_box;
  assign final_run = pixel_valid && last_run && !stop_request;

  // STOP AND FINISH
  // The short line test ignores stop_request. A stop request stops the region
  // anyway, so stop is unchanged, and the test stays off the request's path.
  // row_step stands for line_step && row_active && !settling. A region with
  // row_active is not settled, and on a line end its settling reduces to
  // stop_request, line_short or last_run.
  assign settled = state == FINISHED || state == STOPPED;
  assign short_line = line_step && line_short;
  assign stop = !settled && (stop_request || short_line);
  assign settling = final_run || stop;
  assign row_step = line_step && !stop_request && row_ready;

  // Runs of the box row that the stop leaves unfinished are dropped. A row
  // whose last run has already ended on this line is finished and kept.
  assign drop = stop && !(line_complete && last_line);

  // BOX COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
      column_before_first <= '1;
      line_before_first <= '1;
      width_less_one <= '0;
      height_less_one <= '0;
      line_entered <= 1'b0;
      line_complete <= 1'b0;
      pixel_in_box <= '0;
      box_column <= '0;
      line_in_box <= '0;
      box_row <= '0;
      accumulator <= '0;
    end else if (load) begin
      state <= WAITING;
      column_before_first <= origin_x - 13'd1;
      line_before_first <= origin_y - 13'd1;
      width_less_one <= box_width[5:0] - 6'd1;
      height_less_one <= box_height[5:0] - 6'd1;
      line_entered <= 1'b0;
      line_complete <= 1'b0;
      pixel_in_box <= '0;
      box_column <= '0;
      line_in_box <= '0;
      box_row <= '0;
    end else begin
      if (stop) begin
        state <= STOPPED;
      end else if (final_run) begin
        state <= FINISHED;
      end else if (pixel_valid && row_active) begin
        state <= ACTIVE;
      end

      if (counting) begin
        accumulator <= run_sum;
        line_entered <= 1'b1;
        if (box_end) begin
          pixel_in_box <= '0;
          box_column <= box_column + 6'd1;
          line_complete <= last_box;
        end else begin
          pixel_in_box <= pixel_in_box + 6'd1;
        end
      end

      if (line_step) begin
        line_entered <= 1'b0;
        line_complete <= 1'b0;
        pixel_in_box <= '0;
        box_column <= '0;
      end

      if (row_step) begin
        if (last_line) begin
          line_in_box <= '0;
          box_row <= box_row + 6'd1;
        end else begin
          line_in_box <= line_in_box + 6'd1;
        end
      end
    end
  end

  // LOOK-AHEAD FLAGS
  // Each flag takes the compare of the value its counter is given at the same
  // edge, chosen arm by arm so that the late enables only steer a mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column_match <= 1'b1;
      first_line_match <= 1'b1;
      box_start <= 1'b1;
      box_end <= 1'b1;
      last_box <= 1'b0;
      first_line <= 1'b1;
      last_line <= 1'b1;
      last_row <= 1'b0;
    end else if (load) begin
      first_column_match <= origin_x == 13'd0;
      first_line_match <= origin_y == 13'd0;
      box_start <= 1'b1;
      box_end <= box_width[5:0] == 6'd1;
      last_box <= 1'b0;
      first_line <= 1'b1;
      last_line <= box_height[5:0] == 6'd1;
      last_row <= 1'b0;
    end else begin
      if (line_step) begin
        first_column_match <= column_before_first == '1;
        first_line_match <= line_position == line_before_first;
      end else if (pixel_valid) begin
        first_column_match <= column_position == column_before_first;
      end

      if (line_step || (counting && box_end)) begin
        box_start <= 1'b1;
        box_end <= width_less_one == 6'd0;
      end else if (counting) begin
        box_start <= pixel_in_box == 6'd63;
        box_end <= pixel_in_box + 6'd1 == width_less_one;
      end

      if (line_step) begin
        last_box <= 1'b0;
      end else if (counting && box_end) begin
        last_box <= box_column == 6'd62;
      end

      if (row_step && last_line) begin
        first_line <= 1'b1;
        last_line <= height_less_one == 6'd0;
        last_row <= box_row == 6'd62;
      end else if (row_step) begin
        first_line <= line_in_box == 6'd63;
        last_line <= line_in_box + 6'd1 == height_less_one;
      end
    end
  end

  // SHIFT
  // pre_shift is s - 1, the shift ahead of the rounding bit. The capture
  // registers it into slot 0, two cycles after the latch, so it is ready
  // when the first run of a frame is scaled.
  function automatic logic [3:0] bit_length(input logic [11:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area_less_one <= '0;
    end else begin
      area_less_one <= {6'd0, width_less_one} * {6'd0, height_less_one} + {6'd0, width_less_one}
                       + {6'd0, height_less_one};
    end
  end

  assign pre_shift = bit_length(area_less_one);

endmodule
