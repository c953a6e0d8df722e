// Made by tests/formal/capture/snapshot.py from rtl/cbs_capture_region.sv of commit 2e4913c.
// One capture region: where the pixel lies in the box grid, and the run sum of its box.
module cbs_capture_region_reference (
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
  output logic [3:0]  shift,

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
  logic [12:0] first_column;
  logic [12:0] first_line_position;
  logic [5:0]  width_less_one;
  logic [5:0]  height_less_one;
  logic        line_entered;
  logic        line_complete;
  logic [5:0]  pixel_in_box;
  logic [5:0]  line_in_box;
  logic [21:0] accumulator;
  logic [11:0] area_less_one;

  logic column_active;
  logic counting;
  logic box_end;
  logic final_run;
  logic short_line;

  // POSITION
  assign row_active = state == ACTIVE || (state == WAITING && line_position == first_line_position);
  assign column_active = line_entered ? !line_complete : column_position == first_column;
  assign counting = pixel_valid && row_active && column_active && !stop_request;
  assign box_end = pixel_in_box == width_less_one;

  // RUN
  assign run_sum = (pixel_in_box == 6'd0 ? 22'd0 : accumulator) + 22'(pixel_data);
  assign complete = counting && box_end;
  assign first_line = line_in_box == 6'd0;
  assign last_line = line_in_box == height_less_one;
  assign row_end = last_line && box_column == 6'd63;
  assign final_run = complete && row_end && box_row == 6'd63;

  // STOP AND FINISH
  assign settled = state == FINISHED || state == STOPPED;
  assign short_line = pixel_valid && pixel_last && row_active && !line_complete
                      && !(complete && box_column == 6'd63);
  assign stop = !settled && (stop_request || short_line);
  assign settling = final_run || stop;

  // Runs of the box row that the stop leaves unfinished are dropped. A row
  // whose last run has already ended on this line is finished and kept.
  assign drop = stop && !(line_complete && last_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
      first_column <= '0;
      first_line_position <= '0;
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
      first_column <= origin_x;
      first_line_position <= origin_y;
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
          line_complete <= box_column == 6'd63;
        end else begin
          pixel_in_box <= pixel_in_box + 6'd1;
        end
      end

      // Line end
      if (pixel_valid && pixel_last) begin
        line_entered <= 1'b0;
        line_complete <= 1'b0;
        pixel_in_box <= '0;
        box_column <= '0;
        if (row_active && !settling) begin
          if (line_in_box == height_less_one) begin
            line_in_box <= '0;
            box_row <= box_row + 6'd1;
          end else begin
            line_in_box <= line_in_box + 6'd1;
          end
        end
      end
    end
  end

  // SHIFT
  // Two registers after the latch, so the shift is ready when the first run
  // of a frame reaches the tile bank request stage.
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
      shift <= 4'd1;
    end else begin
      area_less_one <= {6'd0, width_less_one} * {6'd0, height_less_one} + {6'd0, width_less_one}
                       + {6'd0, height_less_one};
      shift <= bit_length(area_less_one) + 4'd1;
    end
  end

endmodule
