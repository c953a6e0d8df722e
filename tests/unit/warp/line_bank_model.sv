// Behavioural line bank with the wrapper's input and output registers.
module line_bank_model (
  input  logic        clk,
  input  logic        en,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] mask,
  output logic [31:0] rdata
);

  logic [31:0] memory [256];
  logic        en_q;
  logic        wen_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] mask_q;
  logic [31:0] dout;

  always_ff @(posedge clk) begin
    en_q <= en;
    wen_q <= wen;
    addr_q <= addr;
    wdata_q <= wdata;
    mask_q <= mask;
  end

  // Data out is scrambled on every cycle without a read, so that nothing
  // downstream can lean on the macro holding its output.
  always_ff @(posedge clk) begin
    if (en_q && wen_q) begin
      memory[addr_q] <= (memory[addr_q] & ~mask_q) | (wdata_q & mask_q);
      dout <= $urandom;
    end else if (en_q) begin
      dout <= memory[addr_q];
    end else begin
      dout <= $urandom;
    end
    rdata <= dout;
  end

endmodule
