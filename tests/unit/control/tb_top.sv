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
    #6ms;
    $display("FAIL watchdog");
    $finish;
  end

  logic [31:0] value;
  int          shift_x;
  int          shift_y;

  initial begin
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end

    repeat (4) @(posedge axil_clk);
    #1ns;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // SETTINGS
    write(REG_PERF_ORIGIN, {16'(PERF_Y), 16'(PERF_X)});
    write(REG_PIC_ORIGIN, {16'(PIC_Y), 16'(PIC_X)});
    write(REG_IRQ_ENABLE, 32'h3);
    write(REG_WARP_WIDTH, 32'd600);
    write(REG_CTRL, 32'h1);

    // FIRST FRAME: NO ESTIMATE
    send_frame(0, 0, 1'b1);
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

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS top");
    end else begin
      $display("FAIL top");
    end
    $finish;
  end

endmodule
