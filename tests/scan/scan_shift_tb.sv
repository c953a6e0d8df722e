// Shifts an LFSR pattern through every scan chain of the gate netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  int cycles;

  crossbeam_stab dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_ana_tdata    ('0),
    .s_ana_tvalid   (1'b0),
    .s_ana_tlast    (1'b0),
    .s_ana_tuser    ('0),
    .s_warp_tdata   ('0),
    .s_warp_tvalid  (1'b0),
    .s_warp_tready  (),
    .s_warp_tlast   (1'b0),
    .s_warp_tuser   ('0),
    .m_warp_tdata   (),
    .m_warp_tvalid  (),
    .m_warp_tlast   (),
    .m_warp_tuser   (),
    .m_corr_tdata   (),
    .m_corr_tvalid  (),
    .m_corr_tready  (1'b0),
    .m_corr_tuser   (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            ()
  );

  // SHIFT
  // Both clocks run together at the shift period, as the tester drives them. A chain
  // that changes domain does so through a lockup latch, which needs aligned edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #(HALF_PERIOD);
      $display("SHIFT %0d %02h %02h", cycle, scan_in, scan_out);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      axil_clk = 1'b0;
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
