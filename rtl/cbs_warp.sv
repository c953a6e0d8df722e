// Separable bicubic warp of the s_warp strips through the five line banks.
module cbs_warp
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
    logic       out;
    logic       last;
    logic       frame_first;
    logic       strip_first;
    logic [2:0] bank;          // bank of tap -1
  } column_t;

  function automatic logic [2:0] next_bank(input logic [2:0] bank);
    return (bank == 3'd4) ? 3'd0 : bank + 3'd1;
  endfunction

  // INPUT CONTROL COPIES
  // The acceptance of a beat enables about 300 flops. Every group of them
  // has its own copy of the state that decides it, so that the decision is
  // made next to its loads and no wide buffer tree sits behind a compare.
  localparam int CONTROL = 0;      // skid count, ready, writer and job state
  localparam int QUEUE = 1;        // pending job
  localparam int DATA_LOW = 2;     // write data, bits 15 to 0, and queued frac_x
  localparam int DATA_HIGH = 3;    // write data, bits 31 to 16, and queued frac_y
  localparam int SETTINGS = 4;     // frame width, fractions and strip width
  localparam int SKID_HEAD = 5;
  localparam int SKID_TAIL = 6;
  localparam int BANK_LOW = 7;     // requests of banks 0 to 2
  localparam int BANK_HIGH = 8;    // requests of banks 3 and 4
  localparam int COPIES = 9;

  logic [COPIES-1:0][1:0] skid_count_copy;
  logic [COPIES-1:0]      ready_seen_copy;
  logic [COPIES-1:0]      frame_seen_copy;
  logic [COPIES-1:0][7:0] word_copy;
  logic [COPIES-1:0]      job_pending_copy;
  logic [COPIES-1:0]      job_active_copy;
  logic [COPIES-1:0]      last_line_job_copy;

  logic [COPIES-1:0] skid_empty_copy;
  logic [COPIES-1:0] arrival_copy;
  logic [COPIES-1:0] starts_frame_copy;
  logic [COPIES-1:0] starts_strip_copy;
  logic [COPIES-1:0] head_last_copy;
  logic [COPIES-1:0] take_copy;
  logic [COPIES-1:0] write_copy;

  logic [31:0] skid_data [2];
  logic        skid_last [2];
  logic [1:0]  skid_user [2];

  // A new line may start only when no job still reads the bank that it is
  // about to overwrite, which is the bank of the line before last. The port
  // register samples tvalid on every edge, so a beat counts only if tready
  // was high at that edge.
  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      skid_empty_copy[copy] = skid_count_copy[copy] == 2'd0;
      arrival_copy[copy] = s_warp_tvalid & ready_seen_copy[copy];
      starts_frame_copy[copy] = skid_empty_copy[copy] ? s_warp_tuser[0] : skid_user[0][0];
      starts_strip_copy[copy] = skid_empty_copy[copy] ? (s_warp_tuser[0] | s_warp_tuser[1]) : (skid_user[0][0] | skid_user[0][1]);
      head_last_copy[copy] = skid_empty_copy[copy] ? s_warp_tlast : skid_last[0];
      take_copy[copy] = (!skid_empty_copy[copy] | arrival_copy[copy])
                        & ((!frame_seen_copy[copy] & !starts_frame_copy[copy]) | (word_copy[copy] != 8'd0)
                           | (!job_pending_copy[copy] & (!job_active_copy[copy] | last_line_job_copy[copy])));
      write_copy[copy] = take_copy[copy] & (frame_seen_copy[copy] | starts_frame_copy[copy]);
    end
  end

  logic [1:0] skid_count;
  logic [7:0] word;
  logic       frame_seen;
  logic       job_active;
  logic       job_pending;
  logic       last_line_job;
  logic       arrival;
  logic       skid_empty;
  logic       take;
  logic       write;
  logic       starts_frame;
  logic       starts_strip;
  logic       head_last;

  assign skid_count = skid_count_copy[CONTROL];
  assign word = word_copy[CONTROL];
  assign frame_seen = frame_seen_copy[CONTROL];
  assign job_active = job_active_copy[CONTROL];
  assign job_pending = job_pending_copy[CONTROL];
  assign last_line_job = last_line_job_copy[CONTROL];
  assign arrival = arrival_copy[CONTROL];
  assign skid_empty = skid_empty_copy[CONTROL];
  assign take = take_copy[CONTROL];
  assign write = write_copy[CONTROL];
  assign starts_frame = starts_frame_copy[CONTROL];
  assign starts_strip = starts_strip_copy[CONTROL];
  assign head_last = head_last_copy[CONTROL];

  // SKID BUFFER
  logic [1:0] kept;
  logic [1:0] skid_count_next;

  assign kept = skid_count - {1'b0, take & !skid_empty};
  assign skid_count_next = kept + {1'b0, arrival & (!skid_empty | !take)};

  logic head_shift;
  logic head_insert;
  logic tail_insert;

  assign head_shift = take_copy[SKID_HEAD] & !skid_empty_copy[SKID_HEAD];
  assign head_insert = arrival_copy[SKID_HEAD] & (!skid_empty_copy[SKID_HEAD] | !take_copy[SKID_HEAD])
                       & (skid_count_copy[SKID_HEAD][0] == head_shift);
  assign tail_insert = arrival_copy[SKID_TAIL] & (!skid_empty_copy[SKID_TAIL] | !take_copy[SKID_TAIL])
                       & (skid_count_copy[SKID_TAIL][0] != (take_copy[SKID_TAIL] & !skid_empty_copy[SKID_TAIL]));

  always_ff @(posedge clk) begin
    if (head_insert) begin
      skid_data[0] <= s_warp_tdata;
      skid_last[0] <= s_warp_tlast;
      skid_user[0] <= s_warp_tuser;
    end else if (head_shift) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
      skid_user[0] <= skid_user[1];
    end
    if (tail_insert) begin
      skid_data[1] <= s_warp_tdata;
      skid_last[1] <= s_warp_tlast;
      skid_user[1] <= s_warp_tuser;
    end
  end

  // READY
  // While a job reads the banks, ready rises on every other cycle at most,
  // which holds the input to the rate of the output. The port register has
  // a twin for the internal loads.
  logic ready;
  logic ready_twin;
  logic ready_next;

  assign s_warp_tready = ready;
  assign ready_next = (skid_count_next == 2'd0) & !((job_active | job_pending) & ready_twin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // LINE WRITER STATE
  logic [2:0]  write_bank;
  logic [2:0]  strip_row;          // saturates at 4
  logic [12:0] strip_remaining;    // output columns from this strip to the line end
  logic [12:0] frame_width;
  logic        frame_pending;
  logic [5:0]  frame_fraction_x;
  logic [5:0]  frame_fraction_y;

  logic [2:0] row_now;
  logic       creates_job;
  logic [7:0] word_next;
  logic       last_line_job_next;
  logic       frame_seen_next;

  assign row_now = starts_strip ? 3'd0 : strip_row;
  assign creates_job = write & head_last & (row_now >= 3'd3);
  assign word_next = !write ? word : (head_last ? 8'd0 : word + 8'd1);
  assign last_line_job_next = (write & head_last) ? creates_job : last_line_job;
  assign frame_seen_next = frame_seen | (write & starts_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 3'd0;
      strip_row <= 3'd0;
      frame_pending <= 1'b0;
    end else if (write) begin
      if (starts_frame) begin
        frame_pending <= 1'b1;
      end
      if (head_last) begin
        write_bank <= next_bank(write_bank);
        strip_row <= (row_now == 3'd4) ? 3'd4 : row_now + 3'd1;
        if (creates_job) begin
          frame_pending <= 1'b0;
        end
      end else if (starts_strip) begin
        strip_row <= 3'd0;
      end
    end
  end

  // FRAME AND STRIP SETTINGS
  always_ff @(posedge clk) begin
    if (write_copy[SETTINGS] && starts_frame_copy[SETTINGS]) begin
      frame_width <= warp_width;
      strip_remaining <= warp_width;
      frame_fraction_x <= frac_x;
      frame_fraction_y <= frac_y;
    end else if (write_copy[SETTINGS] && starts_strip_copy[SETTINGS]) begin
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
  logic [5:0] pending_fraction_x;
  logic [5:0] pending_fraction_y;

  logic [8:0] column;
  logic       job_done;
  logic       job_active_next;
  logic       job_pending_next;

  assign job_done = job_active & (column == {job_last_word, 1'b1});
  assign job_active_next = (!job_active || job_done) ? job_pending : job_active;
  assign job_pending_next = (!job_active || job_done) ? creates_job : (job_pending | creates_job);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 9'd0;
    end else begin
      column <= job_done ? 9'd0 : column + {8'd0, job_active};
    end
  end

  logic       queue_job;
  logic       queue_load;
  logic [8:0] remaining_limited;
  logic       queue_fraction_x;
  logic       queue_fraction_y;

  assign queue_job = write_copy[QUEUE] & head_last_copy[QUEUE] & !starts_strip_copy[QUEUE] & (strip_row >= 3'd3);
  assign queue_fraction_x = write_copy[DATA_LOW] & head_last_copy[DATA_LOW] & !starts_strip_copy[DATA_LOW] & (strip_row >= 3'd3);
  assign queue_fraction_y = write_copy[DATA_HIGH] & head_last_copy[DATA_HIGH] & !starts_strip_copy[DATA_HIGH] & (strip_row >= 3'd3);
  assign queue_load = !job_active_copy[QUEUE] | job_done;
  assign remaining_limited = (strip_remaining > 13'd511) ? 9'd511 : strip_remaining[8:0];

  // Every queued job keeps the fractions of its own frame, because the next
  // frame start can overwrite the frame settings before the first job of a
  // short frame reaches the filter. The running job reads them from the queue
  // entry, since the first job of a frame is never queued while a job of the
  // previous frame still issues columns (checked below). Their queue enables
  // come from the write data copies, so that no existing enable gains loads.
  always_ff @(posedge clk) begin
    if (queue_job) begin
      pending_bank <= write_bank;
      pending_last_word <= word_copy[QUEUE];
      pending_remaining <= remaining_limited;
      pending_strip_first <= strip_row == 3'd3;
      pending_frame_first <= frame_pending;
    end
    if (queue_fraction_x) begin
      pending_fraction_x <= frame_fraction_x;
    end
    if (queue_fraction_y) begin
      pending_fraction_y <= frame_fraction_y;
    end
    if (queue_load) begin
      job_bank <= pending_bank;
      job_last_word <= pending_last_word;
      job_remaining <= pending_remaining;
      job_strip_first <= pending_strip_first;
      job_frame_first <= pending_frame_first;
    end
  end

  // STATE COPIES
  // Each copy has an always block of its own, because synthesis merges
  // equal bits of one register even where it keeps the register.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_state
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_count_copy[copy] <= 2'd0;
        ready_seen_copy[copy] <= 1'b0;
        frame_seen_copy[copy] <= 1'b0;
        word_copy[copy] <= 8'd0;
        job_pending_copy[copy] <= 1'b0;
        job_active_copy[copy] <= 1'b0;
        last_line_job_copy[copy] <= 1'b0;
      end else begin
        skid_count_copy[copy] <= skid_count_next;
        ready_seen_copy[copy] <= ready_twin;
        frame_seen_copy[copy] <= frame_seen_next;
        word_copy[copy] <= word_next;
        job_pending_copy[copy] <= job_pending_next;
        job_active_copy[copy] <= job_active_next;
        last_line_job_copy[copy] <= last_line_job_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_twin <= 1'b0;
    end else begin
      ready_twin <= ready_next;
    end
  end

  // COLUMN CONTROL
  // Output j of a line comes with column j + 3. It is dropped from the
  // column where the strip passes WARP_WIDTH, which also drops the padded
  // pixel of an odd last strip.
  column_t    issue;
  logic [8:0] output_column;

  assign output_column = column - 9'd3;

  always_comb begin
    issue = '0;
    if (job_active) begin
      issue.valid = 1'b1;
      issue.odd = column[0];
      issue.out = (column >= 9'd3) & (output_column < job_remaining);
      issue.last = job_done | (output_column + 9'd1 == job_remaining);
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
        if (write_copy[bank < 3 ? BANK_LOW : BANK_HIGH] && write_bank == 3'(bank)) begin
          line_en[bank] <= 1'b1;
          line_wen[bank] <= 1'b1;
          line_addr[bank] <= word;
        end else if (job_active_copy[bank < 3 ? BANK_LOW : BANK_HIGH] && !column[0] && skipped_bank != 3'(bank)) begin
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
    if (write_copy[DATA_LOW]) begin
      write_data[15:0] <= skid_empty_copy[DATA_LOW] ? s_warp_tdata[15:0] : skid_data[0][15:0];
    end
    if (write_copy[DATA_HIGH]) begin
      write_data[31:16] <= skid_empty_copy[DATA_HIGH] ? s_warp_tdata[31:16] : skid_data[0][31:16];
    end
  end

  always_comb begin
    for (int bank = 0; bank < LINE_BANKS; bank++) begin
      line_wdata[bank] = write_data;
      line_mask[bank] = '1;
    end
  end

  // READ LATENCY
  // The fractions of the job travel with every column, beside the flags.
  column_t request_column;
  column_t bank_column;
  column_t macro_column;
  column_t data_column;

  logic [2:0][5:0] read_fraction_x;   // request, bank and macro stage
  logic [2:0][5:0] read_fraction_y;
  logic [5:0]      data_fraction_x;
  logic [5:0]      data_fraction_y;

  always_ff @(posedge clk) begin
    read_fraction_x[0] <= pending_fraction_x;
    read_fraction_y[0] <= pending_fraction_y;
    for (int stage = 1; stage < 3; stage++) begin
      read_fraction_x[stage] <= read_fraction_x[stage - 1];
      read_fraction_y[stage] <= read_fraction_y[stage - 1];
    end
    data_fraction_x <= read_fraction_x[2];
    data_fraction_y <= read_fraction_y[2];
  end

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
  // output holds its data for one cycle only. Every bank and every tap has
  // its own copy of the data column fields that steer it.
  logic [LINE_BANKS-1:0]       valid_copy;
  logic [LINE_BANKS-1:0]       odd_copy;
  logic [3:0][2:0]             bank_copy;
  logic [LINE_BANKS-1:0][15:0] right_pixels;
  logic [LINE_BANKS-1:0][15:0] source;
  logic [3:0][16:0]            vertical_samples;
  column_t                     sample_column;

  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : g_bank_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_copy[bank] <= 1'b0;
        odd_copy[bank] <= 1'b0;
      end else begin
        valid_copy[bank] <= macro_column.valid;
        odd_copy[bank] <= macro_column.odd;
      end
    end
  end

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_copy[tap] <= 3'd0;
      end else begin
        bank_copy[tap] <= macro_column.bank;
      end
    end
  end

  for (genvar bank = 0; bank < LINE_BANKS; bank++) begin : g_pixels
    always_ff @(posedge clk) begin
      if (valid_copy[bank] && !odd_copy[bank]) begin
        right_pixels[bank] <= line_rdata[bank][31:16];
      end
    end

    assign source[bank] = odd_copy[bank] ? right_pixels[bank] : line_rdata[bank][15:0];
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      vertical_samples[tap] <= {1'b0, source[(32'(bank_copy[tap]) + tap) % LINE_BANKS]};
    end
  end

  // VERTICAL PASS
  logic [5:0]         fraction_y;
  logic signed [17:0] vertical_value;
  column_t            vertical_delay [FILTER_LATENCY];
  column_t            vertical_column;
  logic [5:0]         sample_fraction_x;
  logic [5:0]         vertical_fraction_x [FILTER_LATENCY];

  always_ff @(posedge clk) begin
    fraction_y <= data_fraction_y;
    sample_fraction_x <= data_fraction_x;
    vertical_fraction_x[0] <= sample_fraction_x;
    for (int stage = 1; stage < FILTER_LATENCY; stage++) begin
      vertical_fraction_x[stage] <= vertical_fraction_x[stage - 1];
    end
  end

  cbs_warp_filter #(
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
  // window_shift holds a copy of vertical_column.valid for every entry.
  logic [3:0][17:0] window;
  logic [3:0]       window_shift;
  column_t          window_column;

  for (genvar entry = 0; entry < 4; entry++) begin : g_window_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_shift[entry] <= 1'b0;
      end else begin
        window_shift[entry] <= vertical_delay[FILTER_LATENCY - 2].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (window_shift[entry]) begin
        window[entry] <= (entry == 3) ? vertical_value : window[(entry + 1) % 4];
      end
    end
  end

  // HORIZONTAL PASS
  logic [5:0]         fraction_x;
  logic signed [17:0] horizontal_value;
  column_t            horizontal_delay [FILTER_LATENCY];
  column_t            horizontal_column;

  always_ff @(posedge clk) begin
    fraction_x <= vertical_fraction_x[FILTER_LATENCY - 1];
  end

  cbs_warp_filter #(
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
      assert (!(queue_job && frame_pending && job_active && !job_done))
        else $error("first job of a frame queued while the previous frame still issues");
    end
  end

endmodule
