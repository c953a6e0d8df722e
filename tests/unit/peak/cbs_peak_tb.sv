// Unit testbench of cbs_peak against the model's expected results.
`timescale 1ns / 1ps

module cbs_peak_tb;
  import cbs_pkg::*;

  parameter int LANES = 2;

  localparam int POINTS = 4096;
  localparam int MAX_CASES = 64;
  localparam int SETTING_WORDS = 8;
  localparam int EXPECTED_WORDS = 8;
  localparam int STEP_LIMIT = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  // DUT
  logic [LANES-1:0] track_valid;
  logic [LANES-1:0][5:0] track_x;
  logic [LANES-1:0][5:0] track_y;
  logic [LANES-1:0][TILE_DATA_WIDTH-1:0] track_data;
  logic start;
  logic have_previous;
  logic [4:0] exponent;
  logic [6:0] perf_box_width;
  logic [6:0] perf_box_height;
  logic [6:0] pic_box_width;
  logic [6:0] pic_box_height;
  logic [23:0] peak_threshold;
  logic done;
  logic estimate_valid;
  logic signed [23:0] estimate_x;
  logic signed [23:0] estimate_y;
  logic no_estimate;
  logic signed [15:0] height_perf;
  logic signed [15:0] height_pic;
  logic [TILE_BANKS-1:0] tile_a_ren;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata;
  logic [TILE_BANKS-1:0] tile_b_ren;
  logic [TILE_BANKS-1:0] tile_b_wen;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask;

  cbs_peak #(
    .LANES(LANES)
  ) dut (
    .clk,
    .rst_n,
    .track_valid,
    .track_x,
    .track_y,
    .track_data,
    .start,
    .have_previous,
    .exponent,
    .perf_box_width,
    .perf_box_height,
    .pic_box_width,
    .pic_box_height,
    .peak_threshold,
    .done,
    .estimate_valid,
    .estimate_x,
    .estimate_y,
    .no_estimate,
    .height_perf,
    .height_pic,
    .tile_a_ren,
    .tile_a_addr,
    .tile_a_rdata,
    .tile_b_ren,
    .tile_b_wen,
    .tile_b_addr,
    .tile_b_wdata,
    .tile_b_mask
  );

  // TILE BANKS
  // Request registers in the unit, then the wrapper's input register, the
  // macro read and the DOUT register, as the tile bank interface states.
  // Without a read the output turns to random data, so only a sample in the
  // right cycle gives the expected result.
  logic [31:0] bank_memory [TILE_BANKS][512];
  logic [TILE_BANKS-1:0] bank_ren;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] bank_addr;
  logic [TILE_BANKS-1:0][31:0] bank_dout;

  always @(posedge clk) begin
    for (int bank = 0; bank < TILE_BANKS; bank++) begin
      bank_ren[bank] <= tile_a_ren[bank];
      bank_addr[bank] <= tile_a_addr[bank];
      bank_dout[bank] <= bank_ren[bank] ? bank_memory[bank][bank_addr[bank]] : $urandom;
      tile_a_rdata[bank] <= bank_dout[bank];
    end
  end

  function automatic int bank_of(int x, int y);
    return (x & 7) ^ (x >> 3) ^ (y & 7) ^ (y >> 3);
  endfunction

  function automatic int address_of(int x, int y);
    return y * 8 + x / 8;
  endfunction

  // CASE DATA
  logic [31:0] tiles [MAX_CASES * POINTS];
  logic [31:0] banks [MAX_CASES * POINTS];
  logic [11:0] orders [MAX_CASES * POINTS];
  logic [31:0] settings [MAX_CASES * SETTING_WORDS];
  logic [31:0] expected [MAX_CASES * EXPECTED_WORDS];
  logic [31:0] case_count [1];

  int errors = 0;
  int cycle = 0;
  int longest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(string what, int number, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR case %0d %s: got %h, expected %h", number, what, seen, wanted);
      errors++;
    end
  endtask

  // PORT RULES
  // Port B stays idle, port A reads at most one bank a cycle, and done is
  // the one-cycle estimate_valid.
  always @(posedge clk) begin
    if (rst_n) begin
      if (tile_b_ren !== '0 || tile_b_wen !== '0) begin
        $display("ERROR port B used at cycle %0d", cycle);
        errors++;
      end
      if (!$onehot0(tile_a_ren)) begin
        $display("ERROR two port A reads at cycle %0d", cycle);
        errors++;
      end
      if (done !== estimate_valid) begin
        $display("ERROR done differs from estimate_valid at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // With early_start the start pulse comes with the last beat, before the
  // tracker has taken it.
  task automatic stream_tile(int number, bit early_start);
    int sent = 0;
    while (sent < POINTS) begin
      @(negedge clk);
      track_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sent < POINTS && $urandom_range(7) != 0) begin
          int position = int'(orders[number * POINTS + sent]);
          track_valid[lane] = 1'b1;
          track_x[lane] = 6'(position % 64);
          track_y[lane] = 6'(position / 64);
          track_data[lane] = tiles[number * POINTS + position];
          sent++;
        end else begin
          track_x[lane] = 6'($urandom);
          track_y[lane] = 6'($urandom);
          track_data[lane] = 32'h7FFF7FFF;
        end
      end
      start = early_start && sent == POINTS;
    end
    @(negedge clk);
    track_valid = '0;
    start = 1'b0;
  endtask

  task automatic run_case(int number);
    int base = number * SETTING_WORDS;
    int want = number * EXPECTED_WORDS;
    int started;
    int delay;

    for (int position = 0; position < POINTS; position++) begin
      bank_memory[bank_of(position % 64, position / 64)][address_of(position % 64, position / 64)]
        = banks[number * POINTS + position];
    end
    exponent = 5'(settings[base]);
    perf_box_width = 7'(settings[base + 1]);
    perf_box_height = 7'(settings[base + 2]);
    pic_box_width = 7'(settings[base + 3]);
    pic_box_height = 7'(settings[base + 4]);
    peak_threshold = 24'(settings[base + 5]);
    have_previous = settings[base + 6][0];
    delay = int'(settings[base + 7]);

    if (delay < 0) begin
      stream_tile(number, 1'b1);
      started = cycle - 1;
    end else begin
      stream_tile(number, 1'b0);
      repeat (delay) @(negedge clk);
      start = 1'b1;
      started = cycle;
      @(negedge clk);
      start = 1'b0;
    end

    while (!estimate_valid) begin
      if (cycle - started > 4 * STEP_LIMIT) begin
        $display("ERROR case %0d: no estimate_valid", number);
        errors++;
        return;
      end
      @(negedge clk);
    end
    if (cycle - started > longest) begin
      longest = cycle - started;
    end
    check("estimate_x", number, 32'(estimate_x), expected[want]);
    check("estimate_y", number, 32'(estimate_y), expected[want + 1]);
    check("no_estimate", number, 32'(no_estimate), expected[want + 2]);
    check("height_perf", number, 32'(height_perf), expected[want + 3]);
    check("height_pic", number, 32'(height_pic), expected[want + 4]);

    @(negedge clk);
    if (estimate_valid) begin
      $display("ERROR case %0d: estimate_valid longer than one cycle", number);
      errors++;
    end
    check("held estimate_x", number, 32'(estimate_x), expected[want]);
  endtask

  string directory;

  initial begin
    if (!$value$plusargs("data=%s", directory)) begin
      $display("ERROR no +data=DIRECTORY");
      $display("BENCH FAIL");
      $fatal(1);
    end
    $readmemh({directory, "/count.hex"}, case_count);
    $readmemh({directory, "/tiles.hex"}, tiles);
    $readmemh({directory, "/banks.hex"}, banks);
    $readmemh({directory, "/orders.hex"}, orders);
    $readmemh({directory, "/settings.hex"}, settings);
    $readmemh({directory, "/expected.hex"}, expected);
    if (case_count[0] == 0 || case_count[0] > MAX_CASES) begin
      $display("ERROR case count %0d", case_count[0]);
      $display("BENCH FAIL");
      $fatal(1);
    end

    track_valid = '0;
    track_x = '0;
    track_y = '0;
    track_data = '0;
    start = 1'b0;
    have_previous = 1'b1;
    exponent = '0;
    perf_box_width = 7'd1;
    perf_box_height = 7'd1;
    pic_box_width = 7'd1;
    pic_box_height = 7'd1;
    peak_threshold = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < int'(case_count[0]); number++) begin
      run_case(number);
    end

    $display("cases %0d, longest step %0d cycles from start to estimate_valid", case_count[0], longest);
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
    #50ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
