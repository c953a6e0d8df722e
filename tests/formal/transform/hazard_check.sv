// Issue schedule of the transform engine, held against its hazard compare.
module hazard_check
  import cbs_pkg::*;
#(
  parameter bit REACH = 1'b0,
  parameter bit SCRIPTED = 1'b0,                  // one run, no reset
  parameter bit SCRIPTED_INVERSE = 1'b0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      start,
  input  logic                                      inverse,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata
);

  localparam int SLOTS = 12;                      // after, head and tag stages 0 to 9
  localparam logic [14:0] RUN_LENGTH = 15'd24576; // butterflies of a run, 12 x 2,048

  // RESET AND START
  // The first cycle is a reset. After it the inputs are free, unless the
  // task is scripted. Traces thousands of cycles deep are out of reach for
  // BMC with free inputs, so the deep tasks start a single run in the
  // second cycle and never reset it.
  logic started = 1'b0;
  logic launched = 1'b0;
  logic reset_n;
  logic run_start;
  logic run_inverse;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    launched <= started;
  end

  assign reset_n = (SCRIPTED || rst_n) && started;
  assign run_start = SCRIPTED ? started && !launched : start;
  assign run_inverse = SCRIPTED ? SCRIPTED_INVERSE : inverse;

  // ENGINE
  cbs_transform #(
    .BUTTERFLIES(1)
  ) u_transform (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (run_start),
    .inverse     (run_inverse),
    .done        (),
    .exponent    (),
    .tile_a_ren  (),
    .tile_a_addr (),
    .tile_a_rdata(tile_a_rdata),
    .tile_b_ren  (),
    .tile_b_wen  (),
    .tile_b_addr (),
    .tile_b_wdata(),
    .tile_b_mask (),
    .tile_b_rdata(tile_b_rdata),
    .track_valid (),
    .track_x     (),
    .track_y     (),
    .track_data  ()
  );

  // SCHEDULE
  // Butterfly n of a run (0 to 24,575) is group n mod 2,048 of pass
  // n / 2,048, in the pass order of the specification.
  function automatic logic [1:0][11:0] points_of(input logic inverse_run, input logic [14:0] issue);
    logic [3:0] pass;
    logic       column;
    logic [2:0] step;
    logic [2:0] stage_bit;
    logic [5:0] line;
    logic [5:0] low;
    logic [5:0] first;
    logic [5:0] second;

    pass = issue[14:11];
    column = pass >= 4'd6;
    step = 3'(column ? pass - 4'd6 : pass);
    stage_bit = inverse_run ? step : 3'd5 - step;
    line = issue[10:5];
    low = 6'(issue[4:0]);
    first = ((low >> stage_bit) << (stage_bit + 3'd1)) | (low & ((6'd1 << stage_bit) - 6'd1));
    second = first | (6'd1 << stage_bit);
    return column ? {second, line, first, line} : {line, second, line, first};
  endfunction

  // ISSUE COUNT
  // Butterflies issued so far in the run, including the one in the after
  // register. After the last issue the counter has wrapped, so the count
  // is taken as the run length.
  logic [3:0]  pass;
  logic [14:0] issued;

  assign pass = (u_transform.axis ? 4'd6 : 4'd0)
              + 4'(u_transform.direction ? u_transform.stage_bit : 3'd5 - u_transform.stage_bit);
  assign issued = u_transform.active ? {pass, u_transform.index} : RUN_LENGTH;

  // PIPELINE SLOTS
  // Each slot carries the number of its butterfly beside the engine's
  // registers, loaded and shifted on the same conditions.
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][1:0][11:0] slot_points;
  logic [SLOTS-1:0][14:0]      slot_issue;
  logic [SLOTS-1:0]            slot_last;

  assign slot_valid = {u_transform.tag_valid, u_transform.head_valid, u_transform.after_valid};
  assign slot_points = {u_transform.tag_points, u_transform.head_points, u_transform.after_points};
  assign slot_last = {u_transform.tag_run_end[SLOTS-3:0],
                      u_transform.head_run_end & u_transform.head_valid,
                      u_transform.after_run_end & u_transform.after_valid};

  always_ff @(posedge clk) begin
    if (u_transform.advance) begin
      slot_issue[1:0] <= {slot_issue[0], issued};
    end
    slot_issue[SLOTS-1:2] <= slot_issue[SLOTS-2:1];
  end

  // COUNTER
  always_comb begin
    assert (u_transform.stage_bit <= 3'd5);
    assert (u_transform.gap <= 3'd5);
    if (!u_transform.busy) begin
      assert (!u_transform.active);
      assert (slot_valid == '0);
    end
  end

  // CONSECUTIVE ISSUES
  // The valid slots hold the butterflies issued last, newest first.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam logic [SLOTS-1:0] NEWER = (SLOTS'(1) << slot) - SLOTS'(1);

    always_comb begin
      if (slot_valid[slot]) begin
        assert (slot_issue[slot] < RUN_LENGTH);
        assert (slot_points[slot] == points_of(u_transform.direction, slot_issue[slot]));
        assert (slot_last[slot] == (slot_issue[slot] == RUN_LENGTH - 15'd1));
        if ((slot_valid & NEWER) == '0) begin
          assert (slot_issue[slot] == issued - 15'd1);
        end
      end else begin
        assert (!slot_last[slot]);
      end
    end

    for (genvar older = slot + 1; older < SLOTS; older++) begin : g_older
      localparam logic [SLOTS-1:0] BETWEEN = (SLOTS'(1) << older) - (SLOTS'(1) << (slot + 1));

      always_comb begin
        if (slot_valid[slot] && slot_valid[older] && (slot_valid & BETWEEN) == '0) begin
          assert (slot_issue[older] == slot_issue[slot] - 15'd1);
        end
      end
    end
  end

  // RUN END
  always_comb begin
    if (u_transform.run_end) begin
      assert (u_transform.busy);
      assert (!u_transform.active);
      assert (slot_valid == '0);
    end
  end

  // HAZARD UNIT
  always_comb begin
    assert (u_transform.u_hazard.match == '0);
    assert (!u_transform.u_hazard.stall);
    assert (u_transform.u_hazard.hits == '0);
  end

  // COVERS
  always_comb begin
    cover (u_transform.after_valid && u_transform.head_valid && &u_transform.tag_valid[8:0]);
  end

  if (REACH) begin : g_reach
    // REACH
    // A run end lies 24,645 cycles after a start, too deep for a cover, so
    // this task asserts that it never comes and must fail there, with every
    // other assertion still holding.
    always_comb begin
      assert (!u_transform.run_end);
    end
  end

endmodule
