`timescale 1ns/1ps

module transform_tb;
  import cbs_pkg::*;

  parameter int BUTTERFLIES = 1;
  localparam int LANES = 2 * BUTTERFLIES;
  localparam int WATCHDOG = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic inverse = 1'b0;
  logic done;
  logic [4:0] exponent;

  logic [TILE_BANKS-1:0]                      a_ren;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] a_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] a_rdata;
  logic [TILE_BANKS-1:0]                      b_ren;
  logic [TILE_BANKS-1:0]                      b_wen;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] b_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] b_wdata;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] b_mask;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] b_rdata;
  logic [LANES-1:0]                           track_valid;
  logic [LANES-1:0][5:0]                      track_x;
  logic [LANES-1:0][5:0]                      track_y;
  logic [LANES-1:0][TILE_DATA_WIDTH-1:0]      track_data;

  always #4.255 clk = ~clk;

  cbs_transform #(.BUTTERFLIES(BUTTERFLIES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .inverse     (inverse),
    .done        (done),
    .exponent    (exponent),
    .tile_a_ren  (a_ren),
    .tile_a_addr (a_addr),
    .tile_a_rdata(a_rdata),
    .tile_b_ren  (b_ren),
    .tile_b_wen  (b_wen),
    .tile_b_addr (b_addr),
    .tile_b_wdata(b_wdata),
    .tile_b_mask (b_mask),
    .tile_b_rdata(b_rdata),
    .track_valid (track_valid),
    .track_x     (track_x),
    .track_y     (track_y),
    .track_data  (track_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // BANK MODELS
  // Input register, macro and DOUT register, as in the tile bank wrapper. A
  // word is owned from the edge that reads it until the edge that writes it
  // back, and a second read of an owned word is a hazard that the engine
  // should have stalled.
  logic [31:0]                    memory [TILE_BANKS][512];
  bit                             owned [TILE_BANKS][512];
  logic [TILE_BANKS-1:0]          a_ren_q = '0;
  logic [TILE_BANKS-1:0][8:0]     a_addr_q;
  logic [TILE_BANKS-1:0]          b_ren_q = '0;
  logic [TILE_BANKS-1:0]          b_wen_q = '0;
  logic [TILE_BANKS-1:0][8:0]     b_addr_q;
  logic [TILE_BANKS-1:0][31:0]    b_wdata_q;
  logic [TILE_BANKS-1:0][31:0]    b_mask_q;
  logic [TILE_BANKS-1:0][31:0]    a_dout;
  logic [TILE_BANKS-1:0][31:0]    b_dout;

  always @(posedge clk) begin
    for (int bank = 0; bank < TILE_BANKS; bank++) begin
      if (a_ren_q[bank]) begin
        if (owned[bank][a_addr_q[bank]]) begin
          fail($sformatf("bank %0d address %0d read again before its write landed",
                         bank, a_addr_q[bank]));
        end
        if (b_wen_q[bank] && b_addr_q[bank] == a_addr_q[bank]) begin
          fail($sformatf("bank %0d address %0d read and written on one edge",
                         bank, a_addr_q[bank]));
        end
        a_dout[bank] <= memory[bank][a_addr_q[bank]];
        owned[bank][a_addr_q[bank]] = 1'b1;
      end
      if (b_ren_q[bank]) begin
        fail($sformatf("bank %0d port B read", bank));
      end
      if (b_wen_q[bank]) begin
        if (!owned[bank][b_addr_q[bank]]) begin
          fail($sformatf("bank %0d address %0d written without a read", bank, b_addr_q[bank]));
        end
        if (b_mask_q[bank] != '1) begin
          fail($sformatf("bank %0d partial write mask", bank));
        end
        memory[bank][b_addr_q[bank]] = b_wdata_q[bank];
        owned[bank][b_addr_q[bank]] = 1'b0;
      end
    end

    a_rdata <= a_dout;
    b_rdata <= b_dout;
    a_ren_q <= a_ren;
    a_addr_q <= a_addr;
    b_ren_q <= b_ren;
    b_wen_q <= b_wen;
    b_addr_q <= b_addr;
    b_wdata_q <= b_wdata;
    b_mask_q <= b_mask;
  end

  assign b_dout = '0;

  function automatic int bank_of(input int x, input int y);
    return (x & 7) ^ (x >> 3) ^ (y & 7) ^ (y >> 3);
  endfunction

  function automatic int address_of(input int x, input int y);
    return (y << 3) | (x >> 3);
  endfunction

  // PEAK TRACK
  logic [31:0] expected [4096];
  bit          tracked [4096];
  bit          tracking = 1'b0;
  int          track_words = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (track_valid[lane]) begin
        automatic int position = int'(track_y[lane]) * 64 + int'(track_x[lane]);
        if (!tracking) begin
          fail("track word outside the last pass of an inverse run");
        end else if (tracked[position]) begin
          fail($sformatf("track word (%0d, %0d) given twice", track_x[lane], track_y[lane]));
        end else if (track_data[lane] !== expected[position]) begin
          fail($sformatf("track word (%0d, %0d) is %h, expected %h", track_x[lane],
                         track_y[lane], track_data[lane], expected[position]));
        end
        tracked[position] = 1'b1;
        track_words++;
      end
    end
  end

  // RUNS
  initial begin
    string       folder;
    logic [31:0] tile [4096];
    int          runs;
    int          file;
    int          direction;
    int          expected_exponent;
    int          expected_cycles;
    int          cycles;
    int          mismatches;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("BENCH FAIL: no +case");
      $finish;
    end

    $readmemh({folder, "/input.hex"}, tile);
    for (int position = 0; position < 4096; position++) begin
      memory[bank_of(position % 64, position / 64)][address_of(position % 64, position / 64)] =
          tile[position];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    file = $fopen({folder, "/runs.txt"}, "r");
    runs = 0;
    while ($fscanf(file, "%d %d %d", direction, expected_exponent, expected_cycles) == 3) begin
      $readmemh({folder, $sformatf("/expected_%0d.hex", runs)}, expected);
      foreach (tracked[i]) tracked[i] = 1'b0;
      track_words = 0;
      tracking = direction == 1;

      start = 1'b1;
      inverse = direction[0];
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < WATCHDOG) begin
        @(negedge clk);
        cycles++;
      end
      tracking = 1'b0;

      if (!done) begin
        fail("no done before the watchdog");
      end
      $display("run %0d: %s, B=%0d, %0d cycles start to done, exponent %0d", runs,
               direction == 1 ? "inverse" : "forward", BUTTERFLIES, cycles, exponent);
      $display("FIGURE transform_cycles_b%0d %0d", BUTTERFLIES, cycles);
      if (cycles != expected_cycles) begin
        fail($sformatf("%0d cycles, model gives %0d", cycles, expected_cycles));
      end
      if (int'(exponent) != expected_exponent) begin
        fail($sformatf("exponent %0d, model gives %0d", exponent, expected_exponent));
      end

      // The last write is still in the bank input register while done is
      // high, so the banks are read back three cycles later.
      @(negedge clk);
      if (done) begin
        fail("done longer than one cycle");
      end
      repeat (2) @(negedge clk);

      mismatches = 0;
      for (int position = 0; position < 4096; position++) begin
        automatic int x = position % 64;
        automatic int y = position / 64;
        if (memory[bank_of(x, y)][address_of(x, y)] !== expected[position]) begin
          mismatches++;
          if (mismatches <= 5) begin
            fail($sformatf("word (%0d, %0d) is %h, model gives %h", x, y,
                           memory[bank_of(x, y)][address_of(x, y)], expected[position]));
          end
        end
        if (owned[bank_of(x, y)][address_of(x, y)]) begin
          fail($sformatf("word (%0d, %0d) read but never written back", x, y));
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("%0d of 4096 words differ from the model", mismatches));
      end
      if (direction == 1 && track_words != 4096) begin
        fail($sformatf("%0d track words, expected 4096", track_words));
      end

      runs++;
    end
    $fclose(file);

    if (runs == 0) begin
      fail("no runs in the case");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
