// Equivalence miter of the CORDIC against its reference copy.
module cordic_miter (
  input  logic               clk,
  input  logic signed [16:0] vector_re,
  input  logic signed [16:0] vector_im,
  input  logic               force_zero
);

  logic signed [11:0] current_re;
  logic signed [11:0] current_im;
  logic signed [11:0] reference_re;
  logic signed [11:0] reference_im;

  cbs_cordic u_current (
    .clk        (clk),
    .vector_re  (vector_re),
    .vector_im  (vector_im),
    .force_zero (force_zero),
    .phase_re   (current_re),
    .phase_im   (current_im)
  );

  cbs_cordic_reference u_reference (
    .clk        (clk),
    .vector_re  (vector_re),
    .vector_im  (vector_im),
    .force_zero (force_zero),
    .phase_re   (reference_re),
    .phase_im   (reference_im)
  );

  always_comb begin
    assert (current_re == reference_re);
    assert (current_im == reference_im);
  end

endmodule
