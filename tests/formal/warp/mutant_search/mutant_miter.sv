// Miter of the warp against its copy with survivor 7 under the reader rules.
module mutant_miter
  import cbs_pkg::*;
#(
  parameter int MAX_WIDTH = 40,
  parameter int BANK_WORDS = 32
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [31:0]                                pin_tdata,
  input  logic                                       pin_tvalid,
  input  logic                                       pin_tlast,
  input  logic [1:0]                                 pin_tuser,
  input  logic [5:0]                                 frac_x,
  input  logic [5:0]                                 frac_y,
  input  logic [12:0]                                warp_width,
  input  logic [12:0]                                width_choice,
  input  logic [1:0][LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] idle_data
);

  localparam int RTL = 0;
  localparam int MUTANT = 1;
  localparam int INDEX_WIDTH = $clog2(BANK_WORDS);

  // POWER-ON RESET
  // The reset of the first cycle is wired in rather than assumed, so that
  // both copies leave it as the same logic and the solver can merge them.
  logic first_cycle = 1'b1;
  logic reset_n;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  assign reset_n = rst_n & !first_cycle;

  // PORT REGISTERS
  // Each copy has the top's own port registers, tvalid reset with the warp.
  logic [1:0][31:0] port_tdata;
  logic [1:0]       port_tvalid;
  logic [1:0]       port_tlast;
  logic [1:0][1:0]  port_tuser;

  for (genvar side = 0; side < 2; side++) begin : g_port
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        port_tvalid[side] <= 1'b0;
      end else begin
        port_tvalid[side] <= pin_tvalid;
      end
    end

    always_ff @(posedge clk) begin
      port_tdata[side] <= pin_tdata;
      port_tlast[side] <= pin_tlast;
      port_tuser[side] <= pin_tuser;
    end
  end

  // WARPS
  logic [1:0]                                        tready;
  logic [1:0][LINE_BANKS-1:0]                        line_en;
  logic [1:0][LINE_BANKS-1:0]                        line_wen;
  logic [1:0][LINE_BANKS-1:0][LINE_ADDR_WIDTH-1:0]   line_addr;
  logic [1:0][LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0]   line_wdata;
  logic [1:0][LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0]   line_mask;
  logic [1:0][LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0]   line_rdata;
  logic [1:0][15:0]                                  m_tdata;
  logic [1:0]                                        m_tvalid;
  logic [1:0]                                        m_tlast;
  logic [1:0][1:0]                                   m_tuser;

  cbs_warp u_rtl (
    .clk           (clk),
    .rst_n         (reset_n),
    .s_warp_tdata  (port_tdata[RTL]),
    .s_warp_tvalid (port_tvalid[RTL]),
    .s_warp_tlast  (port_tlast[RTL]),
    .s_warp_tuser  (port_tuser[RTL]),
    .s_warp_tready (tready[RTL]),
    .frac_x        (frac_x),
    .frac_y        (frac_y),
    .warp_width    (warp_width),
    .line_en       (line_en[RTL]),
    .line_wen      (line_wen[RTL]),
    .line_addr     (line_addr[RTL]),
    .line_wdata    (line_wdata[RTL]),
    .line_mask     (line_mask[RTL]),
    .line_rdata    (line_rdata[RTL]),
    .m_warp_tdata  (m_tdata[RTL]),
    .m_warp_tvalid (m_tvalid[RTL]),
    .m_warp_tlast  (m_tlast[RTL]),
    .m_warp_tuser  (m_tuser[RTL])
  );

  cbs_warp_mutant u_mutant (
    .clk           (clk),
    .rst_n         (reset_n),
    .s_warp_tdata  (port_tdata[MUTANT]),
    .s_warp_tvalid (port_tvalid[MUTANT]),
    .s_warp_tlast  (port_tlast[MUTANT]),
    .s_warp_tuser  (port_tuser[MUTANT]),
    .s_warp_tready (tready[MUTANT]),
    .frac_x        (frac_x),
    .frac_y        (frac_y),
    .warp_width    (warp_width),
    .line_en       (line_en[MUTANT]),
    .line_wen      (line_wen[MUTANT]),
    .line_addr     (line_addr[MUTANT]),
    .line_wdata    (line_wdata[MUTANT]),
    .line_mask     (line_mask[MUTANT]),
    .line_rdata    (line_rdata[MUTANT]),
    .m_warp_tdata  (m_tdata[MUTANT]),
    .m_warp_tvalid (m_tvalid[MUTANT]),
    .m_warp_tlast  (m_tlast[MUTANT]),
    .m_warp_tuser  (m_tuser[MUTANT])
  );

  // READER
  // The stream follows the RTL copy's tready. Where the copies' treadies
  // differ, the check below has already failed. Copy 4 of the input state
  // is the one that latches WARP_WIDTH.
  logic latch;

  assign latch = u_rtl.write_copy[4] & u_rtl.starts_frame_copy[4];

  warp_stream_rules #(
    .MAX_WIDTH (MAX_WIDTH)
  ) u_rules (
    .clk          (clk),
    .rst_n        (reset_n),
    .tdata        (pin_tdata),
    .tvalid       (pin_tvalid),
    .tlast        (pin_tlast),
    .tuser        (pin_tuser),
    .tready       (tready[RTL]),
    .width_choice (width_choice),
    .warp_width   (warp_width),
    .latch        (latch)
  );

  // BANK REQUESTS
  logic [1:0][LINE_BANKS-1:0] bank_read;
  logic [1:0][LINE_BANKS-1:0] bank_write;

  assign bank_read = line_en & ~line_wen;
  assign bank_write = line_en & line_wen;

