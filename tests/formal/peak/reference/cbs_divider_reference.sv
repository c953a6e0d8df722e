// Made by tests/formal/peak/snapshot.py from rtl/cbs_divider.sv of commit 2d662a6.
// Restoring divider that brings down one numerator bit per cycle.
module cbs_divider_reference #(
  parameter int NUMERATOR_WIDTH = 23,
  parameter int DENOMINATOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  // The caller keeps the quotient below 2^QUOTIENT_WIDTH, so the numerator's
  // high part is below the denominator and the remainder never needs more
  // than DENOMINATOR_WIDTH bits. A larger quotient comes out wrong.
  logic [DENOMINATOR_WIDTH-1:0] remainder;
  logic [DENOMINATOR_WIDTH-1:0] divisor;
  logic [QUOTIENT_WIDTH-1:0] shift;  // numerator bits still to bring down, quotient bits behind them
  logic [COUNT_WIDTH-1:0] steps_left;
  logic [DENOMINATOR_WIDTH:0] trial;
  logic [DENOMINATOR_WIDTH:0] difference;

  assign trial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor};
  assign quotient = shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      shift <= '0;
      steps_left <= '0;
    end else if (start) begin
      remainder <= DENOMINATOR_WIDTH'(numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH]);
      divisor <= denominator;
      shift <= numerator[QUOTIENT_WIDTH-1:0];
      steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
    end else if (steps_left != 0) begin
      remainder <= difference[DENOMINATOR_WIDTH] ? trial[DENOMINATOR_WIDTH-1:0] : difference[DENOMINATOR_WIDTH-1:0];
      shift <= {shift[QUOTIENT_WIDTH-2:0], !difference[DENOMINATOR_WIDTH]};
      steps_left <= steps_left - 1'b1;
    end
  end

endmodule
