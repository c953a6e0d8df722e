// Reader rules at the s_warp pins for frames of one strip a plane.
module warp_stream_rules #(
  parameter int MAX_WIDTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [1:0]  tuser,
  input  logic        tready,
  input  logic [12:0] width_choice,    // layout width, taken with a frame start
  input  logic [12:0] warp_width,
  input  logic        latch            // the warp takes a frame start from its skid buffer
);

  // READER STATE
  logic        framed;                 // a frame start has transferred since reset
  logic [12:0] width;
  logic [4:0]  beat;                   // beats of the line so far
  logic [2:0]  lines;                  // whole lines of the strip, saturating at 4
  logic [1:0]  planes;
  logic        latch_owed;

  logic       transfer;
  logic       frame_start;
  logic       strip_start;
  logic       line_start;
  logic       last_beat;
  logic [4:0] line_beats;

  assign transfer = tvalid & tready;
  assign frame_start = tuser == 2'b11;
  assign strip_start = tuser == 2'b10;
  assign line_start = beat == 5'd0;
  assign line_beats = 5'((width + 13'd4) >> 1);
  assign last_beat = beat == line_beats - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      width <= 13'd1;
      beat <= 5'd0;
      lines <= 3'd0;
      planes <= 2'd0;
      latch_owed <= 1'b0;
    end else begin
      if (latch) begin
        latch_owed <= 1'b0;
      end
      if (transfer && tuser[0]) begin
        framed <= 1'b1;
        width <= width_choice;
        beat <= 5'd1;
        lines <= 3'd0;
        planes <= 2'd1;
        latch_owed <= 1'b1;
      end else if (transfer && framed) begin
        if (tuser[1]) begin
          planes <= planes + 2'd1;
        end
        if (tlast) begin
          beat <= 5'd0;
          lines <= (lines == 3'd4) ? 3'd4 : lines + 3'd1;
        end else begin
          beat <= beat + 5'd1;
          if (tuser[1]) begin
            lines <= 3'd0;
          end
        end
      end
    end
  end

  // BEAT LAYOUT
  // Before the first frame start after a reset the beats are free apart from
  // tuser[0], because the warp drops all of them. With SHORT_LINES a line may
  // end before its strip width, which the specification forbids.
  always_comb begin
    assume (width_choice >= 13'd1 && width_choice <= 13'(MAX_WIDTH));
    if (tvalid) begin
      assume (tuser != 2'b01);
      if (tuser != 2'b00) begin
        assume (!tlast);
      end
      if (framed) begin
        if (!line_start) begin
          assume (tuser == 2'b00);
        end
        if (strip_start) begin
          assume (lines == 3'd4 && planes < 2'd3);
        end
        if (tuser == 2'b00) begin
`ifdef SHORT_LINES
          assume (!last_beat || tlast);
`else
          assume (tlast == last_beat);
`endif
        end
      end
    end
  end

  // HELD BEATS
  // A beat offered and not taken stays on the pins until it transfers. A
  // reset releases the reader from it.
  logic        waiting = 1'b0;
  logic [31:0] waiting_tdata;
  logic        waiting_tlast;
  logic [1:0]  waiting_tuser;

  always_ff @(posedge clk) begin
    waiting <= rst_n & tvalid & !tready;
    waiting_tdata <= tdata;
    waiting_tlast <= tlast;
    waiting_tuser <= tuser;
  end

  always_comb begin
    if (rst_n && waiting) begin
      assume (tvalid);
      assume (tdata == waiting_tdata);
      assume (tlast == waiting_tlast);
      assume (tuser == waiting_tuser);
    end
  end

  // LATCHED WIDTH
  // The warp latches WARP_WIDTH some cycles after the frame start transfers,
  // and the layout must follow the value that it latches. A second frame
  // start before the first is latched would need a queue here.
  always_comb begin
    if (latch) begin
      assume (warp_width == width);
    end
    if (rst_n) begin
      assert (!latch || latch_owed);
      assert (!(transfer && tuser[0] && latch_owed && !latch));
    end
  end

  // COVERS
  logic        width_known;
  logic [12:0] previous_width;
  logic        framed_before = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_known <= 1'b0;
    end else if (latch) begin
      width_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (latch) begin
      previous_width <= warp_width;
    end
  end

  always_ff @(posedge clk) begin
    framed_before <= framed & rst_n;
  end

  always_comb begin
    frame_cut: cover (transfer && frame_start && framed && planes < 2'd3);
    frame_cut_in_priming: cover (transfer && frame_start && framed && lines < 3'd4);
    width_change: cover (latch && width_known && warp_width != previous_width);
    next_plane: cover (transfer && framed && strip_start);
    reset_in_frame: cover (!rst_n && framed_before);
  end

endmodule