`ifndef REQUESTS

  // LINE BANKS
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : g_bank
      line_bank_formal #(
        .WORDS (BANK_WORDS)
      ) u_bank (
        .clk       (clk),
        .reset_n   (reset_n),
        .en        (line_en[side][bank]),
        .wen       (line_wen[side][bank]),
        .addr      (line_addr[side][bank]),
        .wdata     (line_wdata[side][bank]),
        .mask      (line_mask[side][bank]),
        .idle_data (idle_data[side][bank]),
        .rdata     (line_rdata[side][bank])
      );
    end
  end

`ifdef CUT_FILTERS

  // FILTER CUT
  // The script cuts the result of every filter, so that the solver need not
  // compare two copies of the multipliers. A filter result is one function of
  // the samples and fraction that it took four cycles before, so results of
  // the two copies are assumed equal only where those inputs were equal.
  localparam int FILTER_LATENCY = 4;

  logic [FILTER_LATENCY-1:0] vertical_same = '0;
  logic [FILTER_LATENCY-1:0] horizontal_same = '0;

  always_ff @(posedge clk) begin
    vertical_same <= {vertical_same[FILTER_LATENCY-2:0],
                      u_rtl.vertical_samples == u_mutant.vertical_samples && u_rtl.fraction_y == u_mutant.fraction_y};
    horizontal_same <= {horizontal_same[FILTER_LATENCY-2:0],
                        u_rtl.window == u_mutant.window && u_rtl.fraction_x == u_mutant.fraction_x};
  end

  always_comb begin
    if (vertical_same[FILTER_LATENCY-1]) begin
      assume (u_rtl.vertical_value == u_mutant.vertical_value);
    end
    if (horizontal_same[FILTER_LATENCY-1]) begin
      assume (u_rtl.horizontal_value == u_mutant.horizontal_value);
    end
  end

`endif

  // PORTS EQUAL
  always_comb begin
    tready_equal: assert (tready[RTL] == tready[MUTANT]);
    tvalid_equal: assert (m_tvalid[RTL] == m_tvalid[MUTANT]);
    tdata_equal: assert (m_tdata[RTL] == m_tdata[MUTANT]);
    tlast_equal: assert (m_tlast[RTL] == m_tlast[MUTANT]);
    tuser_equal: assert (m_tuser[RTL] == m_tuser[MUTANT]);
  end

`else

  // REQUEST STREAMS
  // Without bank models the read data are one free value for both copies.
  // A word differs between the copies' banks once one copy writes it alone,
  // and agrees again when both write it in the same cycle. The banks of both
  // copies start equal, as in the port miter.
  assign line_rdata[RTL] = idle_data[RTL];
  assign line_rdata[MUTANT] = idle_data[RTL];

  logic [LINE_BANKS-1:0][BANK_WORDS-1:0] differs = '0;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LINE_BANKS; bank++) begin
      if (bank_write[RTL][bank] && bank_write[MUTANT][bank]
          && line_addr[RTL][bank] == line_addr[MUTANT][bank]) begin
        differs[bank][line_addr[RTL][bank][INDEX_WIDTH-1:0]] <= 1'b0;
      end else begin
        if (bank_write[RTL][bank]) begin
          differs[bank][line_addr[RTL][bank][INDEX_WIDTH-1:0]] <= 1'b1;
        end
        if (bank_write[MUTANT][bank]) begin
          differs[bank][line_addr[MUTANT][bank][INDEX_WIDTH-1:0]] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    tready_equal: assert (tready[RTL] == tready[MUTANT]);
    tvalid_equal: assert (m_tvalid[RTL] == m_tvalid[MUTANT]);
    tlast_equal: assert (m_tlast[RTL] == m_tlast[MUTANT]);
    tuser_equal: assert (m_tuser[RTL] == m_tuser[MUTANT]);
  end

  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : g_check
    always_comb begin
      if (line_en[RTL][bank]) begin
        rtl_in_range: assert (line_addr[RTL][bank] < 8'(BANK_WORDS));
      end
      if (line_en[MUTANT][bank]) begin
        mutant_in_range: assert (line_addr[MUTANT][bank] < 8'(BANK_WORDS));
      end
      reads_equal: assert (bank_read[RTL][bank] == bank_read[MUTANT][bank]);
      if (bank_read[RTL][bank]) begin
        read_address_equal: assert (line_addr[RTL][bank] == line_addr[MUTANT][bank]);
        read_word_equal: assert (!differs[bank][line_addr[RTL][bank][INDEX_WIDTH-1:0]]);
      end
      if (bank_write[RTL][bank] && bank_write[MUTANT][bank]) begin
        write_data_equal: assert (line_wdata[RTL][bank] == line_wdata[MUTANT][bank]);
      end
    end
  end

`endif

  // COVERS
  always_comb begin
    output_line: cover (m_tvalid[RTL] && m_tlast[RTL]);
    job_waits: cover (u_rtl.job_pending && u_rtl.job_active);
    stray_write: cover (|(bank_write[MUTANT] & ~bank_write[RTL]));
    line_while_job_waits: cover (m_tvalid[RTL] && m_tlast[RTL] && u_rtl.job_pending && u_rtl.job_active);
    frame_start_under_job: cover (pin_tvalid && tready[RTL] && pin_tuser[0] && u_rtl.job_active);
  end

endmodule
