    // REGISTER MAP
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_PERF_ORIGIN = 12'h020;
    localparam logic [11:0] REG_PERF_BOX = 12'h024;
    localparam logic [11:0] REG_PIC_ORIGIN = 12'h028;
    localparam logic [11:0] REG_PIC_BOX = 12'h02C;
    localparam logic [11:0] REG_PEAK_THRESHOLD = 12'h030;
    localparam logic [11:0] REG_SMOOTH_COEF0 = 12'h040;
    localparam logic [11:0] REG_WARP_WIDTH = 12'h060;
    localparam logic [11:0] REG_CORR_LAST = 12'h070;
    localparam logic [11:0] REG_FRAC_LAST = 12'h074;
    localparam logic [11:0] REG_ESTIMATE_X = 12'h078;
    localparam logic [11:0] REG_ESTIMATE_Y = 12'h07C;
    localparam logic [11:0] REG_LATENCY = 12'h080;
    localparam logic [11:0] REG_FRAME_COUNT = 12'h084;
    localparam logic [11:0] REG_EXPONENT = 12'h088;
    localparam logic [11:0] REG_PEAK_HEIGHT = 12'h08C;

    localparam logic [31:0] ID_VALUE = 32'h43425301;

    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] STATUS_BUSY = 32'h1;
    localparam logic [31:0] STATUS_NO_ESTIMATE = 32'h2;
    localparam logic [31:0] STATUS_SPLICE = 32'h4;
    localparam logic [31:0] STATUS_HAVE_PREVIOUS = 32'h8;
    localparam logic [31:0] IRQ_CORRECTION = 32'h1;
    localparam logic [31:0] IRQ_OVERRUN = 32'h2;

    localparam logic [1:0] RESP_OKAY = 2'd0;
    localparam logic [1:0] RESP_SLVERR = 2'd2;

    typedef enum logic [1:0] {
      ACCESS_NONE,
      ACCESS_RO,
      ACCESS_RW,
      ACCESS_W1C
    } access_t;

    // Reset values and widths of the registers that the peak and smoother
    // sections define. load_case() takes them from the case header.
    static logic [31:0] peak_threshold_reset = 32'h0080_0000;
    static logic [31:0] smooth_coef_reset [8] = '{default: 32'h0};
    static logic [31:0] smooth_coef_mask [8] = '{default: 32'hFFFF_FFFF};

    static function access_t register_access(input logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        REG_ID, REG_STATUS, REG_CORR_LAST, REG_FRAC_LAST, REG_ESTIMATE_X, REG_ESTIMATE_Y,
        REG_LATENCY, REG_FRAME_COUNT, REG_EXPONENT, REG_PEAK_HEIGHT: return ACCESS_RO;
        REG_CTRL, REG_IRQ_ENABLE, REG_PERF_ORIGIN, REG_PERF_BOX, REG_PIC_ORIGIN, REG_PIC_BOX,
        REG_PEAK_THRESHOLD, REG_WARP_WIDTH: return ACCESS_RW;
        REG_IRQ_STATUS: return ACCESS_W1C;
        default: begin
          if (word >= REG_SMOOTH_COEF0 && word <= REG_SMOOTH_COEF0 + 12'h01C) begin
            return ACCESS_RW;
          end
          return ACCESS_NONE;
        end
      endcase
    endfunction

    // Bits that a write can change
    static function logic [31:0] register_mask(input logic [11:0] address);
      case ({address[11:2], 2'b00})
        REG_CTRL: return 32'h0000_0001;
        REG_IRQ_STATUS: return 32'h0000_0003;
        REG_IRQ_ENABLE: return 32'h0000_0003;
        REG_PERF_ORIGIN, REG_PIC_ORIGIN: return 32'h1FFF_1FFF;
        REG_PERF_BOX, REG_PIC_BOX: return 32'h0000_7F7F;
        REG_PEAK_THRESHOLD: return 32'h00FF_FFFF;
        REG_WARP_WIDTH: return 32'h0000_1FFF;
        default: begin
          if (register_access(address) == ACCESS_RW) begin
            return smooth_coef_mask[(address - REG_SMOOTH_COEF0) >> 2];
          end
          return 32'h0;
        end
      endcase
    endfunction

    static function logic [31:0] register_reset(input logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        REG_ID: return ID_VALUE;
        REG_PERF_BOX, REG_PIC_BOX: return 32'h0000_0101;
        REG_PEAK_THRESHOLD: return peak_threshold_reset;
        REG_WARP_WIDTH: return 32'h0000_1000;
        default: begin
          if (word >= REG_SMOOTH_COEF0 && word <= REG_SMOOTH_COEF0 + 12'h01C) begin
            return smooth_coef_reset[(word - REG_SMOOTH_COEF0) >> 2];
          end
          return 32'h0;
        end
      endcase
    endfunction

    // Every mapped word, in address order
    static function void mapped_registers(ref logic [11:0] list[$]);
      list.delete();
      for (int word = 0; word < 1024; word++) begin
        if (register_access(12'(word * 4)) != ACCESS_NONE) begin
          list.push_back(12'(word * 4));
        end
      end
    endfunction

    // SHADOW OF THE READ-WRITE REGISTERS
    static logic [31:0] shadow [1024];

    static function void shadow_reset();
      for (int word = 0; word < 1024; word++) begin
        shadow[word] = register_reset(12'(word * 4));
      end
    endfunction

    static function void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] bytes;
      logic [31:0] mask;
      if (register_access(address) != ACCESS_RW) begin
        return;
      end
      bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      mask = register_mask(address) & bytes;
      shadow[address[11:2]] = (shadow[address[11:2]] & ~mask) | (data & mask);
    endfunction
