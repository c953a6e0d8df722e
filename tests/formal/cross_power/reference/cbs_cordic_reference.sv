// Made by tests/formal/cross_power/snapshot.py from rtl/cbs_cordic.sv of commit 99f261f.
// Unit phase of a complex vector by CORDIC vectoring with a shadow rotation.
module cbs_cordic_reference (
  input  logic               clk,
  input  logic signed [16:0] vector_re,
  input  logic signed [16:0] vector_im,
  input  logic               force_zero,
  output logic signed [11:0] phase_re,
  output logic signed [11:0] phase_im
);

  localparam int ITERATIONS = 12;
  localparam int TABLE_STEPS = 6;
  localparam logic signed [15:0] GAIN_INVERSE = 16'sd9949;   // 2^14 / 1.64676

  // SHADOW START
  // The shadow vector (c, s) turns opposite to (x, y) at every step and so
  // ends at the input's angle with unit length. Its first steps depend only
  // on the first turn directions, so they come from a table of 64 entries
  // that is filled at elaboration. Written as the six steps, the table was
  // mapped as adders on the turn bits, 40 cells deep.
  function automatic logic [31:0] shadow_start(input logic [TABLE_STEPS-1:0] turns);
    logic signed [15:0] c;
    logic signed [15:0] s;
    logic signed [15:0] c_turned;
    c = GAIN_INVERSE;
    s = '0;
    for (int i = 0; i < TABLE_STEPS; i++) begin
      if (turns[i]) begin
        c_turned = c - (s >>> i);
        s = s + (c >>> i);
      end else begin
        c_turned = c + (s >>> i);
        s = s - (c >>> i);
      end
      c = c_turned;
    end
    shadow_start = {c, s};
  endfunction

  function automatic logic [32*2**TABLE_STEPS-1:0] shadow_table();
    for (int turns = 0; turns < 2**TABLE_STEPS; turns++) begin
      shadow_table[32*turns +: 32] = shadow_start(TABLE_STEPS'(turns));
    end
  endfunction

  localparam logic [32*2**TABLE_STEPS-1:0] SHADOW_TABLE = shadow_table();

  logic signed [18:0]     x [ITERATIONS+1];
  logic signed [18:0]     y [ITERATIONS+1];
  logic signed [15:0]     c [TABLE_STEPS:ITERATIONS];
  logic signed [15:0]     s [TABLE_STEPS:ITERATIONS];
  logic [TABLE_STEPS-2:0] turns [1:TABLE_STEPS-1];      // earlier turns, newest on top
  logic                   negate [ITERATIONS+1];
  logic                   zero [ITERATIONS+1];

  // PRE-ROTATION
  // A vector in the left half-plane is turned by 180 degrees, so the
  // iterations only need to cover +-90 degrees. The turn is undone on the
  // shadow vector at the output.
  logic signed [18:0] wide_re;
  logic signed [18:0] wide_im;

  assign wide_re = 19'(vector_re);
  assign wide_im = 19'(vector_im);

  always_ff @(posedge clk) begin
    if (vector_re < 0) begin
      x[0] <= -wide_re;
      y[0] <= -wide_im;
    end else begin
      x[0] <= wide_re;
      y[0] <= wide_im;
    end
    negate[0] <= vector_re < 0;
    zero[0] <= force_zero || (vector_re == 0 && vector_im == 0);
  end

  // ITERATIONS
  // After step i the remaining angle is below 2^-i, so y fits 19 - i bits.
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    localparam int Y_BITS = (i == 0) ? 19 : 19 - i;

    logic               turn;
    logic signed [18:0] y_next;

    assign turn = y[i] >= 0;
    assign y_next = turn ? y[i] - (x[i] >>> i) : y[i] + (x[i] >>> i);

    always_ff @(posedge clk) begin
      if (turn) begin
        x[i+1] <= x[i] + (y[i] >>> i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
      end
      y[i+1] <= 19'($signed(y_next[Y_BITS-1:0]));
      negate[i+1] <= negate[i];
      zero[i+1] <= zero[i];
    end

    if (i == 0) begin : g_first
      always_ff @(posedge clk) begin
        turns[1] <= {turn, (TABLE_STEPS-2)'(0)};
      end
    end else if (i < TABLE_STEPS - 1) begin : g_record
      always_ff @(posedge clk) begin
        turns[i+1] <= {turn, turns[i][TABLE_STEPS-2:1]};
      end
    end else if (i == TABLE_STEPS - 1) begin : g_lookup
      always_ff @(posedge clk) begin
        {c[i+1], s[i+1]} <= SHADOW_TABLE[32*{turn, turns[i]} +: 32];
      end
    end else begin : g_shadow
      always_ff @(posedge clk) begin
        if (turn) begin
          c[i+1] <= c[i] - (s[i] >>> i);
          s[i+1] <= s[i] + (c[i] >>> i);
        end else begin
          c[i+1] <= c[i] + (s[i] >>> i);
          s[i+1] <= s[i] - (c[i] >>> i);
        end
      end
    end
  end

  // ROUND TO 12 BITS
  // Negation folds into the rounding add as ~c + 9 in place of c + 8.
  logic signed [15:0] flip;
  logic signed [15:0] rounding;
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;

  assign flip = {16{negate[ITERATIONS]}};
  assign rounding = negate[ITERATIONS] ? 16'sd9 : 16'sd8;
  assign rounded_re = (c[ITERATIONS] ^ flip) + rounding;
  assign rounded_im = (s[ITERATIONS] ^ flip) + rounding;

  always_ff @(posedge clk) begin
    if (zero[ITERATIONS]) begin
      phase_re <= '0;
      phase_im <= '0;
    end else begin
      phase_re <= rounded_re[15:4];
      phase_im <= rounded_im[15:4];
    end
  end

endmodule
