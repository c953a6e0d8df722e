// Made by tests/formal/warp/snapshot.py from rtl/cbs_warp.sv of commit 2e4913c.
// Separable bicubic warp of the s_warp strips through the five line banks.
module cbs_warp_reference
  import cbs_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // S_WARP BEAT FROM THE PORT REGISTERS
  input  logic [31:0]                                    s_warp_tdata,
  input  logic                                           s_warp_tvalid,
  input  logic                                           s_warp_tlast,
  input  logic [1:0]                                     s_warp_tuser,
  output logic                                           s_warp_tready,

  // SETTINGS
  input  logic [5:0]                                     frac_x,
  input  logic [5:0]                                     frac_y,
  input  logic [12:0]                                    warp_width,

  // LINE BANKS
  output logic [LINE_BANKS-1:0]                          line_en,
  output logic [LINE_BANKS-1:0]                          line_wen,
  output logic [LINE_BANKS-1:0][LINE_ADDR_WIDTH-1:0]     line_addr,
  output logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0]     line_wdata,
  output logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0]     line_mask,
  input  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0]     line_rdata,

  // M_WARP
  output logic [15:0]                                    m_warp_tdata,
  output logic                                           m_warp_tvalid,
  output logic                                           m_warp_tlast,
  output logic [1:0]                                     m_warp_tuser
);

  localparam logic [12:0] STRIP_STEP = 13'd509;
  localparam int FILTER_LATENCY = 4;

  typedef struct packed {
    logic       valid;
    logic       odd;           // right pixel of the word
    logic       load;          // first column of the first job of a frame
    logic       out;
    logic       last;
    logic       frame_first;
    logic       strip_first;
    logic [2:0] bank;          // bank of tap -1
  } column_t;

  function automatic logic [2:0] next_bank(input logic [2:0] bank);
    return (bank == 3'd4) ? 3'd0 : bank + 3'd1;
  endfunction

  // INPUT QUALIFIER
  // The port register samples tvalid on every edge, so a beat counts only if
  // tready was high at that edge.
  logic ready;
  logic ready_seen;
  logic arrival;

  assign s_warp_tready = ready;
  assign arrival = s_warp_tvalid & ready_seen;

  // SKID BUFFER
  logic [1:0]  skid_count;
  logic [31:0] skid_data [2];
  logic        skid_last [2];
  logic [1:0]  skid_user [2];

  logic [31:0] head_data;
  logic        head_last;
  logic [1:0]  head_user;
  logic        head_valid;
  logic        take;

  assign head_valid = (skid_count != 2'd0) | arrival;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : s_warp_tdata;
  assign head_last = (skid_count != 2'd0) ? skid_last[0] : s_warp_tlast;
  assign head_user = (skid_count != 2'd0) ? skid_user[0] : s_warp_tuser;

  logic [1:0] kept;
  logic [1:0] skid_count_next;

  assign kept = skid_count - {1'b0, take & (skid_count != 2'd0)};
  assign skid_count_next = kept + {1'b0, arrival & ((skid_count != 2'd0) | !take)};

  always_ff @(posedge clk) begin
    if (take && skid_count != 2'd0) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
      skid_user[0] <= skid_user[1];
    end
    if (arrival && ((skid_count != 2'd0) || !take)) begin
      skid_data[kept[0]] <= s_warp_tdata;
      skid_last[kept[0]] <= s_warp_tlast;
      skid_user[kept[0]] <= s_warp_tuser;
    end
  end

  // READY
  // While a job reads the banks, ready rises on every other cycle at most,
  // which holds the input to the rate of the output.
  logic job_active;
  logic job_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready <= (skid_count_next == 2'd0) & !((job_active | job_pending) & ready);
      ready_seen <= ready;
    end
  end

  // LINE WRITER STATE
  logic        frame_seen;
  logic [7:0]  word;
  logic [2:0]  write_bank;
  logic [2:0]  strip_row;          // saturates at 4
  logic [12:0] strip_remaining;    // output columns from this strip to the line end
  logic [12:0] frame_width;
  logic        frame_pending;
  logic        last_line_job;
  logic [5:0]  frame_fraction_x;
  logic [5:0]  frame_fraction_y;

  // ACCEPTANCE
  // A new line may start only when no job still reads the bank that it is
  // about to overwrite, which is the bank of the line before last.
  logic line_free;
  logic discard;
  logic write;
  logic starts_frame;
  logic starts_strip;

  assign line_free = !job_pending & (!job_active | last_line_job);
  assign starts_frame = head_user[0];
  assign starts_strip = head_user[0] | head_user[1];
  assign discard = !frame_seen & !starts_frame;
  assign take = head_valid & (discard | (word != 8'd0) | line_free);
  assign write = take & !discard;

  // LINE END
  logic [2:0] row_now;
  logic       creates_job;
  logic [8:0] remaining_limited;

  assign row_now = starts_strip ? 3'd0 : strip_row;
  assign creates_job = write & head_last & (row_now >= 3'd3);
  assign remaining_limited = (strip_remaining > 13'd511) ? 9'd511 : strip_remaining[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      word <= 8'd0;
      write_bank <= 3'd0;
      strip_row <= 3'd0;
      frame_pending <= 1'b0;
      last_line_job <= 1'b0;
    end else if (write) begin
      if (starts_frame) begin
        frame_seen <= 1'b1;
        frame_pending <= 1'b1;
      end
      if (head_last) begin
        word <= 8'd0;
        write_bank <= next_bank(write_bank);
        strip_row <= (row_now == 3'd4) ? 3'd4 : row_now + 3'd1;
        last_line_job <= creates_job;
        if (creates_job) begin
          frame_pending <= 1'b0;
        end
      end else begin
        word <= word + 8'd1;
        if (starts_strip) begin
          strip_row <= 3'd0;
        end
      end
    end
  end

  // FRAME AND STRIP SETTINGS
  always_ff @(posedge clk) begin
    if (write && starts_frame) begin
      frame_width <= warp_width;
      strip_remaining <= warp_width;
      frame_fraction_x <= frac_x;
      frame_fraction_y <= frac_y;
    end else if (write && starts_strip) begin
      strip_remaining <= (strip_remaining <= STRIP_STEP) ? frame_width : strip_remaining - STRIP_STEP;
    end
  end

  // JOB QUEUE
  logic [2:0] job_bank;              // bank of the newest line
  logic [7:0] job_last_word;
  logic [8:0] job_remaining;         // output columns left in the line, at most 511
  logic       job_strip_first;
  logic       job_frame_first;
  logic [2:0] pending_bank;
  logic [7:0] pending_last_word;
  logic [8:0] pending_remaining;
  logic       pending_strip_first;
  logic       pending_frame_first;

  logic [8:0] column;
  logic       job_done;

  assign job_done = job_active & (column == {job_last_word, 1'b1});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_pending <= 1'b0;
      column <= 9'd0;
    end else begin
      if (!job_active || job_done) begin
        job_active <= job_pending;
        job_pending <= creates_job;
      end else if (creates_job) begin
        job_pending <= 1'b1;
      end
      column <= job_done ? 9'd0 : column + {8'd0, job_active};
    end
  end

  always_ff @(posedge clk) begin
    if (creates_job) begin
      pending_bank <= write_bank;
      pending_last_word <= word;
      pending_remaining <= remaining_limited;
      pending_strip_first <= row_now == 3'd3;
      pending_frame_first <= frame_pending;
    end
    if (!job_active || job_done) begin
      job_bank <= pending_bank;
      job_last_word <= pending_last_word;
      job_remaining <= pending_remaining;
      job_strip_first <= pending_strip_first;
      job_frame_first <= pending_frame_first;
    end
  end

  // COLUMN CONTROL
  // Output j of a line comes with column j + 3. It is dropped from the
  // column where the strip passes WARP_WIDTH, which also drops the padded
  // pixel of an odd last strip.
  column_t    issue;
  logic       read;
  logic [8:0] output_column;

  assign read = job_active & !column[0];
  assign output_column = column - 9'd3;

  always_comb begin
    issue = '0;
    if (job_active) begin
      issue.valid = 1'b1;
      issue.odd = column[0];
      issue.load = job_frame_first & (column == 9'd0);
      issue.out = (column >= 9'd3) & (output_column < job_remaining);
      issue.last = (column == {job_last_word, 1'b1}) | (output_column + 9'd1 == job_remaining);
      issue.frame_first = job_frame_first & (column == 9'd3);
      issue.strip_first = job_strip_first & (column == 9'd3);
      issue.bank = next_bank(next_bank(job_bank));
    end
  end

  // BANK REQUESTS
  logic [2:0]  skipped_bank;
  logic [31:0] write_data;

  assign skipped_bank = next_bank(job_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_en <= '0;
      line_wen <= '0;
      line_addr <= '0;
    end else begin
      for (int bank = 0; bank < LINE_BANKS; bank++) begin
        if (write && write_bank == 3'(bank)) begin
          line_en[bank] <= 1'b1;
          line_wen[bank] <= 1'b1;
          line_addr[bank] <= word;
        end else if (read && skipped_bank != 3'(bank)) begin
          line_en[bank] <= 1'b1;
          line_wen[bank] <= 1'b0;
          line_addr[bank] <= column[8:1];
        end else begin
          line_en[bank] <= 1'b0;
          line_wen[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_data <= head_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < LINE_BANKS; bank++) begin
      line_wdata[bank] = write_data;
      line_mask[bank] = '1;
    end
  end

  // READ LATENCY
  column_t request_column;
  column_t bank_column;
  column_t macro_column;
  column_t data_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_column <= '0;
      bank_column <= '0;
      macro_column <= '0;
      data_column <= '0;
    end else begin
      request_column <= issue;
      bank_column <= request_column;
      macro_column <= bank_column;
      data_column <= macro_column;
    end
  end

  // PIXEL SELECTION
  // The right pixels of a word are kept for the next cycle, because the bank
  // output holds its data for one cycle only.
  logic [LINE_BANKS-1:0][15:0] right_pixels;
  logic [LINE_BANKS-1:0][15:0] source;
  logic [3:0][16:0]            vertical_samples;
  column_t                     sample_column;

  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : g_pixels
    always_ff @(posedge clk) begin
      if (data_column.valid && !data_column.odd) begin
        right_pixels[bank] <= line_rdata[bank][31:16];
      end
    end

    assign source[bank] = data_column.odd ? right_pixels[bank] : line_rdata[bank][15:0];
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      vertical_samples[tap] <= {1'b0, source[(32'(data_column.bank) + tap) % LINE_BANKS]};
    end
  end

  // VERTICAL PASS
  // The fraction of a new frame takes over with the first column of its
  // first job, while columns of the previous frame may still be in the
  // pipeline behind it.
  logic [5:0]         fraction_y;
  logic signed [17:0] vertical_value;
  column_t            vertical_delay [FILTER_LATENCY];
  column_t            vertical_column;

  always_ff @(posedge clk) begin
    if (data_column.load) begin
      fraction_y <= frame_fraction_y;
    end
  end

  cbs_warp_filter_reference #(
    .SAMPLE_WIDTH (17)
  ) u_vertical (
    .clk      (clk),
    .samples  (vertical_samples),
    .fraction (fraction_y),
    .result   (vertical_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_column <= '0;
      for (int stage = 0; stage < FILTER_LATENCY; stage++) begin
        vertical_delay[stage] <= '0;
      end
    end else begin
      sample_column <= data_column;
      vertical_delay[0] <= sample_column;
      for (int stage = 1; stage < FILTER_LATENCY; stage++) begin
        vertical_delay[stage] <= vertical_delay[stage - 1];
      end
    end
  end

  assign vertical_column = vertical_delay[FILTER_LATENCY - 1];

  // COLUMN WINDOW
  logic [3:0][17:0] window;
  column_t          window_column;

  always_ff @(posedge clk) begin
    if (vertical_column.valid) begin
      window <= {vertical_value, window[3:1]};
    end
  end

  // HORIZONTAL PASS
  logic [5:0]         fraction_x;
  logic signed [17:0] horizontal_value;
  column_t            horizontal_delay [FILTER_LATENCY];
  column_t            horizontal_column;

  always_ff @(posedge clk) begin
    if (vertical_column.load) begin
      fraction_x <= frame_fraction_x;
    end
  end

  cbs_warp_filter_reference #(
    .SAMPLE_WIDTH (18)
  ) u_horizontal (
    .clk      (clk),
    .samples  (window),
    .fraction (fraction_x),
    .result   (horizontal_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_column <= '0;
      for (int stage = 0; stage < FILTER_LATENCY; stage++) begin
        horizontal_delay[stage] <= '0;
      end
    end else begin
      window_column <= vertical_column.valid ? vertical_column : '0;
      horizontal_delay[0] <= window_column;
      for (int stage = 1; stage < FILTER_LATENCY; stage++) begin
        horizontal_delay[stage] <= horizontal_delay[stage - 1];
      end
    end
  end

  assign horizontal_column = horizontal_delay[FILTER_LATENCY - 1];

  // OUTPUT AND CLAMP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_warp_tdata <= 16'd0;
      m_warp_tvalid <= 1'b0;
      m_warp_tlast <= 1'b0;
      m_warp_tuser <= 2'd0;
    end else begin
      m_warp_tvalid <= horizontal_column.out;
      m_warp_tlast <= horizontal_column.out & horizontal_column.last;
      m_warp_tuser <= horizontal_column.out ? {horizontal_column.strip_first, horizontal_column.frame_first} : 2'd0;
      if (horizontal_column.out) begin
        if (horizontal_value[17]) begin
          m_warp_tdata <= 16'd0;
        end else if (horizontal_value[16]) begin
          m_warp_tdata <= 16'hFFFF;
        end else begin
          m_warp_tdata <= horizontal_value[15:0];
        end
      end
    end
  end

  // HAZARD CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrival && skid_count == 2'd2))
        else $error("s_warp beat arrived with the skid buffer full");
      assert (!(creates_job && job_pending && !(!job_active || job_done)))
        else $error("warp job queue overflow");
    end
  end

endmodule
