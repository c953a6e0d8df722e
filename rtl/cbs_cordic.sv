// Unit phase of a complex vector by CORDIC vectoring with a shadow rotation.
module cbs_cordic (
  input  logic               clk,
  input  logic signed [16:0] vector_re,
  input  logic signed [16:0] vector_im,
  input  logic               force_zero,
  output logic signed [11:0] phase_re,
  output logic signed [11:0] phase_im
);

  localparam int ITERATIONS = 12;
  localparam logic signed [15:0] GAIN_INVERSE = 16'sd9949;   // 2^14 / 1.64676

  logic signed [18:0] x [ITERATIONS+1];
  logic signed [18:0] y [ITERATIONS+1];
  logic signed [15:0] c [ITERATIONS+1];
  logic signed [15:0] s [ITERATIONS+1];

  // PRE-ROTATION
  logic signed [18:0] wide_re;
  logic signed [18:0] wide_im;
  logic               zero;

  assign wide_re = 19'(vector_re);
  assign wide_im = 19'(vector_im);
  assign zero = force_zero || (vector_re == 0 && vector_im == 0);

  // A vector in the left half-plane is turned by 180 degrees and the shadow
  // vector starts at -1 instead, so the iterations only cover +-90 degrees.
  always_ff @(posedge clk) begin
    if (vector_re < 0) begin
      x[0] <= -wide_re;
      y[0] <= -wide_im;
    end else begin
      x[0] <= wide_re;
      y[0] <= wide_im;
    end
    if (zero) begin
      c[0] <= '0;
    end else if (vector_re < 0) begin
      c[0] <= -GAIN_INVERSE;
    end else begin
      c[0] <= GAIN_INVERSE;
    end
    s[0] <= '0;
  end

  // ITERATIONS
  // The shadow vector (c, s) turns opposite to (x, y) at every step, so it
  // ends at the input's angle with unit length and no angle accumulator.
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (y[i] >= 0) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        y[i+1] <= y[i] - (x[i] >>> i);
        c[i+1] <= c[i] - (s[i] >>> i);
        s[i+1] <= s[i] + (c[i] >>> i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        y[i+1] <= y[i] + (x[i] >>> i);
        c[i+1] <= c[i] + (s[i] >>> i);
        s[i+1] <= s[i] - (c[i] >>> i);
      end
    end
  end

  // ROUND TO 12 BITS
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;

  assign rounded_re = c[ITERATIONS] + 16'sd8;
  assign rounded_im = s[ITERATIONS] + 16'sd8;

  always_ff @(posedge clk) begin
    phase_re <= rounded_re[15:4];
    phase_im <= rounded_im[15:4];
  end

endmodule
