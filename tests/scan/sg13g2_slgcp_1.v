// Latch clock gate for simulators that cannot read the kit's statetable.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_held;

  always @*
    if (!CLK)
      enable_held = GATE | SCE;

  assign GCLK = CLK & enable_held;

endmodule
