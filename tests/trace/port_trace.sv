// Digest of every output port of the block, sampled on each clk edge of a testbench run.
module port_trace;

  crossbeam_stab_tb bench ();

  logic [127:0] outputs;
  logic [63:0] digest = 64'h0;
  longint unsigned cycle = 0;

  assign outputs = {
    bench.dut.scan_out,
    bench.dut.s_warp_tready,
    bench.dut.m_warp_tdata,
    bench.dut.m_warp_tvalid,
    bench.dut.m_warp_tlast,
    bench.dut.m_warp_tuser,
    bench.dut.m_corr_tdata,
    bench.dut.m_corr_tvalid,
    bench.dut.m_corr_tuser,
    bench.dut.s_axil_awready,
    bench.dut.s_axil_wready,
    bench.dut.s_axil_bresp,
    bench.dut.s_axil_bvalid,
    bench.dut.s_axil_arready,
    bench.dut.s_axil_rdata,
    bench.dut.s_axil_rresp,
    bench.dut.s_axil_rvalid,
    bench.dut.irq
  };

  // X and Z fold to 0 here, so a trace only compares two-state runs
  always @(posedge bench.dut.clk) begin
    digest <= {digest[62:0], digest[63]} ^ (outputs[63:0] * 64'h9E3779B97F4A7C15) ^ outputs[127:64] ^ cycle;
    cycle <= cycle + 1;
    if (cycle % 20000 == 0) begin
      $display("PORT_TRACE cycle %0d digest %016h", cycle, digest);
    end
  end

  final begin
    $display("PORT_TRACE end cycle %0d digest %016h", cycle, digest);
  end

endmodule
