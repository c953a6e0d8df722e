// Integration bench of the top: frames through every unit, corrections, registers and warp traffic.
`timescale 1ns / 1ps

module tb_top;
  import cbs_pkg::*;

  localparam realtime CLK_HALF = 4.255ns;
  localparam int LINE_PIXELS = 160;
  localparam int FRAME_LINES = 70;
  localparam int PERF_X = 2;
  localparam int PERF_Y = 3;
  localparam int PIC_X = 90;
  localparam int PIC_Y = 4;
  localparam int LAST_REGION_LINE = 67;
  localparam int LAST_REGION_COLUMN = 153;

  // CLOCKS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   clk_edges = 0;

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

  // DESIGN
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic [15:0] s_ana_tdata = '0;
  logic        s_ana_tvalid = 1'b0;
  logic        s_ana_tlast = 1'b0;
  logic [1:0]  s_ana_tuser = '0;
  logic [31:0] s_warp_tdata = '0;
  logic        s_warp_tvalid = 1'b0;
  logic        s_warp_tready;
  logic        s_warp_tlast = 1'b0;
  logic [1:0]  s_warp_tuser = '0;
  logic [15:0] m_warp_tdata;
  logic        m_warp_tvalid;
  logic        m_warp_tlast;
  logic [1:0]  m_warp_tuser;
  logic [31:0] m_corr_tdata;
  logic        m_corr_tvalid;
  logic        m_corr_tready = 1'b1;
  logic [1:0]  m_corr_tuser;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        irq;

  crossbeam_stab u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s_ana_tdata    (s_ana_tdata),
    .s_ana_tvalid   (s_ana_tvalid),
    .s_ana_tlast    (s_ana_tlast),
    .s_ana_tuser    (s_ana_tuser),
    .s_warp_tdata   (s_warp_tdata),
    .s_warp_tvalid  (s_warp_tvalid),
    .s_warp_tready  (s_warp_tready),
    .s_warp_tlast   (s_warp_tlast),
    .s_warp_tuser   (s_warp_tuser),
    .m_warp_tdata   (m_warp_tdata),
    .m_warp_tvalid  (m_warp_tvalid),
    .m_warp_tlast   (m_warp_tlast),
    .m_warp_tuser   (m_warp_tuser),
    .m_corr_tdata   (m_corr_tdata),
    .m_corr_tvalid  (m_corr_tvalid),
    .m_corr_tready  (m_corr_tready),
    .m_corr_tuser   (m_corr_tuser),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq)
  );

  // CHECKS
  string broken;
  int    errors = 0;
  int    checks = 0;

  // A run with +break=NAME inverts the check of that name, to show that it can fail.
  function automatic void check(input string name, input logic condition, input string message);
    logic expected;
    expected = (broken == name) ? 1'b0 : 1'b1;
    checks++;
    if (condition !== expected) begin
      errors++;
      $display("FAIL %s at clk edge %0d: %s", name, clk_edges, message);
    end
  endfunction

  // AXI4-LITE MASTER
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    #1ns;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      @(negedge axil_clk);
    end while (!(awready && wready));
    @(posedge axil_clk);
    #1ns;
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      @(negedge axil_clk);
    end while (!bvalid);
    @(posedge axil_clk);
    #1ns;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axil_clk);
    #1ns;
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(negedge axil_clk);
    end while (!arready);
    @(posedge axil_clk);
    #1ns;
    arvalid = 1'b0;
    do begin
      @(negedge axil_clk);
    end while (!rvalid);
    data = rdata;
    @(posedge axil_clk);
    #1ns;
  endtask

  // ANALYSIS FRAMES
  // The texture is noise, so each surface has one sharp correlation peak.
  function automatic logic [15:0] texture(input int u, input int v);
    logic [31:0] h;
    h = 32'(u) * 32'h9E37_79B1 ^ 32'(v) * 32'h85EB_CA77;
    h = h ^ (h >> 15);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 13);
    return h[23:8];
  endfunction

  int last_pixel_edge;

  task automatic send_frame(input int shift_x, input int shift_y, input logic splice);
    for (int y = 0; y < FRAME_LINES; y++) begin
      for (int x = 0; x < LINE_PIXELS; x++) begin
        @(posedge clk);
        #1ns;
        s_ana_tvalid = 1'b1;
        s_ana_tdata = texture(x + shift_x + 1000, y + shift_y + 1000);
        s_ana_tlast = (x == LINE_PIXELS - 1);
        s_ana_tuser = (x == 0 && y == 0) ? {splice, 1'b1} : 2'b00;
        if (y == LAST_REGION_LINE && x == LAST_REGION_COLUMN) begin
          last_pixel_edge = clk_edges + 1;
        end
      end
      @(posedge clk);
      #1ns;
      s_ana_tvalid = 1'b0;
      s_ana_tlast = 1'b0;
      repeat (4) @(posedge clk);
    end
    #1ns;
    s_ana_tvalid = 1'b0;
  endtask

  // A frame cut short: full lines, then part of the next line, and no tlast on it.
  task automatic send_short_frame(input int lines, input int pixels);
    for (int y = 0; y <= lines; y++) begin
      for (int x = 0; x < (y < lines ? LINE_PIXELS : pixels); x++) begin
        @(posedge clk);
        #1ns;
        s_ana_tvalid = 1'b1;
        s_ana_tdata = texture(x + 1000, y + 1000);
        s_ana_tlast = (x == LINE_PIXELS - 1);
        s_ana_tuser = (x == 0 && y == 0) ? 2'b01 : 2'b00;
      end
      @(posedge clk);
      #1ns;
      s_ana_tvalid = 1'b0;
      s_ana_tlast = 1'b0;
      repeat (4) @(posedge clk);
    end
    #1ns;
    s_ana_tvalid = 1'b0;
  endtask

  // One pixel with the frame start bit and nothing after it.
  task automatic send_frame_start();
    @(posedge clk);
    #1ns;
    s_ana_tvalid = 1'b1;
    s_ana_tuser = 2'b01;
    @(posedge clk);
    #1ns;
    s_ana_tvalid = 1'b0;
    s_ana_tuser = 2'b00;
  endtask

  // TILE CONTENTS
  // Word of tile position (x, y), read from the macro models.
  function automatic logic [31:0] tile_word(input int x, input int y);
    int bank;
    int address;
    bank = (x & 7) ^ (x >> 3) ^ (y & 7) ^ (y >> 3);
    address = (y << 3) | (x >> 3);
    case (bank)
      0: return u_dut.u_tile_bank_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return u_dut.u_tile_bank_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return u_dut.u_tile_bank_2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      3: return u_dut.u_tile_bank_3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      4: return u_dut.u_tile_bank_4.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      5: return u_dut.u_tile_bank_5.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      6: return u_dut.u_tile_bank_6.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return u_dut.u_tile_bank_7.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  // Waits for the capture's done and for its last writes to reach the macros.
  task automatic wait_capture_done(input int limit);
    int start;
    start = clk_edges;
    do begin
      @(posedge clk);
      #1ns;
    end while (!u_dut.capture_done && clk_edges - start < limit);
    check("capture_done", u_dut.capture_done === 1'b1, "the capture did not finish");
    repeat (3) @(posedge clk);
    #1ns;
  endtask

  // The perforation band fills bits 31:16 and the picture window bits 15:0.
  // Rows from the first unfinished one on must be zero, and the finished
  // middle rows must hold data.
  // Window coefficient k(x, y) of the capture section, from its formula.
  function automatic int window_weight(input int i);
    return int'($floor(1024.0 * (0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * (i + 0.5) / 64.0)) + 0.5));
  endfunction

  function automatic int window_coefficient(input int x, input int y);
    return (window_weight(x) * window_weight(y) + 512) >> 10;
  endfunction

  // (0 - mean) k(x, y) rounded half up: an unfinished row after the mean pass.
  function automatic logic [15:0] unfinished_half(input int mean, input int x, input int y);
    return 16'((-mean * window_coefficient(x, y) + 512) >>> 10);
  endfunction

  // A stopped region's unfinished rows are zeroed before the mean pass, so
  // after it every such half is (0 - mean) k(x, y) with the region's mean. The
  // mean is taken from point (31, 40), where k is 855, to within one step, and
  // one candidate must then give every unfinished half of the region.
  task automatic check_stopped_tile(input int perf_rows, input int pic_rows);
    int perf_wrong_unfinished [3];
    int pic_wrong_unfinished [3];
    int perf_mean;
    int pic_mean;
    int perf_nonzero_finished = 0;
    int pic_nonzero_finished = 0;
    logic [31:0] word;
    int x;
    int y;
    word = tile_word(31, 40);
    perf_mean = -(int'($signed(word[31:16])) * 1024) / 855;
    pic_mean = -(int'($signed(word[15:0])) * 1024) / 855;
    for (int c = 0; c < 3; c++) begin
      perf_wrong_unfinished[c] = 0;
      pic_wrong_unfinished[c] = 0;
    end
    // one loop over all 4,096 positions, which Verilator does not unroll
    for (int position = 0; position < 4096; position++) begin
      x = position % 64;
      y = position / 64;
      word = tile_word(x, y);
      for (int c = 0; c < 3; c++) begin
        if (y >= perf_rows && word[31:16] != unfinished_half(perf_mean + c - 1, x, y)) begin
          perf_wrong_unfinished[c]++;
        end
        if (y >= pic_rows && word[15:0] != unfinished_half(pic_mean + c - 1, x, y)) begin
          pic_wrong_unfinished[c]++;
        end
      end
      if (y >= 8 && y < perf_rows - 8 && x >= 8 && x < 56 && word[31:16] != 16'd0) begin
        perf_nonzero_finished++;
      end
      if (y >= 8 && y < pic_rows - 8 && x >= 8 && x < 56 && word[15:0] != 16'd0) begin
        pic_nonzero_finished++;
      end
    end
    check("stop_zero", (perf_wrong_unfinished[0] == 0 || perf_wrong_unfinished[1] == 0 || perf_wrong_unfinished[2] == 0)
                       && (pic_wrong_unfinished[0] == 0 || pic_wrong_unfinished[1] == 0 || pic_wrong_unfinished[2] == 0)
                       && perf_mean > 100 && pic_mean > 100,
          $sformatf("unfinished rows: means about %0d and %0d, %0d/%0d/%0d perforation and %0d/%0d/%0d picture halves are not (0 - mean) k",
                    perf_mean, pic_mean, perf_wrong_unfinished[0], perf_wrong_unfinished[1], perf_wrong_unfinished[2],
                    pic_wrong_unfinished[0], pic_wrong_unfinished[1], pic_wrong_unfinished[2]));
    check("stop_kept", perf_nonzero_finished > 400 && pic_nonzero_finished > 400,
          $sformatf("only %0d perforation and %0d picture words hold data in finished rows",
                    perf_nonzero_finished, pic_nonzero_finished));
  endtask

  // CORRECTION MONITOR
  int          corrections = 0;
  int          corr_rise_edge = 0;
  logic [31:0] corr_data;
  logic [1:0]  corr_user;
  logic        corr_valid_before = 1'b0;

  always @(negedge clk) begin
    if (m_corr_tvalid && !corr_valid_before) begin
      corr_rise_edge = clk_edges;
    end
    if (m_corr_tvalid && m_corr_tready) begin
      corrections++;
      corr_data = m_corr_tdata;
      corr_user = m_corr_tuser;
    end
    corr_valid_before = m_corr_tvalid && !m_corr_tready;
  end

  task automatic wait_correction(input int count, input int limit);
    int start;
    start = clk_edges;
    while (corrections < count && clk_edges - start < limit) begin
      @(posedge clk);
    end
    check("correction", corrections == count, $sformatf("%0d corrections, expected %0d", corrections, count));
  endtask

  task automatic wait_correction_valid(input int limit);
    int start;
    start = clk_edges;
    while (!m_corr_tvalid && clk_edges - start < limit) begin
      @(posedge clk);
      #1ns;
    end
    check("correction", m_corr_tvalid === 1'b1, "no correction waiting");
  endtask

  // WARP TRAFFIC
  int warp_pixels = 0;
  int warp_lines = 0;

  always @(negedge clk) begin
    if (m_warp_tvalid) begin
      warp_pixels++;
      if (m_warp_tlast) begin
        warp_lines++;
      end
    end
  end

  // One plane-sized frame of 600 pixels a line in two strips, 2 output lines.
  task automatic send_warp_frame();
    int widths[2] = '{512, 94};
    for (int strip = 0; strip < 2; strip++) begin
      for (int line = 0; line < 5; line++) begin
        for (int beat = 0; beat < widths[strip] / 2; beat++) begin
          @(posedge clk);
          #1ns;
          s_warp_tvalid = 1'b1;
          s_warp_tdata = {texture(beat, line), texture(line, beat)};
          s_warp_tlast = (beat == widths[strip] / 2 - 1);
          s_warp_tuser = {line == 0 && beat == 0, strip == 0 && line == 0 && beat == 0};
          do begin
            @(negedge clk);
          end while (!s_warp_tready);
        end
      end
    end
    @(posedge clk);
    #1ns;
    s_warp_tvalid = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #12ms;
    $display("FAIL watchdog");
    $finish;
  end

  logic [31:0] value;
  int          shift_x;
  int          shift_y;

  task automatic settings();
    write(REG_PERF_ORIGIN, {16'(PERF_Y), 16'(PERF_X)});
    write(REG_PIC_ORIGIN, {16'(PIC_Y), 16'(PIC_X)});
    write(REG_IRQ_ENABLE, 32'h3);
    write(REG_WARP_WIDTH, 32'd600);
    write(REG_CTRL, 32'h1);
  endtask

  // FRAMES
  task automatic test_frames();
    // Box fields of 65 give 1-pixel boxes in the capture, and the peak must
    // scale its offsets by the same size.
    write(REG_PERF_BOX, 32'h0000_4141);
    write(REG_PIC_BOX, 32'h0000_4141);

    // FIRST FRAME: NO ESTIMATE
    fork
      send_frame(0, 0, 1'b1);
      begin
        wait (u_dut.busy === 1'b1);
        repeat (2) @(posedge clk);
        #1ns;
        check("box_size", u_dut.u_peak.perf_box_width == 7'd1 && u_dut.u_peak.perf_box_height == 7'd1 &&
              u_dut.u_peak.pic_box_width == 7'd1 && u_dut.u_peak.pic_box_height == 7'd1,
              $sformatf("peak box sizes %0d %0d %0d %0d for fields of 65", u_dut.u_peak.perf_box_width,
                        u_dut.u_peak.perf_box_height, u_dut.u_peak.pic_box_width, u_dut.u_peak.pic_box_height));
      end
    join
    wait_correction(1, 80000);
    check("first_no_estimate", corr_user == 2'b11, $sformatf("first correction tuser %b", corr_user));
    read(REG_LATENCY, value);
    check("latency", value == 32'(corr_rise_edge - last_pixel_edge),
          $sformatf("LATENCY %0d, measured %0d", value, corr_rise_edge - last_pixel_edge));
    check("latency_bound", value <= 32'd56000, $sformatf("latency %0d over the bound", value));
    $display("first frame latency %0d cycles", value);
    read(REG_IRQ_STATUS, value);
    check("irq", value == 32'h1 && irq === 1'b1, $sformatf("IRQ_STATUS 0x%0x irq %b", value, irq));
    write(REG_IRQ_STATUS, 32'h1);
    read(REG_STATUS, value);
    check("status", value == 32'h0000_000E, $sformatf("STATUS 0x%08x after the first frame", value));

    // SECOND FRAME: A KNOWN SHIFT, AND A FRAME START WHILE BUSY
    shift_x = 3;
    shift_y = -2;
    send_frame(shift_x, shift_y, 1'b0);
    repeat (200) @(posedge clk);
    #1ns;
    check("busy", u_dut.busy === 1'b1, "engine idle 200 cycles after the frame");
    s_ana_tvalid = 1'b1;
    s_ana_tuser = 2'b01;
    @(posedge clk);
    #1ns;
    s_ana_tvalid = 1'b0;
    s_ana_tuser = 2'b00;
    wait_correction(2, 80000);
    check("estimate_flag", corr_user == 2'b00, $sformatf("second correction tuser %b", corr_user));
    read(REG_ESTIMATE_X, value);
    $display("estimate x %0d/64", $signed(value));
    check("estimate_x", $signed(value) == 64 * shift_x || $signed(value) == -64 * shift_x,
          $sformatf("ESTIMATE_X %0d for a shift of %0d pixels", $signed(value), shift_x));
    read(REG_ESTIMATE_Y, value);
    $display("estimate y %0d/64", $signed(value));
    check("estimate_y", $signed(value) == 64 * shift_y || $signed(value) == -64 * shift_y,
          $sformatf("ESTIMATE_Y %0d for a shift of %0d pixels", $signed(value), shift_y));
    read(REG_FRAME_COUNT, value);
    check("frame_count", value == 32'h0001_0002, $sformatf("FRAME_COUNT 0x%08x", value));
    read(REG_IRQ_STATUS, value);
    check("overrun", value == 32'h3, $sformatf("IRQ_STATUS 0x%08x", value));

    // WARP: TWO STRIPS, TWO OUTPUT LINES EACH, WITH IDLE TIME BEFORE
    repeat (200) @(posedge clk);
    check("warp_gated", u_dut.warp_clock_enable === 1'b0, "warp clock runs while idle");
    send_warp_frame();
    repeat (2000) @(posedge clk);
    check("warp_output", warp_pixels == 2 * 509 + 2 * (600 - 509), $sformatf("%0d warp pixels", warp_pixels));
    check("warp_output", warp_lines == 4, $sformatf("%0d warp lines", warp_lines));

    // FIRST BEAT AFTER RST_N
    // A frame start sampled at clk edge 2 after rst_n rises is ignored, one
    // sampled at edge 3 is accepted, with CTRL.ENABLE kept at 1.
    for (int edge_number = 2; edge_number <= 3; edge_number++) begin
      @(posedge clk);
      #1ns;
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #1ns;
      rst_n = 1'b1;
      repeat (edge_number - 1) @(posedge clk);
      #1ns;
      s_ana_tvalid = 1'b1;
      s_ana_tuser = 2'b01;
      @(posedge clk);
      #1ns;
      s_ana_tvalid = 1'b0;
      s_ana_tuser = 2'b00;
      repeat (4) @(posedge clk);
      #1ns;
      check("first_beat", u_dut.busy === (edge_number == 3),
            $sformatf("frame start at edge %0d after rst_n: busy %b", edge_number, u_dut.busy));
    end
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
  endtask

  // BOX SIZES FOR THE PEAK
  // Each field is taken as ((field - 1) mod 64) + 1, as the capture takes it.
  task automatic test_boxes();
    logic [31:0] perf_fields[3] = '{32'h0000_0000, 32'h0000_7F40, 32'h0000_0101};
    logic [31:0] pic_fields[3] = '{32'h0000_4141, 32'h0000_3F02, 32'h0000_8080};
    logic [6:0]  expected[3][4] = '{'{7'd64, 7'd64, 7'd1, 7'd1}, '{7'd64, 7'd63, 7'd2, 7'd63},
                                    '{7'd1, 7'd1, 7'd64, 7'd64}};
    for (int i = 0; i < 3; i++) begin
      write(REG_PERF_BOX, perf_fields[i]);
      write(REG_PIC_BOX, pic_fields[i]);
      read(REG_PERF_BOX, value);
      check("box_read", value == (perf_fields[i] & 32'h0000_7F7F),
            $sformatf("PERF_BOX reads 0x%08x after 0x%08x", value, perf_fields[i]));
      send_frame_start();
      repeat (2) @(posedge clk);
      #1ns;
      check("box_zero", u_dut.u_peak.perf_box_width == expected[i][0] &&
            u_dut.u_peak.perf_box_height == expected[i][1] && u_dut.u_peak.pic_box_width == expected[i][2] &&
            u_dut.u_peak.pic_box_height == expected[i][3],
            $sformatf("fields 0x%04x 0x%04x give peak box sizes %0d %0d %0d %0d", perf_fields[i][15:0],
                      pic_fields[i][15:0], u_dut.u_peak.perf_box_width, u_dut.u_peak.perf_box_height,
                      u_dut.u_peak.pic_box_width, u_dut.u_peak.pic_box_height));

      // rst_n alone returns the engine to idle and keeps the settings
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #1ns;
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
    end
  endtask

  // FRAME START DURING A CAPTURE
  // The frame is cut in line 40, after 100 pixels. The perforation band
  // (columns 2 to 65) has then finished box rows 0 to 37 (lines 3 to 40), and
  // the picture window (columns 90 to 153) rows 0 to 35 (lines 4 to 39), with
  // row 36 unfinished.
  task automatic test_frame_stop();
    logic [31:0] counts;

    // a full frame first, so that the tile holds data from the inverse
    send_frame(0, 0, 1'b0);
    wait_correction(1, 80000);

    // a frame shorter than its regions keeps the engine busy
    send_short_frame(40, 100);
    repeat (5000) @(posedge clk);
    read(REG_STATUS, value);
    check("short_busy", value[0] == 1'b1 && corrections == 1 && u_dut.capture_clock_enable === 1'b1,
          $sformatf("STATUS 0x%08x and %0d corrections 5,000 cycles after a short frame", value, corrections));

    // the next frame start ends it, and counts as skipped while enabled
    write(REG_IRQ_STATUS, 32'h3);
    read(REG_FRAME_COUNT, counts);
    send_frame_start();
    wait_capture_done(6500);
    check_stopped_tile(38, 36);
    wait_correction(2, 80000);
    read(REG_FRAME_COUNT, value);
    check("stop_skipped", value[31:16] == counts[31:16] + 16'd1, $sformatf("FRAME_COUNT 0x%08x before, 0x%08x after",
                                                                           counts, value));
    read(REG_IRQ_STATUS, value);
    check("stop_skipped", value[1] == 1'b1, $sformatf("IRQ_STATUS 0x%08x after the frame start", value));

    // with CTRL.ENABLE cleared after acceptance the frame start still ends the
    // frame but counts nowhere
    write(REG_IRQ_STATUS, 32'h3);
    send_short_frame(40, 100);
    write(REG_CTRL, 32'h0);
    read(REG_FRAME_COUNT, counts);
    send_frame_start();
    wait_capture_done(6500);
    check_stopped_tile(38, 36);
    wait_correction(3, 80000);
    read(REG_FRAME_COUNT, value);
    check("disabled_not_skipped", value[31:16] == counts[31:16],
          $sformatf("FRAME_COUNT 0x%08x before, 0x%08x after", counts, value));
    read(REG_IRQ_STATUS, value);
    check("disabled_not_skipped", value[1] == 1'b0, $sformatf("IRQ_STATUS 0x%08x after the frame start", value));
  endtask

  // FRAME START AROUND THE M_CORR HANDSHAKE
  // With a correction waiting and m_corr_tready low, tready is raised for the
  // one edge T at which the beat transfers, and a frame start is sampled at the
  // pins at edge T + offset.
  int accept_events = 0;
  int overrun_events = 0;

  always @(negedge clk) begin
    if (u_dut.accept_event) begin
      accept_events++;
    end
    if (u_dut.overrun_event) begin
      overrun_events++;
    end
  end

  // Leaves a correction waiting: a frame start that is accepted, and a second
  // one that ends its capture.
  task automatic make_waiting_correction();
    send_frame_start();
    repeat (20) @(posedge clk);
    send_frame_start();
    wait_correction_valid(80000);
  endtask

  task automatic test_restart_edge();
    int transfer_edge;
    int accepts_before;
    int overruns_before;
    int corrections_before;
    logic accepted;

    m_corr_tready = 1'b0;
    make_waiting_correction();
    for (int offset = -2; offset <= 2; offset++) begin
      repeat (10) @(posedge clk);
      #1ns;
      accepts_before = accept_events;
      overruns_before = overrun_events;
      corrections_before = corrections;
      transfer_edge = clk_edges + 4;
      // what is set here is sampled at edge number clk_edges + 1
      for (int edge_number = clk_edges + 1; edge_number <= transfer_edge + 4; edge_number++) begin
        m_corr_tready = (edge_number == transfer_edge);
        s_ana_tvalid = (edge_number == transfer_edge + offset);
        s_ana_tuser = (edge_number == transfer_edge + offset) ? 2'b01 : 2'b00;
        @(posedge clk);
        #1ns;
        if (edge_number == transfer_edge) begin
          check("restart_transfer", corrections == corrections_before + 1 && m_corr_tvalid === 1'b0,
                $sformatf("beat not taken at edge %0d", transfer_edge));
        end
      end
      accepted = (accept_events == accepts_before + 1) && (overrun_events == overruns_before);
      $display("frame start at transfer edge T%s: %s", offset < 0 ? $sformatf("%0d", offset)
               : $sformatf("+%0d", offset), accepted ? "accepted" : "skipped");
      check("restart_edge", accepted == (offset >= 1) && (accepted || overrun_events == overruns_before + 1),
            $sformatf("frame start at transfer edge %0d: %0d accepted, %0d skipped", offset,
                      accept_events - accepts_before, overrun_events - overruns_before));
      if (accepted) begin
        repeat (20) @(posedge clk);
        send_frame_start();
        wait_correction_valid(80000);
      end else begin
        make_waiting_correction();
      end
    end
    m_corr_tready = 1'b1;
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end

    repeat (4) @(posedge axil_clk);
    #1ns;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    settings();

    case (test_name)
      "frames": test_frames();
      "boxes": test_boxes();
      "frame_stop": test_frame_stop();
      "restart_edge": test_restart_edge();
      default: check("test_name", 1'b0, $sformatf("no test %s", test_name));
    endcase

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s", test_name);
    end
    $finish;
  end

endmodule
