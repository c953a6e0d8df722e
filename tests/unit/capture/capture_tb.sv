`timescale 1ns / 1ps

module capture_tb;
  import cbs_pkg::*;

  localparam real PERIOD = 8.51;
  localparam longint WRITE_LATENCY = 7;        // read request to write request of one run
  localparam longint PASS_CYCLES = 4104;      // mean load to done: start cycle, 4,096 words, 7 pipeline slots
  localparam longint DONE_DELAY = 11 + PASS_CYCLES;   // last_pixel to done when no box row is zeroed
  localparam int WORDS = 512;
  localparam longint WATCHDOG = 64'd30_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  function automatic longint cycle_now();
    return longint'($floor(($realtime - PERIOD / 2) / PERIOD + 1.0e-6));
  endfunction

  // DUT
  logic [15:0] ana_tdata = '0;
  logic        ana_tvalid = 1'b0;
  logic        ana_tlast = 1'b0;
  logic [1:0]  ana_tuser = '0;
  logic [12:0] perf_x = '0;
  logic [12:0] perf_y = '0;
  logic [6:0]  perf_width = 7'd1;
  logic [6:0]  perf_height = 7'd1;
  logic [12:0] pic_x = '0;
  logic [12:0] pic_y = '0;
  logic [6:0]  pic_width = 7'd1;
  logic [6:0]  pic_height = 7'd1;
  logic        arm = 1'b0;
  logic        perf_tvalid;
  logic        perf_tuser;
  logic        pic_tvalid;
  logic        pic_tuser;
  logic        frame_accepted;
  logic        frame_splice;
  logic        last_pixel;
  logic        done;

  logic [TILE_BANKS-1:0]                      tile_a_ren;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata;
  logic [TILE_BANKS-1:0]                      tile_b_ren;
  logic [TILE_BANKS-1:0]                      tile_b_wen;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata;

  // The top feeds these from copies of the port registers.
  assign perf_tvalid = ana_tvalid;
  assign perf_tuser = ana_tuser[0];
  assign pic_tvalid = ana_tvalid;
  assign pic_tuser = ana_tuser[0];

  cbs_capture dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d: %s", cycle_now(), message);
    end
  endtask

  // TILE BANK MODEL
  // Bank input register, macro and DOUT register, as in the tile bank wrapper.
  // A macro cycle without a read gives random data, so data used without a
  // read request is caught.
  logic [TILE_DATA_WIDTH-1:0] memory [TILE_BANKS][WORDS];
  logic [TILE_BANKS-1:0]                      a_ren_q;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] a_addr_q;
  logic [TILE_BANKS-1:0]                      b_wen_q;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] b_addr_q;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] b_wdata_q;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] b_mask_q;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] macro_dout;

  assign tile_b_rdata = '0;

  initial begin
    for (int b = 0; b < TILE_BANKS; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        memory[b][a] = $urandom;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_ren_q <= '0;
      b_wen_q <= '0;
    end else begin
      a_ren_q <= tile_a_ren;
      a_addr_q <= tile_a_addr;
      b_wen_q <= tile_b_wen;
      b_addr_q <= tile_b_addr;
      b_wdata_q <= tile_b_wdata;
      b_mask_q <= tile_b_mask;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < TILE_BANKS; b++) begin
      if (b_wen_q[b]) begin
        memory[b][b_addr_q[b]] <= (memory[b][b_addr_q[b]] & ~b_mask_q[b]) | (b_wdata_q[b] & b_mask_q[b]);
      end
      if (a_ren_q[b]) begin
        if (b_wen_q[b] && a_addr_q[b] == b_addr_q[b]) begin
          fail($sformatf("bank %0d reads and writes address %0d at one edge", b, a_addr_q[b]));
          macro_dout[b] <= {$urandom};
        end else begin
          macro_dout[b] <= memory[b][a_addr_q[b]];
        end
      end else begin
        macro_dout[b] <= {$urandom};
      end
      tile_a_rdata[b] <= macro_dout[b];
    end
  end

  // REQUEST CHECKS
  // A run whose write follows another write of the same half of the same word
  // within WRITE_LATENCY cycles has read that word before the first write landed.
  longint last_write [TILE_BANKS][WORDS][2];
  bit     capture_owned;                   // between an accepted frame start and its done

  initial begin
    for (int b = 0; b < TILE_BANKS; b++) begin
      for (int a = 0; a < WORDS; a++) begin
        last_write[b][a][0] = -1000;
        last_write[b][a][1] = -1000;
      end
    end
  end

  always @(negedge clk) begin
    longint now;
    now = cycle_now();
    if (rst_n) begin
      if (tile_b_ren != '0) begin
        fail("port B read request");
      end
      if ((tile_a_ren != '0 || tile_b_wen != '0) && !capture_owned) begin
        fail("tile bank request outside a capture");
      end
      for (int b = 0; b < TILE_BANKS; b++) begin
        if (tile_b_wen[b]) begin
          for (int h = 0; h < 2; h++) begin
            if (tile_b_mask[b][16 * h]) begin
              if (tile_b_wen != '1 && now - last_write[b][tile_b_addr[b]][h] <= WRITE_LATENCY) begin
                string half_name;
                half_name = h ? "real" : "imaginary";
                fail($sformatf("bank %0d address %0d %s half written again after %0d cycles",
                               b, tile_b_addr[b], half_name, now - last_write[b][tile_b_addr[b]][h]));
              end
              last_write[b][tile_b_addr[b]][h] = now;
            end
          end
        end
      end
    end
  end

  // SCOREBOARD
  logic [TILE_DATA_WIDTH-1:0] expected_tile [TILE_BANKS * WORDS];
  string  case_directory;
  bit     broken;
  longint accept_cycle = -1;               // cycle in which frame_accepted must be high
  bit     accept_splice;
  int     accept_tile;
  int     accept_zero;
  int     owned_tile = -1;
  int     owned_zero;
  longint last_pixel_cycle = -1;           // cycle in which last_pixel must be high
  longint last_pixel_seen = -1;
  int     frames_checked = 0;

  task automatic check_tile(input int tile);
    string file;
    int mismatches;
    file = $sformatf("%s/tile_%0d.hex", case_directory, tile);
    $readmemh(file, expected_tile);
    if (broken) begin
      expected_tile[0][0] = ~expected_tile[0][0];
    end
    mismatches = 0;
    for (int i = 0; i < TILE_BANKS * WORDS; i++) begin
      int x;
      int y;
      logic [2:0] bank;
      logic [8:0] address;
      x = i % 64;
      y = i / 64;
      bank = 3'(x) ^ 3'(x >> 3) ^ 3'(y) ^ 3'(y >> 3);
      address = {6'(y), 3'(x >> 3)};
      if (memory[bank][address] !== expected_tile[i]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("tile %0d point (%0d, %0d) is %08x, expected %08x", tile, x, y,
                         memory[bank][address], expected_tile[i]));
        end
      end
    end
    if (mismatches == 0) begin
      $display("tile %0d matches the model", tile);
    end else begin
      fail($sformatf("tile %0d has %0d wrong words", tile, mismatches));
    end
    frames_checked++;
  endtask

  always @(negedge clk) begin
    longint now;
    now = cycle_now();
    if (rst_n) begin
      // Frame start
      if (frame_accepted) begin
        if (now != accept_cycle) begin
          fail("frame accepted where none was expected");
        end else begin
          if (frame_splice != accept_splice) begin
            fail("frame_splice differs from the frame start");
          end
          owned_tile = accept_tile;
          owned_zero = accept_zero;
          capture_owned = 1'b1;
          arm <= 1'b0;
        end
      end else if (now == accept_cycle) begin
        fail("frame start not accepted");
      end

      // Last pixel
      if (last_pixel) begin
        if (now != last_pixel_cycle) begin
          fail($sformatf("last_pixel in cycle %0d, expected %0d", now, last_pixel_cycle));
        end
        last_pixel_seen = now;
      end else if (now == last_pixel_cycle) begin
        fail("last_pixel missing");
      end

      // Done
      if (done) begin
        longint delay;
        delay = now - last_pixel_seen;
        if (!capture_owned || owned_tile < 0) begin
          fail("done without a capture");
        end else begin
          $display("done %0d cycles after last_pixel, %0d box rows zeroed", delay, owned_zero);
          if (owned_zero == 0 && delay != DONE_DELAY) begin
            fail($sformatf("done %0d cycles after last_pixel, expected %0d", delay, DONE_DELAY));
          end
          if (delay > DONE_DELAY || delay < 2 + PASS_CYCLES) begin
            fail($sformatf("done %0d cycles after last_pixel with %0d rows zeroed", delay, owned_zero));
          end
          begin
            automatic int tile = owned_tile;
            fork
              begin
                repeat (3) @(negedge clk);
                check_tile(tile);
                capture_owned = 1'b0;
              end
            join_none
          end
          owned_tile = -1;
        end
      end
    end
  end

  // STIMULUS
  int     script;
  int     gap_percent = 0;
  int     blank_min = 0;
  int     blank_max = 0;
  int     reset_after = -1;
  bit     end_at_next_start = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic wait_idle();
    longint start;
    start = cycle_now();
    while (capture_owned) begin
      @(negedge clk);
      if (cycle_now() - start > 200_000) begin
        fail("capture never finished");
        finish_bench();
      end
    end
  endtask

  task automatic apply_reset();
    #(PERIOD / 4) rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (frame_accepted || last_pixel || done || tile_a_ren != '0 || tile_b_wen != '0) begin
      fail("outputs active during reset");
    end
    rst_n = 1'b1;
    capture_owned = 1'b0;
    owned_tile = -1;
    accept_cycle = -1;
    last_pixel_cycle = -1;
    end_at_next_start = 1'b0;
  endtask

  task automatic run_frame(input int wait_idle_first, input int armed, input int splice, input int mode,
                           input int value, input int tile, input int zero, input int final_line,
                           input int final_pixel, input int segments[$]);
    logic [31:0] state;
    int line;
    int sent;
    state = value;
    line = 0;
    sent = 0;

    if (wait_idle_first) begin
      wait_idle();
    end
    @(negedge clk);
    arm = armed && !capture_owned;

    for (int s = 0; s < segments.size(); s += 2) begin
      for (int l = 0; l < segments[s]; l++) begin
        for (int x = 0; x < segments[s + 1]; x++) begin
          logic [15:0] pixel;
          longint now;
          while ($urandom_range(99) < gap_percent) begin
            @(negedge clk);
            ana_tvalid = 1'b0;
          end
          if (mode == 0) begin
            pixel = 16'(value);
          end else begin
            state = xorshift(state);
            pixel = state[31:16];
          end

          @(negedge clk);
          now = cycle_now();
          ana_tvalid = 1'b1;
          ana_tdata = pixel;
          ana_tlast = x == segments[s + 1] - 1;
          ana_tuser = line == 0 && x == 0 ? {1'(splice), 1'b1} : 2'b00;

          if (line == 0 && x == 0) begin
            if (end_at_next_start) begin
              last_pixel_cycle = now + 2;
              end_at_next_start = 1'b0;
            end
            if (tile != -1) begin
              accept_cycle = now + 1;
              accept_splice = 1'(splice);
              accept_tile = tile;
              accept_zero = zero;
            end
          end
          if (tile >= 0 && line == final_line && x == final_pixel) begin
            last_pixel_cycle = now + 2;
          end

          sent++;
          if (sent == reset_after) begin
            @(negedge clk);
            ana_tvalid = 1'b0;
            apply_reset();
            reset_after = -1;
          end
        end

        repeat ($urandom_range(blank_max, blank_min)) begin
          @(negedge clk);
          ana_tvalid = 1'b0;
        end
        line++;
      end
    end

    @(negedge clk);
    ana_tvalid = 1'b0;
    ana_tlast = 1'b0;
    ana_tuser = '0;
    if (tile >= 0 && final_line < 0) begin
      end_at_next_start = 1'b1;
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%0d tiles checked", frames_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    string token;
    int code;

    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("BENCH FAIL (no +case)");
      $finish;
    end
    broken = $test$plusargs("break");
    script = $fopen({case_directory, "/script.txt"}, "r");
    if (script == 0) begin
      $display("BENCH FAIL (no script in %s)", case_directory);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    forever begin
      code = $fscanf(script, "%s", token);
      if (code != 1) begin
        fail("script ends without end");
        break;
      end
      if (token == "end") begin
        break;
      end else if (token == "gap") begin
        code = $fscanf(script, "%d", gap_percent);
      end else if (token == "blank") begin
        code = $fscanf(script, "%d %d", blank_min, blank_max);
      end else if (token == "reset") begin
        code = $fscanf(script, "%d", reset_after);
      end else if (token == "config") begin
        int values[8];
        code = $fscanf(script, "%d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6], values[7]);
        @(negedge clk);
        perf_x = 13'(values[0]);
        perf_y = 13'(values[1]);
        perf_width = 7'(values[2]);
        perf_height = 7'(values[3]);
        pic_x = 13'(values[4]);
        pic_y = 13'(values[5]);
        pic_width = 7'(values[6]);
        pic_height = 7'(values[7]);
      end else if (token == "frame") begin
        int fields[10];
        int segments[$];
        segments.delete();
        code = $fscanf(script, "%d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2],
                       fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]);
        for (int s = 0; s < 2 * fields[9]; s++) begin
          int number;
          code = $fscanf(script, "%d", number);
          segments.push_back(number);
        end
        run_frame(fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
                  fields[7], fields[8], segments);
      end else begin
        fail({"unknown script token ", token});
        break;
      end
    end

    wait_idle();
    repeat (20) @(negedge clk);
    if (last_pixel_cycle > last_pixel_seen) begin
      fail("expected last_pixel never came");
    end
    finish_bench();
  end

  initial begin
    #(PERIOD * WATCHDOG);
    fail("watchdog");
    finish_bench();
  end

endmodule
