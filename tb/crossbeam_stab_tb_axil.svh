    // AXI4-LITE MASTER
    static bit axil_hold_bready = 1'b0;          // B and R ready held high
    static bit axil_hold_rready = 1'b0;
    static bit axil_random_delays = 1'b0;
    static int axil_timeout = 200;               // axil_clk cycles a beat may wait

    typedef enum logic [2:0] {
      CHANNEL_AW,
      CHANNEL_W,
      CHANNEL_B,
      CHANNEL_AR,
      CHANNEL_R
    } channel_t;

    static function int axil_delay();
      if (!axil_random_delays) begin
        return 0;
      end
      return ($urandom % 4 == 0) ? int'($urandom % 5) : 0;
    endfunction

    // Waits from a drive point until the channel's beat transfers. Returns at
    // the drive point after that edge, with its number, or early with
    // accepted 0 when axil_rst_n falls or the beat times out.
    static task axil_handshake(input channel_t channel, output bit accepted, output longint beat_edge);
      bit ready;
      int waited;
      accepted = 1'b0;
      beat_edge = 0;
      waited = 0;
      forever begin
        axil_sample();
        if (!axil_rst_n) begin
          return;
        end
        case (channel)
          CHANNEL_AW: ready = s_axil_awready;
          CHANNEL_W: ready = s_axil_wready;
          CHANNEL_B: ready = s_axil_bvalid && s_axil_bready;
          CHANNEL_AR: ready = s_axil_arready;
          default: ready = s_axil_rvalid && s_axil_rready;
        endcase
        axil_drive();
        if (!axil_rst_n) begin
          return;
        end
        if (ready) begin
          accepted = 1'b1;
          beat_edge = axil_edge;
          return;
        end
        waited++;
        if (waited > axil_timeout) begin
          fail($sformatf("AXI4-Lite %s beat not taken within %0d axil_clk cycles", channel.name(), axil_timeout));
          return;
        end
      end
    endtask

    static task axil_send_address(input logic [11:0] address, input int delay, output bit accepted,
                                     output longint beat_edge);
      repeat (delay) begin
        axil_drive();
      end
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      axil_handshake(CHANNEL_AW, accepted, beat_edge);
      s_axil_awvalid = 1'b0;
      s_axil_awaddr = 12'($urandom);
    endtask

    static task axil_send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                                  output bit accepted, output longint beat_edge);
      repeat (delay) begin
        axil_drive();
      end
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
      axil_handshake(CHANNEL_W, accepted, beat_edge);
      s_axil_wvalid = 1'b0;
      s_axil_wdata = $urandom;
    endtask

    // The response is read at the sample point before the edge that takes it.
    static task axil_take_response(input channel_t channel, output bit accepted, output logic [1:0] response,
                                      output logic [31:0] data, output longint beat_edge);
      int waited;
      bit ready;
      accepted = 1'b0;
      response = 2'bxx;
      data = 32'hxxxx_xxxx;
      beat_edge = 0;
      waited = 0;
      repeat (axil_delay()) begin
        axil_drive();
      end
      if (channel == CHANNEL_B) begin
        s_axil_bready = 1'b1;
      end else begin
        s_axil_rready = 1'b1;
      end
      forever begin
        axil_sample();
        if (!axil_rst_n) begin
          break;
        end
        if (channel == CHANNEL_B) begin
          ready = s_axil_bvalid;
          response = s_axil_bresp;
        end else begin
          ready = s_axil_rvalid;
          response = s_axil_rresp;
          data = s_axil_rdata;
        end
        axil_drive();
        if (ready) begin
          accepted = 1'b1;
          beat_edge = axil_edge;
          break;
        end
        waited++;
        if (waited > axil_timeout || !axil_rst_n) begin
          if (axil_rst_n) begin
            fail($sformatf("AXI4-Lite %s beat missing after %0d axil_clk cycles", channel.name(), axil_timeout));
          end
          break;
        end
      end
      if (channel == CHANNEL_B) begin
        s_axil_bready = axil_hold_bready;
      end else begin
        s_axil_rready = axil_hold_rready;
      end
    endtask

    // WRITE AND READ SERVERS
    // One process carries every write and one every read, so the channels
    // run independently and callers only queue a request and wait.
    typedef struct {
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0]  strobe;
      int          address_delay;
      int          data_delay;
    } access_request_t;

    static access_request_t write_queue[$];
    static access_request_t read_queue[$];
    static event        write_requested;
    static event        read_requested;
    static int          write_tickets = 0;
    static int          writes_completed = 0;
    static int          read_tickets = 0;
    static int          reads_completed = 0;
    static bit          write_result_done;
    static logic [1:0]  write_result_response;
    static longint      write_result_edge;       // edge of the later of the address and data beats
    static bit          read_result_done;
    static logic [1:0]  read_result_response;
    static logic [31:0] read_result_data;
    static longint      read_result_edge;        // edge of the address beat

    static task write_server();
      access_request_t request;
      bit address_taken;
      bit data_taken;
      longint address_edge;
      longint data_edge;
      logic [31:0] unused;
      longint response_edge;
      forever begin
        while (write_queue.size() == 0) begin
          @(write_requested);
        end
        request = write_queue.pop_front();
        fork
          axil_send_address(request.address, request.address_delay, address_taken, address_edge);
          axil_send_data(request.data, request.strobe, request.data_delay, data_taken, data_edge);
        join
        write_result_edge = (address_edge > data_edge) ? address_edge : data_edge;
        write_result_done = 1'b0;
        write_result_response = 2'bxx;
        if (address_taken && data_taken) begin
          axil_take_response(CHANNEL_B, write_result_done, write_result_response, unused, response_edge);
        end
        writes_completed++;
      end
    endtask

    static task read_server();
      access_request_t request;
      bit address_taken;
      longint response_edge;
      forever begin
        while (read_queue.size() == 0) begin
          @(read_requested);
        end
        request = read_queue.pop_front();
        repeat (request.address_delay) begin
          axil_drive();
        end
        s_axil_araddr = request.address;
        s_axil_arvalid = 1'b1;
        axil_handshake(CHANNEL_AR, address_taken, read_result_edge);
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'($urandom);
        read_result_done = 1'b0;
        read_result_data = 32'hxxxx_xxxx;
        read_result_response = 2'bxx;
        if (address_taken) begin
          axil_take_response(CHANNEL_R, read_result_done, read_result_response, read_result_data, response_edge);
        end
        reads_completed++;
      end
    endtask

    static task axil_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input int address_delay, input int data_delay, output bit done,
                                    output logic [1:0] response, output longint beat_edge);
      int ticket;
      write_queue.push_back('{address, data, strobe, address_delay, data_delay});
      write_tickets++;
      ticket = write_tickets;
      ->write_requested;
      wait (writes_completed >= ticket);
      done = write_result_done;
      response = write_result_response;
      beat_edge = write_result_edge;
    endtask

    static task axil_read_timed(input logic [11:0] address, input int address_delay, output bit done,
                                   output logic [31:0] data, output logic [1:0] response, output longint beat_edge);
      int ticket;
      read_queue.push_back('{address, 32'h0, 4'h0, address_delay, 0});
      read_tickets++;
      ticket = read_tickets;
      ->read_requested;
      wait (reads_completed >= ticket);
      done = read_result_done;
      data = read_result_data;
      response = read_result_response;
      beat_edge = read_result_edge;
    endtask

    // REGISTER ACCESS
    // Every access checks its response against the map, and writes update the
    // shadow of the read-write registers.
    static task reg_write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      bit done;
      logic [1:0] response;
      longint beat_edge;
      axil_write_timed(address, data, strobe, axil_delay(), axil_delay(), done, response, beat_edge);
      if (!done) begin
        if (axil_rst_n) begin
          fail($sformatf("write to 0x%03h did not complete", address));
        end
        return;
      end
      check_value($sformatf("BRESP of a write to 0x%03h", address), 32'(response),
                  32'(register_access(address) == ACCESS_NONE ? RESP_SLVERR : RESP_OKAY));
      shadow_write(address, data, strobe);
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] data);
      reg_write_strobed(address, data, 4'hF);
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit done;
      logic [1:0] response;
      longint beat_edge;
      axil_read_timed(address, axil_delay(), done, data, response, beat_edge);
      if (!done) begin
        if (axil_rst_n) begin
          fail($sformatf("read of 0x%03h did not complete", address));
        end
        return;
      end
      check_value($sformatf("RRESP of a read of 0x%03h", address), 32'(response),
                  32'(register_access(address) == ACCESS_NONE ? RESP_SLVERR : RESP_OKAY));
    endtask

    // A read dropped by axil_rst_n is not judged.
    static task reg_check(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(address, data);
      if (read_result_done) begin
        check_value($sformatf("register 0x%03h", address), data, expected);
      end
    endtask

    static task reg_check_shadow(input logic [11:0] address);
      reg_check(address, shadow[address[11:2]]);
    endtask

    // AXI4-LITE MONITOR
    // Counts every beat and holds the slave to the handshake rules and to the
    // response timing of the interface document.
    static longint aw_beats;
    static longint w_beats;
    static longint b_beats;
    static longint ar_beats;
    static longint r_beats;
    static longint write_later_edge;             // edge t of the latest write until its B beat, else 0
    static longint write_edges[$];               // edge t of every write waiting for its B beat
    static longint read_edges[$];                // edge t of every read waiting for its R beat
    static longint last_b_edge;
    static longint last_r_edge;
    static int     ready_parity;                 // axil_clk edge parity of the ready rhythm, -1 before it
    static logic   last_awready;
    static logic   last_wready;
    static logic   last_arready;
    static logic   last_bvalid;
    static logic   last_bready;
    static logic [1:0] last_bresp;
    static logic   last_rvalid;
    static logic   last_rready;
    static logic [1:0] last_rresp;
    static logic [31:0] last_rdata;
    static bit     axil_monitor_on = 1'b0;

    static function void axil_monitor_clear();
      aw_beats = 0;
      w_beats = 0;
      b_beats = 0;
      ar_beats = 0;
      r_beats = 0;
      write_later_edge = 0;
      write_edges.delete();
      read_edges.delete();
      last_b_edge = 0;
      last_r_edge = 0;
      ready_parity = -1;
      last_awready = 1'b0;
      last_wready = 1'b0;
      last_arready = 1'b0;
      last_bvalid = 1'b0;
      last_bready = 1'b0;
      last_rvalid = 1'b0;
      last_rready = 1'b0;
    endfunction

    static function void axil_monitor_tick();
      if (!rst_n) begin
        ready_parity = -1;
      end
      if (!axil_rst_n) begin
        if (axil_monitor_on) begin
          check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
                "an AXI4-Lite ready is high during axil_rst_n");
          check(!s_axil_bvalid && !s_axil_rvalid, "BVALID or RVALID is high during axil_rst_n");
          check(!irq, "irq is high during axil_rst_n");
        end
        axil_monitor_clear();
      end else if (axil_monitor_on) begin
        axil_monitor_step();
      end else begin
        axil_monitor_clear();
      end
    endfunction

    // Called at the sample point, so every transfer seen here happens at the
    // coming edge, axil_edge + 1.
    static function void axil_monitor_step();
      longint coming;
      longint perform_edge;
      coming = axil_edge + 1;

      // readies in alternate cycles, all in one rhythm
      check(!(s_axil_awready && last_awready), "AWREADY high in two cycles in a row");
      check(!(s_axil_wready && last_wready), "WREADY high in two cycles in a row");
      check(!(s_axil_arready && last_arready), "ARREADY high in two cycles in a row");
      if (rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        if (ready_parity < 0) begin
          ready_parity = int'(axil_edge % 2);
        end
        check(int'(axil_edge % 2) == ready_parity, "AXI4-Lite readies left their alternate-cycle rhythm");
      end

      // responses hold until taken
      if (last_bvalid && !last_bready) begin
        check(s_axil_bvalid, "BVALID fell before the B beat was taken");
        check(s_axil_bresp == last_bresp, "BRESP changed while BVALID waited");
      end
      if (last_rvalid && !last_rready) begin
        check(s_axil_rvalid, "RVALID fell before the R beat was taken");
        check(s_axil_rresp == last_rresp && s_axil_rdata == last_rdata, "R beat changed while RVALID waited");
      end

      // BVALID from edge P and RVALID from edge Q, one edge after the beats or
      // after the previous response's beat
      if (write_edges.size() > 0) begin
        perform_edge = write_edges[0] + 1;
        if (last_b_edge + 1 > perform_edge) begin
          perform_edge = last_b_edge + 1;
        end
        if (axil_edge >= perform_edge) begin
          check(s_axil_bvalid, $sformatf("BVALID low after edge %0d, the write's beats were at edge %0d",
                                         perform_edge, write_edges[0]));
        end
      end
      if (read_edges.size() > 0) begin
        perform_edge = read_edges[0] + 1;
        if (last_r_edge + 1 > perform_edge) begin
          perform_edge = last_r_edge + 1;
        end
        if (axil_edge >= perform_edge) begin
          check(s_axil_rvalid, $sformatf("RVALID low after edge %0d, the read address was at edge %0d",
                                         perform_edge, read_edges[0]));
        end
      end

      // beats at the coming edge
      if (s_axil_awvalid && s_axil_awready) begin
        aw_beats++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_beats++;
      end
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) begin
        if (aw_beats == w_beats && aw_beats > b_beats + write_edges.size()) begin
          write_edges.push_back(coming);
          write_later_edge = coming;
        end
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_beats++;
        last_b_edge = coming;
        write_later_edge = 0;
        check(write_edges.size() > 0, "a B beat without a write");
        if (write_edges.size() > 0) begin
          void'(write_edges.pop_front());
        end
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_beats++;
        read_edges.push_back(coming);
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_beats++;
        last_r_edge = coming;
        check(read_edges.size() > 0, "an R beat without a read address");
        if (read_edges.size() > 0) begin
          void'(read_edges.pop_front());
        end
      end
      check(aw_beats <= b_beats + 2 && w_beats <= b_beats + 2, "a third write taken before the first write's B beat");
      check(ar_beats <= r_beats + 2, "a third read address taken before the first read's R beat");

      last_awready = s_axil_awready;
      last_wready = s_axil_wready;
      last_arready = s_axil_arready;
      last_bvalid = s_axil_bvalid;
      last_bready = s_axil_bready;
      last_bresp = s_axil_bresp;
      last_rvalid = s_axil_rvalid;
      last_rready = s_axil_rready;
      last_rresp = s_axil_rresp;
      last_rdata = s_axil_rdata;
    endfunction
