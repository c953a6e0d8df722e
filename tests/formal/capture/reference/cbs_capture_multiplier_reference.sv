// Made by tests/formal/capture/snapshot.py from rtl/cbs_capture_multiplier.sv of commit 99f261f.
// Unsigned product of a value and a fraction in two stages, rounded to the value's width.
module cbs_capture_multiplier_reference #(
  parameter int VALUE_WIDTH = 15,
  parameter int FRACTION_WIDTH = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [VALUE_WIDTH-1:0]    value,
  input  logic [FRACTION_WIDTH-1:0] fraction,
  output logic [VALUE_WIDTH-1:0]    product
);

  localparam int LOW_WIDTH = FRACTION_WIDTH / 2;
  localparam int HIGH_WIDTH = FRACTION_WIDTH - LOW_WIDTH;
  localparam int SUM_WIDTH = VALUE_WIDTH + FRACTION_WIDTH;

  logic [VALUE_WIDTH+LOW_WIDTH-1:0]  low_partial;
  logic [VALUE_WIDTH+HIGH_WIDTH-1:0] high_partial;
  logic [SUM_WIDTH-1:0]              sum;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= (VALUE_WIDTH + LOW_WIDTH)'(value) * (VALUE_WIDTH + LOW_WIDTH)'(fraction[LOW_WIDTH-1:0]);
      high_partial <= (VALUE_WIDTH + HIGH_WIDTH)'(value)
                      * (VALUE_WIDTH + HIGH_WIDTH)'(fraction[FRACTION_WIDTH-1:LOW_WIDTH]);
    end
  end

  // SUM AND ROUND
  assign sum = SUM_WIDTH'(low_partial) + (SUM_WIDTH'(high_partial) << LOW_WIDTH)
               + (SUM_WIDTH'(1) << (FRACTION_WIDTH - 1));
  assign product = sum[SUM_WIDTH-1:FRACTION_WIDTH];

endmodule
