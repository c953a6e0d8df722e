// Radix-2 butterfly datapath with the block floating point input shift.
module cbs_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_direction,     // start of a run
  input  logic        run_inverse,        // taken at load_direction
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

  // DIRECTION COPIES
  // Every 16 loads of the direction have a copy, loaded at the start of a run
  // just as the direction register of the transform is. A single register
  // reached the pre-add only through six buffers.
  localparam int Q_RE = 0;
  localparam int Q_IM = 1;
  localparam int N_RE = 2;
  localparam int N_IM = 3;
  localparam int A_TERM = 4;
  localparam int B_TERM = 5;
  localparam int FIRST_RE = 6;
  localparam int FIRST_IM = 7;
  localparam int SECOND_RE = 8;
  localparam int SECOND_IM = 9;
  localparam int COPIES = 10;

  logic [COPIES-1:0] direction;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_direction
    logic inverse;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inverse <= 1'b0;
      end else if (load_direction) begin
        inverse <= run_inverse;
      end
    end

    assign direction[copy] = inverse;
  end

  // PRE-ADD
  // The products are m_re = n_re * cos_neg + a * sin_neg and
  // m_im = n_im * cos_neg + b * sin_neg. The signs that the direction and the
  // negated table call for are taken here, in a and b, so that the product
  // sum needs no subtraction. The direction selects behind the adders.
  logic signed [15:0] q_re;
  logic signed [15:0] q_im;
  logic signed [15:0] n_re;
  logic signed [15:0] n_im;
  logic signed [15:0] a_term;
  logic signed [15:0] b_term;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;
  logic signed [15:0] n_re_next;
  logic signed [15:0] n_im_next;
  logic signed [15:0] a_term_next;
  logic signed [15:0] b_term_next;

  assign n_re_next = direction[N_RE] ? sv_re : sv_re - su_re;
  assign n_im_next = direction[N_IM] ? sv_im : sv_im - su_im;
  assign a_term_next = direction[A_TERM] ? -sv_im : sv_im - su_im;
  assign b_term_next = direction[B_TERM] ? sv_re : su_re - sv_re;

  (* keep *)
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
      q_re <= direction[Q_RE] ? su_re : su_re + sv_re;
      q_im <= direction[Q_IM] ? su_im : su_im + sv_im;
      n_re <= n_re_next;
      n_im <= n_im_next;
      a_term <= a_term_next;
      b_term <= b_term_next;
      cos_q <= cos_neg;
      sin_q <= sin_neg;
    end
  end

  // OPERAND COPIES
  // The high partial products and the imaginary twiddle products take their
  // operands from copies, so that no operand bit drives two multiplier arrays.
  logic signed [15:0] n_re_high;
  logic signed [15:0] n_im_high;
  logic signed [15:0] a_term_high;
  logic signed [15:0] b_term_high;
  logic signed [15:0] cos_im;
  logic signed [15:0] sin_im;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_re_high <= '0;
      n_im_high <= '0;
      a_term_high <= '0;
      b_term_high <= '0;
      cos_im <= '0;
      sin_im <= '0;
    end else begin
      n_re_high <= n_re_next;
      n_im_high <= n_im_next;
      a_term_high <= a_term_next;
      b_term_high <= b_term_next;
      cos_im <= cos_neg;
      sin_im <= sin_neg;
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 16 x 16 product is split at bit 8 of the twiddle into two partial
  // products, which are added in the second stage.
  logic signed [8:0] cos_low;
  logic signed [7:0] cos_high;
  logic signed [8:0] sin_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] cos_im_low;
  logic signed [7:0] cos_im_high;
  logic signed [8:0] sin_im_low;
  logic signed [7:0] sin_im_high;

  assign cos_low = {1'b0, cos_q[7:0]};
  assign cos_high = cos_q[15:8];
  assign sin_low = {1'b0, sin_q[7:0]};
  assign sin_high = sin_q[15:8];
  assign cos_im_low = {1'b0, cos_im[7:0]};
  assign cos_im_high = cos_im[15:8];
  assign sin_im_low = {1'b0, sin_im[7:0]};
  assign sin_im_high = sin_im[15:8];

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
      rc_high <= 24'(n_re_high) * 24'(cos_high);
      as_low <= 24'(a_term) * 24'(sin_low);
      as_high <= 24'(a_term_high) * 24'(sin_high);
      ic_low <= 24'(n_im) * 24'(cos_im_low);
      ic_high <= 24'(n_im_high) * 24'(cos_im_high);
      bs_low <= 24'(b_term) * 24'(sin_im_low);
      bs_high <= 24'(b_term_high) * 24'(sin_im_high);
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
    end else begin
      first_result[31:16] <= direction[FIRST_RE] ? q2_re - t_re : q2_re;
      first_result[15:0] <= direction[FIRST_IM] ? q2_im - t_im : q2_im;
      second_result[31:16] <= direction[SECOND_RE] ? q2_re + t_re : t_re;
      second_result[15:0] <= direction[SECOND_IM] ? q2_im + t_im : t_im;
    end
  end

endmodule
