module warp_tb;
  import cbs_pkg::*;

  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_OUTPUTS = 1 << 20;
  localparam int MAX_FRAMES = 16;

  // CLOCK AND RESET
  real  period_ns = 8.51;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CASE FILES
  string      case_name;
  int         gap_percent;
  int         seed;
  bit         break_expectation;
  logic [34:0] beats [MAX_BEATS];
  logic [18:0] expected [MAX_OUTPUTS];
  int         beat_count;
  int         output_count;
  int         frame_count;
  int         reset_after;
  int         restart_beat;
  int         restart_output;
  int         frame_width [MAX_FRAMES];
  int         frame_fraction_x [MAX_FRAMES];
  int         frame_fraction_y [MAX_FRAMES];

  initial begin
    int handle;
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    break_expectation = $test$plusargs("break");
    void'($urandom(seed));
    handle = $fopen({"build/unit/warp/", case_name, ".cfg"}, "r");
    if (handle == 0) begin
      $fatal(1, "missing case %s", case_name);
    end
    void'($fscanf(handle, "%d %d %d", beat_count, output_count, frame_count));
    void'($fscanf(handle, "%d %d %d", reset_after, restart_beat, restart_output));
    for (int frame = 0; frame < frame_count; frame++) begin
      void'($fscanf(handle, "%d %d %d", frame_width[frame], frame_fraction_x[frame], frame_fraction_y[frame]));
    end
    $fclose(handle);
    $readmemh({"build/unit/warp/", case_name, ".in"}, beats, 0, beat_count - 1);
    $readmemh({"build/unit/warp/", case_name, ".out"}, expected, 0, output_count - 1);
    if (break_expectation) begin
      expected[output_count / 2][0] = ~expected[output_count / 2][0];
    end
  end

  // DESIGN AND LINE BANKS
  logic [31:0] pin_tdata;
  logic        pin_tvalid;
  logic        pin_tlast;
  logic [1:0]  pin_tuser;
  logic [31:0] port_tdata;
  logic        port_tvalid;
  logic        port_tlast;
  logic [1:0]  port_tuser;
  logic        tready;
  logic [5:0]  frac_x;
  logic [5:0]  frac_y;
  logic [12:0] warp_width;

  logic [LINE_BANKS-1:0]                      line_en;
  logic [LINE_BANKS-1:0]                      line_wen;
  logic [LINE_BANKS-1:0][LINE_ADDR_WIDTH-1:0] line_addr;
  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_wdata;
  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_mask;
  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_rdata;

  logic [15:0] m_tdata;
  logic        m_tvalid;
  logic        m_tlast;
  logic [1:0]  m_tuser;

  // The port registers of the top sample the pins on every edge.
  always_ff @(posedge clk) begin
    port_tdata <= pin_tdata;
    port_tvalid <= pin_tvalid;
    port_tlast <= pin_tlast;
    port_tuser <= pin_tuser;
  end

  cbs_warp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_warp_tdata  (port_tdata),
    .s_warp_tvalid (port_tvalid),
    .s_warp_tlast  (port_tlast),
    .s_warp_tuser  (port_tuser),
    .s_warp_tready (tready),
    .frac_x        (frac_x),
    .frac_y        (frac_y),
    .warp_width    (warp_width),
    .line_en       (line_en),
    .line_wen      (line_wen),
    .line_addr     (line_addr),
    .line_wdata    (line_wdata),
    .line_mask     (line_mask),
    .line_rdata    (line_rdata),
    .m_warp_tdata  (m_tdata),
    .m_warp_tvalid (m_tvalid),
    .m_warp_tlast  (m_tlast),
    .m_warp_tuser  (m_tuser)
  );

  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : g_bank
    line_bank_model u_bank (
      .clk   (clk),
      .en    (line_en[bank]),
      .wen   (line_wen[bank]),
      .addr  (line_addr[bank]),
      .wdata (line_wdata[bank]),
      .mask  (line_mask[bank]),
      .rdata (line_rdata[bank])
    );
  end

  // SOURCE
  // Settings go onto the pins with the frame start beat. Four transfers
  // later the warp has taken that beat from its skid buffer, so from then on
  // the settings are scrambled on every transfer.
  int  next_beat = 0;
  int  transfers = 0;
  int  scramble_after = 1 << 30;
  int  frame_sent = 0;
  longint cycle = 0;
  longint first_transfer = -1;
  longint last_output = 0;
  bit  in_reset = 1'b1;

  task automatic present(int index);
    pin_tdata <= beats[index][31:0];
    pin_tlast <= beats[index][32];
    pin_tuser <= beats[index][34:33];
    pin_tvalid <= 1'b1;
    if (beats[index][33]) begin
      warp_width <= 13'(frame_width[frame_sent]);
      frac_x <= 6'(frame_fraction_x[frame_sent]);
      frac_y <= 6'(frame_fraction_y[frame_sent]);
      frame_sent++;
      scramble_after = transfers + 5;
    end
  endtask

  initial begin
    pin_tvalid = 1'b0;
    pin_tdata = '0;
    pin_tlast = 1'b0;
    pin_tuser = 2'd0;
    frac_x = 6'd0;
    frac_y = 6'd0;
    warp_width = 13'd4096;
  end

  always @(posedge clk) begin
    bit holding;
    cycle++;
    holding = pin_tvalid;
    if (in_reset) begin
      pin_tvalid <= 1'b0;
    end else begin
      if (pin_tvalid && tready) begin
        if (first_transfer < 0) begin
          first_transfer = cycle;
        end
        next_beat++;
        transfers++;
        holding = 1'b0;
        if (transfers >= scramble_after) begin
          frac_x <= 6'($urandom);
          frac_y <= 6'($urandom);
          warp_width <= 13'($urandom);
        end
      end
      if (!holding) begin
        if (next_beat < beat_count && ($urandom % 100) >= gap_percent) begin
          present(next_beat);
        end else begin
          pin_tvalid <= 1'b0;
        end
      end
    end
  end

  // CHECKER
  int received = 0;
  int compared = 0;
  int errors = 0;
  int frame_outputs = 0;
  bit done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && m_tvalid) begin
      errors++;
      $display("output during reset at cycle %0d", cycle);
    end
    if (rst_n && m_tvalid) begin
      if (received >= output_count) begin
        errors++;
        if (errors < 10) begin
          $display("extra output %h at cycle %0d", m_tdata, cycle);
        end
      end else if ({m_tuser, m_tlast, m_tdata} !== expected[received]) begin
        errors++;
        if (errors < 10) begin
          $display("output %0d: got data %h last %b user %b, expected data %h last %b user %b",
                   received, m_tdata, m_tlast, m_tuser, expected[received][15:0],
                   expected[received][16], expected[received][18:17]);
        end
      end
      received++;
      compared++;
      last_output = cycle;
    end
    if (!rst_n && tready) begin
      errors++;
      $display("tready high during reset at cycle %0d", cycle);
    end
  end

  // RUN
  initial begin
    longint limit;
    @(posedge clk);
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    in_reset = 1'b0;

    // mid-frame reset, then junk lines without a frame start
    if (reset_after > 0) begin
      wait (received >= reset_after);
      @(negedge clk);
      rst_n = 1'b0;
      in_reset = 1'b1;
      repeat (4) @(posedge clk);
      @(negedge clk);
      received = restart_output;
      next_beat = restart_beat;
      frame_sent = 1;
      rst_n = 1'b1;
      @(posedge clk);
      in_reset = 1'b0;
    end

    limit = cycle + 4 * longint'(beat_count) + 100000;
    while (received < output_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (received < output_count) begin
      $display("timed out with %0d of %0d outputs", received, output_count);
      errors++;
    end
    if (next_beat < beat_count) begin
      $display("source stalled at beat %0d of %0d", next_beat, beat_count);
      errors++;
    end
    $display("case %s: %0d outputs compared, %0d errors, %0d cycles", case_name, compared, errors,
             last_output - first_transfer);
    if (reset_after == 0 && last_output > first_transfer) begin
      $display("throughput %0d pixels per 1000 cycles", (1000 * longint'(output_count)) / (last_output - first_transfer));
      if (case_name == "workload") begin
        $display("FIGURE warp_pixels_per_kcycle %0d", (1000 * longint'(output_count)) / (last_output - first_transfer));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
