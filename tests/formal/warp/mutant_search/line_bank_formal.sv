// Line bank with the wrapper's registers and a free output in cycles without a read.
module line_bank_formal #(
  parameter int WORDS = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        en,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] mask,
  input  logic [31:0] idle_data,
  output logic [31:0] rdata
);

  localparam int INDEX_WIDTH = $clog2(WORDS);

  // The array holds only the words that frames up to the width bound use,
  // and the mask is always all ones. Both are asserted.
  always_comb begin
    if (en) begin
      assert (addr < 8'(WORDS));
    end
    if (en && wen) begin
      assert (mask == '1);
    end
  end

  logic                   en_q;
  logic                   wen_q;
  logic [INDEX_WIDTH-1:0] index_q;
  logic [31:0]            wdata_q;
  logic [31:0]            dout;
  logic [31:0]            memory [WORDS];

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      en_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      en_q <= en;
      wen_q <= wen;
    end
  end

  always_ff @(posedge clk) begin
    index_q <= addr[INDEX_WIDTH-1:0];
    wdata_q <= wdata;
  end

  // MACRO AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (en_q && wen_q) begin
      memory[index_q] <= wdata_q;
    end
    dout <= (en_q && !wen_q) ? memory[index_q] : idle_data;
    rdata <= dout;
  end

endmodule
