// Cross-power pass: spectrum separation, unit phases and packed write-back.
module cbs_cross_power
  import cbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SEQUENCER
  input  logic start,
  input  logic have_previous,
  output logic done,

  // TILE BANKS
  output logic [TILE_BANKS-1:0]                      tile_a_ren,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_a_addr,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_a_rdata,
  output logic [TILE_BANKS-1:0]                      tile_b_ren,
  output logic [TILE_BANKS-1:0]                      tile_b_wen,
  output logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] tile_b_addr,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_wdata,
  output logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_mask,
  input  logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] tile_b_rdata,

  // PHASE BANKS
  output logic [PHASE_BANKS-1:0]                       phase_en,
  output logic [PHASE_BANKS-1:0]                       phase_we,
  output logic [PHASE_BANKS-1:0][PHASE_ADDR_WIDTH-1:0] phase_addr,
  output logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_wdata,
  output logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_mask,
  input  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_rdata
);

  localparam int SLOTS = 2048;

  // Cycles of the pass counter at which each step acts on slot or address 0.
  // The write delay of 24 is the one for which the port B schedule never
  // leaves more than one write waiting.
  localparam int WRITE_DELAY = 24;
  localparam int PHASE_READ_CYCLE = 17;
  localparam int PREVIOUS_LOAD_CYCLE = PHASE_READ_CYCLE + BANK_READ_LATENCY + 1;
  localparam int COLLECT_CYCLE = 20;
  localparam int PHASE_WRITE_CYCLE = PHASE_READ_CYCLE + 6;
  localparam int MULTIPLY_CYCLE = 22;
  localparam int LAST_WRITE_CYCLE = SLOTS - 1 + WRITE_DELAY;

  // SLOT TO BANK AND ADDRESS
  // Slot s covers bin k = (s[5:0], s[10:6]) and its mirror -k. Slot row 0
  // instead covers bin rows 0 and 32, and its two self-conjugate slots pair
  // (0, v) with (32, v), so every bin is read and written exactly once.
  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int i = 0; i < 6; i++) begin
      reverse6[i] = value[5-i];
    end
  endfunction

  function automatic logic [11:0] slot_location(input logic [10:0] slot, input logic mirror);
    logic [5:0] u;
    logic [5:0] v;
    logic [5:0] x;
    logic [5:0] y;
    logic [2:0] bank;
    if (slot[10:6] != 5'd0) begin
      u = slot[5:0];
      v = {1'b0, slot[10:6]};
    end else begin
      u = {1'b0, slot[4:0]};
      v = {slot[5], 5'd0};
    end
    if (mirror) begin
      if (slot[10:6] == 5'd0 && slot[4:0] == 5'd0) begin
        u = 6'd32;
      end else begin
        u = -u;
      end
      v = -v;
    end
    x = reverse6(u);
    y = reverse6(v);
    bank = x[2:0] ^ x[5:3] ^ y[2:0] ^ y[5:3];
    slot_location = {bank, y, x[5:3]};
  endfunction

  // SCHEDULE
  // Everything that follows from the pass counter alone, with the banks
  // decoded. It is registered from the count of the next cycle, so no
  // request, select or enable waits for the counter's own decoding.
  typedef struct packed {
    logic                  read_window;
    logic                  read_self;
    logic                  read_shared;
    logic [2:0]            read_bank_k;
    logic [2:0]            read_bank_mirror;
    logic [8:0]            read_addr_k;
    logic [8:0]            read_addr_mirror;
    logic [TILE_BANKS-1:0] read_k_banks;        // bank of Z(k)
    logic [TILE_BANKS-1:0] read_a_banks;        // port A reads
    logic [TILE_BANKS-1:0] read_b_banks;        // port B read of a shared pair
    logic                  write_window;
    logic                  write_split;         // P(k) and P(-k) in different banks
    logic                  read_meets_k;        // the port B read takes the bank of P(k)
    logic                  read_meets_mirror;
    logic [TILE_BANKS-1:0] write_k_banks;
    logic [TILE_BANKS-1:0] write_mirror_banks;
    logic [8:0]            write_addr_k;
    logic [8:0]            write_addr_mirror;
    logic                  past_last_write;
    logic                  phase_read_slot;
    logic                  phase_write_slot;
    logic                  previous_load_slot;
    logic [3:0]            collect_lanes;       // zero outside the collect window
    logic [3:0]            multiply_lanes;
    logic [8:0]            phase_read_addr;
    logic [8:0]            phase_write_addr;
  } schedule_t;

  function automatic schedule_t schedule_of(input logic [11:0] cycle);
    logic [2:0]  bank_k;
    logic [2:0]  bank_mirror;
    logic [8:0]  addr_k;
    logic [8:0]  addr_mirror;
    logic [10:0] write_slot;
    schedule_t   result;

    {bank_k, addr_k} = slot_location(cycle[10:0], 1'b0);
    {bank_mirror, addr_mirror} = slot_location(cycle[10:0], 1'b1);
    result.read_window = cycle < 12'(SLOTS);
    result.read_self = cycle[10:6] == 5'd0 && cycle[4:0] == 5'd0;
    result.read_shared = bank_k == bank_mirror;
    result.read_bank_k = bank_k;
    result.read_bank_mirror = bank_mirror;
    result.read_addr_k = addr_k;
    result.read_addr_mirror = addr_mirror;
    result.read_k_banks = TILE_BANKS'(1) << bank_k;
    result.read_a_banks = (TILE_BANKS'(1) << bank_k) | (TILE_BANKS'(1) << bank_mirror);
    result.read_b_banks = result.read_shared ? TILE_BANKS'(1) << bank_k : '0;

    write_slot = 11'(cycle - 12'(WRITE_DELAY));
    {bank_k, addr_k} = slot_location(write_slot, 1'b0);
    {bank_mirror, addr_mirror} = slot_location(write_slot, 1'b1);
    result.write_window = cycle >= 12'(WRITE_DELAY) && cycle <= 12'(LAST_WRITE_CYCLE);
    result.write_split = bank_k != bank_mirror;
    result.write_k_banks = TILE_BANKS'(1) << bank_k;
    result.write_mirror_banks = TILE_BANKS'(1) << bank_mirror;
    result.read_meets_k = (result.read_b_banks & result.write_k_banks) != '0;
    result.read_meets_mirror = (result.read_b_banks & result.write_mirror_banks) != '0;
    result.write_addr_k = addr_k;
    result.write_addr_mirror = addr_mirror;
    result.past_last_write = cycle > 12'(LAST_WRITE_CYCLE);

    // Address a is read at cycle 4a + 17 and written at 4a + 23, so reads
    // fall on cycle[1:0] = 1 and writes on cycle[1:0] = 3.
    result.phase_read_slot = cycle >= 12'(PHASE_READ_CYCLE) && cycle < 12'(PHASE_READ_CYCLE + SLOTS) && cycle[1:0] == 2'(PHASE_READ_CYCLE);
    result.phase_write_slot = cycle >= 12'(PHASE_WRITE_CYCLE) && cycle < 12'(PHASE_WRITE_CYCLE + SLOTS) && cycle[1:0] == 2'(PHASE_WRITE_CYCLE);
    result.previous_load_slot = cycle >= 12'(PREVIOUS_LOAD_CYCLE) && cycle < 12'(PREVIOUS_LOAD_CYCLE + SLOTS) && cycle[1:0] == 2'(PREVIOUS_LOAD_CYCLE);
    if (cycle >= 12'(COLLECT_CYCLE) && cycle < 12'(COLLECT_CYCLE + SLOTS)) begin
      result.collect_lanes = 4'b0001 << cycle[1:0];
    end else begin
      result.collect_lanes = 4'b0000;
    end
    result.multiply_lanes = 4'b0001 << 2'(cycle[1:0] - 2'(MULTIPLY_CYCLE));
    result.phase_read_addr = 9'((cycle - 12'(PHASE_READ_CYCLE)) >> 2);
    result.phase_write_addr = 9'((cycle - 12'(PHASE_WRITE_CYCLE)) >> 2);
    return result;
  endfunction

  localparam schedule_t FIRST_CYCLE = schedule_of(12'd0);

  // PASS CONTROL
  logic        active;
  logic [11:0] count;
  logic [11:0] count_ahead;                // count + 1, so that the schedule decode starts from a register
  logic        previous_valid;             // have_previous of this pass
  logic        product_clear;              // !previous_valid, for the product registers
  logic        hold_valid;
  logic        hold_valid_next;
  logic        taking_start;
  logic        finished;
  logic        advancing;
  schedule_t   now;

  assign taking_start = start && !active;
  assign finished = active && now.past_last_write && !hold_valid;
  assign advancing = active && !finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      count_ahead <= 12'd1;
      previous_valid <= 1'b0;
      product_clear <= 1'b1;
      done <= 1'b0;
      now <= FIRST_CYCLE;
    end else begin
      done <= finished;
      if (taking_start) begin
        active <= 1'b1;
        count <= '0;
        count_ahead <= 12'd1;
        previous_valid <= have_previous;
        product_clear <= !have_previous;
        now <= FIRST_CYCLE;
      end else if (finished) begin
        active <= 1'b0;
      end else if (active) begin
        count <= count_ahead;
        count_ahead <= count_ahead + 12'd1;
        now <= schedule_of(count_ahead);
      end
    end
  end

  // READ ISSUE
  logic reading;

  assign reading = active && now.read_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_a_ren <= '0;
    end else begin
      tile_a_ren <= reading ? now.read_a_banks : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILE_BANKS; b++) begin
      if (now.read_k_banks[b]) begin
        tile_a_addr[b] <= now.read_addr_k;
      end else begin
        tile_a_addr[b] <= now.read_addr_mirror;
      end
    end
  end

  // READ RETURN
  // Bank selects travel with the request and meet the data three cycles on.
  // The last stage holds them decoded, one bit for each bank and port.
  logic [2:0]            select_bank_k [TILE_READ_LATENCY];
  logic [2:0]            select_bank_mirror [TILE_READ_LATENCY];
  logic                  select_shared [TILE_READ_LATENCY];
  logic                  select_self [TILE_READ_LATENCY+3];
  logic [TILE_BANKS-1:0] return_k_banks;
  logic [TILE_BANKS-1:0] return_mirror_a_banks;
  logic [TILE_BANKS-1:0] return_mirror_b_banks;

  always_ff @(posedge clk) begin
    select_bank_k[0] <= now.read_bank_k;
    select_bank_mirror[0] <= now.read_bank_mirror;
    select_shared[0] <= now.read_shared;
    select_self[0] <= now.read_self;
    for (int i = 1; i < TILE_READ_LATENCY; i++) begin
      select_bank_k[i] <= select_bank_k[i-1];
      select_bank_mirror[i] <= select_bank_mirror[i-1];
      select_shared[i] <= select_shared[i-1];
    end
    for (int i = 1; i < TILE_READ_LATENCY + 3; i++) begin
      select_self[i] <= select_self[i-1];
    end
    return_k_banks <= TILE_BANKS'(1) << select_bank_k[TILE_READ_LATENCY-1];
    if (select_shared[TILE_READ_LATENCY-1]) begin
      return_mirror_a_banks <= '0;
      return_mirror_b_banks <= TILE_BANKS'(1) << select_bank_k[TILE_READ_LATENCY-1];
    end else begin
      return_mirror_a_banks <= TILE_BANKS'(1) << select_bank_mirror[TILE_READ_LATENCY-1];
      return_mirror_b_banks <= '0;
    end
  end

  logic [31:0] selected_k;
  logic [31:0] selected_mirror;
  logic [31:0] word_k;
  logic [31:0] word_mirror;

  always_comb begin
    selected_k = '0;
    selected_mirror = '0;
    for (int b = 0; b < TILE_BANKS; b++) begin
      selected_k |= tile_a_rdata[b] & {32{return_k_banks[b]}};
      selected_mirror |= tile_a_rdata[b] & {32{return_mirror_a_banks[b]}};
      selected_mirror |= tile_b_rdata[b] & {32{return_mirror_b_banks[b]}};
    end
  end

  always_ff @(posedge clk) begin
    word_k <= selected_k;
    word_mirror <= selected_mirror;
  end

  // SEPARATION
  // Both spectra are kept at twice their value, which leaves the phase alone.
  logic signed [15:0] k_re;
  logic signed [15:0] k_im;
  logic signed [15:0] mirror_re;
  logic signed [15:0] mirror_im;

  assign k_re = word_k[31:16];
  assign k_im = word_k[15:0];
  assign mirror_re = word_mirror[31:16];
  assign mirror_im = word_mirror[15:0];

  logic signed [16:0] perforation_re;
  logic signed [16:0] perforation_im;
  logic signed [16:0] picture_re;
  logic signed [16:0] picture_im;

  always_ff @(posedge clk) begin
    perforation_re <= k_re + mirror_re;
    perforation_im <= k_im - mirror_im;
    picture_re <= k_im + mirror_im;
    picture_im <= mirror_re - k_re;
  end

  // UNIT PHASES
  logic        force_zero;
  logic [11:0] perforation_phase_re;
  logic [11:0] perforation_phase_im;
  logic [11:0] picture_phase_re;
  logic [11:0] picture_phase_im;

  assign force_zero = select_self[TILE_READ_LATENCY+2];

  cbs_cordic u_perforation_phase (
    .clk        (clk),
    .vector_re  (perforation_re),
    .vector_im  (perforation_im),
    .force_zero (force_zero),
    .phase_re   (perforation_phase_re),
    .phase_im   (perforation_phase_im)
  );

  cbs_cordic u_picture_phase (
    .clk        (clk),
    .vector_re  (picture_re),
    .vector_im  (picture_im),
    .force_zero (force_zero),
    .phase_re   (picture_phase_re),
    .phase_im   (picture_phase_im)
  );

  // PHASE BANK REQUESTS
  logic phase_reading;
  logic phase_writing;
  logic previous_loading;

  assign phase_reading = active && previous_valid && now.phase_read_slot;
  assign phase_writing = active && now.phase_write_slot;
  assign previous_loading = active && previous_valid && now.previous_load_slot;

  logic       phase_en_q;
  logic       phase_we_q;
  logic [8:0] phase_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_en_q <= 1'b0;
      phase_we_q <= 1'b0;
    end else begin
      phase_en_q <= phase_reading || phase_writing;
      phase_we_q <= phase_writing;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_writing) begin
      phase_addr_q <= now.phase_write_addr;
    end else begin
      phase_addr_q <= now.phase_read_addr;
    end
  end

  // NEW PHASES
  // Lane j of the collect register holds slot 4a + j from cycle 4a + j + 21
  // to 4a + j + 24, and the whole register is the phase write data at
  // 4a + 24.
  logic [3:0][47:0] collect;
  logic [191:0]     collect_word;

  assign collect_word = collect;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (active && now.collect_lanes[j]) begin
        collect[j] <= {picture_phase_im, picture_phase_re, perforation_phase_im, perforation_phase_re};
      end
    end
  end

  // PREVIOUS PHASES
  logic [3:0][47:0] previous;

  always_ff @(posedge clk) begin
    if (previous_loading) begin
      previous <= phase_rdata;
    end
  end

  for (genvar p = 0; p < PHASE_BANKS; p++) begin : g_phase_port
    assign phase_en[p] = phase_en_q;
    assign phase_we[p] = phase_we_q;
    assign phase_addr[p] = phase_addr_q;
    assign phase_wdata[p] = collect_word[64*p +: 64];
    assign phase_mask[p] = '1;
  end

  // MULTIPLIER OPERANDS
  // The lanes for the next cycle are chosen from the lane pointer as it will
  // be, so the multipliers start from registers. The collect lane read next
  // is never the one being loaded. A previous word arrives exactly in the
  // cycle before its lane 0 is needed, so that lane comes from the read data.
  // A reset moves the pointer within the cycle, which the lane registers
  // miss for that cycle. The products are cleared from then until a pass
  // with have_previous, so the stale lanes never reach a port.
  logic [47:0] current_next;
  logic [47:0] previous_next;
  logic [47:0] current_lane;
  logic [47:0] previous_lane;

  // LANE SELECT COPIES
  // Every 12 bits of the two lane registers decide their select from copies
  // of the pass state of their own, because the single active register
  // reached the 96 selects through three buffer trees in series.
  localparam int LANE_GROUPS = 8;          // groups 0 to 3 current, 4 to 7 previous
  localparam int GROUP_WIDTH = 12;

  logic                        active_next;
  logic                        past_last_write_next;
  logic [3:0]                  lanes_next;
  logic [LANE_GROUPS-1:0]      active_copy;
  logic [LANE_GROUPS-1:0]      past_last_write_copy;
  logic [LANE_GROUPS-1:0]      hold_valid_copy;
  logic [LANE_GROUPS-1:0][3:0] lanes_copy;

  always_comb begin
    if (taking_start) begin
      active_next = 1'b1;
      past_last_write_next = FIRST_CYCLE.past_last_write;
      lanes_next = FIRST_CYCLE.multiply_lanes;
    end else if (advancing) begin
      active_next = 1'b1;
      past_last_write_next = schedule_of(count_ahead).past_last_write;
      lanes_next = {now.multiply_lanes[2:0], now.multiply_lanes[3]};
    end else begin
      active_next = active && !finished;
      past_last_write_next = now.past_last_write;
      lanes_next = now.multiply_lanes;
    end
  end

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_copy[group] <= 1'b0;
        past_last_write_copy[group] <= FIRST_CYCLE.past_last_write;
        hold_valid_copy[group] <= 1'b0;
        lanes_copy[group] <= FIRST_CYCLE.multiply_lanes;
      end else begin
        active_copy[group] <= active_next;
        past_last_write_copy[group] <= past_last_write_next;
        hold_valid_copy[group] <= hold_valid_next;
        lanes_copy[group] <= lanes_next;
      end
    end
  end

  // LANE SELECT
  logic [LANE_GROUPS-1:0][3:0] group_lanes;
  logic [LANE_GROUPS-1:0]      group_loading;

  always_comb begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      if (start && !active_copy[group]) begin
        group_lanes[group] = FIRST_CYCLE.multiply_lanes;
      end else if (active_copy[group] && !(past_last_write_copy[group] && !hold_valid_copy[group])) begin
        group_lanes[group] = {lanes_copy[group][2:0], lanes_copy[group][3]};
      end else begin
        group_lanes[group] = lanes_copy[group];
      end
      group_loading[group] = active_copy[group] && previous_valid && now.previous_load_slot;
    end
  end

  always_comb begin
    current_next = '0;
    previous_next = '0;
    for (int group = 0; group < LANE_GROUPS / 2; group++) begin
      for (int j = 0; j < 4; j++) begin
        current_next[GROUP_WIDTH*group +: GROUP_WIDTH] |= collect[j][GROUP_WIDTH*group +: GROUP_WIDTH] & {GROUP_WIDTH{group_lanes[group][j]}};
        previous_next[GROUP_WIDTH*group +: GROUP_WIDTH] |= previous[j][GROUP_WIDTH*group +: GROUP_WIDTH] & {GROUP_WIDTH{group_lanes[group+4][j]}};
      end
      if (group_loading[group+4]) begin
        previous_next[GROUP_WIDTH*group +: GROUP_WIDTH] = phase_rdata[0][GROUP_WIDTH*group +: GROUP_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    current_lane <= current_next;
    previous_lane <= previous_next;
  end

  // CROSS-POWER PRODUCTS
  logic signed [14:0] c1_re;
  logic signed [14:0] c1_im;
  logic signed [14:0] c2_re;
  logic signed [14:0] c2_im;

  cbs_cross_power_multiply u_perforation_product (
    .clk         (clk),
    .current_re  (current_lane[11:0]),
    .current_im  (current_lane[23:12]),
    .previous_re (previous_lane[11:0]),
    .previous_im (previous_lane[23:12]),
    .clear       (product_clear),
    .product_re  (c1_re),
    .product_im  (c1_im)
  );

  // The product register of the picture surface is the last stage before
  // the packed write data, and its clear input is the place to zero C2.
  cbs_cross_power_multiply u_picture_product (
    .clk         (clk),
    .current_re  (current_lane[35:24]),
    .current_im  (current_lane[47:36]),
    .previous_re (previous_lane[35:24]),
    .previous_im (previous_lane[47:36]),
    .clear       (product_clear),
    .product_re  (c2_re),
    .product_im  (c2_im)
  );

  // PACKED SPECTRUM
  logic signed [15:0] packed_k_re;
  logic signed [15:0] packed_k_im;
  logic signed [15:0] packed_mirror_re;
  logic signed [15:0] packed_mirror_im;
  logic [31:0]        write_word_k;
  logic [31:0]        write_word_mirror;

  assign packed_k_re = c1_re - c2_im;
  assign packed_k_im = c1_im + c2_re;
  assign packed_mirror_re = c1_re + c2_im;
  assign packed_mirror_im = c2_re - c1_im;
  assign write_word_k = {packed_k_re, packed_k_im};
  assign write_word_mirror = {packed_mirror_re, packed_mirror_im};

  // WRITE ARBITRATION
  // Port B takes the read of a shared-bank slot first, then the held write,
  // then the two new writes in order. A write that cannot go waits in the
  // hold register. The bank sequence is fixed, and its replay shows that at
  // most one write waits and that a held write never meets a port B read,
  // so the held write always goes in the next cycle. Both are asserted.
  logic                  writing;
  logic [TILE_BANKS-1:0] hold_banks;
  logic [8:0]            hold_addr;
  logic [31:0]           hold_data;
  logic                  hold_meets_k;
  logic                  hold_meets_mirror;
  logic                  k_go;
  logic                  mirror_go;
  logic                  k_waits;
  logic                  mirror_waits;

  assign writing = active && now.write_window;
  assign hold_meets_k = hold_valid && (hold_banks & now.write_k_banks) != '0;
  assign hold_meets_mirror = hold_valid && (hold_banks & now.write_mirror_banks) != '0;

  assign k_go = writing && !(reading && now.read_meets_k) && !hold_meets_k;
  assign mirror_go = writing && !(reading && now.read_meets_mirror) && !hold_meets_mirror && now.write_split;
  assign k_waits = writing && !k_go;
  assign mirror_waits = writing && !mirror_go;
  assign hold_valid_next = k_waits || mirror_waits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (k_waits) begin
      hold_banks <= now.write_k_banks;
      hold_addr <= now.write_addr_k;
      hold_data <= write_word_k;
    end else if (mirror_waits) begin
      hold_banks <= now.write_mirror_banks;
      hold_addr <= now.write_addr_mirror;
      hold_data <= write_word_mirror;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      assert (!(k_waits && mirror_waits));
      assert (!(hold_valid && reading && (hold_banks & now.read_b_banks) != '0));
    end
  end

  // PORT B REQUESTS
  logic [TILE_BANKS-1:0] port_b_read;
  logic [TILE_BANKS-1:0] port_b_hold;
  logic [TILE_BANKS-1:0] port_b_k;
  logic [TILE_BANKS-1:0] port_b_mirror;

  assign port_b_read = reading ? now.read_b_banks : '0;
  assign port_b_hold = hold_valid ? hold_banks : '0;
  assign port_b_k = k_go ? now.write_k_banks : '0;
  assign port_b_mirror = mirror_go ? now.write_mirror_banks : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_b_ren <= '0;
      tile_b_wen <= '0;
    end else begin
      tile_b_ren <= port_b_read;
      tile_b_wen <= port_b_hold | port_b_k | port_b_mirror;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILE_BANKS; b++) begin
      if (port_b_read[b]) begin
        tile_b_addr[b] <= now.read_addr_mirror;
      end else if (port_b_hold[b]) begin
        tile_b_addr[b] <= hold_addr;
      end else if (port_b_k[b]) begin
        tile_b_addr[b] <= now.write_addr_k;
      end else begin
        tile_b_addr[b] <= now.write_addr_mirror;
      end
      if (port_b_hold[b]) begin
        tile_b_wdata[b] <= hold_data;
      end else if (port_b_k[b]) begin
        tile_b_wdata[b] <= write_word_k;
      end else begin
        tile_b_wdata[b] <= write_word_mirror;
      end
    end
  end

  assign tile_b_mask = '1;

endmodule
