// Product words of the multiplier against the signed product.
module multiply_check (
  input  signed [27:0] operand,
  input  signed [5:0]  slice,
  output               differ
);

  wire [46:0] save;
  wire [46:0] carry;
  wire signed [33:0] product = operand * slice;

  smoother_arithmetic u_arithmetic (
    .clk(1'b0), .rst_n(1'b1), .start(1'b0), .estimate_x(24'd0), .estimate_y(24'd0), .no_estimate(1'b0),
    .coefficient(108'd0),
    .\operand.i (operand), .\multiply_slice.i (slice),
    .\sum_save.i (47'd0), .\sum_carry.i (47'd0), .\product_save.i (47'd0), .\product_carry.i (47'd0),
    .\product_shift.i (4'd0), .\accumulate_first.i (1'b0),
    .product_save_next(save), .product_carry_next(carry));

  assign differ = save + carry != {{13{product[33]}}, product} + `OFFSET;

endmodule
