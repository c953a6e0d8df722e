// Unit bench of the register path: reset synchronisers, AXI4-Lite slave and clk-domain status.
`timescale 1ns / 1ps

module tb_registers;
  import cbs_pkg::*;

  localparam realtime CLK_HALF = 4.255ns;

  // CLOCKS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   clk_edges = 0;
  int   axil_edges = 0;

  // Both clocks are driven from the same time base, so that their rising
  // edges fall in one time step and the crossings behave as timed.
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(CLK_HALF);
    forever begin
      axil_clk = 1'b1;
      #(2 * CLK_HALF);
      axil_clk = 1'b0;
      #(2 * CLK_HALF);
    end
  end

  always @(posedge clk) clk_edges++;
  always @(posedge axil_clk) axil_edges++;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        clk_reset_n;
  logic        axil_reset_n;
  logic        core_ready;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;

  logic             ctrl_enable;
  logic [12:0]      perf_origin_x;
  logic [12:0]      perf_origin_y;
  logic [6:0]       perf_box_width;
  logic [6:0]       perf_box_height;
  logic [12:0]      pic_origin_x;
  logic [12:0]      pic_origin_y;
  logic [6:0]       pic_box_width;
  logic [6:0]       pic_box_height;
  logic [23:0]      peak_threshold;
  logic [SMOOTH_COEFS-1:0][SMOOTH_COEF_WIDTH-1:0] smooth_coef;
  logic [12:0]      warp_width;
  logic [1:0]       irq_clear;

  logic        busy = 1'b0;
  logic        have_previous = 1'b0;
  logic        accept_event = 1'b0;
  logic        accept_splice = 1'b0;
  logic        overrun_event = 1'b0;
  logic [19:0] latency = '0;
  logic        correction_event = 1'b0;
  logic        correction_no_estimate = 1'b0;
  logic [15:0] corr_x = '0;
  logic [15:0] corr_y = '0;
  logic [5:0]  frac_x = '0;
  logic [5:0]  frac_y = '0;
  logic        estimate_event = 1'b0;
  logic [23:0] estimate_x = '0;
  logic [23:0] estimate_y = '0;
  logic [15:0] peak_height_perf = '0;
  logic [15:0] peak_height_pic = '0;
  logic        exponent_event = 1'b0;
  logic        exponent_inverse = 1'b0;
  logic [4:0]  exponent = '0;

  logic [31:0] status_word;
  logic [1:0]  irq_status;
  logic [31:0] corr_last_word;
  logic [31:0] frac_last_word;
  logic [31:0] estimate_x_word;
  logic [31:0] estimate_y_word;
  logic [31:0] latency_word;
  logic [31:0] frame_count_word;
  logic [31:0] exponent_word;
  logic [31:0] peak_height_word;

  cbs_reset_sync u_clk_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (1'b0),
    .sync_reset_n  (clk_reset_n)
  );

  cbs_reset_sync u_axil_reset (
    .clk           (axil_clk),
    .async_reset_n (axil_rst_n),
    .test_mode     (1'b0),
    .sync_reset_n  (axil_reset_n)
  );

  cbs_axil u_axil (
    .axil_clk        (axil_clk),
    .axil_reset_n    (axil_reset_n),
    .core_ready      (core_ready),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .irq             (irq),
    .ctrl_enable     (ctrl_enable),
    .perf_origin_x   (perf_origin_x),
    .perf_origin_y   (perf_origin_y),
    .perf_box_width  (perf_box_width),
    .perf_box_height (perf_box_height),
    .pic_origin_x    (pic_origin_x),
    .pic_origin_y    (pic_origin_y),
    .pic_box_width   (pic_box_width),
    .pic_box_height  (pic_box_height),
    .peak_threshold  (peak_threshold),
    .smooth_coef     (smooth_coef),
    .warp_width      (warp_width),
    .irq_clear       (irq_clear),
    .status_word     (status_word),
    .irq_status      (irq_status),
    .corr_last       (corr_last_word),
    .frac_last       (frac_last_word),
    .estimate_x      (estimate_x_word),
    .estimate_y      (estimate_y_word),
    .latency         (latency_word),
    .frame_count     (frame_count_word),
    .exponent        (exponent_word),
    .peak_height     (peak_height_word)
  );

  cbs_status u_status (
    .clk                    (clk),
    .reset_n                (clk_reset_n),
    .irq_clear              (irq_clear),
    .core_ready             (core_ready),
    .busy                   (busy),
    .have_previous          (have_previous),
    .accept_event           (accept_event),
    .accept_splice          (accept_splice),
    .overrun_event          (overrun_event),
    .latency                (latency),
    .correction_event       (correction_event),
    .correction_no_estimate (correction_no_estimate),
    .corr_x                 (corr_x),
    .corr_y                 (corr_y),
    .frac_x                 (frac_x),
    .frac_y                 (frac_y),
    .estimate_event         (estimate_event),
    .estimate_x             (estimate_x),
    .estimate_y             (estimate_y),
    .peak_height_perf       (peak_height_perf),
    .peak_height_pic        (peak_height_pic),
    .exponent_event         (exponent_event),
    .exponent_inverse       (exponent_inverse),
    .exponent               (exponent),
    .status_word            (status_word),
    .irq_status             (irq_status),
    .corr_last_word         (corr_last_word),
    .frac_last_word         (frac_last_word),
    .estimate_x_word        (estimate_x_word),
    .estimate_y_word        (estimate_y_word),
    .latency_word           (latency_word),
    .frame_count_word       (frame_count_word),
    .exponent_word          (exponent_word),
    .peak_height_word       (peak_height_word)
  );

  // CHECKS
  string test_name;
  string broken;
  int    errors = 0;
  int    checks = 0;

  // A run with +break=NAME inverts the check of that name, to show that it can fail.
  task automatic check(input string name, input logic condition, input string message);
    logic expected;
    expected = (broken == name) ? 1'b0 : 1'b1;
    checks++;
    if (condition !== expected) begin
      errors++;
      $display("FAIL %s at %0t: %s", name, $time, message);
    end
  endtask

  task automatic check_value(input string name, input logic [31:0] actual, input logic [31:0] expected,
                             input string what);
    check(name, actual === expected, $sformatf("%s read 0x%08x, expected 0x%08x", what, actual, expected));
  endtask

  // HANDSHAKE MONITOR
  // Handshakes are judged on the values held just before each rising edge,
  // which the bench samples at the falling edge because it drives only after
  // rising edges.
  int aw_beats = 0;
  int w_beats = 0;
  int b_beats = 0;
  int ar_beats = 0;
  int r_beats = 0;
  int last_aw_edge = 0;
  int last_w_edge = 0;
  int last_ar_edge = 0;
  int last_b_edge = 0;
  int last_r_edge = 0;
  logic b_taken = 1'b0;
  logic r_taken = 1'b0;
  logic held_ready_error = 1'b0;

  always @(negedge axil_clk) begin
    if (awvalid && awready) begin
      aw_beats++;
      last_aw_edge = axil_edges + 1;
    end
    if (wvalid && wready) begin
      w_beats++;
      last_w_edge = axil_edges + 1;
    end
    if (arvalid && arready) begin
      ar_beats++;
      last_ar_edge = axil_edges + 1;
    end
    if (b_taken && bvalid && bready) begin
      held_ready_error = 1'b1;
    end
    if (r_taken && rvalid && rready) begin
      held_ready_error = 1'b1;
    end
    b_taken = bvalid && bready;
    r_taken = rvalid && rready;
    if (b_taken) begin
      b_beats++;
      last_b_edge = axil_edges + 1;
    end
    if (r_taken) begin
      r_beats++;
      last_r_edge = axil_edges + 1;
    end
  end

  // AXI4-LITE MASTER
  task automatic wait_axil_edges(input int count);
    repeat (count) @(posedge axil_clk);
    #1ns;
  endtask

  task automatic send_aw(input logic [11:0] address);
    awaddr = address;
    awvalid = 1'b1;
    forever begin
      @(negedge axil_clk);
      if (awready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1ns;
    awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    forever begin
      @(negedge axil_clk);
      if (wready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1ns;
    wvalid = 1'b0;
  endtask

  task automatic wait_b(output logic [1:0] response);
    forever begin
      @(negedge axil_clk);
      if (bvalid && bready) begin
        break;
      end
    end
    response = bresp;
    @(posedge axil_clk);
    #1ns;
  endtask

  task automatic send_ar(input logic [11:0] address);
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(negedge axil_clk);
      if (arready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1ns;
    arvalid = 1'b0;
  endtask

  task automatic wait_r(output logic [31:0] data, output logic [1:0] response);
    forever begin
      @(negedge axil_clk);
      if (rvalid && rready) begin
        break;
      end
    end
    data = rdata;
    response = rresp;
    @(posedge axil_clk);
    #1ns;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    fork
      send_aw(address);
      send_w(data, strobe);
    join
    wait_b(response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    send_ar(address);
    wait_r(data, response);
  endtask

  task automatic write_ok(input string name, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe);
    logic [1:0] response;
    write(address, data, strobe, response);
    check(name, response === 2'b00, $sformatf("write 0x%03x answered %0d", address, response));
  endtask

  task automatic read_expect(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    check(name, response === 2'b00, $sformatf("read 0x%03x answered %0d", address, response));
    check_value(name, data, expected, $sformatf("0x%03x", address));
  endtask

  // CLK-DOMAIN EVENTS
  // Odd clk edges coincide with axil_clk edges. Phase 0 puts a pulse in a clk
  // cycle that starts on an axil_clk edge, phase 1 in the cycle between.
  task automatic clk_cycle_of_phase(input int phase);
    do begin
      @(posedge clk);
    end while ((clk_edges % 2) != (phase == 0 ? 1 : 0));
    #1ns;
  endtask

  task automatic pulse_correction(input int phase);
    clk_cycle_of_phase(phase);
    correction_event = 1'b1;
    @(posedge clk);
    #1ns;
    correction_event = 1'b0;
  endtask

  task automatic pulse_overrun(input int phase);
    clk_cycle_of_phase(phase);
    overrun_event = 1'b1;
    @(posedge clk);
    #1ns;
    overrun_event = 1'b0;
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_axil_edges(4);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_axil_edges(6);
  endtask

  // REGISTER TABLE
  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_t;

  register_t rw_registers[$];

  function automatic void build_table();
    rw_registers.push_back('{REG_CTRL, 32'h0000_0000, 32'h0000_0001});
    rw_registers.push_back('{REG_IRQ_ENABLE, 32'h0000_0000, 32'h0000_0003});
    rw_registers.push_back('{REG_PERF_ORIGIN, 32'h0000_0000, 32'h1FFF_1FFF});
    rw_registers.push_back('{REG_PERF_BOX, 32'h0000_0101, 32'h0000_7F7F});
    rw_registers.push_back('{REG_PIC_ORIGIN, 32'h0000_0000, 32'h1FFF_1FFF});
    rw_registers.push_back('{REG_PIC_BOX, 32'h0000_0101, 32'h0000_7F7F});
    rw_registers.push_back('{REG_PEAK_THRESHOLD, {8'd0, PEAK_THRESHOLD_RESET}, 32'h00FF_FFFF});
    for (int i = 0; i < 8; i++) begin
      if (i < SMOOTH_COEFS) begin
        rw_registers.push_back('{REG_SMOOTH_COEF0 + 12'(4 * i), 32'(SMOOTH_COEF_RESET[i*SMOOTH_COEF_WIDTH +: SMOOTH_COEF_WIDTH]), 32'h0003_FFFF});
      end else begin
        rw_registers.push_back('{REG_SMOOTH_COEF0 + 12'(4 * i), 32'h0, 32'h0});
      end
    end
    rw_registers.push_back('{REG_WARP_WIDTH, 32'h0000_1000, 32'h0000_1FFF});
  endfunction

  logic [11:0] ro_registers[$] = '{REG_STATUS, REG_IRQ_STATUS, REG_CORR_LAST, REG_FRAC_LAST, REG_ESTIMATE_X,
                                   REG_ESTIMATE_Y, REG_LATENCY, REG_FRAME_COUNT, REG_EXPONENT,
                                   REG_PEAK_HEIGHT};

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] pattern;
    logic [31:0] merged;

    // reset values
    read_expect("reset_value", REG_ID, ID_VALUE);
    foreach (rw_registers[i]) begin
      read_expect("reset_value", rw_registers[i].address, rw_registers[i].reset_value);
    end
    foreach (ro_registers[i]) begin
      read_expect("reset_value", ro_registers[i], 32'd0);
    end

    // full writes
    foreach (rw_registers[i]) begin
      write_ok("write_ones", rw_registers[i].address, 32'hFFFF_FFFF, 4'hF);
      read_expect("write_ones", rw_registers[i].address, rw_registers[i].writable);
      pattern = 32'h5A3C_96E1 ^ (32'(i) * 32'h0101_0101);
      write_ok("write_pattern", rw_registers[i].address, pattern, 4'hF);
      read_expect("write_pattern", rw_registers[i].address, pattern & rw_registers[i].writable);
    end

    // partial strobes
    foreach (rw_registers[i]) begin
      write_ok("strobe", rw_registers[i].address, 32'h0000_0000, 4'hF);
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_ok("strobe", rw_registers[i].address, 32'hFFFF_FFFF, 4'(strobe));
        merged = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        read_expect("strobe", rw_registers[i].address, merged & rw_registers[i].writable);
        write_ok("strobe", rw_registers[i].address, 32'h0000_0000, 4'hF);
      end
    end

    // read-only registers ignore writes
    write_ok("read_only", REG_ID, 32'h0, 4'hF);
    read_expect("read_only", REG_ID, ID_VALUE);
    foreach (ro_registers[i]) begin
      write_ok("read_only", ro_registers[i], 32'hFFFF_FFFF, 4'hF);
      read_expect("read_only", ro_registers[i], 32'd0);
    end

    // unmapped addresses
    for (int address = 0; address < 4096; address += 4) begin
      logic mapped;
      mapped = (address == REG_ID) || (address == REG_CTRL) || (address == REG_STATUS) ||
               (address == REG_IRQ_STATUS) || (address == REG_IRQ_ENABLE) || (address == REG_PERF_ORIGIN) ||
               (address == REG_PERF_BOX) || (address == REG_PIC_ORIGIN) || (address == REG_PIC_BOX) ||
               (address == REG_PEAK_THRESHOLD) || (address >= 'h40 && address <= 'h5C) ||
               (address == REG_WARP_WIDTH) || (address >= 'h70 && address <= 'h8C);
      if (!mapped && (address < 'h100 || (address % 'h100) == 'h40)) begin
        read(12'(address), data, response);
        check("unmapped", response === 2'b10 && data === 32'd0,
              $sformatf("read 0x%03x gave resp %0d data 0x%08x", address, response, data));
        write(12'(address), 32'hFFFF_FFFF, 4'hF, response);
        check("unmapped", response === 2'b10, $sformatf("write 0x%03x gave resp %0d", address, response));
      end
    end
    foreach (rw_registers[i]) begin
      read_expect("unmapped_no_effect", rw_registers[i].address, 32'd0);
    end

    // address bits 1:0 are ignored
    write_ok("low_bits", REG_WARP_WIDTH | 12'h3, 32'h0000_0123, 4'hF);
    read_expect("low_bits", REG_WARP_WIDTH | 12'h1, 32'h0000_0123);
  endtask

  task automatic test_status();
    // values from the clk domain appear at their events
    corr_x = 16'hFFFE;
    corr_y = 16'h0003;
    frac_x = 6'd17;
    frac_y = 6'd63;
    latency = 20'd52134;
    correction_no_estimate = 1'b1;
    estimate_x = 24'hFFFF80;
    estimate_y = 24'h000041;
    peak_height_perf = 16'h1234;
    peak_height_pic = 16'h8765;
    exponent = 5'd9;
    busy = 1'b1;
    have_previous = 1'b1;
    @(posedge clk);
    #1ns;
    estimate_event = 1'b1;
    exponent_event = 1'b1;
    accept_event = 1'b1;
    accept_splice = 1'b1;
    @(posedge clk);
    #1ns;
    estimate_event = 1'b0;
    exponent_inverse = 1'b1;
    exponent = 5'd21;
    accept_event = 1'b0;
    @(posedge clk);
    #1ns;
    exponent_event = 1'b0;
    pulse_correction(1);
    pulse_overrun(0);
    pulse_overrun(1);
    wait_axil_edges(2);
    read_expect("status", REG_CORR_LAST, 32'h0003_FFFE);
    read_expect("status", REG_FRAC_LAST, 32'h0000_3F11);
    read_expect("status", REG_LATENCY, 32'd52134);
    read_expect("status", REG_ESTIMATE_X, 32'hFFFF_FF80);
    read_expect("status", REG_ESTIMATE_Y, 32'h0000_0041);
    read_expect("status", REG_PEAK_HEIGHT, 32'h8765_1234);
    read_expect("status", REG_EXPONENT, 32'h0000_1509);
    read_expect("status", REG_FRAME_COUNT, 32'h0002_0001);
    read_expect("status", REG_STATUS, 32'h0000_000F);
    read_expect("status", REG_IRQ_STATUS, 32'h0000_0003);
  endtask

  task automatic test_events();
    logic [31:0] data;
    logic [1:0]  response;
    int          pulses;

    write_ok("irq", REG_IRQ_ENABLE, 32'h3, 4'hF);
    for (int phase = 0; phase < 2; phase++) begin
      // one event on this clk phase sets the bit and the interrupt
      pulse_correction(phase);
      wait_axil_edges(2);
      check("event_sticky", irq_status === 2'b01, $sformatf("phase %0d: IRQ_STATUS %b", phase, irq_status));
      check("event_irq", irq === 1'b1, $sformatf("phase %0d: irq low after an event", phase));
      read_expect("event_sticky", REG_IRQ_STATUS, 32'h1);
      wait_axil_edges(20);
      read_expect("event_sticky", REG_IRQ_STATUS, 32'h1);

      // a write without the strobe of byte 0 clears nothing
      write_ok("event_clear", REG_IRQ_STATUS, 32'h3, 4'hE);
      read_expect("event_clear", REG_IRQ_STATUS, 32'h1);

      // a write of 1 clears the bit once, and irq is low by the B beat
      pulses = 0;
      fork
        write_ok("event_clear", REG_IRQ_STATUS, 32'h1, 4'h1);
        repeat (12) begin
          @(posedge clk);
          if (u_status.irq_clear_pulse[0]) begin
            pulses++;
          end
        end
      join
      check("event_clear_once", pulses == 1, $sformatf("phase %0d: %0d clear pulses for one write", phase,
                                                      pulses));
      check("event_irq", irq === 1'b0, $sformatf("phase %0d: irq high after the clear", phase));
      read_expect("event_clear", REG_IRQ_STATUS, 32'h0);

      // overrun on the same phase
      pulse_overrun(phase);
      wait_axil_edges(2);
      read_expect("event_sticky", REG_IRQ_STATUS, 32'h2);
      write_ok("event_clear", REG_IRQ_STATUS, 32'h2, 4'h1);
      read_expect("event_clear", REG_IRQ_STATUS, 32'h0);
    end

    // an event in the clk cycle in which the clear acts keeps the bit
    pulse_correction(0);
    wait_axil_edges(2);
    fork
      write_ok("event_wins", REG_IRQ_STATUS, 32'h1, 4'h1);
      begin
        do begin
          @(posedge clk);
          #1ns;
        end while (!u_status.irq_clear_pulse[0]);
        correction_event = 1'b1;
        @(posedge clk);
        #1ns;
        correction_event = 1'b0;
      end
    join
    read_expect("event_wins", REG_IRQ_STATUS, 32'h1);
    write_ok("event_wins", REG_IRQ_STATUS, 32'h1, 4'h1);
    read_expect("event_wins", REG_IRQ_STATUS, 32'h0);

    // irq follows IRQ_ENABLE
    pulse_overrun(1);
    wait_axil_edges(2);
    write_ok("irq_enable", REG_IRQ_ENABLE, 32'h1, 4'hF);
    wait_axil_edges(1);
    check("irq_enable", irq === 1'b0, "irq high with the overrun interrupt disabled");
    write_ok("irq_enable", REG_IRQ_ENABLE, 32'h2, 4'hF);
    wait_axil_edges(1);
    check("irq_enable", irq === 1'b1, "irq low with the overrun interrupt enabled");
    write_ok("irq_enable", REG_IRQ_STATUS, 32'h2, 4'hF);
    check("irq_enable", irq === 1'b0, "irq high after the clear");
  endtask

  task automatic test_same_cycle();
    logic [31:0] data_same;
    logic [31:0] data_later;
    logic [1:0]  response;
    int          write_edge;
    int          beats_before;

    // write and read of one register in the same cycle, then one later
    write_ok("same_cycle", REG_WARP_WIDTH, 32'h0000_0111, 4'hF);
    fork
      write_ok("same_cycle", REG_WARP_WIDTH, 32'h0000_0222, 4'hF);
      read(REG_WARP_WIDTH, data_same, response);
    join
    check("same_cycle_edge", last_aw_edge == last_ar_edge && last_w_edge == last_ar_edge,
          $sformatf("beats at edges %0d %0d %0d", last_aw_edge, last_w_edge, last_ar_edge));
    check_value("same_cycle", data_same, 32'h0000_0111, "same-edge read");
    beats_before = aw_beats;
    fork
      write_ok("same_cycle", REG_WARP_WIDTH, 32'h0000_0333, 4'hF);
      begin
        wait (aw_beats > beats_before);
        @(posedge axil_clk);
        #1ns;
        read(REG_WARP_WIDTH, data_later, response);
      end
    join
    check("same_cycle_edge", last_ar_edge > last_aw_edge,
          $sformatf("later read at edge %0d, write at %0d", last_ar_edge, last_aw_edge));
    check_value("same_cycle", data_later, 32'h0000_0333, "later read");

    // the same for the W1C register, whose clear crosses to the clk domain
    pulse_correction(1);
    wait_axil_edges(2);
    fork
      write_ok("same_cycle_w1c", REG_IRQ_STATUS, 32'h1, 4'hF);
      read(REG_IRQ_STATUS, data_same, response);
    join
    check_value("same_cycle_w1c", data_same, 32'h1, "same-edge read of IRQ_STATUS");
    pulse_correction(0);
    wait_axil_edges(2);
    beats_before = aw_beats;
    fork
      write_ok("same_cycle_w1c", REG_IRQ_STATUS, 32'h1, 4'hF);
      begin
        wait (aw_beats > beats_before);
        @(posedge axil_clk);
        #1ns;
        read(REG_IRQ_STATUS, data_later, response);
      end
    join
    write_edge = last_aw_edge;
    check("same_cycle_edge", last_ar_edge > write_edge, "later read not later");
    check_value("same_cycle_w1c", data_later, 32'h0, "later read of IRQ_STATUS");
  endtask

  task automatic test_ready_high(input logic random_ready);
    logic [31:0] data;
    logic [1:0]  response;
    int          b_start;
    int          r_start;
    int          count;

    count = 60;
    held_ready_error = 1'b0;
    b_start = b_beats;
    r_start = r_beats;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          write_ok("ready", REG_PERF_ORIGIN, 32'(i) * 32'h0001_0003, 4'hF);
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          read(REG_ID, data, response);
          check_value("ready", data, ID_VALUE, "ID under streaming");
        end
      end
      begin
        if (random_ready) begin
          repeat (count * 12) begin
            @(posedge axil_clk);
            #1ns;
            bready = 1'($urandom_range(0, 1));
            rready = 1'($urandom_range(0, 1));
          end
          bready = 1'b1;
          rready = 1'b1;
        end
      end
    join
    wait_axil_edges(4);
    check("ready_once", b_beats - b_start == count, $sformatf("%0d B beats for %0d writes",
                                                             b_beats - b_start, count));
    check("ready_once", r_beats - r_start == count, $sformatf("%0d R beats for %0d reads",
                                                             r_beats - r_start, count));
    if (!random_ready) begin
      check("ready_once", !held_ready_error, "a response stayed valid in the cycle after its beat");
    end
    read_expect("ready", REG_PERF_ORIGIN, 32'(count - 1) * 32'h0001_0003 & 32'h1FFF_1FFF);
  endtask

  // rst_n alone, starting at a chosen clk phase, with reads running
  task automatic test_reset_clk(input int phase, input int length);
    logic [31:0] data;
    logic [1:0]  response;
    int          release_edge;
    int          third_edge;
    int          ready_edge;

    write_ok("reset_clk", REG_CTRL, 32'h1, 4'hF);
    write_ok("reset_clk", REG_WARP_WIDTH, 32'h0000_0ABC, 4'hF);
    pulse_overrun(0);
    wait_axil_edges(2);
    check("reset_clk", frame_count_word[31:16] != 16'd0, "overrun not counted");

    fork
      begin
        for (int i = 0; i < 4; i++) begin
          read(REG_WARP_WIDTH, data, response);
          check_value("reset_clk_traffic", data, 32'h0000_0ABC, "read across rst_n");
        end
      end
      begin
        wait_axil_edges(3);
        clk_cycle_of_phase(phase);
        rst_n = 1'b0;
        repeat (length) begin
          @(posedge clk);
        end
        #1ns;
        rst_n = 1'b1;
        release_edge = clk_edges;

        // the readies may rise at the first axil_clk edge after clk edge 3
        third_edge = release_edge + 3;
        ready_edge = 0;
        // a pulse set before the reset can last to edge 1
        while (ready_edge == 0) begin
          @(negedge clk);
          if (clk_edges > release_edge + 1 && (awready || wready || arready)) begin
            ready_edge = clk_edges;
          end
        end
        check("reset_clk_release", ready_edge == third_edge + 1 + (third_edge % 2),
              $sformatf("rst_n rose after clk edge %0d, readies rose at clk edge %0d",
                        release_edge, ready_edge));
      end
    join

    // the clk domain is back at reset values, the settings are kept
    read_expect("reset_clk", REG_FRAME_COUNT, 32'd0);
    read_expect("reset_clk", REG_CTRL, 32'h1);
    read_expect("reset_clk", REG_WARP_WIDTH, 32'h0000_0ABC);
    write_ok("reset_clk", REG_CTRL, 32'h0, 4'hF);
  endtask

  // STALL MODEL
  // The clk domain counts as in reset from the first clk edge with rst_n low
  // to the third edge after it rises. The readies must be low after every
  // axil_clk edge at which it was in reset.
  logic clk_in_reset = 1'b1;
  int   edges_since_release = 0;
  logic stall_expected = 1'b1;
  logic stall_error = 1'b0;
  int   stall_checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_in_reset <= 1'b1;
      edges_since_release <= 0;
    end else if (clk_in_reset) begin
      edges_since_release <= edges_since_release + 1;
      if (edges_since_release == 2) begin
        clk_in_reset <= 1'b0;
      end
    end
  end

  always @(posedge axil_clk) begin
    stall_expected <= clk_in_reset;
  end

  always @(negedge axil_clk) begin
    if (stall_expected) begin
      stall_checked++;
    end
    if (stall_expected && (awready || wready || arready)) begin
      stall_error = 1'b1;
      $display("stall: ready high at %0t while the clk domain is in reset", $time);
    end
  end

  task automatic test_first_access_clk();
    logic [31:0] data;
    logic [1:0]  response;
    int          release_edge;

    // an access held from the first cycle after rst_n rises
    write_ok("first_clk", REG_IRQ_ENABLE, 32'h2, 4'hF);
    pulse_overrun(0);
    wait_axil_edges(2);
    @(posedge axil_clk);
    #1ns;
    rst_n = 1'b0;
    wait_axil_edges(1);
    rst_n = 1'b1;
    release_edge = axil_edges;
    fork
      read(REG_IRQ_STATUS, data, response);
      write_ok("first_clk", REG_PERF_BOX, 32'h0000_2A15, 4'hF);
    join
    check("first_clk", last_ar_edge > release_edge, "read accepted before the release");
    check_value("first_clk", data, 32'h0, "IRQ_STATUS after rst_n");
    check("first_clk", irq === 1'b0, "irq high after rst_n");
    read_expect("first_clk", REG_PERF_BOX, 32'h0000_2A15);
    read_expect("first_clk", REG_IRQ_ENABLE, 32'h2);
  endtask

  task automatic test_reset_axil(input int length);
    logic [31:0] data;
    logic [1:0]  response;
    int          release_edge;

    write_ok("reset_axil", REG_CTRL, 32'h1, 4'hF);
    write_ok("reset_axil", REG_PIC_BOX, 32'h0000_3030, 4'hF);
    pulse_overrun(1);
    wait_axil_edges(2);
    check("reset_axil", ctrl_enable === 1'b1, "enable not set");

    // reset falls with a write address waiting, and the master drops it
    awaddr = REG_IRQ_ENABLE;
    awvalid = 1'b1;
    wait_axil_edges(1);
    axil_rst_n = 1'b0;
    awvalid = 1'b0;
    @(posedge clk);
    #1ns;
    check("reset_axil", ctrl_enable === 1'b1, "enable cleared before an axil_clk edge");
    @(posedge axil_clk);
    #1ns;
    check("reset_axil", ctrl_enable === 1'b0, "enable still set after the first axil_clk edge");
    check("reset_axil", !awready && !wready && !arready && !bvalid && !rvalid && !irq,
          "AXI outputs active in reset");
    wait_axil_edges(length - 1);
    axil_rst_n = 1'b1;
    release_edge = axil_edges;

    // the first access, presented in the first cycle
    fork
      write_ok("reset_axil_first", REG_CTRL, 32'h1, 4'hF);
      read(REG_PIC_BOX, data, response);
    join
    check("reset_axil_first", last_aw_edge == release_edge + 4,
          $sformatf("first write beat at axil_clk edge %0d after release", last_aw_edge - release_edge));
    check("reset_axil_first", last_ar_edge == release_edge + 4,
          $sformatf("first read beat at axil_clk edge %0d after release", last_ar_edge - release_edge));
    check_value("reset_axil_first", data, 32'h0000_0101, "PIC_BOX after axil_rst_n");

    // the clk domain keeps its state
    read_expect("reset_axil", REG_IRQ_STATUS, 32'h2);
    read_expect("reset_axil", REG_FRAME_COUNT, {frame_count_word[31:16], 16'd0});
    check("reset_axil", irq === 1'b0, "irq high with IRQ_ENABLE at reset value");
    write_ok("reset_axil", REG_IRQ_STATUS, 32'h3, 4'hF);
    write_ok("reset_axil", REG_CTRL, 32'h0, 4'hF);
  endtask

  task automatic test_reset_both_random(input int rounds);
    logic [31:0] data;
    logic [1:0]  response;

    for (int round = 0; round < rounds; round++) begin
      write_ok("reset_both", REG_PERF_ORIGIN, $urandom(), 4'hF);
      pulse_correction(round % 2);
      // both fall at a random moment, at their minimum lengths, in either order
      #($urandom_range(0, 40) * 1ns);
      rst_n = 1'b0;
      #($urandom_range(0, 20) * 1ns);
      axil_rst_n = 1'b0;
      wait_axil_edges(2);
      #($urandom_range(0, 17) * 1ns);
      if (round % 2 == 0) begin
        rst_n = 1'b1;
        #($urandom_range(0, 30) * 1ns);
        axil_rst_n = 1'b1;
      end else begin
        axil_rst_n = 1'b1;
        #($urandom_range(0, 30) * 1ns);
        rst_n = 1'b1;
      end
      foreach (rw_registers[i]) begin
        read_expect("reset_both", rw_registers[i].address, rw_registers[i].reset_value);
      end
      foreach (ro_registers[i]) begin
        read_expect("reset_both", ro_registers[i], 32'd0);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end
    build_table();
    reset_both();

    if (test_name == "registers" || test_name == "all") begin
      test_registers();
      test_status();
    end
    if (test_name == "events" || test_name == "all") begin
      test_events();
    end
    if (test_name == "same_cycle" || test_name == "all") begin
      test_same_cycle();
    end
    if (test_name == "ready" || test_name == "all") begin
      test_ready_high(1'b0);
      test_ready_high(1'b1);
    end
    if (test_name == "resets" || test_name == "all") begin
      for (int phase = 0; phase < 2; phase++) begin
        test_reset_clk(phase, 2);
        test_reset_clk(phase, 5);
      end
      test_first_access_clk();
      test_reset_axil(2);
      test_reset_axil(3);
      test_reset_both_random(6);
      check("stall", !stall_error, "a ready was high while the clk domain was in reset");
    check("stall_seen", stall_checked > 0, "the stall window was never open");
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s", test_name);
    end
    $finish;
  end

endmodule
