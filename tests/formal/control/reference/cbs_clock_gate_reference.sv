// Made by tests/formal/control/snapshot.py from rtl/cbs_clock_gate.sv of commit 4735e85.
// Clock gate on the kit's latch-based sg13g2_slgcp_1.
module cbs_clock_gate_reference (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
