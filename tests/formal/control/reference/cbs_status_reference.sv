// Made by tests/formal/control/snapshot.py from rtl/cbs_status.sv of commit 4735e85.
// Status registers of the clk domain that the AXI4-Lite slave reads.
module cbs_status_reference #(
  parameter int ESTIMATE_WIDTH = 24
) (
  input  logic                      clk,
  input  logic                      reset_n,            // synchronised, used synchronously
  input  logic [1:0]                irq_clear,          // axil_clk register, one axil_clk cycle per write
  output logic                      core_ready,         // clk domain out of reset, for the AXI4-Lite slave

  // SEQUENCER
  input  logic                      busy,
  input  logic                      have_previous,
  input  logic                      accept_event,
  input  logic                      accept_splice,
  input  logic                      overrun_event,
  input  logic [19:0]               latency,

  // UNIT RESULTS
  input  logic                      correction_event,
  input  logic                      correction_no_estimate,
  input  logic [15:0]               corr_x,
  input  logic [15:0]               corr_y,
  input  logic [5:0]                frac_x,
  input  logic [5:0]                frac_y,
  input  logic                      estimate_event,
  input  logic [ESTIMATE_WIDTH-1:0] estimate_x,
  input  logic [ESTIMATE_WIDTH-1:0] estimate_y,
  input  logic [15:0]               peak_height_perf,
  input  logic [15:0]               peak_height_pic,
  input  logic                      exponent_event,
  input  logic                      exponent_inverse,
  input  logic [4:0]                exponent,

  // REGISTER WORDS
  output logic [31:0]               status_word,
  output logic [1:0]                irq_status,
  output logic [31:0]               corr_last_word,
  output logic [31:0]               frac_last_word,
  output logic [31:0]               estimate_x_word,
  output logic [31:0]               estimate_y_word,
  output logic [31:0]               latency_word,
  output logic [31:0]               frame_count_word,
  output logic [31:0]               exponent_word,
  output logic [31:0]               peak_height_word
);

  // Every register here is read on axil_clk, so all of them reset on the
  // clock and change only at timed edges.
  logic                      status_busy;
  logic                      status_no_estimate;
  logic                      status_splice;
  logic                      status_have_previous;
  logic [1:0]                irq_clear_seen;
  logic [1:0]                irq_clear_pulse;
  logic [1:0]                irq_event;
  logic [15:0]               corr_last_x;
  logic [15:0]               corr_last_y;
  logic [5:0]                frac_last_x;
  logic [5:0]                frac_last_y;
  logic [ESTIMATE_WIDTH-1:0] estimate_last_x;
  logic [ESTIMATE_WIDTH-1:0] estimate_last_y;
  logic [15:0]               height_last_perf;
  logic [15:0]               height_last_pic;
  logic [19:0]               latency_last;
  logic [15:0]               processed_count;
  logic [15:0]               skipped_count;
  logic [4:0]                exponent_forward;
  logic [4:0]                exponent_inverse_last;

  // RESET STATE
  // The AXI4-Lite slave stalls on this copy of the reset, which changes only
  // on clk edges and so crosses as a timed signal.
  always_ff @(posedge clk) begin
    core_ready <= reset_n;
  end

  // CLEAR STROBES
  // A write lasts two clk cycles, so only its first cycle clears. An event in
  // the same cycle as a clear keeps its bit set.
  assign irq_clear_pulse = irq_clear & ~irq_clear_seen;
  assign irq_event = {overrun_event, correction_event};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_clear_seen <= '0;
      irq_status <= '0;
    end else begin
      irq_clear_seen <= irq_clear;
      irq_status <= irq_event | (irq_status & ~irq_clear_pulse);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_busy <= 1'b0;
      status_have_previous <= 1'b0;
      status_splice <= 1'b0;
      status_no_estimate <= 1'b0;
    end else begin
      status_busy <= busy;
      status_have_previous <= have_previous;
      if (accept_event) begin
        status_splice <= accept_splice;
      end
      if (correction_event) begin
        status_no_estimate <= correction_no_estimate;
      end
    end
  end

  // LAST FRAME
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corr_last_x <= '0;
      corr_last_y <= '0;
      frac_last_x <= '0;
      frac_last_y <= '0;
      latency_last <= '0;
      estimate_last_x <= '0;
      estimate_last_y <= '0;
      height_last_perf <= '0;
      height_last_pic <= '0;
      exponent_forward <= '0;
      exponent_inverse_last <= '0;
    end else begin
      if (correction_event) begin
        corr_last_x <= corr_x;
        corr_last_y <= corr_y;
        frac_last_x <= frac_x;
        frac_last_y <= frac_y;
        latency_last <= latency;
      end
      if (estimate_event) begin
        estimate_last_x <= estimate_x;
        estimate_last_y <= estimate_y;
        height_last_perf <= peak_height_perf;
        height_last_pic <= peak_height_pic;
      end
      if (exponent_event && !exponent_inverse) begin
        exponent_forward <= exponent;
      end
      if (exponent_event && exponent_inverse) begin
        exponent_inverse_last <= exponent;
      end
    end
  end

  // FRAME COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      processed_count <= '0;
      skipped_count <= '0;
    end else begin
      if (correction_event) begin
        processed_count <= processed_count + 16'd1;
      end
      if (overrun_event) begin
        skipped_count <= skipped_count + 16'd1;
      end
    end
  end

  // WORDS
  assign status_word = {28'd0, status_have_previous, status_splice, status_no_estimate, status_busy};
  assign corr_last_word = {corr_last_y, corr_last_x};
  assign frac_last_word = {18'd0, frac_last_y, 2'd0, frac_last_x};
  assign estimate_x_word = 32'(signed'(estimate_last_x));
  assign estimate_y_word = 32'(signed'(estimate_last_y));
  assign latency_word = {12'd0, latency_last};
  assign frame_count_word = {skipped_count, processed_count};
  assign exponent_word = {19'd0, exponent_inverse_last, 3'd0, exponent_forward};
  assign peak_height_word = {height_last_pic, height_last_perf};

endmodule
