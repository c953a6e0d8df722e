module cross_power_tb;
  import cbs_pkg::*;

  localparam int TILE_WORDS = TILE_BANKS * 512;
  localparam int PHASE_WORDS = PHASE_BANKS * 512;
  localparam int PASS_CYCLES = 2075;        // from the start cycle to the done cycle
  localparam int SHARED_SLOTS = 682;
  localparam int RESTART_CYCLE = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic have_previous = 1'b0;
  logic done;

  always #4.255 clk = ~clk;

  logic [TILE_BANKS-1:0]                      tile_a_ren;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata;
  logic [TILE_BANKS-1:0]                      tile_b_ren;
  logic [TILE_BANKS-1:0]                      tile_b_wen;
  logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask;
  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata;

  logic [PHASE_BANKS-1:0]                       phase_en;
  logic [PHASE_BANKS-1:0]                       phase_we;
  logic [PHASE_BANKS-1:0][PHASE_ADDR_WIDTH-1:0] phase_addr;
  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_wdata;
  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_mask;
  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_rdata;

  cbs_cross_power dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // TILE BANK MODEL
  // Bank input register, macro, DOUT register. The macro output is random
  // in a cycle without a read, so data taken a cycle late is caught.
  logic [31:0] tile_memory [TILE_WORDS];
  logic [TILE_BANKS-1:0]       a_ren_in, b_ren_in, b_wen_in;
  logic [TILE_BANKS-1:0][8:0]  a_addr_in, b_addr_in;
  logic [TILE_BANKS-1:0][31:0] b_wdata_in, b_mask_in;
  logic [TILE_BANKS-1:0][31:0] a_macro, b_macro;

  int tile_reads [TILE_WORDS];
  int tile_writes [TILE_WORDS];
  int port_b_reads;
  int hold_cycles;
  bit tracking = 1'b0;

  always @(posedge clk) begin
    a_ren_in <= tile_a_ren;
    a_addr_in <= tile_a_addr;
    b_ren_in <= tile_b_ren;
    b_wen_in <= tile_b_wen;
    b_addr_in <= tile_b_addr;
    b_wdata_in <= tile_b_wdata;
    b_mask_in <= tile_b_mask;
    for (int b = 0; b < TILE_BANKS; b++) begin
      int a_index;
      int b_index;
      a_index = b * 512 + int'(a_addr_in[b]);
      b_index = b * 512 + int'(b_addr_in[b]);
      a_macro[b] <= a_ren_in[b] ? tile_memory[a_index] : $urandom;
      b_macro[b] <= b_ren_in[b] ? tile_memory[b_index] : $urandom;
      if (b_wen_in[b]) begin
        tile_memory[b_index] <= (tile_memory[b_index] & ~b_mask_in[b]) | (b_wdata_in[b] & b_mask_in[b]);
      end
      if (b_ren_in[b] && b_wen_in[b]) begin
        fail($sformatf("bank %0d port B reads and writes in one cycle", b));
      end
      if (a_ren_in[b] && b_wen_in[b] && a_addr_in[b] == b_addr_in[b]) begin
        fail($sformatf("bank %0d address %0d read and written in one cycle", b, a_addr_in[b]));
      end
      if (tracking) begin
        if (a_ren_in[b]) begin
          tile_reads[a_index]++;
          if (tile_writes[a_index] != 0) begin
            fail($sformatf("stale read, bank %0d address %0d", b, a_addr_in[b]));
          end
        end
        if (b_ren_in[b]) begin
          tile_reads[b_index]++;
          port_b_reads++;
          if (tile_writes[b_index] != 0) begin
            fail($sformatf("stale read on port B, bank %0d address %0d", b, b_addr_in[b]));
          end
        end
        if (b_wen_in[b]) begin
          tile_writes[b_index]++;
          if (tile_reads[b_index] == 0) begin
            fail($sformatf("write before read, bank %0d address %0d", b, b_addr_in[b]));
          end
          if (b_mask_in[b] != '1) begin
            fail("partial tile write");
          end
        end
      end
    end
    tile_a_rdata <= a_macro;
    tile_b_rdata <= b_macro;
    if (tracking && dut.hold_valid) begin
      hold_cycles++;
    end
  end

  // PHASE BANK MODEL
  logic [63:0] phase_memory [PHASE_WORDS];
  logic [PHASE_BANKS-1:0]       phase_en_in, phase_we_in;
  logic [PHASE_BANKS-1:0][8:0]  phase_addr_in;
  logic [PHASE_BANKS-1:0][63:0] phase_wdata_in, phase_mask_in, phase_macro;

  int phase_reads [PHASE_WORDS];
  int phase_writes [PHASE_WORDS];

  always @(posedge clk) begin
    phase_en_in <= phase_en;
    phase_we_in <= phase_we;
    phase_addr_in <= phase_addr;
    phase_wdata_in <= phase_wdata;
    phase_mask_in <= phase_mask;
    for (int p = 0; p < PHASE_BANKS; p++) begin
      int index;
      index = p * 512 + int'(phase_addr_in[p]);
      phase_macro[p] <= (phase_en_in[p] && !phase_we_in[p]) ? phase_memory[index] : {$urandom, $urandom};
      if (phase_en_in[p] && phase_we_in[p]) begin
        phase_memory[index] <= (phase_memory[index] & ~phase_mask_in[p]) | (phase_wdata_in[p] & phase_mask_in[p]);
        if (tracking) begin
          phase_writes[index]++;
          if (have_previous && phase_reads[index] == 0) begin
            fail($sformatf("phase address %0d written before it was read", phase_addr_in[p]));
          end
        end
      end
      if (phase_en_in[p] && !phase_we_in[p] && tracking) begin
        phase_reads[index]++;
        if (phase_writes[index] != 0) begin
          fail($sformatf("phase address %0d read after it was written", phase_addr_in[p]));
        end
      end
    end
    phase_rdata <= phase_macro;
  end

  // QUIET PORTS
  task automatic check_quiet(input string when);
    if (tile_a_ren != '0 || tile_b_ren != '0 || tile_b_wen != '0 || phase_en != '0 || done !== 1'b0) begin
      fail($sformatf("bank request or done %s", when));
    end
  endtask

  // RESULT CHECKS
  logic [31:0] expected_tile [TILE_WORDS];
  logic [63:0] expected_phase [PHASE_WORDS];

  task automatic check_pass(input string directory, input int index, input bit previous);
    int mismatches;
    mismatches = 0;
    $readmemh($sformatf("%s/tile_out_%0d.hex", directory, index), expected_tile);
    $readmemh($sformatf("%s/phase_out_%0d.hex", directory, index), expected_phase);
    for (int i = 0; i < TILE_WORDS; i++) begin
      if (tile_memory[i] !== expected_tile[i]) begin
        mismatches++;
        fail($sformatf("tile bank %0d address %0d: %08x, expected %08x", i / 512, i % 512, tile_memory[i], expected_tile[i]));
      end
      if (tile_reads[i] != 1 || tile_writes[i] != 1) begin
        fail($sformatf("tile bank %0d address %0d read %0d and written %0d times", i / 512, i % 512, tile_reads[i], tile_writes[i]));
      end
    end
    for (int i = 0; i < PHASE_WORDS; i++) begin
      if (phase_memory[i] !== expected_phase[i]) begin
        mismatches++;
        fail($sformatf("phase bank %0d address %0d: %016x, expected %016x", i / 512, i % 512, phase_memory[i], expected_phase[i]));
      end
      if (phase_writes[i] != 1 || phase_reads[i] != int'(previous)) begin
        fail($sformatf("phase bank %0d address %0d read %0d and written %0d times", i / 512, i % 512, phase_reads[i], phase_writes[i]));
      end
    end
    if (port_b_reads != SHARED_SLOTS) begin
      fail($sformatf("%0d port B reads, expected %0d", port_b_reads, SHARED_SLOTS));
    end
    if (hold_cycles == 0) begin
      fail("the hold register was never used");
    end
    $display("pass %0d: have_previous %0d, %0d mismatches, %0d port B reads, hold in use %0d cycles", index, previous, mismatches, port_b_reads, hold_cycles);
  endtask

  // SEQUENCE
  logic [31:0] control [16];
  string directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("BENCH FAIL: no +vectors");
      $fatal(1);
    end
    $readmemh({directory, "/control.hex"}, control);
    $readmemh({directory, "/phase_init.hex"}, phase_memory);

    repeat (3) @(negedge clk);
    check_quiet("in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_quiet("after reset");

    for (int index = 0; index < int'(control[0]); index++) begin
      int reset_cycle;
      int cycles;
      have_previous = control[1 + 2 * index][0];
      reset_cycle = int'(control[2 + 2 * index]);
      $readmemh($sformatf("%s/tile_in_%0d.hex", directory, index), tile_memory);
      for (int i = 0; i < TILE_WORDS; i++) begin
        tile_reads[i] = 0;
        tile_writes[i] = 0;
      end
      for (int i = 0; i < PHASE_WORDS; i++) begin
        phase_reads[i] = 0;
        phase_writes[i] = 0;
      end
      port_b_reads = 0;
      hold_cycles = 0;
      tracking = reset_cycle == 0;

      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;

      if (reset_cycle != 0) begin
        repeat (reset_cycle - 1) @(negedge clk);
        rst_n = 1'b0;
        #1;
        check_quiet("in reset");
        repeat (2) @(negedge clk);
        check_quiet("in reset");
        rst_n = 1'b1;
        $display("pass %0d: reset after %0d cycles", index, reset_cycle);
        continue;
      end

      while (done !== 1'b1 && cycles < 3000) begin
        if (cycles == RESTART_CYCLE) begin
          start = 1'b1;
        end else begin
          start = 1'b0;
        end
        @(negedge clk);
        cycles++;
      end
      start = 1'b0;
      if (cycles != PASS_CYCLES) begin
        fail($sformatf("pass took %0d cycles, expected %0d", cycles, PASS_CYCLES));
      end
      $display("pass %0d: %0d cycles from start to done", index, cycles);

      @(negedge clk);
      check_quiet("after done");
      repeat (4) @(negedge clk);
      check_quiet("after done");
      check_pass(directory, index, have_previous);
    end

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
