// Sum words after one accumulation against the sum of the words before.
module accumulate_check (
  input  [46:0] sum_save,
  input  [46:0] sum_carry,
  input  [46:0] product_save,
  input  [46:0] product_carry,
  input  [3:0]  shift,
  input         first,
  output        differ
);

  wire [46:0] save;
  wire [46:0] carry;
  wire [46:0] product = product_save + product_carry;
  wire [46:0] shifted = (shift[0] ? product : 47'd0) | (shift[1] ? product << 5 : 47'd0)
      | (shift[2] ? product << 10 : 47'd0) | (shift[3] ? product << 15 : 47'd0);
  wire [46:0] before = first ? 47'h8000 : sum_save + sum_carry;
  wire one_hot = shift == 4'b0001 || shift == 4'b0010 || shift == 4'b0100 || shift == 4'b1000;

  smoother_arithmetic u_arithmetic (
    .clk(1'b0), .rst_n(1'b1), .start(1'b0), .estimate_x(24'd0), .estimate_y(24'd0), .no_estimate(1'b0),
    .coefficient(108'd0),
    .\operand.i (28'd0), .\multiply_slice.i (6'd0),
    .\sum_save.i (sum_save), .\sum_carry.i (sum_carry), .\product_save.i (product_save),
    .\product_carry.i (product_carry), .\product_shift.i (shift), .\accumulate_first.i (first),
    .sum_save_next(save), .sum_carry_next(carry));

  assign differ = one_hot && save + carry != before + shifted + `OFFSET;

endmodule
