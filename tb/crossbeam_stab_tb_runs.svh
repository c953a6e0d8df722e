    // FRAME BOOKKEEPING
    static int  processed_expected = 0;          // FRAME_COUNT.PROCESSED since the last core reset
    static int  skipped_expected = 0;
    static int  frame_gap_cycles = 16;           // idle cycles between a taken correction and the next frame
    static logic [31:0] irq_enable_value = IRQ_CORRECTION | IRQ_OVERRUN;
    static logic [31:0] irq_pending = 32'h0;     // IRQ_STATUS bits set since the last clear

    static function bit frame_dropped(input int frame);
      int event_kind;
      event_kind = int'(frame_word(frame, F_EVENT));
      return event_kind == EVENT_CORE_RESET || event_kind == EVENT_BOTH_RESETS;
    endfunction

    // Bookkeeping after a core reset: the block forgets every frame.
    static function void core_reset_done();
      processed_expected = 0;
      skipped_expected = 0;
      latest_correction = -1;
      irq_pending = 32'h0;
      corr_expected.delete();
      warp_expected_lines.delete();
    endfunction

    static task write_if_changed(input logic [11:0] address, input logic [31:0] value);
      if (shadow[address[11:2]] != value) begin
        reg_write(address, value);
      end
    endtask

    static task enable_engine();
      apply_case_settings();
      reg_write(REG_IRQ_ENABLE, irq_enable_value);
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    static task prepare_frame(input int frame);
      logic [31:0] status;
      if (int'(frame_word(frame, F_EVENT)) == EVENT_DISABLE) begin
        reg_write(REG_CTRL, 32'h0);
        reg_read(REG_STATUS, status);
        check((status & (STATUS_HAVE_PREVIOUS | STATUS_BUSY)) == 0,
              $sformatf("STATUS is 0x%08h with CTRL.ENABLE at 0", status));
        reg_write(REG_CTRL, CTRL_ENABLE);
      end
      write_regions(frame);
    endtask

    static task write_regions(input int frame);
      write_if_changed(REG_PERF_ORIGIN, frame_word(frame, F_PERF_ORIGIN));
      write_if_changed(REG_PERF_BOX, frame_word(frame, F_PERF_BOX));
      write_if_changed(REG_PIC_ORIGIN, frame_word(frame, F_PIC_ORIGIN));
      write_if_changed(REG_PIC_BOX, frame_word(frame, F_PIC_BOX));
    endtask

    // The result registers of a frame whose correction was taken
    static task check_frame_registers(input int frame);
      processed_expected++;
      reg_check(REG_STATUS, frame_word(frame, F_STATUS));
      reg_check(REG_CORR_LAST, frame_word(frame, F_CORR_DATA));
      reg_check(REG_FRAC_LAST, frame_word(frame, F_FRAC));
      reg_check(REG_ESTIMATE_X, frame_word(frame, F_ESTIMATE_X));
      reg_check(REG_ESTIMATE_Y, frame_word(frame, F_ESTIMATE_Y));
      reg_check(REG_EXPONENT, frame_word(frame, F_EXPONENT));
      reg_check(REG_PEAK_HEIGHT, frame_word(frame, F_PEAK_HEIGHT));
      reg_check(REG_LATENCY, 32'(corr_latency));
      reg_check(REG_FRAME_COUNT, {16'(skipped_expected), 16'(processed_expected)});
    endtask

    // Result registers, interrupt and its clear after a correction. After a
    // register reset IRQ_ENABLE is 0, so irq stays low.
    static task check_frame_results(input int frame, input bit registers_reset);
      irq_pending |= IRQ_CORRECTION;
      check_frame_registers(frame);
      check(irq == (!registers_reset && (irq_pending & irq_enable_value) != 0),
            $sformatf("irq is %0d after the correction of frame %0d", irq, frame));
      reg_check(REG_IRQ_STATUS, irq_pending);
      reg_write(REG_IRQ_STATUS, irq_pending);
      irq_pending = 32'h0;
      axil_cycles(1);
      check(!irq, "irq still high after IRQ_STATUS was cleared");
    endtask

    // Sends one frame and waits for its correction, checking the outcome
    // against the model. A reset that the case places in or before the
    // frame is applied here.
    static task play_frame(input int frame);
      int event_kind;
      int beats;
      bit taken;
      bit registers_reset;
      longint start_edge;
      event_kind = int'(frame_word(frame, F_EVENT));
      registers_reset = event_kind == EVENT_REGISTER_RESET || event_kind == EVENT_REGISTER_RESET_AT_CORRECTION;
      prepare_frame(frame);
      beats = corr_beats + 1;
      if (!frame_dropped(frame) && event_kind != EVENT_CORE_RESET_BEFORE) begin
        corr_expected.push_back(frame);
      end
      start_edge = frame_start_edge;
      fork
        case (event_kind)
          EVENT_CORE_RESET, EVENT_REGISTER_RESET, EVENT_BOTH_RESETS: begin
            fork
              send_analysis_frame(frame, 1'b1);
              reset_in_frame(frame, reset_kind_t'(event_kind));
            join
          end
          EVENT_CORE_RESET_BEFORE: core_reset_before_frame(frame);
          EVENT_REGISTER_RESET_AT_CORRECTION: begin
            fork
              send_analysis_frame(frame, 1'b1);
              register_reset_at_correction(frame);
            join
          end
          default: send_analysis_frame(frame, 1'b1);
        endcase

        // The regions are latched at the frame start, so the next frame's are
        // written while this one is captured.
        if (event_kind != EVENT_CORE_RESET_BEFORE && frame + 1 < frame_count) begin
          while (frame_start_edge == start_edge) begin
            clk_drive();
          end
          clk_cycles(8);
          write_regions(frame + 1);
        end
      join

      if (frame_dropped(frame)) begin
        enable_engine();
        return;
      end
      wait_corrections(beats, 400000, taken);
      if (!taken) begin
        fail($sformatf("no correction for frame %0d", frame));
        return;
      end
      check_frame_results(frame, registers_reset);
      if (registers_reset) begin
        enable_engine();
      end
    endtask

    // A pulse in a random cycle at a random phase, away from the edges
    static task random_reset_pulse(input reset_kind_t kind);
      wait_phase(1'($urandom), (1 + 2 * ($urandom % 4)) / 8.0);
      $display("%s pulse at clk edge %0d", kind.name(), clk_edge);
      reset_pulse(kind, 1'($urandom));
      after_reset(kind);
    endtask

    static function void after_reset(input reset_kind_t kind);
      if (kind[0]) begin
        core_reset_done();
      end
      if (kind[1]) begin
        shadow_reset();
      end
    endfunction

    // A core reset drops the frame and the warp frame in flight; a register
    // reset lets the frame run to its correction.
    static task reset_in_frame(input int frame, input reset_kind_t kind);
      longint delay;
      int pixels;
      pixels = int'(frame_word(frame, F_WIDTH)) * int'(frame_word(frame, F_LINES));
      if ($urandom % 2 == 0) begin
        delay = 4 + longint'($urandom % pixels);
      end else begin
        delay = pixels + 64 + longint'($urandom % 30000);
      end
      clk_cycles(delay);
      random_reset_pulse(kind);
      first_access_after_reset(kind);
      check_reset_outcome(kind);
    endtask

    // After rst_n alone the read-write registers keep their values and the
    // rest reads 0. After axil_rst_n alone the read-write registers are back
    // at reset and irq is low, while the frame in flight goes on. After both,
    // every register is at reset.
    static task check_reset_outcome(input reset_kind_t kind);
      logic [11:0] registers[$];
      mapped_registers(registers);
      foreach (registers[index]) begin
        case (register_access(registers[index]))
          ACCESS_RW: reg_check_shadow(registers[index]);
          default: begin
            if (kind != RESET_REGISTERS) begin
              reg_check(registers[index], register_reset(registers[index]));
            end
          end
        endcase
      end
      check(!irq, $sformatf("irq high after %s", kind.name()));
    endtask

    static int first_access_alone [4] = '{default: 0};     // exactly timed first accesses by reset kind

    // An access presented in the first axil_clk cycle after a reset ends is
    // held until the readies rise and then completes normally. Its beats
    // transfer at the first edge that the release timing allows, unless
    // another access of the bench was still queued or in flight.
    static task first_access_after_reset(input reset_kind_t kind);
      bit write_done;
      bit read_done;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] value;
      longint write_edge;
      longint read_edge;
      longint earliest;
      longint core_point;
      bit alone;
      axil_drive();
      alone = write_queue.size() == 0 && read_queue.size() == 0 && writes_completed == write_tickets
              && reads_completed == read_tickets;
      earliest = 0;
      if (kind[1]) begin
        earliest = register_release_edge + 3;
      end
      if (kind[0]) begin
        core_point = (core_release_edge + 4) / 2;
        if (even_cycle(core_release_edge + 2)) begin
          core_point = (core_release_edge + 3) / 2 + 1;
        end
        if (core_point + 1 > earliest) begin
          earliest = core_point + 1;
        end
      end
      fork
        axil_write_timed(REG_PEAK_THRESHOLD, shadow[REG_PEAK_THRESHOLD[11:2]], 4'hF, 0, 0, write_done, write_response,
                         write_edge);
        axil_read_timed(REG_ID, 0, read_done, value, read_response, read_edge);
      join
      check(write_done && read_done, "the first access after a reset did not complete");
      check_value("BRESP of the first write after a reset", 32'(write_response), 32'(RESP_OKAY));
      check_value("ID read first after a reset", value, ID_VALUE);
      check(write_edge >= earliest && read_edge >= earliest,
            $sformatf("first access after %s taken at axil_clk edges %0d and %0d, before edge %0d", kind.name(),
                      write_edge, read_edge, earliest));
      if (alone) begin
        check_value($sformatf("axil_clk edge of the first write after %s", kind.name()), 32'(write_edge),
                    32'(earliest));
        check_value($sformatf("axil_clk edge of the first read after %s", kind.name()), 32'(read_edge),
                    32'(earliest));
        first_access_alone[kind]++;
      end
    endtask

    // rst_n between frames, its first clk edge at or after the edge where a
    // write to CTRL is performed. The write completes, the engine arms again,
    // and of two frame starts after the release only the one sampled at clk
    // edge 3 counts.
    static int core_resets_before_frames = 0;
    static int register_resets_at_corrections = 0;

    static task core_reset_before_frame(input int frame);
      bit even;
      bit early_start_at_edge_1;
      longint write_edge;
      longint beat_edge;
      bit done;
      logic [1:0] response;
      reg_write(REG_CTRL, 32'h0);
      even = (seed + core_resets_before_frames) % 2 == 1;
      core_resets_before_frames++;
      early_start_at_edge_1 = 1'($urandom);
      fork
        axil_write_timed(REG_CTRL, CTRL_ENABLE, 4'hF, 0, 0, done, response, write_edge);
        begin
          // The monitor knows edge t one sample point ahead. axil_clk edge t
          // is clk edge 2t - 1, and the write is performed at clk edge 2t + 1.
          while (write_later_edge == 0) begin
            clk_drive();
          end
          beat_edge = write_later_edge;
          wait_edge_phase(2 * beat_edge - 1 + (even ? 1 : 0), 0.625);
          $display("RESET_CORE pulse at clk edge %0d, write to CTRL at axil_clk edge %0d", clk_edge, beat_edge);
          reset_pulse(RESET_CORE, 1'b0);
          after_reset(RESET_CORE);
          corr_expected.push_back(frame);

          // frame starts sampled at edge 1 or 2, and at edge 3
          fork
            first_access_after_reset(RESET_CORE);
            begin
              if (early_start_at_edge_1) begin
                send_frame_start(1'b0);
                clk_drive();
              end else begin
                clk_drive();
                send_frame_start(1'b0);
              end
              check_value("clk edge of the frame start", 32'(clk_edge), 32'(core_release_edge + 1));
              send_analysis_frame(frame, 1'b1);
              check_value("clk edge of the counted frame start", 32'(frame_start_edge), 32'(core_release_edge + 2));
            end
          join
        end
      join
      check(done, "a write to CTRL taken before rst_n did not complete");
      check_value("BRESP of a write to CTRL taken before rst_n", 32'(response), 32'(RESP_OKAY));
      shadow_write(REG_CTRL, CTRL_ENABLE, 4'hF);
      reg_check(REG_CTRL, CTRL_ENABLE);
    endtask

    // axil_rst_n next to the clk edge at which the correction sets
    // IRQ_STATUS.CORRECTION. The bit stays set, and irq stays low until
    // IRQ_ENABLE is written.
    static task register_reset_at_correction(input int frame);
      longint predicted;
      int offset;
      // seed 1 meets the correction one edge early and at its edge, seed 2
      // two edges early and one late
      offset = (seed % 2 == 1) ? register_resets_at_corrections - 1 : 3 * register_resets_at_corrections - 2;
      register_resets_at_corrections++;
      clk_drive();
      while (last_region_edge < frame_start_edge) begin
        clk_drive();
      end
      predicted = last_region_edge + corr_latency;
      wait_edge_phase(predicted + offset - 1, 0.375);
      $display("RESET_REGISTERS pulse in the clk cycle after edge %0d, correction predicted after edge %0d", clk_edge,
               predicted);
      reset_pulse(RESET_REGISTERS, 1'b0);
      after_reset(RESET_REGISTERS);
      first_access_after_reset(RESET_REGISTERS);
      clk_cycles(8);
      check(!irq, "irq high after axil_rst_n before IRQ_ENABLE was written");
      reg_check(REG_IRQ_STATUS, irq_pending | IRQ_CORRECTION);
    endtask

    // WARP PLAYER
    // A warp frame starts once the correction whose fraction it needs has
    // risen, and its start beat must be taken before the next one rises. The
    // next frame's WARP_WIDTH is written while a frame runs, which must not
    // change that frame. After rst_n the reader goes on sending the cut
    // frame, which the warp must drop.
    //
    // A broken frame's output is free until the fourth row of the next frame
    // has been taken. The next frame's second row waits until the broken
    // frame's last job has issued its last read, and the next frame's first
    // pixel leaves 20 cycles after its fourth row. Every pixel before that
    // point is therefore the broken frame's and every later one the next
    // frame's, which the model warps as after reset.
    static task play_warp_frames();
      int needed_correction;
      int core_resets_earlier;
      int lines_before;
      bit after_broken;
      longint start_edge;
      after_broken = 1'b0;
      for (int warp_frame = 0; warp_frame < warp_frame_count; warp_frame++) begin
        needed_correction = int'($signed(warp_word(warp_frame, W_AFTER)));
        wait_correction_of(needed_correction);
        write_if_changed(REG_WARP_WIDTH, {19'h0, warp_word(warp_frame, W_WIDTH)[12:0]});
        core_resets_earlier = core_resets;
        start_edge = warp_first_edge;
        lines_before = warp_lines_taken;
        if ((warp_word(warp_frame, W_WIDTH) & WARP_BROKEN) != 0) begin
          warp_free = 1'b1;
          warp_free_lines = 0;
          warp_free_pixels = 0;
          warp_free_starts = 0;
        end else if (!after_broken) begin
          expect_warp_frame(warp_frame);
        end
        $display("warp frame %0d starts at clk edge %0d", warp_frame, clk_edge);
        fork
          send_warp_frame(warp_frame);
          begin
            while (warp_first_edge == start_edge && core_resets == core_resets_earlier) begin
              clk_drive();
            end
            if (warp_frame + 1 < warp_frame_count && core_resets == core_resets_earlier) begin
              write_if_changed(REG_WARP_WIDTH, {19'h0, warp_word(warp_frame + 1, W_WIDTH)[12:0]});
            end
          end
          if (after_broken) begin
            while (warp_lines_taken < lines_before + 4 && core_resets == core_resets_earlier) begin
              clk_drive();
            end
            check(warp_pixel_in_line == 0, "a broken frame's m_warp line still runs at the fourth row of the next frame");
            warp_free = 1'b0;
            $display("broken warp frame %0d: %0d m_warp lines, %0d pixels, %0d with tuser[0], longest wait for s_warp_tready %0d cycles",
                     warp_frame - 1, warp_free_lines, warp_free_pixels, warp_free_starts, warp_wait_max);
            expect_warp_frame(warp_frame);
          end
        join
        after_broken = (warp_word(warp_frame, W_WIDTH) & WARP_BROKEN) != 0;
        if (core_resets == core_resets_earlier && warp_start_correction != needed_correction) begin
          fail($sformatf("warp frame %0d started after the correction of frame %0d, not %0d", warp_frame,
                         warp_start_correction, needed_correction));
        end
      end
    endtask

    // Waits until every expected output line of the warp has left.
    static task drain_warp(input longint limit);
      longint start;
      start = clk_edge;
      while ((warp_expected_lines.size() > 0 || warp_sending) && clk_edge - start < limit) begin
        clk_drive();
      end
      check(warp_expected_lines.size() == 0,
            $sformatf("%0d expected m_warp lines never came", warp_expected_lines.size()));
    endtask

    static task monitors_on();
      axil_monitor_on = 1'b1;
      corr_monitor_on = 1'b1;
      warp_monitor_on = 1'b1;
    endtask

    // WORKLOAD
    // Analysis frames back to back while the warp runs its planes at full
    // rate; every beat is checked and the two figures are printed.
    static task run_workload();
      longint rate;
      longint cycles;
      longint warp_frame_pixels;
      watchdog_cycles = 3000000;
      load_case(case_name);
      power_on_reset();
      monitors_on();
      enable_engine();
      corr_ready_mode = READY_HIGH;
      fork
        for (int frame = 0; frame < frame_count; frame++) begin
          play_frame(frame);
          clk_cycles(frame_gap_cycles);
        end
        play_warp_frames();
      join
      drain_warp(200000);

      // throughput of the last warp frame, from its first beat to its last pixel
      cycles = warp_last_edge - warp_first_edge;
      warp_frame_pixels = warp_pixels - warp_pixels_at_start;
      rate = (1000 * warp_frame_pixels) / cycles;
      $display("last warp frame: %0d pixels from clk edge %0d to %0d", warp_frame_pixels, warp_first_edge,
               warp_last_edge);
      $display("FIGURE warp_pixels_per_kcycle %0d", rate);
      $display("FIGURE correction_latency_cycles %0d", corr_latency_max);
      check(rate >= 950, $sformatf("warp throughput %0d pixels per 1,000 cycles is below 950", rate));
      check(corr_latency_max <= 56000, $sformatf("latency %0d cycles is above 56,000", corr_latency_max));
    endtask

    // IRQ EDGES
    static longint irq_rise_edge = 0;            // axil_clk edge after which irq rose, latest
    static longint irq_fall_edge = 0;
    static logic   irq_last = 1'b0;

    static function void irq_tick();
      if (axil_rst_n && irq && !irq_last) begin
        irq_rise_edge = axil_edge;
      end
      if (axil_rst_n && !irq && irq_last) begin
        irq_fall_edge = axil_edge;
      end
      irq_last = irq && axil_rst_n;
    endfunction

    // AXI4-LITE RUN
    static int write_latency [2] = '{1, 1};       // edges from a write's presentation to its beats, by edge parity
    static int read_latency [2] = '{1, 1};        // edges from a read's presentation to its address beat, by edge parity

    static task restore_reset_values();
      logic [11:0] registers[$];
      mapped_registers(registers);
      foreach (registers[index]) begin
        if (register_access(registers[index]) == ACCESS_RW) begin
          reg_write(registers[index], register_reset(registers[index]));
        end
      end
    endtask

    static task check_reset_values();
      logic [11:0] registers[$];
      mapped_registers(registers);
      foreach (registers[index]) begin
        reg_check(registers[index], register_reset(registers[index]));
      end
      check(!irq, "irq high after reset");
    endtask

    static function logic [31:0] legal_value(input logic [11:0] address);
      logic [31:0] value;
      value = $urandom & register_mask(address);
      case (address)
        REG_PERF_BOX, REG_PIC_BOX: value = {17'h0, 7'(1 + $urandom % 64), 1'b0, 7'(1 + $urandom % 64)};
        REG_WARP_WIDTH: value = 32'(1 + $urandom % 8191);
        default: ;
      endcase
      return value;
    endfunction

    static task check_read_write_registers();
      logic [11:0] registers[$];
      bit done;
      logic [1:0] response;
      longint beat_edge;
      longint presented;
      mapped_registers(registers);

      // every read-write register, random legal values
      for (int round = 0; round < 3; round++) begin
        foreach (registers[index]) begin
          if (register_access(registers[index]) == ACCESS_RW && registers[index] != REG_CTRL) begin
            reg_write(registers[index], legal_value(registers[index]));
          end
        end
        foreach (registers[index]) begin
          if (register_access(registers[index]) == ACCESS_RW) begin
            reg_check_shadow(registers[index]);
          end
        end
      end

      // CTRL, reserved SPLICE_ZERO bit
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_check(REG_CTRL, 32'h0);

      // latency of a write to an idle slave from either edge parity, for
      // aimed writes later
      for (int round = 0; round < 4; round++) begin
        axil_cycles(1 + round % 2);
        presented = axil_edge;
        axil_write_timed(REG_PEAK_THRESHOLD, 32'(round), 4'hF, 0, 0, done, response, beat_edge);
        shadow_write(REG_PEAK_THRESHOLD, 32'(round), 4'hF);
        write_latency[presented % 2] = int'(beat_edge - presented);
        $display("a write presented after axil_clk edge %0d transfers at edge %0d", presented, beat_edge);
      end

      // the same for a read, for aimed reads later
      for (int round = 0; round < 4; round++) begin
        logic [31:0] value;
        axil_cycles(1 + round % 2);
        presented = axil_edge;
        axil_read_timed(REG_PEAK_THRESHOLD, 0, done, value, response, beat_edge);
        check(done && response == RESP_OKAY, "a read of PEAK_THRESHOLD did not complete");
        read_latency[presented % 2] = int'(beat_edge - presented);
        $display("a read presented after axil_clk edge %0d transfers its address at edge %0d", presented, beat_edge);
      end

      // byte strobes, including none
      for (int round = 0; round < 16; round++) begin
        logic [11:0] address;
        address = (round % 2 == 0) ? REG_PEAK_THRESHOLD : REG_PERF_ORIGIN;
        reg_write_strobed(address, $urandom, 4'(round));
        reg_check_shadow(address);
      end

      // address bits 1:0 are ignored
      reg_write(REG_PIC_ORIGIN | 12'h3, 32'h0ABC_0123);
      reg_check(REG_PIC_ORIGIN | 12'h1, 32'h0ABC_0123);
      reg_check(REG_PIC_ORIGIN, shadow[REG_PIC_ORIGIN[11:2]]);
    endtask

    static task check_read_only_registers();
      logic [11:0] registers[$];
      logic [31:0] initial_values [1024];
      logic [31:0] value;
      mapped_registers(registers);
      foreach (registers[index]) begin
        if (register_access(registers[index]) == ACCESS_RO) begin
          reg_read(registers[index], initial_values[registers[index][11:2]]);
        end
      end
      foreach (registers[index]) begin
        if (register_access(registers[index]) != ACCESS_RW) begin
          reg_write(registers[index], $urandom & ~register_mask(registers[index]));
        end
      end
      foreach (registers[index]) begin
        if (register_access(registers[index]) == ACCESS_RO) begin
          reg_check(registers[index], initial_values[registers[index][11:2]]);
        end
      end
      reg_check(REG_IRQ_STATUS, 32'h0);
    endtask

    static task check_unmapped();
      logic [11:0] addresses[$];
      logic [11:0] registers[$];
      logic [31:0] value;
      addresses = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h06C,
                    12'h090, 12'h094, 12'h0FC, 12'h100, 12'h104, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
      for (int round = 0; round < 12; round++) begin
        logic [11:0] address;
        do begin
          address = 12'($urandom);
        end while (register_access(address) != ACCESS_NONE);
        addresses.push_back(address);
      end
      foreach (addresses[index]) begin
        reg_write(addresses[index], $urandom);
        reg_read(addresses[index], value);
        check_value($sformatf("read data of unmapped 0x%03h", addresses[index]), value, 32'h0);
      end
      mapped_registers(registers);
      foreach (registers[index]) begin
        if (register_access(registers[index]) == ACCESS_RW) begin
          reg_check_shadow(registers[index]);
        end
      end
    endtask

    // B and R ready held high: writes and reads back to back on both channels
    // at once, each response taken exactly once.
    static task check_ready_held_high();
      longint writes_before;
      longint reads_before;
      int accesses;
      accesses = 40;
      axil_hold_bready = 1'b1;
      axil_hold_rready = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      writes_before = b_beats;
      reads_before = r_beats;
      fork
        for (int index = 0; index < accesses; index++) begin
          reg_write(REG_SMOOTH_COEF0 + 12'(4 * (index % 8)), legal_value(REG_SMOOTH_COEF0 + 12'(4 * (index % 8))));
        end
        for (int index = 0; index < accesses; index++) begin
          reg_check(index % 2 == 0 ? REG_ID : REG_WARP_WIDTH, index % 2 == 0 ? ID_VALUE : shadow[REG_WARP_WIDTH[11:2]]);
        end
      join
      axil_cycles(4);
      check(b_beats - writes_before == accesses, $sformatf("%0d B beats for %0d writes", b_beats - writes_before, accesses));
      check(r_beats - reads_before == accesses, $sformatf("%0d R beats for %0d reads", r_beats - reads_before, accesses));
      for (int index = 0; index < 8; index++) begin
        reg_check_shadow(REG_SMOOTH_COEF0 + 12'(4 * index));
      end
      axil_hold_bready = 1'b0;
      axil_hold_rready = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    endtask

    // A read at the edge of a write's later beat sees the old value, a read at
    // any later edge the new one.
    static bit read_write_order_seen [3];

    static task read_during_write(input logic [11:0] address, input logic [31:0] data, input int address_delay,
                                     input int data_delay, input int read_delay, input logic [31:0] old_value,
                                     input logic [31:0] new_value);
      bit write_done;
      bit read_done;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] value;
      longint write_edge;
      longint read_edge;
      axil_drive();
      fork
        axil_write_timed(address, data, 4'hF, address_delay, data_delay, write_done, write_response, write_edge);
        axil_read_timed(address, read_delay, read_done, value, read_response, read_edge);
      join
      if (!write_done || !read_done) begin
        fail("read during write did not complete");
        return;
      end
      if (read_edge <= write_edge) begin
        check_value($sformatf("read of 0x%03h at edge %0d, write at %0d", address, read_edge, write_edge), value, old_value);
      end else begin
        check_value($sformatf("read of 0x%03h at edge %0d, write at %0d", address, read_edge, write_edge), value, new_value);
      end
      read_write_order_seen[read_edge < write_edge ? 0 : (read_edge == write_edge ? 1 : 2)] = 1'b1;
    endtask

    static task check_read_during_write();
      logic [31:0] old_value;
      logic [31:0] data;
      for (int round = 0; round < 24; round++) begin
        old_value = shadow[REG_PEAK_THRESHOLD[11:2]];
        data = legal_value(REG_PEAK_THRESHOLD);
        read_during_write(REG_PEAK_THRESHOLD, data, round % 2, (round / 2) % 2, (round / 4) % 4, old_value,
                          data & register_mask(REG_PEAK_THRESHOLD));
        shadow_write(REG_PEAK_THRESHOLD, data, 4'hF);
      end
      check(read_write_order_seen[0] && read_write_order_seen[1] && read_write_order_seen[2],
            "reads before, at and after a write's edge were not all reached");
    endtask

    // Frame starts on even and odd cycles while the engine is busy, each
    // counted once, then cleared by strobed and simultaneous accesses.
    static task check_overrun_events();
      logic [31:0] value;
      int starts;
      bit done;
      logic [1:0] response;
      longint write_edge;
      starts = 0;

      // even, the odd one right after, and a lone odd one
      wait_phase(1'b1, 0.25);
      send_frame_start(1'b0);
      send_frame_start(1'b0);
      starts += 2;
      clk_cycles(5);
      wait_phase(1'b0, 0.25);
      send_frame_start(1'b1);
      starts++;
      skipped_expected += starts;
      irq_pending |= IRQ_OVERRUN;
      clk_cycles(12);
      reg_check(REG_FRAME_COUNT, {16'(skipped_expected), 16'(processed_expected)});
      reg_check(REG_IRQ_STATUS, IRQ_OVERRUN);
      check(irq, "irq low with IRQ_STATUS.OVERRUN set and enabled");
      check(irq_rise_edge != 0, "irq never rose for OVERRUN");

      // a clear with no strobe on byte 0 clears nothing
      reg_write_strobed(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
      reg_check(REG_IRQ_STATUS, IRQ_OVERRUN);

      // a plain clear, irq falling at the edge after it is performed
      axil_drive();
      axil_write_timed(REG_IRQ_STATUS, IRQ_OVERRUN, 4'hF, 0, 0, done, response, write_edge);
      check(!irq, "irq high when the clearing write's B beat was taken");
      axil_cycles(1);
      check_value("axil_clk edge at which irq fell", 32'(irq_fall_edge), 32'(write_edge + 2));

      // clears with a simultaneous read, the read before, at and after the
      // write's edge
      for (int read_delay = 0; read_delay < 3; read_delay++) begin
        send_frame_start(1'b0);
        skipped_expected++;
        clk_cycles(12);
        reg_check(REG_IRQ_STATUS, IRQ_OVERRUN);
        read_during_write(REG_IRQ_STATUS, IRQ_OVERRUN, 1, 1, read_delay, IRQ_OVERRUN, 32'h0);
        check(!irq, "irq high when the clearing write's B beat was taken");
      end
      irq_pending &= ~IRQ_OVERRUN;
      reg_check(REG_IRQ_STATUS, 32'h0);
      reg_check(REG_FRAME_COUNT, {16'(skipped_expected), 16'(processed_expected)});
    endtask

    // A clear of IRQ_STATUS.CORRECTION aimed at the edge where the next
    // correction rises. The clear acts one clk edge after the write's edge
    // t + 1, and an event at that same edge wins, so the bit must read 1
    // exactly when the correction rose at or after that clk edge.
    static bit clear_offset_seen [3];

    static task aimed_clear_frame(input int frame, input int offset);
      longint predicted;
      longint clear_edge;
      longint target_axil;
      longint write_edge;
      bit done;
      bit taken;
      logic [1:0] response;
      logic [31:0] value;
      int last_index;
      int beats;
      int actual;

      // the bit is still set from the previous correction
      reg_check(REG_IRQ_STATUS, IRQ_CORRECTION);
      prepare_frame(frame);
      corr_expected.push_back(frame);
      beats = corr_beats + 1;

      // Delay the frame start until some write can be performed so that
      // its clear meets the predicted correction at the offset. The slave
      // takes beats at a fixed rhythm, so not every edge can be reached.
      last_index = int'(frame_word(frame, F_LAST_INDEX));
      clk_drive();
      target_axil = -1;
      for (int delay = 0; delay < 8 && target_axil < 0; delay++) begin
        predicted = clk_edge + 1 + delay + last_index + corr_latency;
        clear_edge = predicted + offset;
        for (longint presented = clear_edge / 2 - 3; presented < clear_edge / 2 - 1; presented++) begin
          if (clear_edge % 2 == 0 && presented + write_latency[presented % 2] == clear_edge / 2 - 1) begin
            target_axil = presented;
          end
        end
        if (target_axil >= 0) begin
          clk_cycles(delay);
        end
      end
      fork
        send_analysis_frame(frame, 1'b1);
        begin
          while (axil_edge < target_axil) begin
            axil_drive();
          end
          axil_write_timed(REG_IRQ_STATUS, IRQ_CORRECTION, 4'hF, 0, 0, done, response, write_edge);
        end
      join
      wait_corrections(beats, 400000, taken);
      if (!taken) begin
        fail($sformatf("no correction for frame %0d", frame));
        return;
      end
      clear_edge = 2 * (write_edge + 1);
      actual = int'(clear_edge - corr_rise_edge);
      $display("frame %0d: correction rose after clk edge %0d (predicted %0d), clear acted at clk edge %0d", frame,
               corr_rise_edge, predicted, clear_edge);
      reg_read(REG_IRQ_STATUS, value);
      check_value($sformatf("IRQ_STATUS after a clear %0d clk edges from the correction", actual), value,
                  corr_rise_edge >= clear_edge ? IRQ_CORRECTION : 32'h0);
      if (actual >= -1 && actual <= 1) begin
        clear_offset_seen[actual + 1] = 1'b1;
      end
      irq_pending = value;
      check_frame_registers(frame);
    endtask

    // irq rises at the first axil_clk edge after the correction sets its bit.
    // The bit is left set for the aimed clears that follow.
    static task check_irq_rise(input int frame);
      bit taken;
      longint expected_rise;
      prepare_frame(frame);
      corr_expected.push_back(frame);
      send_analysis_frame(frame, 1'b1);
      wait_corrections(corr_beats + 1, 400000, taken);
      if (!taken) begin
        fail($sformatf("no correction for frame %0d", frame));
        return;
      end
      axil_cycles(2);
      expected_rise = (corr_rise_edge + 2) / 2;
      if (even_cycle(corr_rise_edge)) begin
        expected_rise = (corr_rise_edge + 1) / 2 + 1;
      end
      check(irq, "irq low after a correction with IRQ_ENABLE.CORRECTION set");
      check_value("axil_clk edge at which irq rose", 32'(irq_rise_edge), 32'(expected_rise));
      check_frame_registers(frame);
    endtask

    static task run_axil();
      bit taken;
      watchdog_cycles = 1500000;
      load_case(case_name);
      power_on_reset();
      monitors_on();
      check_reset_values();
      check_read_write_registers();
      check_read_only_registers();
      check_unmapped();
      check_ready_held_high();
      check_read_during_write();

      // frames with m_corr_tready held high
      restore_reset_values();
      enable_engine();
      corr_ready_mode = READY_HIGH;
      prepare_frame(0);
      corr_expected.push_back(0);
      send_analysis_frame(0, 1'b1);
      check_overrun_events();
      wait_corrections(1, 400000, taken);
      check(taken, "no correction for frame 0");
      check_frame_results(0, 1'b0);
      check_irq_rise(1);
      aimed_clear_frame(2, 0);
      aimed_clear_frame(3, -1);
      aimed_clear_frame(4, 1);
      check(clear_offset_seen[0] && clear_offset_seen[1] && clear_offset_seen[2],
            "the aimed clears did not meet the corrections at -1, 0 and +1 clk edges");
      check(corr_rise_parity_seen[0] && corr_rise_parity_seen[1], "corrections did not rise on both clk phases");

      // smoother coefficients written and axil_rst_n during the smoother step
      for (int frame = 5; frame < frame_count; frame++) begin
        case (int'(frame_word(frame, F_EVENT)))
          EVENT_COEFFICIENT_WRITE: aimed_coefficient_frame(frame);
          EVENT_REGISTER_RESET_IN_STEP: register_reset_in_step(frame);
          EVENT_AIMED_READ: aimed_read_frame(frame);
          default: begin
            prepare_frame(frame);
            corr_expected.push_back(frame);
            send_analysis_frame(frame, 1'b1);
            wait_corrections(corr_beats + 1, 400000, taken);
            check(taken, $sformatf("no correction for frame %0d", frame));
            check_frame_registers(frame);
          end
        endcase
      end
    endtask

    // AIMED SETTINGS
    localparam int COEFFICIENT_LEAD = 118;        // a coefficient write at X - 118 or earlier reaches the step

    // A coefficient write aimed at an edge counted from the correction's
    // rise. The model applies it to the frame when that edge is at or before
    // the last one that the interface document lets reach the step, else to
    // the next frame, and the bench checks that the write landed there.
    static task aimed_coefficient_frame(input int frame);
      longint predicted;
      longint target_edge;
      longint target_axil;
      longint write_edge;
      longint performed;
      bit done;
      bit taken;
      logic [1:0] response;
      logic [11:0] address;
      logic [31:0] value;
      int offset;
      int last_index;
      int beats;

      offset = int'($signed(frame_word(frame, F_AIM_OFFSET)));
      address = frame_word(frame, F_AIM_ADDRESS)[11:0];
      value = frame_word(frame, F_AIM_VALUE);
      prepare_frame(frame);
      corr_expected.push_back(frame);
      beats = corr_beats + 1;

      // A write is performed at the axil_clk edge after its later beat, and
      // axil_clk edge n is clk edge 2n - 1 here. The frame start is delayed
      // until the aimed edge is one of those.
      last_index = int'(frame_word(frame, F_LAST_INDEX));
      clk_drive();
      target_axil = -1;
      for (int delay = 0; delay < 8 && target_axil < 0; delay++) begin
        predicted = clk_edge + 1 + delay + last_index + corr_latency;
        target_edge = predicted + offset;
        for (longint presented = (target_edge - 1) / 2 - 4; presented < (target_edge - 1) / 2; presented++) begin
          if (target_edge % 2 == 1 && presented + write_latency[presented % 2] + 1 == (target_edge + 1) / 2) begin
            target_axil = presented;
          end
        end
        if (target_axil >= 0) begin
          clk_cycles(delay);
        end
      end
      fork
        send_analysis_frame(frame, 1'b1);
        begin
          while (axil_edge < target_axil) begin
            axil_drive();
          end
          axil_write_timed(address, value, 4'hF, 0, 0, done, response, write_edge);
        end
      join
      check(done && response == RESP_OKAY, $sformatf("aimed write to 0x%03h did not complete", address));
      shadow_write(address, value, 4'hF);
      wait_corrections(beats, 400000, taken);
      if (!taken) begin
        fail($sformatf("no correction for frame %0d", frame));
        return;
      end
      performed = 2 * (write_edge + 1) - 1;
      $display("frame %0d: 0x%05h written to 0x%03h at clk edge %0d, correction rose after clk edge %0d", frame,
               value, address, performed, corr_rise_edge);
      check_value($sformatf("edge of the aimed write to 0x%03h from the correction", address),
                  32'(performed - corr_rise_edge), 32'(offset));
      check_frame_registers(frame);
    endtask

    // AIMED READS
    // STATUS.NO_ESTIMATE, CORR_LAST, FRAC_LAST, LATENCY and
    // FRAME_COUNT.PROCESSED change at edge X, where m_corr_tvalid rises, and
    // ESTIMATE_X, ESTIMATE_Y and PEAK_HEIGHT at edge X - 122 (interface
    // document, "Field rules"): a read taken after that edge returns the
    // frame's value and one taken at it or before the frame before's. The
    // fields of EXPONENT change at X - 26,976 (forward) and X - 246
    // (inverse). Each aimed-read frame reads all of them after its last
    // region pixel and again at about X - 20,000, and then reads the case's
    // register at the case's offset from X.
    localparam int ESTIMATE_LEAD = 122;
    localparam int BETWEEN_TRANSFORMS = 20000;      // after the forward exponent, before the inverse's
    localparam logic [11:0] RESULT_REGISTERS [9] = '{REG_STATUS, REG_CORR_LAST, REG_FRAC_LAST, REG_LATENCY,
                                                     REG_FRAME_COUNT, REG_ESTIMATE_X, REG_ESTIMATE_Y,
                                                     REG_PEAK_HEIGHT, REG_EXPONENT};

    static function logic [31:0] result_value(input logic [11:0] address, input int frame, input longint latency,
                                              input int processed);
      case (address)
        REG_STATUS: return frame_word(frame, F_STATUS) & STATUS_NO_ESTIMATE;
        REG_CORR_LAST: return frame_word(frame, F_CORR_DATA);
        REG_FRAC_LAST: return frame_word(frame, F_FRAC);
        REG_LATENCY: return 32'(latency);
        REG_FRAME_COUNT: return {16'(skipped_expected), 16'(processed)};
        REG_ESTIMATE_X: return frame_word(frame, F_ESTIMATE_X);
        REG_ESTIMATE_Y: return frame_word(frame, F_ESTIMATE_Y);
        REG_PEAK_HEIGHT: return frame_word(frame, F_PEAK_HEIGHT);
        REG_EXPONENT: return frame_word(frame, F_EXPONENT);
        default: begin
          fail($sformatf("0x%03h is not a result register", address));
          return 32'h0;
        end
      endcase
    endfunction

    // STATUS is compared in NO_ESTIMATE alone, since BUSY is 1 until T + 2.
    static function logic [31:0] result_mask(input logic [11:0] address);
      return address == REG_STATUS ? STATUS_NO_ESTIMATE : 32'hFFFF_FFFF;
    endfunction

    static function int change_lead(input logic [11:0] address);
      case (address)
        REG_ESTIMATE_X, REG_ESTIMATE_Y, REG_PEAK_HEIGHT: return ESTIMATE_LEAD;
        default: return 0;
      endcase
    endfunction

    // Every result register against the frame before's values, EXPONENT's
    // forward field against the frame's own once the forward transform is
    // done.
    static task check_results_within(input int frame, input longint latency, input bit forward_done, input string when);
      logic [31:0] value;
      logic [31:0] expected;
      foreach (RESULT_REGISTERS[index]) begin
        reg_read(RESULT_REGISTERS[index], value);
        expected = result_value(RESULT_REGISTERS[index], frame - 1, latency, processed_expected);
        if (RESULT_REGISTERS[index] == REG_EXPONENT && forward_done) begin
          expected = {expected[31:8], frame_word(frame, F_EXPONENT)[7:0]};
        end
        check_value($sformatf("0x%03h %s of frame %0d", RESULT_REGISTERS[index], when, frame),
                    value & result_mask(RESULT_REGISTERS[index]), expected);
      end
    endtask

    static task aimed_read_frame(input int frame);
      longint predicted;
      longint target_edge;
      longint target_axil;
      longint read_edge;
      longint taken_edge;
      longint latency_before;
      bit done;
      bit taken;
      bit after;
      logic [1:0] response;
      logic [11:0] address;
      logic [31:0] value;
      int offset;
      int last_index;
      int beats;

      offset = int'($signed(frame_word(frame, F_AIM_OFFSET)));
      address = frame_word(frame, F_AIM_ADDRESS)[11:0];
      check(frame > 0 && latest_correction == frame - 1,
            $sformatf("aimed read in frame %0d without the frame before's correction", frame));
      latency_before = corr_latency;
      prepare_frame(frame);
      corr_expected.push_back(frame);
      beats = corr_beats + 1;

      // A read is taken at the axil_clk edge after its address beat, and
      // axil_clk edge n is clk edge 2n - 1. The frame start is delayed until
      // the aimed edge is one of those.
      last_index = int'(frame_word(frame, F_LAST_INDEX));
      clk_drive();
      target_axil = -1;
      for (int delay = 0; delay < 8 && target_axil < 0; delay++) begin
        predicted = clk_edge + 1 + delay + last_index + corr_latency;
        target_edge = predicted + offset;
        for (longint presented = (target_edge - 1) / 2 - 4; presented < (target_edge - 1) / 2; presented++) begin
          if (target_edge % 2 == 1 && presented + read_latency[presented % 2] + 1 == (target_edge + 1) / 2) begin
            target_axil = presented;
          end
        end
        if (target_axil >= 0) begin
          clk_cycles(delay);
        end
      end
      check(target_axil >= 0, $sformatf("no read of frame %0d can be aimed at its correction", frame));
      fork
        send_analysis_frame(frame, 1'b1);
        begin
          clk_drive();
          while (last_region_edge < frame_start_edge) begin
            clk_drive();
          end
          check_results_within(frame, latency_before, 1'b0, "after the last region pixel");
          while (clk_edge < predicted - BETWEEN_TRANSFORMS) begin
            clk_drive();
          end
          check_results_within(frame, latency_before, 1'b1, "between the transforms");
          check(corr_rise_edge < last_region_edge, $sformatf("the reads within frame %0d came after its correction", frame));
          check(axil_edge < target_axil, $sformatf("the reads within frame %0d ran into the aimed read", frame));
          while (axil_edge < target_axil) begin
            axil_drive();
          end
          axil_read_timed(address, 0, done, value, response, read_edge);
        end
      join
      check(done && response == RESP_OKAY, $sformatf("aimed read of 0x%03h did not complete", address));
      wait_corrections(beats, 400000, taken);
      if (!taken) begin
        fail($sformatf("no correction for frame %0d", frame));
        return;
      end
      taken_edge = 2 * (read_edge + 1) - 1;
      after = taken_edge > corr_rise_edge - change_lead(address);
      $display("frame %0d: 0x%03h read at clk edge %0d, correction rose after clk edge %0d", frame, address,
               taken_edge, corr_rise_edge);
      check_value($sformatf("edge of the aimed read of 0x%03h from the correction", address),
                  32'(taken_edge - corr_rise_edge), 32'(offset));
      check_value($sformatf("0x%03h read at clk edge %0d from the correction", address, taken_edge - corr_rise_edge),
                  value & result_mask(address),
                  after ? result_value(address, frame, corr_latency, processed_expected + 1)
                        : result_value(address, frame - 1, latency_before, processed_expected));
      check_frame_registers(frame);
    endtask

    // axil_rst_n aimed into the smoother step. The step goes on with the
    // coefficients that it took at its start, the registers read their reset
    // values afterwards, and irq stays low after the correction.
    static task register_reset_in_step(input int frame);
      longint predicted;
      longint reset_edge;
      bit taken;
      int offset;
      int beats;
      offset = int'($signed(frame_word(frame, F_AIM_OFFSET)));
      prepare_frame(frame);
      corr_expected.push_back(frame);
      beats = corr_beats + 1;
      fork
        send_analysis_frame(frame, 1'b1);
        begin
          clk_drive();
          while (last_region_edge < frame_start_edge) begin
            clk_drive();
          end
          predicted = last_region_edge + corr_latency;
          wait_edge_phase(predicted + offset - 1, 0.375);
          reset_pulse(RESET_REGISTERS, 1'b0);
          after_reset(RESET_REGISTERS);
        end
      join
      wait_corrections(beats, 400000, taken);
      if (!taken) begin
        fail($sformatf("no correction for frame %0d", frame));
        return;
      end
      reset_edge = 2 * register_reset_first_edge - 1;
      $display("frame %0d: axil_rst_n sampled low at clk edge %0d, correction rose after clk edge %0d", frame,
               reset_edge, corr_rise_edge);
      check(reset_edge - corr_rise_edge > -COEFFICIENT_LEAD && reset_edge < corr_rise_edge,
            $sformatf("axil_rst_n at clk edge %0d missed the smoother step before edge %0d", reset_edge,
                      corr_rise_edge));
      irq_pending = 32'h0;
      check_frame_results(frame, 1'b1);
      enable_engine();
    endtask

    // FRAMES RUN
    // The engine is busy until its correction is taken, so frame starts
    // while m_corr_tready is held low are skipped: a whole frame during the
    // computation and a lone start while the beat waits.
    static task play_overrun_frame(input int frame);
      int beats;
      bit taken;
      logic [31:0] status;
      longint start;
      corr_ready_mode = READY_LOW;
      prepare_frame(frame);
      beats = corr_beats + 1;
      corr_expected.push_back(frame);
      send_analysis_frame(frame, 1'b1);
      clk_cycles(1000);
      send_analysis_frame(frame, 1'b0);
      skipped_expected++;
      irq_pending |= IRQ_OVERRUN;
      start = clk_edge;
      while (!m_corr_tvalid && clk_edge - start < 200000) begin
        clk_drive();
      end
      check(m_corr_tvalid, $sformatf("no correction for frame %0d", frame));
      reg_read(REG_STATUS, status);
      check((status & STATUS_BUSY) != 0, "STATUS.BUSY low while the correction waits");
      clk_cycles(64);
      send_frame_start(1'b0);
      skipped_expected++;
      clk_cycles(400);
      corr_ready_mode = READY_RANDOM;
      wait_corrections(beats, 1000, taken);
      check(taken, $sformatf("the correction of frame %0d was not taken", frame));
      check_frame_results(frame, 1'b0);
    endtask

    static task run_frames();
      load_case(case_name);
      watchdog_cycles = 1000000 + 70000 * longint'(frame_count);
      power_on_reset();
      monitors_on();
      irq_enable_value = IRQ_OVERRUN;
      axil_random_delays = 1'b1;
      enable_engine();
      corr_ready_mode = READY_RANDOM;
      corr_ready_percent = 30;
      warp_gap_percent = 10;
      fork
        for (int frame = 0; frame < frame_count; frame++) begin
          analysis_gap_percent = (frame_word(frame, F_FLAGS) & FLAG_GAPS) != 0 ? 20 : 0;
          if ((frame_word(frame, F_FLAGS) & FLAG_OVERRUN) != 0) begin
            play_overrun_frame(frame);
          end else begin
            play_frame(frame);
          end
          if (weave_first_frame > 0) begin
            weave_record(frame);
          end
          if ((frame_word(frame, F_FLAGS) & (FLAG_BAND_CHECK | FLAG_SHARED_CHECK)) != 0) begin
            band_check(frame, (frame_word(frame, F_FLAGS) & FLAG_SHARED_CHECK) != 0);
          end
          if ((frame_word(frame, F_FLAGS) & FLAG_FINE_CHECK) != 0) begin
            fine_check(frame);
          end
          if ((frame_word(frame, F_FLAGS) & FLAG_LATENCY_CHECK) != 0) begin
            $display("frame %0d: correction %0d cycles after the last region pixel", frame, corr_latency);
            check(corr_latency <= 56000, $sformatf("frame %0d: correction %0d cycles after the last region pixel, above 56,000",
                                                   frame, corr_latency));
          end
          clk_cycles(frame_gap_cycles);
        end
        play_warp_frames();
      join
      drain_warp(200000);
      check(corr_expected.size() == 0, $sformatf("%0d corrections never came", corr_expected.size()));
      if (weave_first_frame > 0) begin
        weave_check();
      end
    endtask

    // WEAVE CHECK
    // The reader shows frame position x + a at output x, where a is the
    // correction with its fraction, so content displaced by d in the frame is
    // shown at d - a. Fitted to a line over the later frames of a weave case,
    // the weave left in the shown position must be under half of that in the
    // input.
    static real weave_measured [2][$];
    static real weave_shown [2][$];

    static function real weave_left(input real values[$]);
      real count;
      real mean_frame;
      real mean_value;
      real covariance;
      real variance;
      real slope;
      real error;
      real sum;
      count = values.size() - weave_first_frame;
      mean_frame = 0.0;
      mean_value = 0.0;
      for (int frame = weave_first_frame; frame < values.size(); frame++) begin
        mean_frame += frame / count;
        mean_value += values[frame] / count;
      end
      covariance = 0.0;
      variance = 0.0;
      for (int frame = weave_first_frame; frame < values.size(); frame++) begin
        covariance += (frame - mean_frame) * (values[frame] - mean_value);
        variance += (frame - mean_frame) * (frame - mean_frame);
      end
      slope = covariance / variance;
      sum = 0.0;
      for (int frame = weave_first_frame; frame < values.size(); frame++) begin
        error = values[frame] - mean_value - slope * (frame - mean_frame);
        sum += error * error;
      end
      return $sqrt(sum / count);
    endfunction

    static task weave_record(input int frame);
      logic [31:0] corr_value;
      logic [31:0] frac_value;
      real correction;
      reg_read(REG_CORR_LAST, corr_value);
      reg_read(REG_FRAC_LAST, frac_value);
      for (int axis = 0; axis < 2; axis++) begin
        correction = $itor($signed(corr_value[16 * axis +: 16])) + $itor(frac_value[8 * axis +: 6]) / 64.0;
        weave_measured[axis].push_back(band_position(frame, axis));
        weave_shown[axis].push_back(band_position(frame, axis) - correction);
      end
    endtask

    static function void weave_check();
      real measured_left;
      real shown_left;
      check(weave_measured[0].size() > weave_first_frame + 2, "the weave case has too few frames");
      for (int axis = 0; axis < 2; axis++) begin
        measured_left = weave_left(weave_measured[axis]);
        shown_left = weave_left(weave_shown[axis]);
        $display("weave %s: %0.3f px RMS in the input, %0.3f px in the shown position", axis ? "y" : "x",
                 measured_left, shown_left);
        check(measured_left >= 1.0, "the weave case has too little weave");
        check(shown_left < 0.5 * measured_left,
              $sformatf("weave %s: %0.3f px RMS left in the shown position against %0.3f px in the input",
                        axis ? "y" : "x", shown_left, measured_left));
      end
    endfunction

    // BAND CHECK
    // In a frame whose picture no two frames share, the picture surface must
    // be left out at PEAK_THRESHOLD; in a frame whose picture moves with the
    // band (shared), the picture must count and the frame must have an
    // estimate. In both the estimate must be the perforation band's move from
    // the previous frame, within BAND_TOLERANCE of 1/64 pixel. Read from the
    // registers, independent of the model's values.
    localparam int BAND_TOLERANCE = 8;

    static task band_check(input int frame, input bit shared);
      logic [31:0] status;
      logic [31:0] estimate [2];
      logic [31:0] exponent;
      logic [31:0] heights;
      logic [31:0] threshold;
      logic [31:0] shift;
      logic [31:0] previous_shift;
      longint picture_height;
      int move;
      int box_sizes [2];
      reg_read(REG_ESTIMATE_X, estimate[0]);
      reg_read(REG_ESTIMATE_Y, estimate[1]);
      reg_read(REG_EXPONENT, exponent);
      reg_read(REG_PEAK_HEIGHT, heights);
      reg_read(REG_PEAK_THRESHOLD, threshold);
      reg_read(REG_STATUS, status);
      shift = frame_word(frame, F_PERF_SHIFT);
      previous_shift = frame_word(frame - 1, F_PERF_SHIFT);
      box_sizes[0] = box_size(frame_word(frame, F_PERF_BOX) & 32'h7F);
      box_sizes[1] = box_size((frame_word(frame, F_PERF_BOX) >> 8) & 32'h7F);
      picture_height = longint'($signed(heights[31:16])) <<< exponent[12:8];
      $display("frame %0d: picture peak %0d against PEAK_THRESHOLD %0d, estimate (%0d, %0d)/64", frame,
               picture_height, threshold, $signed(estimate[0]), $signed(estimate[1]));
      if (shared) begin
        check(picture_height >= longint'(threshold) && (status & STATUS_NO_ESTIMATE) == 0,
              $sformatf("frame %0d: the shared picture is left out with a peak of %0d against PEAK_THRESHOLD %0d, STATUS 0x%02x",
                        frame, picture_height, threshold, status));
      end else begin
        check(picture_height < longint'(threshold),
              $sformatf("frame %0d: the picture counts with a peak of %0d against PEAK_THRESHOLD %0d", frame,
                        picture_height, threshold));
      end
      for (int axis = 0; axis < 2; axis++) begin
        move = 64 * box_sizes[axis] * (int'($signed(shift[16 * axis +: 16])) -
                                       int'($signed(previous_shift[16 * axis +: 16])));
        check($signed(estimate[axis]) - move <= BAND_TOLERANCE && move - $signed(estimate[axis]) <= BAND_TOLERANCE,
              $sformatf("frame %0d: estimate %s %0d/64 against the band's move of %0d/64", frame, axis ? "y" : "x",
                        $signed(estimate[axis]), move));
      end
    endtask

    // FINE CHECK
    // A frame whose content two frames share, moved by a fraction of a pixel
    // or with sensor noise, must have an estimate within FINE_TOLERANCE of
    // its move, read from the registers, independent of the model's values.
    localparam int FINE_TOLERANCE = 32;

    static task fine_check(input int frame);
      logic [31:0] status;
      logic [31:0] estimate [2];
      logic [31:0] heights;
      logic [31:0] exponent;
      int move;
      reg_read(REG_ESTIMATE_X, estimate[0]);
      reg_read(REG_ESTIMATE_Y, estimate[1]);
      reg_read(REG_PEAK_HEIGHT, heights);
      reg_read(REG_EXPONENT, exponent);
      reg_read(REG_STATUS, status);
      $display("frame %0d: estimate (%0d, %0d)/64 against (%0.2f, %0.2f) px, peaks %0d and %0d at inverse exponent %0d",
               frame, $signed(estimate[0]), $signed(estimate[1]), band_position(frame, 0) - band_position(frame - 1, 0),
               band_position(frame, 1) - band_position(frame - 1, 1), $signed(heights[15:0]), $signed(heights[31:16]),
               exponent[12:8]);
      check((status & STATUS_NO_ESTIMATE) == 0, $sformatf("frame %0d: no estimate of a shared scene, STATUS 0x%02x",
                                                          frame, status));
      for (int axis = 0; axis < 2; axis++) begin
        move = $rtoi(64.0 * (band_position(frame, axis) - band_position(frame - 1, axis)));
        check($signed(estimate[axis]) - move <= FINE_TOLERANCE && move - $signed(estimate[axis]) <= FINE_TOLERANCE,
              $sformatf("frame %0d: estimate %s %0d/64 against the move of %0d/64", frame, axis ? "y" : "x",
                        $signed(estimate[axis]), move));
      end
    endtask

    // RESETS RUN
    static task run_resets();
      watchdog_cycles = 3000000;
      load_case(case_name);

      // random traffic with no reset, then both resets at their minimum
      // length from that state
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
      random_traffic(100 + int'($urandom % 1500));
      idle_inputs();
      core_reset_watch = 1'b1;
      wait_phase(1'($urandom), (1 + 2 * ($urandom % 4)) / 8.0);
      fork
        reset_pulse(RESET_BOTH, 1'($urandom));
        begin
          #(quarter_ns / 2.0);
          monitors_on();
        end
      join
      after_reset(RESET_BOTH);
      first_access_after_reset(RESET_BOTH);
      check_reset_values();

      // each reset alone and both in mid-traffic, as the case places them
      axil_random_delays = 1'b1;
      enable_engine();
      corr_ready_mode = READY_RANDOM;
      corr_ready_percent = 50;
      fork
        for (int frame = 0; frame < frame_count; frame++) begin
          play_frame(frame);
          clk_cycles(frame_gap_cycles);
        end
        play_warp_frames();
      join
      drain_warp(200000);
      check(corr_expected.size() == 0, $sformatf("%0d corrections never came", corr_expected.size()));
      $display("first accesses timed exactly after rst_n %0d, axil_rst_n %0d, both %0d", first_access_alone[RESET_CORE],
               first_access_alone[RESET_REGISTERS], first_access_alone[RESET_BOTH]);
      check(first_access_alone[RESET_CORE] > 0 && first_access_alone[RESET_REGISTERS] > 0
            && first_access_alone[RESET_BOTH] > 0, "no first access after some kind of reset was timed exactly");
      $display("releases with the AXI4-Lite readies rising together %0d, with s_warp_tready rising alone %0d and under a held beat %0d",
               readies_rose_together, warp_release_valid[0], warp_release_valid[1]);
      check(readies_rose_together > 0, "the AXI4-Lite readies were never seen at the edge where they rise together");
      check(warp_release_valid[0] > 0 && warp_release_valid[1] > 0,
            "s_warp_tready was not seen rising both with and without a beat held valid since the release");
    endtask
