    // RESET PULSES
    localparam int CORE_RESET_CYCLES = 2;          // minimum low time of rst_n in clk cycles
    localparam int REGISTER_RESET_CYCLES = 4;      // minimum low time of axil_rst_n in clk cycles

    typedef enum logic [1:0] {
      RESET_CORE = 2'b01,
      RESET_REGISTERS = 2'b10,
      RESET_BOTH = 2'b11
    } reset_kind_t;

    // Edges of the latest pulse, as the interface document counts them
    static longint core_reset_first_edge;        // first clk edge while rst_n is low
    static longint core_release_edge;            // clk edge 1 after rst_n rises
    static longint register_reset_first_edge;    // first axil_clk edge while axil_rst_n is low
    static longint register_release_edge;        // axil_clk edge 1 after axil_rst_n rises
    static int     core_resets = 0;

    static function bit even_cycle(input longint beat_edge);
      // clk edges that are also axil_clk edges have odd numbers here
      return beat_edge % 2 == 1;
    endfunction

    // Waits for the start of a clk cycle of the chosen kind (even: begins on
    // an axil_clk edge) and then for a fraction of the period.
    static task wait_phase(input bit even, input real fraction);
      do begin
        @(posedge clk);
      end while (even_cycle(clk_edge) != even);
      #(fraction * period_ns);
    endtask

    // Waits until a fraction of the period after clk edge number edge, which
    // may be the latest edge already. A long wait first sleeps for whole
    // periods, which keeps the phase within the cycle.
    static task wait_edge_phase(input longint edge_number, input real fraction);
      if (edge_number - clk_edge > 4) begin
        #((edge_number - clk_edge - 2) * period_ns);
      end
      while (clk_edge < edge_number) begin
        @(posedge clk);
      end
      if (clk_edge_time + fraction * period_ns > $realtime) begin
        #(clk_edge_time + fraction * period_ns - $realtime);
      end
    endtask

    // A pulse at the minimum length, from the current time. The release of a
    // lone axil_rst_n pulse in the even or odd cycle is left to the caller's
    // phase; both pulses start together and either may end first.
    static task reset_pulse(input reset_kind_t kind, input bit core_first);
      real core_ns;
      real register_ns;
      core_ns = CORE_RESET_CYCLES * period_ns;
      register_ns = REGISTER_RESET_CYCLES * period_ns;
      if (kind == RESET_BOTH && core_first) begin
        register_ns = core_ns + period_ns;
      end
      if (kind == RESET_BOTH && !core_first) begin
        core_ns = register_ns + period_ns;
      end
      if (kind[0]) begin
        rst_n = 1'b0;
        core_reset_first_edge = clk_edge + 1;
        core_resets++;
      end
      if (kind[1]) begin
        axil_rst_n = 1'b0;
        register_reset_first_edge = axil_edge + 1;
      end
      registers_reset_latest = kind[1];
      fork
        if (kind[0]) begin
          #(core_ns);
          rst_n = 1'b1;
          core_release_edge = clk_edge + 1;
        end
        if (kind[1]) begin
          #(register_ns);
          axil_rst_n = 1'b1;
          register_release_edge = axil_edge + 1;
        end
      join
    endtask

    // Power-on reset at the start of every run, longer than the minimum
    static task power_on_reset();
      idle_inputs();
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
      clk_cycles(8);
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
      core_release_edge = clk_edge + 1;
      register_release_edge = axil_edge + 1;
      registers_reset_latest = 1'b1;
      shadow_reset();
      clk_cycles(8);
    endtask

    // Drives every input at random for a while, with no check, so that the
    // next reset starts from a state that only the seed decides.
    static task random_traffic(input int cycles);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        s_ana_tdata = 16'($urandom);
        s_ana_tvalid = 1'($urandom);
        s_ana_tlast = 1'($urandom);
        s_ana_tuser = ($urandom % 8 == 0) ? 2'($urandom) : 2'b00;
        s_warp_tdata = $urandom;
        s_warp_tvalid = 1'($urandom);
        s_warp_tlast = ($urandom % 16 == 0);
        s_warp_tuser = ($urandom % 32 == 0) ? 2'($urandom) : 2'b00;
        if (cycle % 2 == 0) begin
          s_axil_awaddr = 12'($urandom % 256);
          s_axil_awvalid = 1'($urandom);
          s_axil_wdata = $urandom;
          s_axil_wstrb = 4'($urandom);
          s_axil_wvalid = 1'($urandom);
          s_axil_bready = 1'($urandom);
          s_axil_araddr = 12'($urandom % 256);
          s_axil_arvalid = 1'($urandom);
          s_axil_rready = 1'($urandom);
        end
        clk_drive();
      end
    endtask

    // AXI4-LITE READIES DURING A CORE RESET
    // From the first axil_clk edge after the first clk edge of the reset up to
    // the first axil_clk edge after clk edge 3 of the release, the slave takes
    // no address or data beat.
    static bit core_reset_watch = 1'b0;

    static function longint core_stall_axil_edge();
      if (even_cycle(core_reset_first_edge)) begin
        return (core_reset_first_edge + 1) / 2 + 1;
      end
      return (core_reset_first_edge + 2) / 2;
    endfunction

    static function void core_reset_watch_tick();
      longint stall_from;
      longint stall_to;
      if (core_reset_watch && axil_rst_n && core_resets > 0) begin
        stall_from = core_stall_axil_edge();
        stall_to = 0;
        if (rst_n && core_release_edge > core_reset_first_edge) begin
          stall_to = (core_release_edge + 2 + 2) / 2;
          if (even_cycle(core_release_edge + 2)) begin
            stall_to = (core_release_edge + 2 + 1) / 2 + 1;
          end
        end
        if (axil_edge >= stall_from && (stall_to == 0 || axil_edge < stall_to)) begin
          check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
                $sformatf("AXI4-Lite ready high at axil_clk edge %0d during the core reset", axil_edge));
        end
      end
    endfunction

    // AXI4-LITE READIES AFTER A RELEASE
    // The readies restart at the later of the two release points of the
    // latest reset and are high only after every second axil_clk edge from
    // there. After axil_rst_n no beat can be held, so all three rise at once.
    static bit registers_reset_latest = 1'b1;      // the latest pulse included axil_rst_n
    static int readies_rose_together = 0;          // releases at which all three readies rose at their edge

    static function longint core_ready_axil_edge();
      if (even_cycle(core_release_edge + 2)) begin
        return (core_release_edge + 3) / 2 + 1;
      end
      return (core_release_edge + 4) / 2;
    endfunction

    static function void release_rhythm_tick();
      longint first;
      bit any_ready;
      if (!axil_monitor_on || !rst_n || !axil_rst_n) begin
        return;
      end
      first = register_release_edge + 2;
      if (core_ready_axil_edge() > first) begin
        first = core_ready_axil_edge();
      end

      // Readies set at an axil_clk edge on the first clk edge of a core reset
      // still follow the old rhythm, and a pulse at the minimum length can
      // rise again before that sample point. Skip it, and take the new rhythm
      // from edge first on.
      if (axil_edge < first) begin
        ready_parity = -1;
      end
      if (core_resets > 0 && axil_edge < core_stall_axil_edge()) begin
        return;
      end

      any_ready = s_axil_awready || s_axil_wready || s_axil_arready;
      if (axil_edge < first) begin
        check(!any_ready, $sformatf("AXI4-Lite ready high after axil_clk edge %0d, before edge %0d of the release",
                                   axil_edge, first));
      end else if ((axil_edge - first) % 2 != 0) begin
        check(!any_ready, $sformatf("AXI4-Lite ready high after axil_clk edge %0d, off the rhythm from edge %0d",
                                   axil_edge, first));
      end else if (axil_edge == first && registers_reset_latest) begin
        check(s_axil_awready && s_axil_wready && s_axil_arready,
              $sformatf("AXI4-Lite readies not all high after axil_clk edge %0d of the release", first));
        readies_rose_together++;
      end
    endfunction
