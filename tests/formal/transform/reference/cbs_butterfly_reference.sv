// Made by tests/formal/transform/snapshot.py from rtl/cbs_butterfly.sv of commit 99f261f.
// Radix-2 butterfly datapath with the block floating point input shift.
module cbs_butterfly_reference (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inverse,            // held for the run
  input  logic [31:0] first,              // operand words, cycle 0
  input  logic [31:0] second,
  input  logic [1:0]  shift,              // cycle 1
  input  logic [15:0] cos_neg,            // twiddle, cycle 2
  input  logic [15:0] sin_neg,
  output logic [31:0] first_result,       // cycle 6
  output logic [31:0] second_result
);

  // OPERANDS
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_re <= '0;
      u_im <= '0;
      v_re <= '0;
      v_im <= '0;
    end else begin
      u_re <= first[31:16];
      u_im <= first[15:0];
      v_re <= second[31:16];
      v_im <= second[15:0];
    end
  end

  // INPUT SHIFT
  function automatic logic signed [15:0] round_shift(input logic signed [15:0] value,
                                                     input logic [1:0] amount);
    logic signed [16:0] widened;
    logic signed [16:0] rounded;
    widened = 17'(value);
    case (amount)
      2'd1: begin
        rounded = widened + 17'sd1;
        return 16'(rounded >>> 1);
      end
      2'd2: begin
        rounded = widened + 17'sd2;
        return 16'(rounded >>> 2);
      end
      default: return value;
    endcase
  endfunction

  logic signed [15:0] su_re;
  logic signed [15:0] su_im;
  logic signed [15:0] sv_re;
  logic signed [15:0] sv_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      su_re <= '0;
      su_im <= '0;
      sv_re <= '0;
      sv_im <= '0;
    end else begin
      su_re <= round_shift(u_re, shift);
      su_im <= round_shift(u_im, shift);
      sv_re <= round_shift(v_re, shift);
      sv_im <= round_shift(v_im, shift);
    end
  end

  // PRE-ADD
  // The products are m_re = n_re * cos_neg + a * sin_neg and
  // m_im = n_im * cos_neg + b * sin_neg. The signs that the direction and the
  // negated table call for are taken here, in a and b, so that the product
  // sum needs no subtraction.
  logic signed [15:0] q_re;
  logic signed [15:0] q_im;
  logic signed [15:0] n_re;
  logic signed [15:0] n_im;
  logic signed [15:0] a_term;
  logic signed [15:0] b_term;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_re <= '0;
      q_im <= '0;
      n_re <= '0;
      n_im <= '0;
      a_term <= '0;
      b_term <= '0;
      cos_q <= '0;
      sin_q <= '0;
    end else begin
      q_re <= su_re + (inverse ? 16'sd0 : sv_re);
      q_im <= su_im + (inverse ? 16'sd0 : sv_im);
      n_re <= sv_re - (inverse ? 16'sd0 : su_re);
      n_im <= sv_im - (inverse ? 16'sd0 : su_im);
      a_term <= (inverse ? 16'sd0 : sv_im) - (inverse ? sv_im : su_im);
      b_term <= (inverse ? sv_re : su_re) - (inverse ? 16'sd0 : sv_re);
      cos_q <= cos_neg;
      sin_q <= sin_neg;
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 16 x 16 product is split at bit 8 of the twiddle into two partial
  // products, which are added in the second stage.
  logic signed [8:0] cos_low;
  logic signed [7:0] cos_high;
  logic signed [8:0] sin_low;
  logic signed [7:0] sin_high;

  assign cos_low = {1'b0, cos_q[7:0]};
  assign cos_high = cos_q[15:8];
  assign sin_low = {1'b0, sin_q[7:0]};
  assign sin_high = sin_q[15:8];

  logic signed [23:0] rc_low;
  logic signed [23:0] rc_high;
  logic signed [23:0] as_low;
  logic signed [23:0] as_high;
  logic signed [23:0] ic_low;
  logic signed [23:0] ic_high;
  logic signed [23:0] bs_low;
  logic signed [23:0] bs_high;
  logic signed [15:0] q1_re;
  logic signed [15:0] q1_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_low <= '0;
      rc_high <= '0;
      as_low <= '0;
      as_high <= '0;
      ic_low <= '0;
      ic_high <= '0;
      bs_low <= '0;
      bs_high <= '0;
      q1_re <= '0;
      q1_im <= '0;
    end else begin
      rc_low <= 24'(n_re) * 24'(cos_low);
      rc_high <= 24'(n_re) * 24'(cos_high);
      as_low <= 24'(a_term) * 24'(sin_low);
      as_high <= 24'(a_term) * 24'(sin_high);
      ic_low <= 24'(n_im) * 24'(cos_low);
      ic_high <= 24'(n_im) * 24'(cos_high);
      bs_low <= 24'(b_term) * 24'(sin_low);
      bs_high <= 24'(b_term) * 24'(sin_high);
      q1_re <= q_re;
      q1_im <= q_im;
    end
  end

  // MULTIPLY, SECOND STAGE
  // The constant 2^14 rounds the product to Q0 when bits 14:0 are dropped.
  logic signed [31:0] m_re;
  logic signed [31:0] m_im;
  logic signed [15:0] q2_re;
  logic signed [15:0] q2_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_re <= '0;
      m_im <= '0;
      q2_re <= '0;
      q2_im <= '0;
    end else begin
      m_re <= (32'(rc_high) <<< 8) + 32'(rc_low) + (32'(as_high) <<< 8) + 32'(as_low)
              + 32'sd16384;
      m_im <= (32'(ic_high) <<< 8) + 32'(ic_low) + (32'(bs_high) <<< 8) + 32'(bs_low)
              + 32'sd16384;
      q2_re <= q1_re;
      q2_im <= q1_im;
    end
  end

  // POST-ADD
  logic signed [15:0] t_re;
  logic signed [15:0] t_im;

  assign t_re = m_re[30:15];
  assign t_im = m_im[30:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_result <= '0;
      second_result <= '0;
    end else if (inverse) begin
      first_result <= {q2_re - t_re, q2_im - t_im};
      second_result <= {q2_re + t_re, q2_im + t_im};
    end else begin
      first_result <= {q2_re, q2_im};
      second_result <= {t_re, t_im};
    end
  end

endmodule
