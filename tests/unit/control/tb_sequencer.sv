// Unit bench of the frame sequencer against stand-in units with random step times.
`timescale 1ns / 1ps

module tb_sequencer;
  import cbs_pkg::*;

  localparam int LAST_PIXEL_DELAY = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;

  always #4.255ns clk = ~clk;
  always @(posedge clk) cycle++;

  // DESIGN
  logic        ctrl_enable = 1'b0;
  logic        frame_start = 1'b0;
  logic        frame_splice = 1'b0;
  logic        arm;
  logic        capture_last_pixel = 1'b0;
  logic        capture_done = 1'b0;
  logic        transform_start;
  logic        transform_inverse;
  logic        transform_done = 1'b0;
  logic        cross_power_start;
  logic        cross_power_done = 1'b0;
  logic        frame_have_previous;
  logic        peak_start;
  logic        peak_done = 1'b0;
  logic        smoother_start;
  logic        corr_valid = 1'b0;
  logic        corr_waiting = 1'b0;
  owner_t      owner_next;
  logic        capture_clock_enable;
  logic        transform_clock_enable;
  logic        cross_power_clock_enable;
  logic        peak_clock_enable;
  logic        smoother_clock_enable;
  logic        busy;
  logic        have_previous;
  logic        accept_event;
  logic        overrun_event;
  logic        frame_is_splice;
  logic [19:0] latency;

  cbs_sequencer #(
    .LAST_PIXEL_DELAY (LAST_PIXEL_DELAY)
  ) u_sequencer (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .ctrl_enable              (ctrl_enable),
    .frame_start              (frame_start),
    .frame_splice             (frame_splice),
    .arm                      (arm),
    .capture_last_pixel       (capture_last_pixel),
    .capture_done             (capture_done),
    .transform_start          (transform_start),
    .transform_inverse        (transform_inverse),
    .transform_done           (transform_done),
    .cross_power_start        (cross_power_start),
    .cross_power_done         (cross_power_done),
    .frame_have_previous      (frame_have_previous),
    .peak_start               (peak_start),
    .peak_done                (peak_done),
    .smoother_start           (smoother_start),
    .corr_valid               (corr_valid),
    .corr_waiting             (corr_waiting),
    .owner_next               (owner_next),
    .capture_clock_enable     (capture_clock_enable),
    .transform_clock_enable   (transform_clock_enable),
    .cross_power_clock_enable (cross_power_clock_enable),
    .peak_clock_enable        (peak_clock_enable),
    .smoother_clock_enable    (smoother_clock_enable),
    .busy                     (busy),
    .have_previous            (have_previous),
    .accept_event             (accept_event),
    .overrun_event            (overrun_event),
    .frame_is_splice          (frame_is_splice),
    .latency                  (latency)
  );

  // OWNER COPY
  // The top registers owner_next beside each tile bank. The bench keeps one
  // such copy and checks it.
  owner_t owner;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      owner <= OWNER_CAPTURE;
    end else begin
      owner <= owner_next;
    end
  end

  // CHECKS
  string broken;
  int    errors = 0;
  int    checks = 0;

  // A run with +break=NAME inverts the check of that name, to show that it can fail.
  function automatic void check(input string name, input logic condition, input string message);
    logic expected;
    expected = (broken == name) ? 1'b0 : 1'b1;
    checks++;
    if (condition !== expected) begin
      errors++;
      $display("FAIL %s at cycle %0d: %s", name, cycle, message);
    end
  endfunction

  // STAND-IN UNITS
  // Each one answers its start with done after a random time, and records
  // whether it saw the bank owner and its clock enable that it needs.
  typedef enum int {
    UNIT_CAPTURE,
    UNIT_FORWARD,
    UNIT_CROSS_POWER,
    UNIT_INVERSE,
    UNIT_PEAK,
    UNIT_SMOOTHER
  } unit_t;

  int    done_cycle[unit_t];
  int    start_cycle[unit_t];
  int    starts[unit_t];
  string order;

  task automatic step(input unit_t unit, input int length, input owner_t wanted_owner, ref logic clock_enable,
                      ref logic done);
    start_cycle[unit] = cycle;
    starts[unit]++;
    order = {order, $sformatf("%0d", int'(unit))};
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      #1ns;
      check("owner", unit == UNIT_SMOOTHER || owner == wanted_owner,
            $sformatf("unit %0d runs while owner is %0d", int'(unit), int'(owner)));
      check("clock_enable", clock_enable === 1'b1, $sformatf("unit %0d runs with its clock off", int'(unit)));
    end
    done = 1'b1;
    done_cycle[unit] = cycle;
    @(posedge clk);
    #1ns;
    done = 1'b0;
    // the unit must still be clocked for its last writes
    repeat (2) begin
      check("clock_tail", clock_enable === 1'b1, $sformatf("unit %0d clock stops right after done",
                                                           int'(unit)));
      @(posedge clk);
      #1ns;
    end
  endtask

  int  no_start_error = 0;
  int  stall_cycles = 0;
  int  last_pixel_edge;
  int  corr_edge;
  int  expected_latency;

  // One frame: frame start, capture with its last pixel, then the steps.
  task automatic run_frame(input logic splice, input int correction_hold);
    int gap;

    order = "";
    frame_splice = splice;
    frame_start = 1'b1;
    @(posedge clk);
    #1ns;
    frame_start = 1'b0;
    frame_splice = 1'b0;
    check("accept", busy === 1'b1, "frame start while armed was not accepted");
    check("splice", frame_is_splice === splice, "splice bit not carried");

    // capture, with the last pixel sampled at the pins LAST_PIXEL_DELAY edges earlier
    repeat ($urandom_range(20, 60)) @(posedge clk);
    #1ns;
    capture_last_pixel = 1'b1;
    last_pixel_edge = cycle - LAST_PIXEL_DELAY;
    @(posedge clk);
    #1ns;
    capture_last_pixel = 1'b0;
    step(UNIT_CAPTURE, $urandom_range(5, 40), OWNER_CAPTURE, capture_clock_enable, capture_done);

    fork
      forever begin
        @(posedge clk);
        #1ns;
        if (transform_start && !transform_inverse) begin
          step(UNIT_FORWARD, $urandom_range(30, 90), OWNER_TRANSFORM, transform_clock_enable, transform_done);
        end else if (cross_power_start) begin
          step(UNIT_CROSS_POWER, $urandom_range(30, 90), OWNER_CROSS_POWER, cross_power_clock_enable,
               cross_power_done);
        end else if (transform_start && transform_inverse) begin
          step(UNIT_INVERSE, $urandom_range(30, 90), OWNER_TRANSFORM, transform_clock_enable, transform_done);
        end else if (peak_start) begin
          step(UNIT_PEAK, $urandom_range(10, 40), OWNER_PEAK, peak_clock_enable, peak_done);
        end else if (smoother_start) begin
          repeat ($urandom_range(5, 20)) begin
            @(posedge clk);
            #1ns;
            check("clock_enable", smoother_clock_enable === 1'b1, "smoother runs with its clock off");
          end
          start_cycle[UNIT_SMOOTHER] = cycle;
          starts[UNIT_SMOOTHER]++;
          order = {order, "5"};
          corr_valid = 1'b1;
          corr_edge = cycle + 1;
          @(posedge clk);
          #1ns;
          corr_valid = 1'b0;
          corr_waiting = 1'b1;
          expected_latency = corr_edge - last_pixel_edge;
          check("latency", latency == 20'(expected_latency),
                $sformatf("latency %0d, expected %0d", latency, expected_latency));
          break;
        end
      end
    join

    // the frame stays busy while its correction waits
    repeat (correction_hold) begin
      check("busy_output", busy === 1'b1 && arm === 1'b0, "engine idle while the correction waits");
      @(posedge clk);
      #1ns;
    end
    corr_waiting = 1'b0;
    @(posedge clk);
    #1ns;
    check("idle", busy === 1'b0, "engine busy after the correction was taken");

    check("order", order == "012345", $sformatf("steps ran in order %s", order));
    gap = start_cycle[UNIT_FORWARD] - done_cycle[UNIT_CAPTURE];
    check("gap", gap >= 4, $sformatf("forward started %0d cycles after capture done", gap));
    gap = start_cycle[UNIT_CROSS_POWER] - done_cycle[UNIT_FORWARD];
    check("gap", gap >= 4, $sformatf("cross-power started %0d cycles after done", gap));
    gap = start_cycle[UNIT_INVERSE] - done_cycle[UNIT_CROSS_POWER];
    check("gap", gap >= 4, $sformatf("inverse started %0d cycles after done", gap));
    gap = start_cycle[UNIT_PEAK] - done_cycle[UNIT_INVERSE];
    check("gap", gap >= 4, $sformatf("peak started %0d cycles after done", gap));
  endtask

  // ARM AND CAPTURE CLOCK
  // Whenever the capture may accept a frame start, its gated clock must tick
  // at the next edge, or the sequencer and the capture disagree.
  int arm_clock_errors = 0;

  always @(negedge clk) begin
    if (reset_n && arm && !capture_clock_enable) begin
      arm_clock_errors++;
    end
  end

  // EVENT COUNTERS
  int accepts = 0;
  int overruns = 0;

  always @(posedge clk) begin
    if (accept_event) begin
      accepts++;
    end
    if (overrun_event) begin
      overruns++;
    end
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end

    // reset: every unit clock runs
    #20ns;
    check("reset_enables", capture_clock_enable && transform_clock_enable && cross_power_clock_enable &&
          peak_clock_enable && smoother_clock_enable, "a unit clock is off in reset");
    repeat (3) @(posedge clk);
    #1ns;
    reset_n = 1'b1;
    repeat (3) @(posedge clk);
    #1ns;

    // disabled: frame starts are ignored
    check("disabled", arm === 1'b0, "armed while disabled");
    frame_start = 1'b1;
    @(posedge clk);
    #1ns;
    frame_start = 1'b0;
    check("disabled", busy === 1'b0 && accepts == 0 && overruns == 0, "frame start while disabled counted");

    // enabled: armed from the edge after the enable
    ctrl_enable = 1'b1;
    check("arm_order", arm === 1'b0, "armed in the cycle the enable rises");
    @(posedge clk);
    #1ns;
    check("arm_order", arm === 1'b1, "not armed one cycle after enable");

    // first frame has no previous frame
    run_frame(1'b1, 0);
    check("previous", have_previous === 1'b1, "no previous phases after a frame");
    check("frame_previous", frame_have_previous === 1'b0, "first frame had a previous frame");

    // second frame, with its correction held, and frame starts on the way
    fork
      run_frame(1'b0, 25);
      begin
        repeat (100) @(posedge clk);
        #1ns;
        frame_start = 1'b1;
        @(posedge clk);
        #1ns;
        frame_start = 1'b0;
        wait (corr_waiting);
        @(posedge clk);
        #1ns;
        frame_start = 1'b1;
        @(posedge clk);
        #1ns;
        frame_start = 1'b0;
      end
    join
    check("frame_previous", frame_have_previous === 1'b1, "second frame had no previous frame");
    check("overrun", overruns == 2, $sformatf("%0d overruns for two frame starts while busy", overruns));
    check("accepts", accepts == 2, $sformatf("%0d accepted frames", accepts));

    // disable clears the previous frame
    ctrl_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1ns;
    check("previous_clear", have_previous === 1'b0, "previous phases kept while disabled");
    check("idle_clocks", !capture_clock_enable && !transform_clock_enable && !cross_power_clock_enable &&
          !peak_clock_enable && !smoother_clock_enable, "a unit clock runs while disabled and idle");
    ctrl_enable = 1'b1;
    repeat (2) @(posedge clk);
    #1ns;
    run_frame(1'b0, 3);
    check("frame_previous", frame_have_previous === 1'b0, "frame after re-enable had a previous frame");

    check("arm_clock", arm_clock_errors == 0, $sformatf("armed without the capture clock in %0d cycles",
                                                      arm_clock_errors));

    // reset in the middle of a frame returns to idle
    frame_start = 1'b1;
    @(posedge clk);
    #1ns;
    frame_start = 1'b0;
    repeat (10) @(posedge clk);
    reset_n = 1'b0;
    #1ns;
    check("reset_idle", busy === 1'b0 && have_previous === 1'b0 && owner == OWNER_CAPTURE,
          "state kept through reset");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS sequencer");
    end else begin
      $display("FAIL sequencer");
    end
    $finish;
  end

endmodule
