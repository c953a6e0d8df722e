// Holds every input of the netlist at a known value through both resets and watches the control outputs for X and Z.
`timescale 1ns/10ps
module fourstate_tb;

  localparam realtime CLK_PERIOD = 8.51ns;
  localparam int RESET_CYCLES = 2;              // rst_n, clk cycles
  localparam int AXIL_RESET_CYCLES = 4;         // axil_rst_n, clk cycles
  localparam int OUTPUTS = 10;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

  logic s_warp_tready;
  logic m_warp_tvalid;
  logic m_warp_tlast;
  logic m_corr_tvalid;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic irq;

  crossbeam_stab dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (),
    .s_ana_tdata    (16'h0000),
    .s_ana_tvalid   (1'b0),
    .s_ana_tlast    (1'b0),
    .s_ana_tuser    (2'b00),
    .s_warp_tdata   (32'h0000_0000),
    .s_warp_tvalid  (1'b0),
    .s_warp_tready  (s_warp_tready),
    .s_warp_tlast   (1'b0),
    .s_warp_tuser   (2'b00),
    .m_warp_tdata   (),
    .m_warp_tvalid  (m_warp_tvalid),
    .m_warp_tlast   (m_warp_tlast),
    .m_warp_tuser   (),
    .m_corr_tdata   (),
    .m_corr_tvalid  (m_corr_tvalid),
    .m_corr_tready  (1'b0),
    .m_corr_tuser   (),
    .s_axil_awaddr  (12'h000),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0000_0000),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq)
  );

  wire [OUTPUTS-1:0] watched = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                                s_axil_awready, m_corr_tvalid, m_warp_tlast, m_warp_tvalid, s_warp_tready};
  string names [OUTPUTS] = '{"s_warp_tready", "m_warp_tvalid", "m_warp_tlast", "m_corr_tvalid",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                             "s_axil_rvalid", "irq"};

  // CLOCKS
  // axil_clk toggles on every rising edge of clk, so their rising edges are aligned.
  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    axil_clk = !axil_clk;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  // RESETS
  // Both pins fall between edges and stay low for exactly their minimum length.
  int cycles;
  bit checking = 1'b0;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FOURSTATE ERROR no +cycles");
      $finish;
    end
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    fork
      #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(AXIL_RESET_CYCLES * CLK_PERIOD) axil_rst_n = 1'b1;
    join
  end

  // Synchronous resets clear at the first edge of their own clock, so checking starts
  // at the falling clk edge after the first axil_clk edge in reset.
  initial begin
    @(negedge rst_n);
    @(posedge axil_clk);
    @(negedge clk);
    checking = 1'b1;
  end

  // WATCH
  int checked = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int high [OUTPUTS];
  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = -1;
      high[output_index] = 0;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(watched[output_index])) begin
          if (unknown[output_index] == 0)
            first_unknown[output_index] = checked;
          unknown[output_index]++;
        end
        if (watched[output_index] === 1'b1)
          high[output_index]++;
      end
      checked++;
      if (checked == cycles) begin
        for (int output_index = 0; output_index < OUTPUTS; output_index++)
          $display("FOURSTATE %s %0d %0d %0d", names[output_index], unknown[output_index],
                   first_unknown[output_index], high[output_index]);
        $display("FOURSTATE DONE %0d", checked);
        $finish;
      end
    end
  end

endmodule
