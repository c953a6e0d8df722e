// Made by tests/formal/cross_power/snapshot.py from rtl/cbs_cross_power_multiply.sv of commit 99f261f.
// Product of a unit phase with the conjugate of the previous one, in two stages.
module cbs_cross_power_multiply_reference (
  input  logic               clk,
  input  logic signed [11:0] current_re,
  input  logic signed [11:0] current_im,
  input  logic signed [11:0] previous_re,
  input  logic signed [11:0] previous_im,
  input  logic               clear,         // zero the product register
  output logic signed [14:0] product_re,
  output logic signed [14:0] product_im
);

  // PARTIAL PRODUCTS
  // The previous phase is split into a signed upper and an unsigned lower
  // six bits, so each stage holds a 12 x 6 multiplier and not a 12 x 12 one.
  logic signed [5:0] previous_re_high;
  logic signed [6:0] previous_re_low;
  logic signed [5:0] previous_im_high;
  logic signed [6:0] previous_im_low;

  assign previous_re_high = previous_re[11:6];
  assign previous_re_low = {1'b0, previous_re[5:0]};
  assign previous_im_high = previous_im[11:6];
  assign previous_im_low = {1'b0, previous_im[5:0]};

  logic signed [17:0] re_re_high;
  logic signed [17:0] re_re_low;
  logic signed [17:0] im_im_high;
  logic signed [17:0] im_im_low;
  logic signed [17:0] im_re_high;
  logic signed [17:0] im_re_low;
  logic signed [17:0] re_im_high;
  logic signed [17:0] re_im_low;

  always_ff @(posedge clk) begin
    re_re_high <= current_re * previous_re_high;
    re_re_low <= current_re * previous_re_low;
    im_im_high <= current_im * previous_im_high;
    im_im_low <= current_im * previous_im_low;
    im_re_high <= current_im * previous_re_high;
    im_re_low <= current_im * previous_re_low;
    re_im_high <= current_re * previous_im_high;
    re_im_low <= current_re * previous_im_low;
  end

  // SUM AND ROUND
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;

  assign sum_re = (25'(re_re_high) <<< 6) + 25'(re_re_low) + (25'(im_im_high) <<< 6) + 25'(im_im_low) + 25'sd64;
  assign sum_im = (25'(im_re_high) <<< 6) + 25'(im_re_low) - (25'(re_im_high) <<< 6) - 25'(re_im_low) + 25'sd64;

  always_ff @(posedge clk) begin
    if (clear) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= sum_re[21:7];
      product_im <= sum_im[21:7];
    end
  end

endmodule
