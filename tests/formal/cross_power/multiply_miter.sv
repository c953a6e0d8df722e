// Equivalence miter of the cross-power multiplier against its reference copy.
module multiply_miter (
  input  logic               clk,
  input  logic signed [11:0] current_re,
  input  logic signed [11:0] current_im,
  input  logic signed [11:0] previous_re,
  input  logic signed [11:0] previous_im,
  input  logic               clear
);

  logic signed [14:0] current_product_re;
  logic signed [14:0] current_product_im;
  logic signed [14:0] reference_product_re;
  logic signed [14:0] reference_product_im;

  cbs_cross_power_multiply u_current (
    .clk         (clk),
    .current_re  (current_re),
    .current_im  (current_im),
    .previous_re (previous_re),
    .previous_im (previous_im),
    .clear       (clear),
    .product_re  (current_product_re),
    .product_im  (current_product_im)
  );

  cbs_cross_power_multiply_reference u_reference (
    .clk         (clk),
    .current_re  (current_re),
    .current_im  (current_im),
    .previous_re (previous_re),
    .previous_im (previous_im),
    .clear       (clear),
    .product_re  (reference_product_re),
    .product_im  (reference_product_im)
  );

  always_comb begin
    assert (current_product_re == reference_product_re);
    assert (current_product_im == reference_product_im);
  end

endmodule
