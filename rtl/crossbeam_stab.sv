// Crossbeam-STAB top: port registers, units, tile bank multiplexers and memory wrappers.
module crossbeam_stab
  import cbs_pkg::*;
#(
  parameter int BUTTERFLIES = 1
) (
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ANALYSIS TAP
  input  logic [15:0] s_ana_tdata,
  input  logic        s_ana_tvalid,
  input  logic        s_ana_tlast,
  input  logic [1:0]  s_ana_tuser,

  // WARP INPUT
  input  logic [31:0] s_warp_tdata,
  input  logic        s_warp_tvalid,
  output logic        s_warp_tready,
  input  logic        s_warp_tlast,
  input  logic [1:0]  s_warp_tuser,

  // WARP OUTPUT
  output logic [15:0] m_warp_tdata,
  output logic        m_warp_tvalid,
  output logic        m_warp_tlast,
  output logic [1:0]  m_warp_tuser,

  // CORRECTION
  output logic [31:0] m_corr_tdata,
  output logic        m_corr_tvalid,
  input  logic        m_corr_tready,
  output logic [1:0]  m_corr_tuser,

  // AXI4-LITE
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq
);

  localparam int LANES = 2 * BUTTERFLIES;

  typedef logic [TILE_BANKS-1:0]                      bank_bits_t;
  typedef logic [TILE_BANKS-1:0][TILE_ADDR_WIDTH-1:0] bank_addr_t;
  typedef logic [TILE_BANKS-1:0][TILE_DATA_WIDTH-1:0] bank_data_t;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic clk_reset_n;
  logic axil_reset_n;

  cbs_reset_sync u_clk_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (clk_reset_n)
  );

  cbs_reset_sync u_axil_reset_sync (
    .clk           (axil_clk),
    .async_reset_n (axil_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (axil_reset_n)
  );

  // PORT REGISTERS
  logic [15:0] ana_tdata;
  logic        ana_tvalid;
  logic        ana_tlast;
  logic [1:0]  ana_tuser;
  logic [31:0] warp_in_tdata;
  logic        warp_in_tvalid;
  logic        warp_in_tlast;
  logic [1:0]  warp_in_tuser;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      warp_in_tvalid <= 1'b0;
    end else begin
      warp_in_tvalid <= s_warp_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    ana_tdata <= s_ana_tdata;
    ana_tlast <= s_ana_tlast;
    warp_in_tdata <= s_warp_tdata;
    warp_in_tlast <= s_warp_tlast;
    warp_in_tuser <= s_warp_tuser;
  end

  // FRAME START COPIES
  // The capture decides a frame start in three places, its frame control and
  // each of its two regions. Each has its own copy of the valid and frame
  // start bits, fed from the same ports, so that the accept nets stay local.
  // keep stops synthesis from merging the copies with each other or with the
  // sequencer's ana_tvalid and ana_tuser[0].
  logic [2:0] capture_tvalid;              // frame control, perforation band, picture window
  logic [2:0] capture_tuser;               // ana_tuser[0] alike

  (* keep *)
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      ana_tvalid <= 1'b0;
      capture_tvalid <= '0;
    end else begin
      ana_tvalid <= s_ana_tvalid;
      capture_tvalid <= {3{s_ana_tvalid}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ana_tuser <= s_ana_tuser;
    capture_tuser <= {3{s_ana_tuser[0]}};
  end

  // REGISTER FILE
  logic                                        ctrl_enable;
  logic [12:0]                                 perf_origin_x;
  logic [12:0]                                 perf_origin_y;
  logic [6:0]                                  perf_box_width;
  logic [6:0]                                  perf_box_height;
  logic [12:0]                                 pic_origin_x;
  logic [12:0]                                 pic_origin_y;
  logic [6:0]                                  pic_box_width;
  logic [6:0]                                  pic_box_height;
  logic [23:0]                                 peak_threshold;
  logic [SMOOTH_COEFS-1:0][SMOOTH_COEF_WIDTH-1:0] smooth_coef;
  logic [12:0]                                 warp_width;
  logic [1:0]                                  irq_clear;
  logic                                        core_ready;
  logic [31:0]                                 status_word;
  logic [1:0]                                  irq_status;
  logic [31:0]                                 corr_last_word;
  logic [31:0]                                 frac_last_word;
  logic [31:0]                                 estimate_x_word;
  logic [31:0]                                 estimate_y_word;
  logic [31:0]                                 latency_word;
  logic [31:0]                                 frame_count_word;
  logic [31:0]                                 exponent_word;
  logic [31:0]                                 peak_height_word;

  cbs_axil u_axil (
    .axil_clk        (axil_clk),
    .axil_reset_n    (axil_reset_n),
    .core_ready      (core_ready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .ctrl_enable     (ctrl_enable),
    .perf_origin_x   (perf_origin_x),
    .perf_origin_y   (perf_origin_y),
    .perf_box_width  (perf_box_width),
    .perf_box_height (perf_box_height),
    .pic_origin_x    (pic_origin_x),
    .pic_origin_y    (pic_origin_y),
    .pic_box_width   (pic_box_width),
    .pic_box_height  (pic_box_height),
    .peak_threshold  (peak_threshold),
    .smooth_coef     (smooth_coef),
    .warp_width      (warp_width),
    .irq_clear       (irq_clear),
    .status_word     (status_word),
    .irq_status      (irq_status),
    .corr_last       (corr_last_word),
    .frac_last       (frac_last_word),
    .estimate_x      (estimate_x_word),
    .estimate_y      (estimate_y_word),
    .latency         (latency_word),
    .frame_count     (frame_count_word),
    .exponent        (exponent_word),
    .peak_height     (peak_height_word)
  );

  // SEQUENCER
  owner_t      owner_next;
  logic        arm;
  logic        capture_last_pixel;
  logic        capture_done;
  logic        transform_start;
  logic        transform_inverse;
  logic        transform_done;
  logic [4:0]  transform_exponent;
  logic        cross_power_start;
  logic        cross_power_done;
  logic        frame_have_previous;
  logic        peak_start;
  logic        peak_done;
  logic        smoother_start;
  logic        corr_valid;
  logic        capture_clock_enable;
  logic        transform_clock_enable;
  logic        cross_power_clock_enable;
  logic        peak_clock_enable;
  logic        smoother_clock_enable;
  logic        busy;
  logic        have_previous;
  logic        accept_event;
  logic        overrun_event;
  logic        frame_is_splice;
  logic [19:0] latency;

  cbs_sequencer u_sequencer (
    .clk                      (clk),
    .reset_n                  (clk_reset_n),
    .ctrl_enable              (ctrl_enable),
    .frame_start              (ana_tvalid & ana_tuser[0]),
    .frame_splice             (ana_tuser[1]),
    .arm                      (arm),
    .capture_last_pixel       (capture_last_pixel),
    .capture_done             (capture_done),
    .transform_start          (transform_start),
    .transform_inverse        (transform_inverse),
    .transform_done           (transform_done),
    .cross_power_start        (cross_power_start),
    .cross_power_done         (cross_power_done),
    .frame_have_previous      (frame_have_previous),
    .peak_start               (peak_start),
    .peak_done                (peak_done),
    .smoother_start           (smoother_start),
    .corr_valid               (corr_valid),
    .corr_waiting             (m_corr_tvalid),
    .owner_next               (owner_next),
    .capture_clock_enable     (capture_clock_enable),
    .transform_clock_enable   (transform_clock_enable),
    .cross_power_clock_enable (cross_power_clock_enable),
    .peak_clock_enable        (peak_clock_enable),
    .smoother_clock_enable    (smoother_clock_enable),
    .busy                     (busy),
    .have_previous            (have_previous),
    .accept_event             (accept_event),
    .overrun_event            (overrun_event),
    .frame_is_splice          (frame_is_splice),
    .latency                  (latency)
  );

  // CLOCK GATES
  logic capture_clk;
  logic transform_clk;
  logic cross_power_clk;
  logic peak_clk;
  logic smoother_clk;
  logic warp_clk;
  logic warp_clock_enable;

  cbs_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  cbs_clock_gate u_transform_clock_gate (
    .clk         (clk),
    .enable      (transform_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  cbs_clock_gate u_cross_power_clock_gate (
    .clk         (clk),
    .enable      (cross_power_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cross_power_clk)
  );

  cbs_clock_gate u_peak_clock_gate (
    .clk         (clk),
    .enable      (peak_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  cbs_clock_gate u_smoother_clock_gate (
    .clk         (clk),
    .enable      (smoother_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (smoother_clk)
  );

  cbs_clock_gate u_warp_clock_gate (
    .clk         (clk),
    .enable      (warp_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  // FRAME SETTINGS
  // The peak step reads the box sizes long after the capture took them, so
  // they are held from the accepted frame start as the capture holds its own.
  // They are held as the sizes that the capture uses, ((field - 1) mod 64) + 1,
  // so a field of 0 gives 64 and one of 65 gives 1.
  logic [6:0] frame_perf_box_width;
  logic [6:0] frame_perf_box_height;
  logic [6:0] frame_pic_box_width;
  logic [6:0] frame_pic_box_height;

  function automatic logic [6:0] box_size(input logic [6:0] field);
    return (field[5:0] == 6'd0) ? 7'd64 : {1'b0, field[5:0]};
  endfunction

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      frame_perf_box_width <= 7'd1;
      frame_perf_box_height <= 7'd1;
      frame_pic_box_width <= 7'd1;
      frame_pic_box_height <= 7'd1;
    end else if (accept_event) begin
      frame_perf_box_width <= box_size(perf_box_width);
      frame_perf_box_height <= box_size(perf_box_height);
      frame_pic_box_width <= box_size(pic_box_width);
      frame_pic_box_height <= box_size(pic_box_height);
    end
  end

  // TILE BANK REQUESTS
  bank_bits_t capture_a_ren;
  bank_addr_t capture_a_addr;
  bank_bits_t capture_b_ren;
  bank_bits_t capture_b_wen;
  bank_addr_t capture_b_addr;
  bank_data_t capture_b_wdata;
  bank_data_t capture_b_mask;
  bank_bits_t transform_a_ren;
  bank_addr_t transform_a_addr;
  bank_bits_t transform_b_ren;
  bank_bits_t transform_b_wen;
  bank_addr_t transform_b_addr;
  bank_data_t transform_b_wdata;
  bank_data_t transform_b_mask;
  bank_bits_t cross_power_a_ren;
  bank_addr_t cross_power_a_addr;
  bank_bits_t cross_power_b_ren;
  bank_bits_t cross_power_b_wen;
  bank_addr_t cross_power_b_addr;
  bank_data_t cross_power_b_wdata;
  bank_data_t cross_power_b_mask;
  bank_bits_t peak_a_ren;
  bank_addr_t peak_a_addr;
  bank_bits_t peak_b_ren;
  bank_bits_t peak_b_wen;
  bank_addr_t peak_b_addr;
  bank_data_t peak_b_wdata;
  bank_data_t peak_b_mask;
  bank_bits_t tile_a_ren;
  bank_addr_t tile_a_addr;
  bank_bits_t tile_b_ren;
  bank_bits_t tile_b_wen;
  bank_addr_t tile_b_addr;
  bank_data_t tile_b_wdata;
  bank_data_t tile_b_mask;
  bank_data_t tile_a_rdata;
  bank_data_t tile_b_rdata;

  // BANK PORT MULTIPLEXERS
  // Each bank has its own registered copy of the owner, placed beside it, so
  // the select reaches no more than one bank's multiplexers. keep stops
  // synthesis from merging the eight copies back into one register.
  owner_t [TILE_BANKS-1:0] bank_owner;

  for (genvar bank = 0; bank < TILE_BANKS; bank++) begin : g_bank_select
    (* keep *)
    always_ff @(posedge clk or negedge clk_reset_n) begin
      if (!clk_reset_n) begin
        bank_owner[bank] <= OWNER_CAPTURE;
      end else begin
        bank_owner[bank] <= owner_next;
      end
    end

    always_comb begin
      case (bank_owner[bank])
        OWNER_TRANSFORM: begin
          tile_a_ren[bank] = transform_a_ren[bank];
          tile_a_addr[bank] = transform_a_addr[bank];
          tile_b_ren[bank] = transform_b_ren[bank];
          tile_b_wen[bank] = transform_b_wen[bank];
          tile_b_addr[bank] = transform_b_addr[bank];
          tile_b_wdata[bank] = transform_b_wdata[bank];
          tile_b_mask[bank] = transform_b_mask[bank];
        end
        OWNER_CROSS_POWER: begin
          tile_a_ren[bank] = cross_power_a_ren[bank];
          tile_a_addr[bank] = cross_power_a_addr[bank];
          tile_b_ren[bank] = cross_power_b_ren[bank];
          tile_b_wen[bank] = cross_power_b_wen[bank];
          tile_b_addr[bank] = cross_power_b_addr[bank];
          tile_b_wdata[bank] = cross_power_b_wdata[bank];
          tile_b_mask[bank] = cross_power_b_mask[bank];
        end
        OWNER_PEAK: begin
          tile_a_ren[bank] = peak_a_ren[bank];
          tile_a_addr[bank] = peak_a_addr[bank];
          tile_b_ren[bank] = peak_b_ren[bank];
          tile_b_wen[bank] = peak_b_wen[bank];
          tile_b_addr[bank] = peak_b_addr[bank];
          tile_b_wdata[bank] = peak_b_wdata[bank];
          tile_b_mask[bank] = peak_b_mask[bank];
        end
        default: begin
          tile_a_ren[bank] = capture_a_ren[bank];
          tile_a_addr[bank] = capture_a_addr[bank];
          tile_b_ren[bank] = capture_b_ren[bank];
          tile_b_wen[bank] = capture_b_wen[bank];
          tile_b_addr[bank] = capture_b_addr[bank];
          tile_b_wdata[bank] = capture_b_wdata[bank];
          tile_b_mask[bank] = capture_b_mask[bank];
        end
      endcase
    end
  end

  // TILE BANKS
  cbs_tile_bank u_tile_bank_0 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[0]),
    .a_addr  (tile_a_addr[0]),
    .a_rdata (tile_a_rdata[0]),
    .b_ren   (tile_b_ren[0]),
    .b_wen   (tile_b_wen[0]),
    .b_addr  (tile_b_addr[0]),
    .b_wdata (tile_b_wdata[0]),
    .b_mask  (tile_b_mask[0]),
    .b_rdata (tile_b_rdata[0])
  );

  cbs_tile_bank u_tile_bank_1 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[1]),
    .a_addr  (tile_a_addr[1]),
    .a_rdata (tile_a_rdata[1]),
    .b_ren   (tile_b_ren[1]),
    .b_wen   (tile_b_wen[1]),
    .b_addr  (tile_b_addr[1]),
    .b_wdata (tile_b_wdata[1]),
    .b_mask  (tile_b_mask[1]),
    .b_rdata (tile_b_rdata[1])
  );

  cbs_tile_bank u_tile_bank_2 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[2]),
    .a_addr  (tile_a_addr[2]),
    .a_rdata (tile_a_rdata[2]),
    .b_ren   (tile_b_ren[2]),
    .b_wen   (tile_b_wen[2]),
    .b_addr  (tile_b_addr[2]),
    .b_wdata (tile_b_wdata[2]),
    .b_mask  (tile_b_mask[2]),
    .b_rdata (tile_b_rdata[2])
  );

  cbs_tile_bank u_tile_bank_3 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[3]),
    .a_addr  (tile_a_addr[3]),
    .a_rdata (tile_a_rdata[3]),
    .b_ren   (tile_b_ren[3]),
    .b_wen   (tile_b_wen[3]),
    .b_addr  (tile_b_addr[3]),
    .b_wdata (tile_b_wdata[3]),
    .b_mask  (tile_b_mask[3]),
    .b_rdata (tile_b_rdata[3])
  );

  cbs_tile_bank u_tile_bank_4 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[4]),
    .a_addr  (tile_a_addr[4]),
    .a_rdata (tile_a_rdata[4]),
    .b_ren   (tile_b_ren[4]),
    .b_wen   (tile_b_wen[4]),
    .b_addr  (tile_b_addr[4]),
    .b_wdata (tile_b_wdata[4]),
    .b_mask  (tile_b_mask[4]),
    .b_rdata (tile_b_rdata[4])
  );

  cbs_tile_bank u_tile_bank_5 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[5]),
    .a_addr  (tile_a_addr[5]),
    .a_rdata (tile_a_rdata[5]),
    .b_ren   (tile_b_ren[5]),
    .b_wen   (tile_b_wen[5]),
    .b_addr  (tile_b_addr[5]),
    .b_wdata (tile_b_wdata[5]),
    .b_mask  (tile_b_mask[5]),
    .b_rdata (tile_b_rdata[5])
  );

  cbs_tile_bank u_tile_bank_6 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[6]),
    .a_addr  (tile_a_addr[6]),
    .a_rdata (tile_a_rdata[6]),
    .b_ren   (tile_b_ren[6]),
    .b_wen   (tile_b_wen[6]),
    .b_addr  (tile_b_addr[6]),
    .b_wdata (tile_b_wdata[6]),
    .b_mask  (tile_b_mask[6]),
    .b_rdata (tile_b_rdata[6])
  );

  cbs_tile_bank u_tile_bank_7 (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .a_ren   (tile_a_ren[7]),
    .a_addr  (tile_a_addr[7]),
    .a_rdata (tile_a_rdata[7]),
    .b_ren   (tile_b_ren[7]),
    .b_wen   (tile_b_wen[7]),
    .b_addr  (tile_b_addr[7]),
    .b_wdata (tile_b_wdata[7]),
    .b_mask  (tile_b_mask[7]),
    .b_rdata (tile_b_rdata[7])
  );

  // CAPTURE
  cbs_capture u_capture (
    .clk            (capture_clk),
    .rst_n          (clk_reset_n),
    .ana_tdata      (ana_tdata),
    .ana_tvalid     (capture_tvalid[0]),
    .ana_tlast      (ana_tlast),
    .ana_tuser      ({ana_tuser[1], capture_tuser[0]}),
    .perf_tvalid    (capture_tvalid[1]),
    .perf_tuser     (capture_tuser[1]),
    .pic_tvalid     (capture_tvalid[2]),
    .pic_tuser      (capture_tuser[2]),
    .perf_x         (perf_origin_x),
    .perf_y         (perf_origin_y),
    .perf_width     (perf_box_width),
    .perf_height    (perf_box_height),
    .pic_x          (pic_origin_x),
    .pic_y          (pic_origin_y),
    .pic_width      (pic_box_width),
    .pic_height     (pic_box_height),
    .arm            (arm),
    .frame_accepted (),
    .frame_splice   (),
    .last_pixel     (capture_last_pixel),
    .done           (capture_done),
    .tile_a_ren     (capture_a_ren),
    .tile_a_addr    (capture_a_addr),
    .tile_a_rdata   (tile_a_rdata),
    .tile_b_ren     (capture_b_ren),
    .tile_b_wen     (capture_b_wen),
    .tile_b_addr    (capture_b_addr),
    .tile_b_wdata   (capture_b_wdata),
    .tile_b_mask    (capture_b_mask),
    .tile_b_rdata   (tile_b_rdata)
  );

  // TRANSFORM
  logic [LANES-1:0]                      track_valid;
  logic [LANES-1:0][5:0]                 track_x;
  logic [LANES-1:0][5:0]                 track_y;
  logic [LANES-1:0][TILE_DATA_WIDTH-1:0] track_data;

  cbs_transform #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_transform (
    .clk          (transform_clk),
    .rst_n        (clk_reset_n),
    .start        (transform_start),
    .inverse      (transform_inverse),
    .done         (transform_done),
    .exponent     (transform_exponent),
    .tile_a_ren   (transform_a_ren),
    .tile_a_addr  (transform_a_addr),
    .tile_a_rdata (tile_a_rdata),
    .tile_b_ren   (transform_b_ren),
    .tile_b_wen   (transform_b_wen),
    .tile_b_addr  (transform_b_addr),
    .tile_b_wdata (transform_b_wdata),
    .tile_b_mask  (transform_b_mask),
    .tile_b_rdata (tile_b_rdata),
    .track_valid  (track_valid),
    .track_x      (track_x),
    .track_y      (track_y),
    .track_data   (track_data)
  );

  // CROSS-POWER AND PHASE BANKS
  logic [PHASE_BANKS-1:0]                       phase_en;
  logic [PHASE_BANKS-1:0]                       phase_wen;
  logic [PHASE_BANKS-1:0][PHASE_ADDR_WIDTH-1:0] phase_addr;
  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_wdata;
  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_mask;
  logic [PHASE_BANKS-1:0][PHASE_DATA_WIDTH-1:0] phase_rdata;

  cbs_cross_power u_cross_power (
    .clk           (cross_power_clk),
    .rst_n         (clk_reset_n),
    .start         (cross_power_start),
    .have_previous (frame_have_previous),
    .done          (cross_power_done),
    .tile_a_ren    (cross_power_a_ren),
    .tile_a_addr   (cross_power_a_addr),
    .tile_a_rdata  (tile_a_rdata),
    .tile_b_ren    (cross_power_b_ren),
    .tile_b_wen    (cross_power_b_wen),
    .tile_b_addr   (cross_power_b_addr),
    .tile_b_wdata  (cross_power_b_wdata),
    .tile_b_mask   (cross_power_b_mask),
    .tile_b_rdata  (tile_b_rdata),
    .phase_en      (phase_en),
    .phase_we      (phase_wen),
    .phase_addr    (phase_addr),
    .phase_wdata   (phase_wdata),
    .phase_mask    (phase_mask),
    .phase_rdata   (phase_rdata)
  );

  cbs_phase_bank u_phase_bank_0 (
    .clk     (cross_power_clk),
    .reset_n (clk_reset_n),
    .en      (phase_en[0]),
    .wen     (phase_wen[0]),
    .addr    (phase_addr[0]),
    .wdata   (phase_wdata[0]),
    .mask    (phase_mask[0]),
    .rdata   (phase_rdata[0])
  );

  cbs_phase_bank u_phase_bank_1 (
    .clk     (cross_power_clk),
    .reset_n (clk_reset_n),
    .en      (phase_en[1]),
    .wen     (phase_wen[1]),
    .addr    (phase_addr[1]),
    .wdata   (phase_wdata[1]),
    .mask    (phase_mask[1]),
    .rdata   (phase_rdata[1])
  );

  cbs_phase_bank u_phase_bank_2 (
    .clk     (cross_power_clk),
    .reset_n (clk_reset_n),
    .en      (phase_en[2]),
    .wen     (phase_wen[2]),
    .addr    (phase_addr[2]),
    .wdata   (phase_wdata[2]),
    .mask    (phase_mask[2]),
    .rdata   (phase_rdata[2])
  );

  // PEAK
  logic               estimate_valid;
  logic signed [23:0] estimate_x;
  logic signed [23:0] estimate_y;
  logic               no_estimate;
  logic signed [15:0] height_perf;
  logic signed [15:0] height_pic;

  cbs_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk             (peak_clk),
    .rst_n           (clk_reset_n),
    .track_valid     (track_valid),
    .track_x         (track_x),
    .track_y         (track_y),
    .track_data      (track_data),
    .start           (peak_start),
    .have_previous   (frame_have_previous),
    .exponent        (transform_exponent),
    .perf_box_width  (frame_perf_box_width),
    .perf_box_height (frame_perf_box_height),
    .pic_box_width   (frame_pic_box_width),
    .pic_box_height  (frame_pic_box_height),
    .peak_threshold  (peak_threshold),
    .done            (peak_done),
    .estimate_valid  (estimate_valid),
    .estimate_x      (estimate_x),
    .estimate_y      (estimate_y),
    .no_estimate     (no_estimate),
    .height_perf     (height_perf),
    .height_pic      (height_pic),
    .tile_a_ren      (peak_a_ren),
    .tile_a_addr     (peak_a_addr),
    .tile_a_rdata    (tile_a_rdata),
    .tile_b_ren      (peak_b_ren),
    .tile_b_wen      (peak_b_wen),
    .tile_b_addr     (peak_b_addr),
    .tile_b_wdata    (peak_b_wdata),
    .tile_b_mask     (peak_b_mask)
  );

  // SMOOTHER
  logic signed [15:0] corr_x;
  logic signed [15:0] corr_y;
  logic [5:0]         frac_x;
  logic [5:0]         frac_y;
  logic               corr_no_estimate;

  cbs_smoother u_smoother (
    .clk              (smoother_clk),
    .rst_n            (clk_reset_n),
    .start            (smoother_start),
    .estimate_x       (estimate_x),
    .estimate_y       (estimate_y),
    .no_estimate      (no_estimate),
    .coefficient      (smooth_coef),
    .done             (),
    .corr_valid       (corr_valid),
    .corr_x           (corr_x),
    .corr_y           (corr_y),
    .frac_x           (frac_x),
    .frac_y           (frac_y),
    .corr_no_estimate (corr_no_estimate)
  );

  // CORRECTION PORT
  // m_corr_tready enables the valid register through one gate, so a receiver
  // that holds it high takes each correction once.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      m_corr_tvalid <= 1'b0;
      m_corr_tdata <= '0;
      m_corr_tuser <= '0;
    end else begin
      m_corr_tvalid <= corr_valid | (m_corr_tvalid & ~m_corr_tready);
      if (corr_valid) begin
        m_corr_tdata <= {corr_y, corr_x};
        m_corr_tuser <= {frame_is_splice, corr_no_estimate};
      end
    end
  end

  // STATUS
  cbs_status u_status (
    .clk                    (clk),
    .reset_n                (clk_reset_n),
    .irq_clear              (irq_clear),
    .core_ready             (core_ready),
    .busy                   (busy),
    .have_previous          (have_previous),
    .accept_event           (accept_event),
    .accept_splice          (ana_tuser[1]),
    .overrun_event          (overrun_event),
    .latency                (latency),
    .correction_event       (corr_valid),
    .correction_no_estimate (corr_no_estimate),
    .corr_x                 (corr_x),
    .corr_y                 (corr_y),
    .frac_x                 (frac_x),
    .frac_y                 (frac_y),
    .estimate_event         (estimate_valid),
    .estimate_x             (estimate_x),
    .estimate_y             (estimate_y),
    .peak_height_perf       (height_perf),
    .peak_height_pic        (height_pic),
    .exponent_event         (transform_done),
    .exponent_inverse       (transform_inverse),
    .exponent               (transform_exponent),
    .status_word            (status_word),
    .irq_status             (irq_status),
    .corr_last_word         (corr_last_word),
    .frac_last_word         (frac_last_word),
    .estimate_x_word        (estimate_x_word),
    .estimate_y_word        (estimate_y_word),
    .latency_word           (latency_word),
    .frame_count_word       (frame_count_word),
    .exponent_word          (exponent_word),
    .peak_height_word       (peak_height_word)
  );

  // WARP
  logic [LINE_BANKS-1:0]                      line_en;
  logic [LINE_BANKS-1:0]                      line_wen;
  logic [LINE_BANKS-1:0][LINE_ADDR_WIDTH-1:0] line_addr;
  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_wdata;
  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_mask;
  logic [LINE_BANKS-1:0][LINE_DATA_WIDTH-1:0] line_rdata;
  logic [15:0]                                warp_out_tdata;
  logic                                       warp_out_tvalid;
  logic                                       warp_out_tlast;
  logic [1:0]                                 warp_out_tuser;

  cbs_warp u_warp (
    .clk           (warp_clk),
    .rst_n         (clk_reset_n),
    .s_warp_tdata  (warp_in_tdata),
    .s_warp_tvalid (warp_in_tvalid),
    .s_warp_tlast  (warp_in_tlast),
    .s_warp_tuser  (warp_in_tuser),
    .s_warp_tready (s_warp_tready),
    .frac_x        (frac_last_word[5:0]),
    .frac_y        (frac_last_word[13:8]),
    .warp_width    (warp_width),
    .line_en       (line_en),
    .line_wen      (line_wen),
    .line_addr     (line_addr),
    .line_wdata    (line_wdata),
    .line_mask     (line_mask),
    .line_rdata    (line_rdata),
    .m_warp_tdata  (warp_out_tdata),
    .m_warp_tvalid (warp_out_tvalid),
    .m_warp_tlast  (warp_out_tlast),
    .m_warp_tuser  (warp_out_tuser)
  );

  cbs_line_bank u_line_bank_0 (
    .clk     (warp_clk),
    .reset_n (clk_reset_n),
    .en      (line_en[0]),
    .wen     (line_wen[0]),
    .addr    (line_addr[0]),
    .wdata   (line_wdata[0]),
    .mask    (line_mask[0]),
    .rdata   (line_rdata[0])
  );

  cbs_line_bank u_line_bank_1 (
    .clk     (warp_clk),
    .reset_n (clk_reset_n),
    .en      (line_en[1]),
    .wen     (line_wen[1]),
    .addr    (line_addr[1]),
    .wdata   (line_wdata[1]),
    .mask    (line_mask[1]),
    .rdata   (line_rdata[1])
  );

  cbs_line_bank u_line_bank_2 (
    .clk     (warp_clk),
    .reset_n (clk_reset_n),
    .en      (line_en[2]),
    .wen     (line_wen[2]),
    .addr    (line_addr[2]),
    .wdata   (line_wdata[2]),
    .mask    (line_mask[2]),
    .rdata   (line_rdata[2])
  );

  cbs_line_bank u_line_bank_3 (
    .clk     (warp_clk),
    .reset_n (clk_reset_n),
    .en      (line_en[3]),
    .wen     (line_wen[3]),
    .addr    (line_addr[3]),
    .wdata   (line_wdata[3]),
    .mask    (line_mask[3]),
    .rdata   (line_rdata[3])
  );

  cbs_line_bank u_line_bank_4 (
    .clk     (warp_clk),
    .reset_n (clk_reset_n),
    .en      (line_en[4]),
    .wen     (line_wen[4]),
    .addr    (line_addr[4]),
    .wdata   (line_wdata[4]),
    .mask    (line_mask[4]),
    .rdata   (line_rdata[4])
  );

  // WARP CLOCK ENABLE
  // The warp runs while a beat waits at its port, while it holds tready low
  // or sends pixels, and for WARP_IDLE_CYCLES after, which covers the path
  // from its last bank read to its output. It must not stop with tready low,
  // or no beat would ever wake it.
  localparam logic [4:0] WARP_IDLE_CYCLES = 5'd31;

  logic       warp_active;
  logic [4:0] warp_idle_count;

  assign warp_active = warp_in_tvalid | ~s_warp_tready | warp_out_tvalid;
  assign warp_clock_enable = warp_active | (warp_idle_count != 5'd0);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      warp_idle_count <= WARP_IDLE_CYCLES;
    end else if (warp_active) begin
      warp_idle_count <= WARP_IDLE_CYCLES;
    end else if (warp_idle_count != 5'd0) begin
      warp_idle_count <= warp_idle_count - 5'd1;
    end
  end

  // WARP OUTPUT PORT
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      m_warp_tvalid <= 1'b0;
    end else begin
      m_warp_tvalid <= warp_out_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    m_warp_tdata <= warp_out_tdata;
    m_warp_tlast <= warp_out_tlast;
    m_warp_tuser <= warp_out_tuser;
  end

endmodule
