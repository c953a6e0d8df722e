// Made by tests/formal/control/snapshot.py from rtl/cbs_axil.sv of commit 4735e85.
// AXI4-Lite slave with the register file and the interrupt.
module cbs_axil_reference
  import cbs_pkg::*;
(
  input  logic             axil_clk,
  input  logic             axil_reset_n,
  input  logic             core_ready,           // clk domain out of reset

  // AXI4-LITE
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             irq,

  // SETTINGS
  output logic             ctrl_enable,
  output logic [12:0]      perf_origin_x,
  output logic [12:0]      perf_origin_y,
  output logic [6:0]       perf_box_width,
  output logic [6:0]       perf_box_height,
  output logic [12:0]      pic_origin_x,
  output logic [12:0]      pic_origin_y,
  output logic [6:0]       pic_box_width,
  output logic [6:0]       pic_box_height,
  output logic [23:0]      peak_threshold,
  output logic [SMOOTH_COEFS-1:0][SMOOTH_COEF_WIDTH-1:0] smooth_coef,
  output logic [12:0]      warp_width,
  output logic [1:0]       irq_clear,            // one axil_clk cycle per write

  // STATUS FROM THE CLK DOMAIN
  input  logic [31:0]      status_word,
  input  logic [1:0]       irq_status,
  input  logic [31:0]      corr_last,
  input  logic [31:0]      frac_last,
  input  logic [31:0]      estimate_x,
  input  logic [31:0]      estimate_y,
  input  logic [31:0]      latency,
  input  logic [31:0]      frame_count,
  input  logic [31:0]      exponent,
  input  logic [31:0]      peak_height
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // PORT REGISTERS
  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;

  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    awaddr_q <= s_axil_awaddr;
    wdata_q <= s_axil_wdata;
    wstrb_q <= s_axil_wstrb;
    araddr_q <= s_axil_araddr;
  end

  // ADDRESS AND DATA BEATS
  // The readies are high in alternate cycles only, all in the same ones. The
  // inputs are seen one cycle late, so a ready held high would take a second
  // beat before it could fall. The slot restarts when the clk domain leaves
  // reset, so the first ready comes at a fixed edge.
  logic        ready_slot;
  logic        awready_sampled;
  logic        wready_sampled;
  logic        arready_sampled;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic [11:0] ar_addr_held;
  logic        write_fire;
  logic        read_fire;

  assign aw_taken = awvalid_q & awready_sampled;
  assign w_taken = wvalid_q & wready_sampled;
  assign ar_taken = arvalid_q & arready_sampled;
  assign write_fire = (aw_held | aw_taken) & (w_held | w_taken) & ~s_axil_bvalid;
  assign read_fire = (ar_held | ar_taken) & ~s_axil_rvalid;

  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      ready_slot <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      awready_sampled <= 1'b0;
      wready_sampled <= 1'b0;
      arready_sampled <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      ready_slot <= core_ready & ~ready_slot;
      s_axil_awready <= core_ready & ~ready_slot & ~aw_held & ~aw_taken;
      s_axil_wready <= core_ready & ~ready_slot & ~w_held & ~w_taken;
      s_axil_arready <= core_ready & ~ready_slot & ~ar_held & ~ar_taken;
      awready_sampled <= s_axil_awready;
      wready_sampled <= s_axil_wready;
      arready_sampled <= s_axil_arready;
      aw_held <= (aw_held | aw_taken) & ~write_fire;
      w_held <= (w_held | w_taken) & ~write_fire;
      ar_held <= (ar_held | ar_taken) & ~read_fire;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_taken) begin
      aw_addr_held <= awaddr_q;
    end
    if (w_taken) begin
      w_data_held <= wdata_q;
      w_strb_held <= wstrb_q;
    end
    if (ar_taken) begin
      ar_addr_held <= araddr_q;
    end
  end

  // DECODE
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_bits;
  logic [11:0] read_address;
  logic        write_mapped;
  logic        read_mapped;

  assign write_address = aw_held ? aw_addr_held : awaddr_q;
  assign write_data = w_held ? w_data_held : wdata_q;
  assign write_strobe = w_held ? w_strb_held : wstrb_q;
  assign read_address = ar_held ? ar_addr_held : araddr_q;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign write_bits[8*i +: 8] = {8{write_strobe[i]}};
  end

  function automatic logic mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      REG_ID,
      REG_CTRL,
      REG_STATUS,
      REG_IRQ_STATUS,
      REG_IRQ_ENABLE,
      REG_PERF_ORIGIN,
      REG_PERF_BOX,
      REG_PIC_ORIGIN,
      REG_PIC_BOX,
      REG_PEAK_THRESHOLD,
      REG_WARP_WIDTH,
      REG_CORR_LAST,
      REG_FRAC_LAST,
      REG_ESTIMATE_X,
      REG_ESTIMATE_Y,
      REG_LATENCY,
      REG_FRAME_COUNT,
      REG_EXPONENT,
      REG_PEAK_HEIGHT: mapped = 1'b1;
      default: mapped = (word[11:5] == REG_SMOOTH_COEF0[11:5]);
    endcase
  endfunction

  assign write_mapped = mapped(write_address);
  assign read_mapped = mapped(read_address);

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [31:0] bits);
    merge = (old_value & ~bits) | (new_value & bits);
  endfunction

  // REGISTER FILE
  // These settings are read in the clk domain, so they reset on the clock.
  logic [11:0] write_word;
  logic [1:0]  irq_enable;
  logic [31:0] ctrl_next;
  logic [31:0] irq_enable_next;
  logic [31:0] perf_origin_next;
  logic [31:0] perf_box_next;
  logic [31:0] pic_origin_next;
  logic [31:0] pic_box_next;
  logic [31:0] peak_threshold_next;
  logic [31:0] warp_width_next;

  assign write_word = {write_address[11:2], 2'b00};
  assign ctrl_next = merge({31'd0, ctrl_enable}, write_data, write_bits);
  assign irq_enable_next = merge({30'd0, irq_enable}, write_data, write_bits);
  assign perf_origin_next = merge({3'd0, perf_origin_y, 3'd0, perf_origin_x}, write_data, write_bits);
  assign perf_box_next = merge({17'd0, perf_box_height, 1'b0, perf_box_width}, write_data, write_bits);
  assign pic_origin_next = merge({3'd0, pic_origin_y, 3'd0, pic_origin_x}, write_data, write_bits);
  assign pic_box_next = merge({17'd0, pic_box_height, 1'b0, pic_box_width}, write_data, write_bits);
  assign peak_threshold_next = merge({8'd0, peak_threshold}, write_data, write_bits);
  assign warp_width_next = merge({19'd0, warp_width}, write_data, write_bits);

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      ctrl_enable <= 1'b0;
      irq_enable <= '0;
      perf_origin_x <= '0;
      perf_origin_y <= '0;
      perf_box_width <= 7'd1;
      perf_box_height <= 7'd1;
      pic_origin_x <= '0;
      pic_origin_y <= '0;
      pic_box_width <= 7'd1;
      pic_box_height <= 7'd1;
      peak_threshold <= PEAK_THRESHOLD_RESET;
      warp_width <= 13'd4096;
      irq_clear <= '0;
    end else begin
      irq_clear <= '0;
      if (write_fire) begin
        case (write_word)
          REG_CTRL: begin
            ctrl_enable <= ctrl_next[0];
          end
          REG_IRQ_STATUS: begin
            irq_clear <= write_data[1:0] & write_bits[1:0];
          end
          REG_IRQ_ENABLE: begin
            irq_enable <= irq_enable_next[1:0];
          end
          REG_PERF_ORIGIN: begin
            perf_origin_x <= perf_origin_next[12:0];
            perf_origin_y <= perf_origin_next[28:16];
          end
          REG_PERF_BOX: begin
            perf_box_width <= perf_box_next[6:0];
            perf_box_height <= perf_box_next[14:8];
          end
          REG_PIC_ORIGIN: begin
            pic_origin_x <= pic_origin_next[12:0];
            pic_origin_y <= pic_origin_next[28:16];
          end
          REG_PIC_BOX: begin
            pic_box_width <= pic_box_next[6:0];
            pic_box_height <= pic_box_next[14:8];
          end
          REG_PEAK_THRESHOLD: begin
            peak_threshold <= peak_threshold_next[23:0];
          end
          REG_WARP_WIDTH: begin
            warp_width <= warp_width_next[12:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // SMOOTH_COEF6 and SMOOTH_COEF7 are reserved and hold nothing.
  for (genvar i = 0; i < SMOOTH_COEFS; i++) begin : g_smooth_coef
    logic [31:0] coef_next;

    assign coef_next = merge(32'(smooth_coef[i]), write_data, write_bits);

    always_ff @(posedge axil_clk) begin
      if (!axil_reset_n) begin
        smooth_coef[i] <= SMOOTH_COEF_RESET[i*SMOOTH_COEF_WIDTH +: SMOOTH_COEF_WIDTH];
      end else if (write_fire && write_word == REG_SMOOTH_COEF0 + 12'(4 * i)) begin
        smooth_coef[i] <= coef_next[SMOOTH_COEF_WIDTH-1:0];
      end
    end
  end

  // WRITE RESPONSE
  // bready enables the response register through one gate, so a master that
  // holds it high takes each response once.
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      s_axil_bvalid <= write_fire | (s_axil_bvalid & ~s_axil_bready);
      if (write_fire) begin
        s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // READ DATA
  logic [11:0] read_word;
  logic [31:0] read_value;

  assign read_word = {read_address[11:2], 2'b00};

  always_comb begin
    read_value = '0;
    case (read_word)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, ctrl_enable};
      REG_STATUS: read_value = status_word;
      REG_IRQ_STATUS: read_value = {30'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      REG_PERF_ORIGIN: read_value = {3'd0, perf_origin_y, 3'd0, perf_origin_x};
      REG_PERF_BOX: read_value = {17'd0, perf_box_height, 1'b0, perf_box_width};
      REG_PIC_ORIGIN: read_value = {3'd0, pic_origin_y, 3'd0, pic_origin_x};
      REG_PIC_BOX: read_value = {17'd0, pic_box_height, 1'b0, pic_box_width};
      REG_PEAK_THRESHOLD: read_value = {8'd0, peak_threshold};
      REG_WARP_WIDTH: read_value = {19'd0, warp_width};
      REG_CORR_LAST: read_value = corr_last;
      REG_FRAC_LAST: read_value = frac_last;
      REG_ESTIMATE_X: read_value = estimate_x;
      REG_ESTIMATE_Y: read_value = estimate_y;
      REG_LATENCY: read_value = latency;
      REG_FRAME_COUNT: read_value = frame_count;
      REG_EXPONENT: read_value = exponent;
      REG_PEAK_HEIGHT: read_value = peak_height;
      default: begin
        if (read_word[11:5] == REG_SMOOTH_COEF0[11:5] && read_word[4:2] < 3'(SMOOTH_COEFS)) begin
          read_value = 32'(smooth_coef[read_word[4:2]]);
        end
      end
    endcase
  end

  // rready enables the read data register through one gate, as bready does.
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      s_axil_rvalid <= read_fire | (s_axil_rvalid & ~s_axil_rready);
      if (read_fire) begin
        s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        s_axil_rdata <= read_value;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
    if (!axil_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
