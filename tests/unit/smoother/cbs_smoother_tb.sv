// Unit testbench of cbs_smoother against the model's step sequences.
`timescale 1ns / 1ps

module cbs_smoother_tb;

  localparam int MAX_STEPS = 512;
  localparam int STEP_WORDS = 10;
  localparam int EXPECTED_WORDS = 8;
  localparam int STEP_LIMIT = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  // DUT
  logic start;
  logic signed [23:0] estimate_x;
  logic signed [23:0] estimate_y;
  logic no_estimate;
  logic [5:0][17:0] coefficient;
  logic done;
  logic corr_valid;
  logic signed [15:0] corr_x;
  logic signed [15:0] corr_y;
  logic [5:0] frac_x;
  logic [5:0] frac_y;
  logic corr_no_estimate;

  cbs_smoother dut (
    .clk,
    .rst_n,
    .start,
    .estimate_x,
    .estimate_y,
    .no_estimate,
    .coefficient,
    .done,
    .corr_valid,
    .corr_x,
    .corr_y,
    .frac_x,
    .frac_y,
    .corr_no_estimate
  );

  // STEP DATA
  logic [31:0] steps [MAX_STEPS * STEP_WORDS];
  logic [31:0] expected [MAX_STEPS * EXPECTED_WORDS];
  logic [31:0] step_count [1];

  int errors = 0;
  int cycle = 0;
  int longest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && done !== corr_valid) begin
      $display("ERROR done differs from corr_valid at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic check(string what, int number, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR step %0d %s: got %h, expected %h", number, what, seen, wanted);
      errors++;
    end
  endtask

  task automatic check_outputs(int number);
    int want = number * EXPECTED_WORDS;
    check("corr_x", number, 32'(corr_x), expected[want]);
    check("corr_y", number, 32'(corr_y), expected[want + 1]);
    check("frac_x", number, 32'(frac_x), expected[want + 2]);
    check("frac_y", number, 32'(frac_y), expected[want + 3]);
    check("no_estimate", number, 32'(corr_no_estimate), expected[want + 4]);
  endtask

  task automatic run_step(int number);
    int base = number * STEP_WORDS;
    int started;

    if (steps[base][0]) begin
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
    end
    for (int index = 0; index < 6; index++) begin
      coefficient[index] = 18'(steps[base + 4 + index]);
    end
    estimate_x = 24'(steps[base + 1]);
    estimate_y = 24'(steps[base + 2]);
    no_estimate = steps[base + 3][0];

    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;

    // The coefficients are taken at start, so new ones in every later cycle
    // of the step must not change its result.
    while (!corr_valid) begin
      for (int index = 0; index < 6; index++) begin
        coefficient[index] = 18'($urandom);
      end
      if (cycle - started > 4 * STEP_LIMIT) begin
        $display("ERROR step %0d: no corr_valid", number);
        errors++;
        return;
      end
      @(negedge clk);
    end
    if (cycle - started > longest) begin
      longest = cycle - started;
    end
    check_outputs(number);

    // Outputs hold after the pulse, whatever the inputs do
    estimate_x = 24'($urandom);
    estimate_y = 24'($urandom);
    no_estimate = 1'($urandom);
    @(negedge clk);
    if (corr_valid) begin
      $display("ERROR step %0d: corr_valid longer than one cycle", number);
      errors++;
    end
    repeat (3) @(negedge clk);
    check_outputs(number);
  endtask

  string directory;

  initial begin
    if (!$value$plusargs("data=%s", directory)) begin
      $display("ERROR no +data=DIRECTORY");
      $display("BENCH FAIL");
      $fatal(1);
    end
    $readmemh({directory, "/count.hex"}, step_count);
    $readmemh({directory, "/steps.hex"}, steps);
    $readmemh({directory, "/expected.hex"}, expected);
    if (step_count[0] == 0 || step_count[0] > MAX_STEPS) begin
      $display("ERROR step count %0d", step_count[0]);
      $display("BENCH FAIL");
      $fatal(1);
    end

    start = 1'b0;
    estimate_x = '0;
    estimate_y = '0;
    no_estimate = 1'b0;
    coefficient = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int number = 0; number < int'(step_count[0]); number++) begin
      run_step(number);
    end

    $display("steps %0d, longest step %0d cycles from start to corr_valid", step_count[0], longest);
    if (longest > STEP_LIMIT) begin
      $display("ERROR step longer than %0d cycles", STEP_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
