    // CASE FILES
    // model/make_cases.py writes the frame descriptions and the model's
    // results. The pixels are not stored, because both sides compute them
    // from the same hash.
    localparam int CASE_WORDS = 128;
    localparam int FRAME_WORDS = 27;
    localparam int MAX_FRAMES = 72;
    localparam int WARP_WORDS = 8;
    localparam int MAX_WARP_FRAMES = 8;
    localparam int MAX_WARP_LINES = 8192;

    // frame description words
    localparam int F_FLAGS = 0;
    localparam int F_WIDTH = 1;
    localparam int F_LINES = 2;
    localparam int F_PERF_SEED = 3;
    localparam int F_PERF_SHIFT = 4;
    localparam int F_PIC_SEED = 5;
    localparam int F_PIC_SHIFT = 6;
    localparam int F_BACKGROUND_SEED = 7;
    localparam int F_PERF_ORIGIN = 8;
    localparam int F_PERF_BOX = 9;
    localparam int F_PIC_ORIGIN = 10;
    localparam int F_PIC_BOX = 11;
    localparam int F_LAST_INDEX = 12;
    localparam int F_CORR_DATA = 13;
    localparam int F_CORR_USER = 14;
    localparam int F_FRAC = 15;
    localparam int F_ESTIMATE_X = 16;
    localparam int F_ESTIMATE_Y = 17;
    localparam int F_EXPONENT = 18;
    localparam int F_PEAK_HEIGHT = 19;
    localparam int F_STATUS = 20;
    localparam int F_EVENT = 21;
    localparam int F_BLEND = 22;
    localparam int F_SHORT_LINE = 23;                    // [15:0] line, [31:16] its width, 0 for none
    localparam int F_AIM_OFFSET = 24;                    // clk edges from the correction's rise, signed
    localparam int F_AIM_ADDRESS = 25;
    localparam int F_AIM_VALUE = 26;

    localparam logic [31:0] FLAG_SPLICE = 32'h1;
    localparam logic [31:0] FLAG_FULL_SCALE = 32'h2;
    localparam logic [31:0] FLAG_OVERRUN = 32'h4;         // starts skipped while the correction waits
    localparam logic [31:0] FLAG_GAPS = 32'h8;            // idle cycles between the pixels
    localparam logic [31:0] FLAG_BOX_TEXTURE = 32'h10;    // every pixel of a box has one value
    localparam logic [31:0] FLAG_MIRROR = 32'h20;         // picture window shows the perforation texture
    // bits 6 to 15 are the splice revision's
    localparam logic [31:0] FLAG_FLAT_GRAIN = 32'h1_0000;    // picture window shows 50,000 plus grain
    localparam logic [31:0] FLAG_SMOOTH_SCENE = 32'h2_0000;  // picture window shows a smooth scene
    localparam logic [31:0] FLAG_BAND_CHECK = 32'h4_0000;    // estimate is the band's move, picture left out
    localparam logic [31:0] FLAG_SHARED_CHECK = 32'h8_0000;  // the move is measured, picture counted
    localparam logic [31:0] FLAG_FINE_SCENE = 32'h10_0000;   // both regions show fine scenes, in quarter pixels
    localparam logic [31:0] FLAG_SENSOR_NOISE = 32'h20_0000; // every pixel gets sensor noise
    localparam logic [31:0] FLAG_FINE_CHECK = 32'h40_0000;   // an estimate within half a pixel of the move
    localparam logic [31:0] FLAG_LATENCY_CHECK = 32'h80_0000;  // the correction within 56,000 cycles

    // events that the model applied before a frame
    localparam int EVENT_NONE = 0;
    localparam int EVENT_CORE_RESET = 1;
    localparam int EVENT_REGISTER_RESET = 2;
    localparam int EVENT_BOTH_RESETS = 3;
    localparam int EVENT_DISABLE = 4;
    localparam int EVENT_CORE_RESET_BEFORE = 5;
    localparam int EVENT_REGISTER_RESET_AT_CORRECTION = 6;
    localparam int EVENT_COEFFICIENT_WRITE = 7;
    localparam int EVENT_REGISTER_RESET_IN_STEP = 8;
    localparam int EVENT_AIMED_READ = 9;

    // warp frame description words
    localparam int W_WIDTH = 0;
    localparam int W_LINES = 1;
    localparam int W_PLANES = 2;
    localparam int W_SEED = 3;
    localparam int W_FRAC = 4;
    localparam int W_AFTER = 5;
    localparam int W_FIRST_LINE = 6;
    localparam int W_LINE_COUNT = 7;

    // A broken warp frame has this bit set in W_WIDTH. Its W_FIRST_LINE and
    // W_LINE_COUNT then give row edits in place of output lines, each the
    // strip (counted over the frame) and input row in word 0 and the row's
    // beats in word 1, where 0 leaves the row out.
    localparam logic [31:0] WARP_BROKEN = 32'h8000_0000;

    static logic [31:0] case_words [CASE_WORDS];
    static logic [31:0] frame_words [MAX_FRAMES * FRAME_WORDS];
    static logic [31:0] warp_words [MAX_WARP_FRAMES * WARP_WORDS + 2 * MAX_WARP_LINES];
    static int frame_count;
    static int warp_frame_count;
    static int weave_first_frame;                        // first frame of the weave check, 0 for none

    static task load_case(input string name);
      for (int index = 0; index < CASE_WORDS; index++) begin
        case_words[index] = 32'h0;
      end
      $readmemh({"tests/cases/", name, ".case.hex"}, case_words);
      frame_count = int'(case_words[0]);
      warp_frame_count = int'(case_words[1]);
      weave_first_frame = int'(case_words[2]);
      peak_threshold_reset = case_words[4];
      for (int index = 0; index < 8; index++) begin
        smooth_coef_reset[index] = case_words[8 + index];
        smooth_coef_mask[index] = case_words[16 + index];
      end
      if (frame_count > MAX_FRAMES || warp_frame_count > MAX_WARP_FRAMES || frame_count + warp_frame_count == 0) begin
        fail($sformatf("case %s is missing or too large (%0d frames, %0d warp frames)", name, frame_count,
                       warp_frame_count));
        finish_run();
      end
      if (frame_count > 0) begin
        $readmemh({"tests/cases/", name, ".frames.hex"}, frame_words, 0, frame_count * FRAME_WORDS - 1);
      end
      if (warp_frame_count > 0) begin
        $readmemh({"tests/cases/", name, ".warp.hex"}, warp_words);
      end
      $display("case %s: %0d analysis frames, %0d warp frames", name, frame_count, warp_frame_count);
    endtask

    static function logic [31:0] frame_word(input int frame, input int word);
      return frame_words[frame * FRAME_WORDS + word];
    endfunction

    static function logic [31:0] warp_word(input int frame, input int word);
      return warp_words[frame * WARP_WORDS + word];
    endfunction

    static function logic [31:0] warp_line_word(input int line, input int word);
      return warp_words[MAX_WARP_FRAMES * WARP_WORDS + 2 * line + word];
    endfunction

    // Settings written before the first frame and after a register reset
    static task apply_case_settings();
      int count;
      count = int'(case_words[31]);
      for (int index = 0; index < count; index++) begin
        reg_write(case_words[32 + 2 * index][11:0], case_words[33 + 2 * index]);
      end
    endtask

    // PIXEL SOURCE
    static function logic [31:0] mix(input logic [31:0] value);
      logic [31:0] v;
      v = value;
      v = v ^ (v >> 16);
      v = v * 32'h7FEB352D;
      v = v ^ (v >> 15);
      v = v * 32'h846CA68B;
      v = v ^ (v >> 16);
      return v;
    endfunction

    static function logic [15:0] texture(input logic [31:0] texture_seed, input int x, input int y);
      logic [12:0] column;
      logic [12:0] row;
      logic [31:0] hash;
      column = 13'(x);
      row = 13'(y);
      hash = mix(mix(texture_seed) ^ {6'b0, row, column});
      return hash[31:16];
    endfunction

    // Film grain, uniform from -300 to 300 and new for every seed.
    static function int grain(input logic [31:0] texture_seed, input int x, input int y);
      return int'(texture(texture_seed ^ 32'h9E37_79B9, x, y)) % 601 - 300;
    endfunction

    // Smoothstep 3t^2 - 2t^3 at t = f / 6 in Q0.16.
    static function longint smoothstep(input int f);
      case (f)
        0: return 64'sd0;
        1: return 64'sd4855;
        2: return 64'sd16991;
        3: return 64'sd32768;
        4: return 64'sd48545;
        default: return 64'sd60681;
      endcase
    endfunction

    // A smooth scene from 4,000 to 60,000 with grain: uniform values on a grid
    // of 6 pixels, smoothstep-interpolated between the grid points, plus grain
    // that moves with the content. The content at (x, y) is the scene's point
    // (x + phase x, y + phase y); both phases are 0 or more.
    static function logic [15:0] smooth_scene(input logic [31:0] texture_seed, input logic [31:0] phase, input int x,
                                              input int y);
      int u;
      int v;
      longint sx;
      longint sy;
      longint a;
      longint b;
      longint c;
      longint d;
      longint top;
      longint bottom;
      longint level;
      u = x + int'(phase[15:0]);
      v = y + int'(phase[31:16]);
      sx = smoothstep(u % 6);
      sy = smoothstep(v % 6);
      a = longint'(texture(texture_seed, u / 6, v / 6));
      b = longint'(texture(texture_seed, u / 6 + 1, v / 6));
      c = longint'(texture(texture_seed, u / 6, v / 6 + 1));
      d = longint'(texture(texture_seed, u / 6 + 1, v / 6 + 1));
      top = a + (((b - a) * sx) >>> 16);
      bottom = c + (((d - c) * sx) >>> 16);
      level = top + (((bottom - top) * sy) >>> 16);
      return 16'(4000 + int'((level * 56000) >>> 16) + grain(texture_seed, u, v));
    endfunction

    // Smoothstep 3t^2 - 2t^3 at t = f / 24 in Q0.16, the same curve at
    // quarter-pixel steps.
    static function longint fine_smoothstep(input int f);
      real t;
      t = f / 24.0;
      return longint'($rtoi(65536.0 * (3.0 * t * t - 2.0 * t * t * t) + 0.5));
    endfunction

    // The smooth scene at quarter-pixel resolution: the content at (x, y) is
    // the scene's point (x + phase x / 4, y + phase y / 4), with the grain of
    // the quarter-pixel cell that holds it; both phases are 0 or more.
    static function int fine_scene(input logic [31:0] texture_seed, input logic [31:0] phase, input int x,
                                   input int y);
      int u;
      int v;
      longint sx;
      longint sy;
      longint a;
      longint b;
      longint c;
      longint d;
      longint top;
      longint bottom;
      longint level;
      u = 4 * x + int'(phase[15:0]);
      v = 4 * y + int'(phase[31:16]);
      sx = fine_smoothstep(u % 24);
      sy = fine_smoothstep(v % 24);
      a = longint'(texture(texture_seed, u / 24, v / 24));
      b = longint'(texture(texture_seed, u / 24 + 1, v / 24));
      c = longint'(texture(texture_seed, u / 24, v / 24 + 1));
      d = longint'(texture(texture_seed, u / 24 + 1, v / 24 + 1));
      top = a + (((b - a) * sx) >>> 16);
      bottom = c + (((d - c) * sx) >>> 16);
      level = top + (((bottom - top) * sy) >>> 16);
      return 4000 + int'((level * 56000) >>> 16) + grain(texture_seed, u, v);
    endfunction

    // Sensor noise, uniform from -1,000 to 1,000 and new for every seed.
    static function int sensor_noise(input logic [31:0] noise_seed, input int x, input int y);
      return int'(texture(noise_seed ^ 32'h5BD1_E995, x, y)) % 2001 - 1000;
    endfunction

    // Fine scenes in both regions, the perforation band first, the
    // background's texture elsewhere, and sensor noise on every pixel when
    // the frame has it.
    static function logic [15:0] fine_pixel(input int frame, input int x, input int y);
      int value;
      if (inside_region(frame_word(frame, F_PERF_ORIGIN), frame_word(frame, F_PERF_BOX), x, y)) begin
        value = fine_scene(frame_word(frame, F_PERF_SEED), frame_word(frame, F_PERF_SHIFT), x, y);
      end else if (inside_region(frame_word(frame, F_PIC_ORIGIN), frame_word(frame, F_PIC_BOX), x, y)) begin
        value = fine_scene(frame_word(frame, F_PIC_SEED), frame_word(frame, F_PIC_SHIFT), x, y);
      end else begin
        value = int'(texture(frame_word(frame, F_BACKGROUND_SEED), x, y));
      end
      if ((frame_word(frame, F_FLAGS) & FLAG_SENSOR_NOISE) != 0) begin
        value += sensor_noise(frame_word(frame, F_BACKGROUND_SEED), x, y);
      end
      return 16'(value);
    endfunction

    // Displacement of the band's content in pixels
    static function real band_position(input int frame, input int axis);
      logic [31:0] shift;
      shift = frame_word(frame, F_PERF_SHIFT);
      if ((frame_word(frame, F_FLAGS) & FLAG_FINE_SCENE) != 0) begin
        return -$itor($signed(shift[16 * axis +: 16])) / 4.0;
      end
      return $itor($signed(shift[16 * axis +: 16]));
    endfunction

    // A box field of 1 to 64 is the size itself, 0 is 64 and 65 is 1.
    static function int box_size(input logic [6:0] field);
      logic [5:0] less_one;
      less_one = field[5:0] - 6'd1;
      return int'(less_one) + 1;
    endfunction

    static function bit inside_region(input logic [31:0] origin, input logic [31:0] box, input int x, input int y);
      int left;
      int top;
      int width;
      int height;
      left = int'(origin[12:0]);
      top = int'(origin[28:16]);
      width = 64 * box_size(box[6:0]);
      height = 64 * box_size(box[14:8]);
      return x >= left && x < left + width && y >= top && y < top + height;
    endfunction

    // Box textures blend two rows of a coarse texture, so a blend below 4
    // moves the content by a fraction of a box. Their values are multiples
    // of 4, so boxes 1 and 2 pixels high sum to the same tile.
    static function logic [15:0] box_texture(input logic [31:0] texture_seed, input int column, input int row,
                                             input int blend);
      int upper;
      int lower;
      upper = int'(texture(texture_seed, column, row) & 16'hFFF0);
      lower = int'(texture(texture_seed, column, row - 1) & 16'hFFF0);
      return 16'((blend * upper + (4 - blend) * lower) >> 2);
    endfunction

    static function logic [15:0] region_pixel(input int frame, input logic [31:0] origin, input logic [31:0] box,
                                              input logic [31:0] texture_seed, input logic [31:0] shift, input int x,
                                              input int y);
      int column;
      int row;
      if ((frame_word(frame, F_FLAGS) & FLAG_BOX_TEXTURE) == 0) begin
        return texture(texture_seed, x - int'($signed(shift[15:0])), y - int'($signed(shift[31:16])));
      end
      column = (x - int'(origin[12:0])) / box_size(box[6:0]) - int'($signed(shift[15:0]));
      row = (y - int'(origin[28:16])) / box_size(box[14:8]) - int'($signed(shift[31:16]));
      return box_texture(texture_seed, column, row, int'(frame_word(frame, F_BLEND)));
    endfunction

    // The perforation band takes precedence where the two regions overlap.
    static function logic [15:0] analysis_pixel(input int frame, input int x, input int y);
      logic [31:0] perf_origin;
      logic [31:0] perf_box;
      logic [31:0] pic_origin;
      logic [31:0] pic_box;
      perf_origin = frame_word(frame, F_PERF_ORIGIN);
      perf_box = frame_word(frame, F_PERF_BOX);
      pic_origin = frame_word(frame, F_PIC_ORIGIN);
      pic_box = frame_word(frame, F_PIC_BOX);
      if ((frame_word(frame, F_FLAGS) & FLAG_FULL_SCALE) != 0) begin
        return 16'hFFFF;
      end
      if ((frame_word(frame, F_FLAGS) & FLAG_FINE_SCENE) != 0) begin
        return fine_pixel(frame, x, y);
      end
      if (inside_region(perf_origin, perf_box, x, y)) begin
        return region_pixel(frame, perf_origin, perf_box, frame_word(frame, F_PERF_SEED),
                            frame_word(frame, F_PERF_SHIFT), x, y);
      end
      if (inside_region(pic_origin, pic_box, x, y)) begin
        if ((frame_word(frame, F_FLAGS) & FLAG_FLAT_GRAIN) != 0) begin
          return 16'(50000 + grain(frame_word(frame, F_PIC_SEED), x, y));
        end
        if ((frame_word(frame, F_FLAGS) & FLAG_SMOOTH_SCENE) != 0) begin
          return smooth_scene(frame_word(frame, F_PIC_SEED), frame_word(frame, F_PIC_SHIFT), x, y);
        end
        if ((frame_word(frame, F_FLAGS) & FLAG_MIRROR) != 0) begin
          return region_pixel(frame, pic_origin, pic_box, frame_word(frame, F_PERF_SEED),
                              frame_word(frame, F_PERF_SHIFT), x, y);
        end
        return region_pixel(frame, pic_origin, pic_box, frame_word(frame, F_PIC_SEED),
                            frame_word(frame, F_PIC_SHIFT), x, y);
      end
      return texture(frame_word(frame, F_BACKGROUND_SEED), x, y);
    endfunction

    // Warp planes are noise with about one pixel in eight at 0 or full scale,
    // so the output clamps at both ends.
    static function logic [15:0] warp_pixel(input logic [31:0] warp_seed, input int plane, input int x, input int y);
      logic [31:0] hash;
      hash = mix(mix(warp_seed + 32'(plane)) ^ {6'b0, 13'(y), 13'(x)});
      case (hash[3:0])
        4'h0: return 16'h0000;
        4'h1: return 16'hFFFF;
        default: return hash[31:16];
      endcase
    endfunction

    static function logic [31:0] checksum_step(input logic [31:0] sum, input logic [15:0] pixel);
      return (sum ^ {16'h0, pixel}) * 32'h0100_0193;
    endfunction

    localparam logic [31:0] CHECKSUM_START = 32'h811C_9DC5;
