// Product of a value and an unsigned fraction in two stages, rounded half up to the value's width. The value is
// unsigned, or two's complement with SIGNED_VALUE; a signed product rounds towards plus infinity on a tie.
module cbs_capture_multiplier #(
  parameter int VALUE_WIDTH = 15,
  parameter int FRACTION_WIDTH = 10,
  parameter bit SIGNED_VALUE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [VALUE_WIDTH-1:0]    value,
  input  logic [FRACTION_WIDTH-1:0] fraction,
  output logic [VALUE_WIDTH-1:0]    product
);

  localparam int LOW_WIDTH = FRACTION_WIDTH / 2;
  localparam int HIGH_WIDTH = FRACTION_WIDTH - LOW_WIDTH;
  localparam int SUM_WIDTH = VALUE_WIDTH + FRACTION_WIDTH + 1;

  logic signed [VALUE_WIDTH:0]              value_extended;
  logic signed [VALUE_WIDTH+LOW_WIDTH:0]    low_partial;
  logic signed [VALUE_WIDTH+HIGH_WIDTH:0]   high_partial;
  logic signed [SUM_WIDTH-1:0]              sum;

  assign value_extended = $signed({SIGNED_VALUE && value[VALUE_WIDTH-1], value});

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= value_extended * $signed({1'b0, fraction[LOW_WIDTH-1:0]});
      high_partial <= value_extended * $signed({1'b0, fraction[FRACTION_WIDTH-1:LOW_WIDTH]});
    end
  end

  // SUM AND ROUND
  assign sum = SUM_WIDTH'(low_partial) + (SUM_WIDTH'(high_partial) <<< LOW_WIDTH)
               + $signed(SUM_WIDTH'(1) << (FRACTION_WIDTH - 1));
  assign product = sum[FRACTION_WIDTH+VALUE_WIDTH-1:FRACTION_WIDTH];

endmodule
