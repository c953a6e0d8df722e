`timescale 1ns/1ps

module crossbeam_stab_tb;

  // RUN SETTINGS
  string       test_name;
  string       case_name;
  int unsigned seed;
  real         period_ns;
  real         quarter_ns;
  longint      watchdog_cycles;

  // CLOCKS
  logic   clk = 1'b0;
  logic   axil_clk = 1'b0;
  longint clk_edge = 0;                 // rising clk edges so far
  longint axil_edge = 0;                // rising axil_clk edges so far
  realtime clk_edge_time = 0;           // time of the latest rising clk edge

  // Both clocks come from this one process so that every axil_clk edge falls
  // in the same time step as a clk edge, as the divider outside the block does.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    quarter_ns = period_ns / 4.0;
    forever begin
      #(2.0 * quarter_ns);
      clk_edge++;
      axil_edge++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      axil_clk = 1'b1;
      #(2.0 * quarter_ns);
      clk = 1'b0;
      #(2.0 * quarter_ns);
      clk_edge++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      axil_clk = 1'b0;
      #(2.0 * quarter_ns);
      clk = 1'b0;
    end
  end

  // PORTS
  logic        rst_n;
  logic        axil_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [15:0] s_ana_tdata;
  logic        s_ana_tvalid;
  logic        s_ana_tlast;
  logic [1:0]  s_ana_tuser;

  logic [31:0] s_warp_tdata;
  logic        s_warp_tvalid;
  logic        s_warp_tready;
  logic        s_warp_tlast;
  logic [1:0]  s_warp_tuser;

  logic [15:0] m_warp_tdata;
  logic        m_warp_tvalid;
  logic        m_warp_tlast;
  logic [1:0]  m_warp_tuser;

  logic [31:0] m_corr_tdata;
  logic        m_corr_tvalid;
  logic        m_corr_tready;
  logic [1:0]  m_corr_tuser;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  crossbeam_stab dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // SRAM MODEL CHECK
  // The tile macro model checks one address on both ports only after the core reset has
  // been low at a clk edge, since the registers hold their start values until then.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      tile_macro_check::armed = 1'b1;
    end
  end

  // Every task of the bench is a static method of this class. A method is
  // compiled once, where a module task would be copied into each caller and
  // the bench would take minutes to build.
  class testbench;

    // RESULTS
    static int errors = 0;

    static function void fail(input string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR at clk edge %0d: %s", clk_edge, message);
      end
    endfunction

    static function void check(input bit condition, input string message);
      if (!condition) begin
        fail(message);
      end
    endfunction

    static function void check_value(input string what, input logic [31:0] actual, input logic [31:0] expected);
      if (actual !== expected) begin
        fail($sformatf("%s is 0x%08h, expected 0x%08h", what, actual, expected));
      end
    endfunction

    static function void watchdog_tick();
      if (watchdog_cycles > 0 && clk_edge > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, watchdog_cycles));
        finish_run();
      end
    endfunction

    static function void finish_run();
      $display("run %s ends after %0d clk cycles", test_name, clk_edge);
      if (errors > 40) begin
        $display("%0d errors in all, the first 40 shown", errors);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // TIMING POINTS
    // Inputs change a quarter period after a rising clk edge and outputs are
    // read at the falling edge, so neither meets an edge of the block's flops.
    static task clk_drive();
      @(posedge clk);
      #(quarter_ns);
    endtask

    static task clk_sample();
      @(negedge clk);
    endtask

    static task clk_cycles(input longint count);
      repeat (count) begin
        clk_drive();
      end
    endtask

    // The axil_clk sample point is the falling clk edge of the odd cycle, so
    // axil outputs have had a whole clk cycle to settle.
    static task axil_drive();
      @(posedge axil_clk);
      #(quarter_ns);
    endtask

    static task axil_sample();
      do begin
        @(negedge clk);
      end while (axil_clk);
    endtask

    static task axil_cycles(input longint count);
      repeat (count) begin
        axil_drive();
      end
    endtask

    `include "crossbeam_stab_tb_registers.svh"
    `include "crossbeam_stab_tb_axil.svh"
    `include "crossbeam_stab_tb_cases.svh"
    `include "crossbeam_stab_tb_streams.svh"
    `include "crossbeam_stab_tb_resets.svh"
    `include "crossbeam_stab_tb_runs.svh"

    static task run();
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      idle_inputs();
      watchdog_cycles = 0;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("case=%s", case_name)) begin
        case_name = test_name;
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
      $display("run %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);

      case (test_name)
        "workload": run_workload();
        "resets": run_resets();
        "axil": run_axil();
        "frames": run_frames();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  // PROCESSES
  initial begin
    testbench::run();
  end

  initial begin
    testbench::write_server();
  end

  initial begin
    testbench::read_server();
  end

  always @(posedge clk) begin
    m_corr_tready <= testbench::corr_ready_next();
  end

  // One block at the falling clk edge runs every monitor, the axil_clk ones
  // in the odd cycle, and the watchdog.
  always @(negedge clk) begin
    testbench::corr_monitor_tick();
    testbench::warp_monitor_tick();
    if (!axil_clk) begin
      testbench::axil_monitor_tick();
      testbench::irq_tick();
      testbench::core_reset_watch_tick();
      testbench::release_rhythm_tick();
    end
    testbench::watchdog_tick();
  end

endmodule
