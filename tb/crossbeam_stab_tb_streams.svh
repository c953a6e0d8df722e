    // IDLE INPUTS
    static task idle_inputs();
      s_ana_tdata = 16'($urandom);
      s_ana_tvalid = 1'b0;
      s_ana_tlast = 1'b0;
      s_ana_tuser = 2'b00;
      s_warp_tdata = $urandom;
      s_warp_tvalid = 1'b0;
      s_warp_tlast = 1'b0;
      s_warp_tuser = 2'b00;
      s_axil_awaddr = 12'($urandom);
      s_axil_awvalid = 1'b0;
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_araddr = 12'($urandom);
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    endtask

    // ANALYSIS STREAM
    static int     analysis_gap_percent = 0;     // chance of an idle cycle before a pixel
    static longint last_region_edge;             // edge that sampled the last region pixel of the latest frame
    static longint frame_start_edge;             // edge that sampled the latest frame start

    static task analysis_beat(input logic [15:0] data, input bit last, input logic [1:0] user, input bit gaps);
      while (gaps && int'($urandom % 100) < analysis_gap_percent) begin
        s_ana_tvalid = 1'b0;
        s_ana_tuser = 2'($urandom);
        s_ana_tlast = 1'($urandom);
        s_ana_tdata = 16'($urandom);
        clk_drive();
      end
      s_ana_tdata = data;
      s_ana_tvalid = 1'b1;
      s_ana_tlast = last;
      s_ana_tuser = user;
      clk_drive();
      s_ana_tvalid = 1'b0;
      s_ana_tuser = 2'b00;
      s_ana_tlast = 1'b0;
    endtask

    // Sends one analysis frame from its description, starting at a drive
    // point. A frame sent only to be skipped leaves the edges alone.
    static task send_analysis_frame(input int frame, input bit record);
      int width;
      int lines;
      int last_index;
      int index;
      logic [31:0] short_line;
      logic [1:0] user;
      lines = int'(frame_word(frame, F_LINES));
      last_index = int'(frame_word(frame, F_LAST_INDEX));
      short_line = frame_word(frame, F_SHORT_LINE);
      index = 0;
      for (int y = 0; y < lines; y++) begin
        width = int'(frame_word(frame, F_WIDTH));
        if (short_line != 0 && y == int'(short_line[15:0])) begin
          width = int'(short_line[31:16]);
        end
        for (int x = 0; x < width; x++) begin
          user = 2'b00;
          if (index == 0) begin
            user = {frame_word(frame, F_FLAGS)[0], 1'b1};
          end
          if (index == 0 && record) begin
            frame_start_edge = clk_edge + 1;
          end
          if (index == last_index && record) begin
            last_region_edge = clk_edge + 1;
          end
          analysis_beat(analysis_pixel(frame, x, y), x == width - 1, user, index != 0 && index != last_index);
          index++;
        end
      end
    endtask

    // A lone frame start, for starts that must be skipped or ignored
    static task send_frame_start(input bit splice);
      analysis_beat(16'($urandom), 1'b0, {splice, 1'b1}, 1'b0);
    endtask

    // CORRECTION RECEIVER
    typedef enum logic [1:0] {
      READY_HIGH,
      READY_RANDOM,
      READY_LOW
    } ready_mode_t;

    static ready_mode_t corr_ready_mode = READY_HIGH;
    static int          corr_ready_percent = 50;

    static function bit corr_ready_next();
      case (corr_ready_mode)
        READY_HIGH: return 1'b1;
        READY_RANDOM: return int'($urandom % 100) < corr_ready_percent;
        default: return 1'b0;
      endcase
    endfunction

    // CORRECTION MONITOR
    // Expected beats are queued by frame index. The monitor also measures the
    // latency of every frame from the edge that sampled its last region pixel.
    static int     corr_expected[$];
    static int     latest_correction = -1;       // frame whose correction rose last since the core reset
    static int     corr_beats = 0;
    static longint corr_rise_edge = 0;           // edge after which m_corr_tvalid rose, latest beat
    static longint corr_latency = 0;
    static longint corr_latency_max = 0;
    localparam longint LATENCY_FINISHED = 55744;   // both regions finish
    localparam longint LATENCY_STOPPED = 55735;    // least, a region stops
    static bit     corr_rise_parity_seen [2];
    static bit     corr_monitor_on = 1'b0;
    static event   corr_seen;                    // a beat counted or a correction risen, at a sample point
    static logic   corr_last_valid = 1'b0;
    static logic   corr_last_ready = 1'b0;
    static logic [31:0] corr_last_data;
    static logic [1:0]  corr_last_user;

    static function void corr_monitor_tick();
      if (!rst_n || !corr_monitor_on) begin
        if (!rst_n && corr_monitor_on) begin
          check(!m_corr_tvalid, "m_corr_tvalid is high during rst_n");
        end
        corr_last_valid = 1'b0;
        corr_last_ready = 1'b0;
      end else begin
        corr_monitor_step();
      end
    endfunction

    static function void corr_monitor_step();
      int frame;
      if (corr_last_valid && !corr_last_ready) begin
        check(m_corr_tvalid, "m_corr_tvalid fell before its beat was taken");
        check(m_corr_tdata == corr_last_data && m_corr_tuser == corr_last_user,
              "m_corr beat changed while it waited for m_corr_tready");
      end
      if (m_corr_tvalid && !(corr_last_valid && !corr_last_ready)) begin
        check(!corr_last_valid, "m_corr_tvalid high in the cycle after its beat was taken");
        corr_rise_edge = clk_edge;
        corr_rise_parity_seen[clk_edge % 2] = 1'b1;
        corr_latency = clk_edge - last_region_edge;
        $display("correction after clk edge %0d, %0d cycles after the last region pixel", clk_edge, corr_latency);
        if (corr_expected.size() > 0) begin
          latest_correction = corr_expected[0];
        end
        if (corr_latency > corr_latency_max) begin
          corr_latency_max = corr_latency;
        end
        check(corr_latency >= LATENCY_STOPPED && corr_latency <= LATENCY_FINISHED,
              $sformatf("correction %0d cycles after the last region pixel, outside %0d to %0d", corr_latency,
                        LATENCY_STOPPED, LATENCY_FINISHED));
        ->corr_seen;
      end
      if (m_corr_tvalid && m_corr_tready) begin
        corr_beats++;
        ->corr_seen;
        if (corr_expected.size() == 0) begin
          fail($sformatf("unexpected m_corr beat 0x%08h user %0d", m_corr_tdata, m_corr_tuser));
        end else begin
          frame = corr_expected.pop_front();
          check_value($sformatf("m_corr_tdata of frame %0d", frame), m_corr_tdata, frame_word(frame, F_CORR_DATA));
          check_value($sformatf("m_corr_tuser of frame %0d", frame), 32'(m_corr_tuser), frame_word(frame, F_CORR_USER));
        end
      end
      corr_last_valid = m_corr_tvalid;
      corr_last_ready = m_corr_tready;
      corr_last_data = m_corr_tdata;
      corr_last_user = m_corr_tuser;
    endfunction

    // Waits until m_corr has given count beats in all; returns at the drive
    // point after the last of them. The wait sleeps on the monitor's event
    // instead of stepping every cycle, which keeps the long frame steps cheap.
    static task wait_corrections(input int count, input longint limit, output bit taken);
      if (corr_beats < count) begin
        fork
          begin
            while (corr_beats < count) begin
              @(corr_seen);
            end
          end
          #(limit * period_ns);
        join_any
        disable fork;
        if (corr_beats >= count) begin
          clk_drive();
        end
      end
      taken = corr_beats >= count;
    endtask

    // Waits until the correction of the given frame or a later one has risen,
    // and returns at the next drive point, as a loop over clk_drive would.
    static task wait_correction_of(input int frame);
      if (latest_correction < frame) begin
        while (latest_correction < frame) begin
          @(corr_seen);
        end
        clk_drive();
      end
    endtask

    // WARP SOURCE
    // A line start waits at most for the running job, and a job of 256 words
    // takes 512 cycles. A beat that waits four times as long ends the run,
    // as the warp then hangs.
    localparam int WARP_WAIT_LIMIT = 2048;

    static int     warp_gap_percent = 0;
    static longint warp_first_edge = 0;          // edge of the first beat of the latest warp frame
    static longint warp_pixels_at_start = 0;     // m_warp pixels before the latest warp frame
    static int     warp_start_correction;        // latest correction when the warp frame started
    static bit     warp_sending = 1'b0;
    static int     warp_lines_taken = 0;         // s_warp beats with tlast taken so far
    static int     warp_wait_max = 0;            // longest wait of a beat for s_warp_tready

    static task warp_beat(input logic [31:0] data, input bit last, input logic [1:0] user);
      bit taken;
      int waited;
      while (warp_gap_percent > 0 && int'($urandom % 100) < warp_gap_percent) begin
        s_warp_tvalid = 1'b0;
        s_warp_tdata = $urandom;
        s_warp_tlast = 1'($urandom);
        s_warp_tuser = 2'($urandom);
        clk_drive();
      end
      s_warp_tdata = data;
      s_warp_tlast = last;
      s_warp_tuser = user;
      s_warp_tvalid = 1'b1;
      taken = 1'b0;
      waited = 0;
      while (!taken) begin
        clk_sample();
        taken = s_warp_tready && rst_n;
        if (taken && user[0]) begin
          warp_first_edge = clk_edge + 1;
          warp_pixels_at_start = warp_pixels;
          warp_start_correction = latest_correction;
        end
        if (taken && last) begin
          warp_lines_taken++;
        end
        if (!taken) begin
          waited++;
        end
        if (waited == WARP_WAIT_LIMIT) begin
          fail($sformatf("s_warp beat not taken in %0d cycles", WARP_WAIT_LIMIT));
          finish_run();
        end
        clk_drive();
      end
      if (waited > warp_wait_max) begin
        warp_wait_max = waited;
      end
      s_warp_tvalid = 1'b0;
      s_warp_tlast = 1'b0;
      s_warp_tuser = 2'b00;
    endtask

    // Beats of one input row, the strip's own unless a broken frame edits the
    // row
    static function int warp_row_beats(input int warp_frame, input int strip, input int row, input int beats);
      int first;
      if ((warp_word(warp_frame, W_WIDTH) & WARP_BROKEN) == 0) begin
        return beats;
      end
      first = int'(warp_word(warp_frame, W_FIRST_LINE));
      for (int edit = 0; edit < int'(warp_word(warp_frame, W_LINE_COUNT)); edit++) begin
        if (warp_line_word(first + edit, 0) == {16'(strip), 16'(row)}) begin
          return int'(warp_line_word(first + edit, 1));
        end
      end
      return beats;
    endfunction

    // The marks go on the first row sent of a strip and of the frame, which
    // is row 0 unless a broken frame leaves it out.
    static task send_warp_frame(input int warp_frame);
      int width;
      int lines;
      int planes;
      int strips;
      int left;
      int strip_width;
      int beats;
      int row_beats;
      bit frame_first;
      bit strip_first;
      logic [31:0] warp_seed;
      logic [15:0] first;
      logic [15:0] second;
      logic [1:0] user;
      // A frame sent at another width than WARP_WIDTH gives it in bits 28:16.
      width = int'(warp_word(warp_frame, W_WIDTH)[12:0]);
      if (warp_word(warp_frame, W_WIDTH)[28:16] != 0) begin
        width = int'(warp_word(warp_frame, W_WIDTH)[28:16]);
      end
      lines = int'(warp_word(warp_frame, W_LINES));
      planes = int'(warp_word(warp_frame, W_PLANES));
      warp_seed = warp_word(warp_frame, W_SEED);
      strips = (width + 508) / 509;
      warp_sending = 1'b1;
      frame_first = 1'b1;
      for (int plane = 0; plane < planes; plane++) begin
        for (int strip = 0; strip < strips; strip++) begin
          left = 509 * strip;
          strip_width = (width + 3 - left < 512) ? width + 3 - left : 512;
          beats = (strip_width + 1) / 2;
          strip_first = 1'b1;
          for (int row = 0; row < lines + 3; row++) begin
            row_beats = warp_row_beats(warp_frame, plane * strips + strip, row, beats);
            for (int beat = 0; beat < row_beats; beat++) begin
              first = warp_pixel(warp_seed, plane, left + 2 * beat, row);
              // the pad pixel of an odd strip is any value
              second = warp_pixel(warp_seed, plane, left + 2 * beat + 1, row);
              user = 2'b00;
              if (beat == 0 && strip_first) begin
                user = {1'b1, frame_first};
              end
              warp_beat({second, first}, beat == row_beats - 1, user);
            end
            if (row_beats > 0) begin
              strip_first = 1'b0;
              frame_first = 1'b0;
            end
          end
        end
      end
      warp_sending = 1'b0;
    endtask

    // WARP MONITOR
    // Every output strip line is checked for its length, marks and checksum
    // against the model, and its pixels must leave on consecutive cycles.
    // While a broken frame's output is free, a line that the model does not
    // expect is checked for its form only.
    static bit     warp_free = 1'b0;
    static int     warp_free_lines = 0;
    static longint warp_free_pixels = 0;
    static int     warp_free_starts = 0;         // free lines with tuser[0]
    static int     warp_expected_lines[$];
    static int     warp_pixel_in_line = 0;
    static logic [31:0] warp_sum;
    static longint warp_pixels = 0;
    static longint warp_last_edge = 0;           // edge at which the latest m_warp pixel was taken
    static bit     warp_monitor_on = 1'b0;
    static int     warp_release_valid [2];       // releases of rst_n without and with a beat held valid since the release
    static bit     warp_valid_held;
    static longint warp_held_release = 0;        // release that warp_valid_held belongs to

    static function void warp_monitor_clear();
      warp_pixel_in_line = 0;
      warp_sum = CHECKSUM_START;
    endfunction

    static function void warp_monitor_tick();
      if (!rst_n || !warp_monitor_on) begin
        if (!rst_n && warp_monitor_on) begin
          check(!m_warp_tvalid && !s_warp_tready, "m_warp_tvalid or s_warp_tready is high during rst_n");
        end
        warp_monitor_clear();
      end else begin
        warp_monitor_step();
      end
    endfunction

    static function void warp_monitor_step();
      int line;
      int count;
      logic [1:0] flags;
      if (core_resets > 0 && clk_edge >= core_release_edge - 1 && clk_edge <= core_release_edge + 1) begin
        check(!s_warp_tready, $sformatf("s_warp_tready high before clk edge 3 after rst_n, at edge %0d", clk_edge + 1));
      end
      if (core_resets > 0 && clk_edge >= core_release_edge - 1 && clk_edge <= core_release_edge + 2) begin
        warp_valid_held = (warp_valid_held || warp_held_release != core_release_edge) && s_warp_tvalid;
        warp_held_release = core_release_edge;
      end
      if (core_resets > 0 && clk_edge == core_release_edge + 2) begin
        check(s_warp_tready, "s_warp_tready low after clk edge 3 after rst_n");
        warp_release_valid[warp_valid_held]++;
      end
      if (!m_warp_tvalid) begin
        check(warp_pixel_in_line == 0, "m_warp_tvalid fell inside an output line");
        return;
      end
      warp_pixels++;
      warp_last_edge = clk_edge + 1;
      if (warp_expected_lines.size() == 0 && warp_free) begin
        warp_free_step();
        return;
      end
      if (warp_expected_lines.size() == 0) begin
        fail($sformatf("unexpected m_warp pixel 0x%04h", m_warp_tdata));
        return;
      end
      line = warp_expected_lines[0];
      count = int'(warp_line_word(line, 0)[15:0]);
      flags = warp_line_word(line, 0)[17:16];
      check_value($sformatf("m_warp_tuser of pixel %0d of output line %0d", warp_pixel_in_line, line),
                  32'(m_warp_tuser), warp_pixel_in_line == 0 ? 32'(flags) : 32'h0);
      check_value($sformatf("m_warp_tlast of pixel %0d of output line %0d", warp_pixel_in_line, line),
                  32'(m_warp_tlast), 32'(warp_pixel_in_line == count - 1));
      warp_sum = checksum_step(warp_sum, m_warp_tdata);
      warp_pixel_in_line++;
      if (warp_pixel_in_line == count || m_warp_tlast) begin
        check_value($sformatf("checksum of output line %0d", line), warp_sum, warp_line_word(line, 1));
        void'(warp_expected_lines.pop_front());
        warp_monitor_clear();
      end
    endfunction

    // A line of a broken frame has its marks on its first pixel only, never
    // tuser[0] without tuser[1], and ends with tlast within 509 pixels. One
    // line of the frame at most has tuser[0].
    static function void warp_free_step();
      if (warp_pixel_in_line == 0) begin
        check(m_warp_tuser != 2'b01, "m_warp_tuser[0] without tuser[1] in a broken frame");
        if (m_warp_tuser[0]) begin
          warp_free_starts++;
          check(warp_free_starts == 1, "a second m_warp_tuser[0] in a broken frame");
        end
      end else begin
        check(m_warp_tuser == 2'b00, $sformatf("m_warp_tuser %0d on pixel %0d of a broken frame's line", m_warp_tuser,
                                               warp_pixel_in_line));
      end
      warp_free_pixels++;
      warp_pixel_in_line++;
      if (warp_pixel_in_line == 510) begin
        fail("a broken frame's m_warp line has no tlast within 509 pixels");
      end
      if (m_warp_tlast) begin
        warp_free_lines++;
        warp_monitor_clear();
      end
    endfunction

    static task expect_warp_frame(input int warp_frame);
      int first;
      first = int'(warp_word(warp_frame, W_FIRST_LINE));
      for (int line = 0; line < int'(warp_word(warp_frame, W_LINE_COUNT)); line++) begin
        warp_expected_lines.push_back(first + line);
      end
    endtask
