`timescale 1ns/1ps

module hazard_tb;

  parameter int LANES = 4;
  localparam int DEPTH = 10;
  localparam int GROUPS = 3;
  localparam int CYCLES = 20000;
  localparam int KEYS = 16 * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // ISSUE ENVIRONMENT
  // The after, head and stage registers behave as in cbs_transform. Groups
  // draw their points from a small set, so that hazards are frequent.
  logic                                after_valid = 1'b0;
  logic [LANES-1:0][11:0]              after_points = '0;
  logic [GROUPS-1:0]                   after_groups = '0;
  logic                                head_valid = 1'b0;
  logic [LANES-1:0][11:0]              head_points = '0;
  logic [GROUPS-1:0]                   head_groups = '0;
  logic [DEPTH-1:0]                    stage_valid = '0;
  logic [DEPTH-1:0][LANES-1:0][11:0]   stage_points = '0;
  logic                                stall;
  logic [GROUPS-1:0]                   stall_copy;

  cbs_transform_hazard #(
    .LANES (LANES),
    .DEPTH (DEPTH),
    .GROUPS(GROUPS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .after_valid (after_valid),
    .after_points(after_points),
    .after_groups(after_groups),
    .head_valid  (head_valid),
    .head_points (head_points),
    .head_groups (head_groups),
    .stage_valid (stage_valid[DEPTH-2:0]),
    .stage_points(stage_points[DEPTH-2:0]),
    .stall       (stall),
    .stall_copy  (stall_copy)
  );

  function automatic logic [LANES-1:0][11:0] draw_points();
    logic [LANES-1:0][11:0] points;
    for (int lane = 0; lane < LANES; lane++) begin
      bit fresh;
      do begin
        points[lane] = 12'($urandom_range(KEYS - 1));
        fresh = 1'b1;
        for (int other = 0; other < lane; other++) begin
          fresh &= points[other] != points[lane];
        end
      end while (!fresh);
    end
    return points;
  endfunction

  function automatic bit overlap(input logic [LANES-1:0][11:0] reads,
                                 input logic [LANES-1:0][11:0] writes);
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (reads[i] == writes[j]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // REFERENCE
  // The head may issue only when no group at stages 0 to DEPTH - 1 writes
  // one of its points. The broken run leaves out the last stage.
  bit broken = 1'b0;

  function automatic bit conflict();
    bit found = 1'b0;
    for (int stage = 0; stage < DEPTH - (broken ? 1 : 0); stage++) begin
      found |= head_valid && stage_valid[stage] && overlap(head_points, stage_points[stage]);
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      stage_valid <= {stage_valid[DEPTH-2:0], head_valid & !stall};
      stage_points <= {stage_points[DEPTH-2:0], head_points};
      if (!stall) begin
        head_valid <= after_valid;
        head_points <= after_points;
        head_groups <= after_groups;
        after_valid <= $urandom_range(9) < 8;
        after_points <= draw_points();
        after_groups <= 3'($urandom_range(7));
      end
    end
  end

  int errors = 0;
  int stalls = 0;
  int issued = 0;
  int longest = 0;
  int waited = 0;

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    broken = $test$plusargs("broken");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      if (stall !== conflict()) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: stall %b, reference %b", cycle, stall, conflict());
        end
      end
      if (stall_copy !== ({GROUPS{stall}} & head_groups)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: stall copies %b for groups %b", cycle, stall_copy, head_groups);
        end
      end

      if (stall) begin
        stalls++;
        waited++;
        longest = waited > longest ? waited : longest;
      end else begin
        waited = 0;
        issued += head_valid ? 1 : 0;
      end

    end

    $display("stalls %0d in %0d cycles, %0d groups issued, longest wait %0d", stalls, CYCLES,
             issued, longest);
    if (stalls == 0) begin
      errors++;
      $display("ERROR no stall seen");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
