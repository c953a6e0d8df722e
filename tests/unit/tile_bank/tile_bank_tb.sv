// Unit testbench of cbs_tile_bank on the tile macro model.
`timescale 1ns / 1ps

module tile_bank_tb;
  import cbs_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int LATENCY = TILE_READ_LATENCY;

  logic                       clk;
  logic                       reset_n;
  logic                       a_ren;
  logic [TILE_ADDR_WIDTH-1:0] a_addr;
  logic [TILE_DATA_WIDTH-1:0] a_rdata;
  logic                       b_ren;
  logic                       b_wen;
  logic [TILE_ADDR_WIDTH-1:0] b_addr;
  logic [TILE_DATA_WIDTH-1:0] b_wdata;
  logic [TILE_DATA_WIDTH-1:0] b_mask;
  logic [TILE_DATA_WIDTH-1:0] b_rdata;

  cbs_tile_bank dut (.*);

  logic [TILE_DATA_WIDTH-1:0] words [0:(1 << TILE_ADDR_WIDTH)-1];
  string test_case;
  int errors = 0;

  function automatic logic [31:0] pattern(input int addr, input int salt);
    return 32'h9E37_79B9 * (addr + 1) ^ (32'h0101_0101 * salt);
  endfunction

  task automatic idle();
    a_ren = 1'b0;
    a_addr = '0;
    b_ren = 1'b0;
    b_wen = 1'b0;
    b_addr = '0;
    b_wdata = '0;
    b_mask = '0;
  endtask

  // One request cycle: drive after the edge, let the next edge take it.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic expect_port(input string port, input int addr, input logic [31:0] want);
    logic [31:0] got;
    got = (port == "A") ? a_rdata : b_rdata;
    if (got !== want) begin
      $display("BENCH FAIL port %s address %0d read %08h, expected %08h", port, addr, got, want);
      errors++;
    end
  endtask

  task automatic write(input int addr, input logic [31:0] data, input logic [31:0] mask);
    b_wen = 1'b1;
    b_addr = addr[TILE_ADDR_WIDTH-1:0];
    b_wdata = data;
    b_mask = mask;
  endtask

  // Reads one address on port A LATENCY cycles after the request and compares.
  task automatic read_a_and_check(input int addr, input logic [31:0] want);
    idle();
    a_ren = 1'b1;
    a_addr = addr[TILE_ADDR_WIDTH-1:0];
    step();
    idle();
    repeat (LATENCY - 1) step();
    expect_port("A", addr, want);
  endtask

  // Accesses that the same-address rule allows, each read compared with the bench's copy
  task automatic legal_traffic();
    // fill addresses 0 to 31 on port B
    for (int addr = 0; addr < 32; addr++) begin
      idle();
      write(addr, pattern(addr, 0), '1);
      words[addr] = pattern(addr, 0);
      step();
    end
    idle();
    repeat (LATENCY) step();

    // a port A read and a port B write of two addresses at one edge
    a_ren = 1'b1;
    a_addr = 9'd3;
    write(4, pattern(4, 1), '1);
    step();
    idle();
    repeat (LATENCY - 1) step();
    expect_port("A", 3, words[3]);
    words[4] = pattern(4, 1);
    read_a_and_check(4, words[4]);

    // reads of one address on both ports at one edge
    a_ren = 1'b1;
    a_addr = 9'd7;
    b_ren = 1'b1;
    b_addr = 9'd7;
    step();
    idle();
    repeat (LATENCY - 1) step();
    expect_port("A", 7, words[7]);
    expect_port("B", 7, words[7]);

    // a read one edge after the write of its address returns the new word
    write(10, pattern(10, 2), '1);
    step();
    idle();
    a_ren = 1'b1;
    a_addr = 9'd10;
    step();
    idle();
    repeat (LATENCY - 1) step();
    expect_port("A", 10, pattern(10, 2));
    words[10] = pattern(10, 2);

    // a read one edge before the write of its address returns the old word
    a_ren = 1'b1;
    a_addr = 9'd12;
    step();
    idle();
    write(12, pattern(12, 3), '1);
    step();
    idle();
    repeat (LATENCY - 2) step();
    expect_port("A", 12, words[12]);
    words[12] = pattern(12, 3);
    repeat (2) step();
    read_a_and_check(12, words[12]);

    // a masked write keeps the bits whose mask is 0
    write(20, pattern(20, 4), 32'hFFFF_0000);
    step();
    idle();
    words[20] = (words[20] & 32'h0000_FFFF) | (pattern(20, 4) & 32'hFFFF_0000);
    step();
    read_a_and_check(20, words[20]);
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "apart";
    idle();

    // Port A's read enable held at 1 from the start, as a stuck bank input register
    // would hold it, so port A is never idle, not even in the reset
    if (test_case == "stuck") force dut.a_ren_q = 1'b1;

    // With +verilator+rand+reset+1 every register starts at 1, so the first edge, before
    // the reset, presents a read and a write of address 511. The model must not fire
    // there, since the bench arms it only after the reset.
    if (test_case == "ones") begin
      #(PERIOD / 2 - 1);
      if (reset_n !== 1'b1 || dut.a_ren_q !== 1'b1 || dut.b_wen_q !== 1'b1
          || dut.a_addr_q !== dut.b_addr_q) begin
        $display("BENCH FAIL the start state is not a read and a write of one address (run with +verilator+rand+reset+1)");
        $finish;
      end
      $display("start state: port A reads and port B writes address %0d before the reset", dut.a_addr_q);
      step();
      reset_n = 1'b0;
    end else begin
      reset_n = 1'b0;
      step();
    end

    // the model checks from here on, with the reset low at an edge; the unarmed case
    // leaves it off, and the model must fail the run at its end
    if (test_case != "unarmed") tile_macro_check::armed = 1'b1;
    repeat (3) step();
    reset_n = 1'b1;
    repeat (2) step();

    // Port A reads address 5 at every edge, and the write of address 5 on port B must
    // stop the run
    if (test_case == "stuck") begin
      a_addr = 9'd5;
      repeat (3) step();
      write(5, pattern(5, 1), '1);
      step();
      b_wen = 1'b0;
      repeat (LATENCY + 2) step();
      $display("the model did not stop the run on a write of the address that port A reads");
    end else if (test_case == "same") begin
      // a read and a write of one address at one edge, which the model must stop
      write(5, pattern(5, 0), '1);
      step();
      idle();
      repeat (2) step();
      a_ren = 1'b1;
      a_addr = 9'd5;
      write(5, pattern(5, 1), '1);
      step();
      idle();
      repeat (LATENCY + 2) step();
      $display("the model did not stop the run on a read and a write of address 5 at one edge");
    end else if (test_case == "apart" || test_case == "ones" || test_case == "unarmed") begin
      legal_traffic();
    end else begin
      $display("BENCH FAIL unknown case %s", test_case);
      $finish;
    end

    if (errors == 0) $display("BENCH PASS %s", test_case);
    else $display("BENCH FAIL %s: %0d errors", test_case, errors);
    $finish;
  end

  initial begin
    #(PERIOD * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
