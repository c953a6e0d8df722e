// Equivalence miter of the top's own logic against its reference copy, with the units as stand-ins.
module control_miter
  import cbs_pkg::*;
  import control_stub_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      axil_rst_n,
  input  logic                                      test_mode,
  input  logic                                      scan_en,
  input  logic [7:0]                                scan_in,
  input  logic [15:0]                               s_ana_tdata,
  input  logic                                      s_ana_tvalid,
  input  logic                                      s_ana_tlast,
  input  logic [1:0]                                s_ana_tuser,
  input  logic [31:0]                               s_warp_tdata,
  input  logic                                      s_warp_tvalid,
  input  logic                                      s_warp_tlast,
  input  logic [1:0]                                s_warp_tuser,
  input  logic                                      m_corr_tready,
  input  logic [11:0]                               s_axil_awaddr,
  input  logic                                      s_axil_awvalid,
  input  logic [31:0]                               s_axil_wdata,
  input  logic [3:0]                                s_axil_wstrb,
  input  logic                                      s_axil_wvalid,
  input  logic                                      s_axil_bready,
  input  logic [11:0]                               s_axil_araddr,
  input  logic                                      s_axil_arvalid,
  input  logic                                      s_axil_rready,

  // UNIT AND MACRO OUTPUTS
  input  logic [CAPTURE_OUTPUTS-1:0]                capture_outputs,
  input  logic [transform_output_width(1)-1:0]      transform_outputs,
  input  logic [CROSS_POWER_OUTPUTS-1:0]            cross_power_outputs,
  input  logic [PEAK_OUTPUTS-1:0]                   peak_outputs,
  input  logic [SMOOTHER_OUTPUTS-1:0]               smoother_outputs,
  input  logic [WARP_OUTPUTS-1:0]                   warp_outputs,
  input  logic [TILE_BANKS-1:0][63:0]               tile_dout,
  input  logic [PHASE_BANKS-1:0][63:0]              phase_dout,
  input  logic [LINE_BANKS-1:0][31:0]               line_dout,
  input  logic [5:0]                                gated_clk
);

  // Reset is held in the first cycle, so both copies start from their reset
  // state. After that every input is free, resets and test_mode included.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // TOP PORTS
  // axil_clk is tied to clk. With multiclock off every register steps on each
  // cycle of the check, whichever clock it has.
  localparam int PORT_WIDTH = 8 + 1 + 16 + 1 + 1 + 2 + 32 + 1 + 2 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1;

  logic [PORT_WIDTH-1:0] current_ports;
  logic [PORT_WIDTH-1:0] reference_ports;

  crossbeam_stab u_current (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (rst_n & !first_cycle),
    .axil_rst_n     (axil_rst_n & !first_cycle),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .s_ana_tdata    (s_ana_tdata),
    .s_ana_tvalid   (s_ana_tvalid),
    .s_ana_tlast    (s_ana_tlast),
    .s_ana_tuser    (s_ana_tuser),
    .s_warp_tdata   (s_warp_tdata),
    .s_warp_tvalid  (s_warp_tvalid),
    .s_warp_tlast   (s_warp_tlast),
    .s_warp_tuser   (s_warp_tuser),
    .m_corr_tready  (m_corr_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (current_ports[0]),
    .s_axil_rvalid  (current_ports[1]),
    .s_axil_rresp   (current_ports[3:2]),
    .s_axil_rdata   (current_ports[35:4]),
    .s_axil_arready (current_ports[36]),
    .s_axil_bvalid  (current_ports[37]),
    .s_axil_bresp   (current_ports[39:38]),
    .s_axil_wready  (current_ports[40]),
    .s_axil_awready (current_ports[41]),
    .m_corr_tuser   (current_ports[43:42]),
    .m_corr_tvalid  (current_ports[44]),
    .m_corr_tdata   (current_ports[76:45]),
    .m_warp_tuser   (current_ports[78:77]),
    .m_warp_tlast   (current_ports[79]),
    .m_warp_tvalid  (current_ports[80]),
    .m_warp_tdata   (current_ports[96:81]),
    .s_warp_tready  (current_ports[97]),
    .scan_out       (current_ports[105:98])
  );

  crossbeam_stab_reference u_reference (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (rst_n & !first_cycle),
    .axil_rst_n     (axil_rst_n & !first_cycle),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .s_ana_tdata    (s_ana_tdata),
    .s_ana_tvalid   (s_ana_tvalid),
    .s_ana_tlast    (s_ana_tlast),
    .s_ana_tuser    (s_ana_tuser),
    .s_warp_tdata   (s_warp_tdata),
    .s_warp_tvalid  (s_warp_tvalid),
    .s_warp_tlast   (s_warp_tlast),
    .s_warp_tuser   (s_warp_tuser),
    .m_corr_tready  (m_corr_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (reference_ports[0]),
    .s_axil_rvalid  (reference_ports[1]),
    .s_axil_rresp   (reference_ports[3:2]),
    .s_axil_rdata   (reference_ports[35:4]),
    .s_axil_arready (reference_ports[36]),
    .s_axil_bvalid  (reference_ports[37]),
    .s_axil_bresp   (reference_ports[39:38]),
    .s_axil_wready  (reference_ports[40]),
    .s_axil_awready (reference_ports[41]),
    .m_corr_tuser   (reference_ports[43:42]),
    .m_corr_tvalid  (reference_ports[44]),
    .m_corr_tdata   (reference_ports[76:45]),
    .m_warp_tuser   (reference_ports[78:77]),
    .m_warp_tlast   (reference_ports[79]),
    .m_warp_tvalid  (reference_ports[80]),
    .m_warp_tdata   (reference_ports[96:81]),
    .s_warp_tready  (reference_ports[97]),
    .scan_out       (reference_ports[105:98])
  );

  // STAND-IN OUTPUTS
  // Both copies see the same values from every unit, macro and clock gate.
  assign u_current.u_capture.outputs = capture_outputs;
  assign u_current.u_transform.outputs = transform_outputs;
  assign u_current.u_cross_power.outputs = cross_power_outputs;
  assign u_current.u_peak.outputs = peak_outputs;
  assign u_current.u_smoother.outputs = smoother_outputs;
  assign u_current.u_warp.outputs = warp_outputs;
  assign u_current.u_tile_bank_0.u_macro.outputs = tile_dout[0];
  assign u_current.u_tile_bank_1.u_macro.outputs = tile_dout[1];
  assign u_current.u_tile_bank_2.u_macro.outputs = tile_dout[2];
  assign u_current.u_tile_bank_3.u_macro.outputs = tile_dout[3];
  assign u_current.u_tile_bank_4.u_macro.outputs = tile_dout[4];
  assign u_current.u_tile_bank_5.u_macro.outputs = tile_dout[5];
  assign u_current.u_tile_bank_6.u_macro.outputs = tile_dout[6];
  assign u_current.u_tile_bank_7.u_macro.outputs = tile_dout[7];
  assign u_current.u_phase_bank_0.u_macro.outputs = phase_dout[0];
  assign u_current.u_phase_bank_1.u_macro.outputs = phase_dout[1];
  assign u_current.u_phase_bank_2.u_macro.outputs = phase_dout[2];
  assign u_current.u_line_bank_0.u_macro.outputs = line_dout[0];
  assign u_current.u_line_bank_1.u_macro.outputs = line_dout[1];
  assign u_current.u_line_bank_2.u_macro.outputs = line_dout[2];
  assign u_current.u_line_bank_3.u_macro.outputs = line_dout[3];
  assign u_current.u_line_bank_4.u_macro.outputs = line_dout[4];
  assign u_current.u_capture_clock_gate.u_cell.outputs = gated_clk[0];
  assign u_current.u_transform_clock_gate.u_cell.outputs = gated_clk[1];
  assign u_current.u_cross_power_clock_gate.u_cell.outputs = gated_clk[2];
  assign u_current.u_peak_clock_gate.u_cell.outputs = gated_clk[3];
  assign u_current.u_smoother_clock_gate.u_cell.outputs = gated_clk[4];
  assign u_current.u_warp_clock_gate.u_cell.outputs = gated_clk[5];

  assign u_reference.u_capture.outputs = capture_outputs;
  assign u_reference.u_transform.outputs = transform_outputs;
  assign u_reference.u_cross_power.outputs = cross_power_outputs;
  assign u_reference.u_peak.outputs = peak_outputs;
  assign u_reference.u_smoother.outputs = smoother_outputs;
  assign u_reference.u_warp.outputs = warp_outputs;
  assign u_reference.u_tile_bank_0.u_macro.outputs = tile_dout[0];
  assign u_reference.u_tile_bank_1.u_macro.outputs = tile_dout[1];
  assign u_reference.u_tile_bank_2.u_macro.outputs = tile_dout[2];
  assign u_reference.u_tile_bank_3.u_macro.outputs = tile_dout[3];
  assign u_reference.u_tile_bank_4.u_macro.outputs = tile_dout[4];
  assign u_reference.u_tile_bank_5.u_macro.outputs = tile_dout[5];
  assign u_reference.u_tile_bank_6.u_macro.outputs = tile_dout[6];
  assign u_reference.u_tile_bank_7.u_macro.outputs = tile_dout[7];
  assign u_reference.u_phase_bank_0.u_macro.outputs = phase_dout[0];
  assign u_reference.u_phase_bank_1.u_macro.outputs = phase_dout[1];
  assign u_reference.u_phase_bank_2.u_macro.outputs = phase_dout[2];
  assign u_reference.u_line_bank_0.u_macro.outputs = line_dout[0];
  assign u_reference.u_line_bank_1.u_macro.outputs = line_dout[1];
  assign u_reference.u_line_bank_2.u_macro.outputs = line_dout[2];
  assign u_reference.u_line_bank_3.u_macro.outputs = line_dout[3];
  assign u_reference.u_line_bank_4.u_macro.outputs = line_dout[4];
  assign u_reference.u_capture_clock_gate.u_cell.outputs = gated_clk[0];
  assign u_reference.u_transform_clock_gate.u_cell.outputs = gated_clk[1];
  assign u_reference.u_cross_power_clock_gate.u_cell.outputs = gated_clk[2];
  assign u_reference.u_peak_clock_gate.u_cell.outputs = gated_clk[3];
  assign u_reference.u_smoother_clock_gate.u_cell.outputs = gated_clk[4];
  assign u_reference.u_warp_clock_gate.u_cell.outputs = gated_clk[5];

  // STAND-IN INPUTS
  `define CONTROL_MITER_INPUTS(side) { \
    side.u_capture.inputs, \
    side.u_transform.inputs, \
    side.u_cross_power.inputs, \
    side.u_peak.inputs, \
    side.u_smoother.inputs, \
    side.u_warp.inputs, \
    side.u_tile_bank_0.u_macro.inputs, \
    side.u_tile_bank_1.u_macro.inputs, \
    side.u_tile_bank_2.u_macro.inputs, \
    side.u_tile_bank_3.u_macro.inputs, \
    side.u_tile_bank_4.u_macro.inputs, \
    side.u_tile_bank_5.u_macro.inputs, \
    side.u_tile_bank_6.u_macro.inputs, \
    side.u_tile_bank_7.u_macro.inputs, \
    side.u_phase_bank_0.u_macro.inputs, \
    side.u_phase_bank_1.u_macro.inputs, \
    side.u_phase_bank_2.u_macro.inputs, \
    side.u_line_bank_0.u_macro.inputs, \
    side.u_line_bank_1.u_macro.inputs, \
    side.u_line_bank_2.u_macro.inputs, \
    side.u_line_bank_3.u_macro.inputs, \
    side.u_line_bank_4.u_macro.inputs, \
    side.u_capture_clock_gate.u_cell.inputs, \
    side.u_transform_clock_gate.u_cell.inputs, \
    side.u_cross_power_clock_gate.u_cell.inputs, \
    side.u_peak_clock_gate.u_cell.inputs, \
    side.u_smoother_clock_gate.u_cell.inputs, \
    side.u_warp_clock_gate.u_cell.inputs \
  }

  // PEAK BOX SIZES
  // The reference latches the raw PERF_BOX and PIC_BOX fields for the peak.
  // The current top latches the sizes that the capture uses, so the
  // reference's fields are mapped the same way before the compare.
  function automatic logic [6:0] box_size(input logic [6:0] field);
    return (field[5:0] == 6'd0) ? 7'd64 : {1'b0, field[5:0]};
  endfunction

  logic [3:0][6:0] reference_box_sizes;

  for (genvar i = 0; i < 4; i++) begin : g_box_size
    assign reference_box_sizes[i] = box_size(u_reference.u_peak.box_sizes[i]);
  end

  always_comb begin
    if (!first_cycle) begin
      assert (current_ports == reference_ports);
      assert (`CONTROL_MITER_INPUTS(u_current) == `CONTROL_MITER_INPUTS(u_reference));
      assert (u_current.u_peak.box_sizes == reference_box_sizes);
    end
  end

  `undef CONTROL_MITER_INPUTS

endmodule
