// Made by tests/formal/control/snapshot.py from rtl/cbs_sequencer.sv of commit 4735e85.
// Frame sequencer: hands the tile banks from unit to unit and times each frame.
module cbs_sequencer_reference
  import cbs_pkg::*;
#(
  parameter int LAST_PIXEL_DELAY = 2    // port register edge to capture's last_pixel register edge
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ctrl_enable,      // axil_clk register, timed as synchronous
  input  logic        frame_start,      // s_ana port register holds a frame start
  input  logic        frame_splice,     // splice bit of that beat

  // CAPTURE
  output logic        arm,
  input  logic        capture_last_pixel,
  input  logic        capture_done,

  // TRANSFORM
  output logic        transform_start,
  output logic        transform_inverse,
  input  logic        transform_done,

  // CROSS-POWER AND PEAK
  output logic        cross_power_start,
  input  logic        cross_power_done,
  output logic        frame_have_previous,
  output logic        peak_start,
  input  logic        peak_done,

  // SMOOTHER AND OUTPUT
  output logic        smoother_start,
  input  logic        corr_valid,
  input  logic        corr_waiting,     // m_corr_tvalid

  // BANKS AND CLOCKS
  output owner_t      owner,
  output logic        capture_clock_enable,
  output logic        transform_clock_enable,
  output logic        cross_power_clock_enable,
  output logic        peak_clock_enable,
  output logic        smoother_clock_enable,

  // STATUS
  output logic        busy,
  output logic        have_previous,
  output logic        accept_event,
  output logic        overrun_event,
  output logic        frame_is_splice,
  output logic [19:0] latency
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_FORWARD,
    PHASE_CROSS_POWER,
    PHASE_INVERSE,
    PHASE_PEAK,
    PHASE_SMOOTH,
    PHASE_OUTPUT
  } phase_t;

  localparam logic [1:0] START_GAP = 2'd3;
  localparam logic [19:0] LATENCY_MAX = '1;
  localparam logic [19:0] LATENCY_FIRST = 20'(LAST_PIXEL_DELAY + 2);

  phase_t phase;
  phase_t phase_next;
  phase_t phase_before;             // the phase left at the last change
  logic   enable_seen;
  logic   accept;
  logic   unit_done;
  logic   unit_phase;
  logic [1:0] gap;
  logic   started;

  // ARMING
  // arm takes the enable through a register, as the capture clock enable
  // does, so the capture is clocked at every edge at which it is armed.
  assign arm = enable_seen & (phase == PHASE_IDLE);
  assign accept = frame_start & arm;

  // PHASE ORDER
  always_comb begin
    unit_done = 1'b0;
    case (phase)
      PHASE_FORWARD: unit_done = transform_done;
      PHASE_CROSS_POWER: unit_done = cross_power_done;
      PHASE_INVERSE: unit_done = transform_done;
      PHASE_PEAK: unit_done = peak_done;
      default: unit_done = 1'b0;
    endcase
  end

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (accept) begin
          phase_next = PHASE_CAPTURE;
        end
      end
      PHASE_CAPTURE: begin
        if (capture_done) begin
          phase_next = PHASE_FORWARD;
        end
      end
      PHASE_FORWARD: begin
        if (started && unit_done) begin
          phase_next = PHASE_CROSS_POWER;
        end
      end
      PHASE_CROSS_POWER: begin
        if (started && unit_done) begin
          phase_next = PHASE_INVERSE;
        end
      end
      PHASE_INVERSE: begin
        if (started && unit_done) begin
          phase_next = PHASE_PEAK;
        end
      end
      PHASE_PEAK: begin
        if (started && unit_done) begin
          phase_next = PHASE_SMOOTH;
        end
      end
      PHASE_SMOOTH: begin
        if (started && corr_valid) begin
          phase_next = PHASE_OUTPUT;
        end
      end
      PHASE_OUTPUT: begin
        if (!corr_waiting) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: phase_next = PHASE_IDLE;
    endcase
  end

  assign unit_phase = (phase != PHASE_IDLE) & (phase != PHASE_CAPTURE) & (phase != PHASE_OUTPUT);

  // START PULSES
  // Each unit starts four cycles after the previous one reports done, so no
  // write is in flight when the bank multiplexers switch.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      enable_seen <= 1'b0;
      gap <= '0;
      started <= 1'b0;
      transform_start <= 1'b0;
      cross_power_start <= 1'b0;
      peak_start <= 1'b0;
      smoother_start <= 1'b0;
    end else begin
      phase <= phase_next;
      enable_seen <= ctrl_enable;
      transform_start <= 1'b0;
      cross_power_start <= 1'b0;
      peak_start <= 1'b0;
      smoother_start <= 1'b0;
      if (phase_next != phase) begin
        gap <= START_GAP;
        started <= 1'b0;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end else if (unit_phase && !started) begin
        started <= 1'b1;
        transform_start <= (phase == PHASE_FORWARD) | (phase == PHASE_INVERSE);
        cross_power_start <= phase == PHASE_CROSS_POWER;
        peak_start <= phase == PHASE_PEAK;
        smoother_start <= phase == PHASE_SMOOTH;
      end
    end
  end

  // OWNER AND CLOCK ENABLES
  // A unit keeps its clock through the start gap after its own phase ends,
  // so that its last requests reach the bank wrappers on its gated clock.
  // The enables reset to 1 so that every unit is clocked while in reset.
  phase_t phase_left;
  logic   in_gap;

  always_comb begin
    if (phase_next != phase) begin
      phase_left = phase;
    end else begin
      phase_left = phase_before;
    end
  end

  assign in_gap = (phase_next != phase) | (gap != 2'd0);

  function automatic logic capture_phase(input phase_t value);
    return value == PHASE_CAPTURE;
  endfunction

  function automatic logic transform_phase(input phase_t value);
    return (value == PHASE_FORWARD) | (value == PHASE_INVERSE);
  endfunction

  function automatic logic cross_power_phase(input phase_t value);
    return value == PHASE_CROSS_POWER;
  endfunction

  function automatic logic peak_phase(input phase_t value);
    return (value == PHASE_INVERSE) | (value == PHASE_PEAK);
  endfunction

  function automatic logic smoother_phase(input phase_t value);
    return value == PHASE_SMOOTH;
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase_before <= PHASE_IDLE;
      owner <= OWNER_CAPTURE;
      transform_inverse <= 1'b0;
      capture_clock_enable <= 1'b1;
      transform_clock_enable <= 1'b1;
      cross_power_clock_enable <= 1'b1;
      peak_clock_enable <= 1'b1;
      smoother_clock_enable <= 1'b1;
    end else begin
      phase_before <= phase_left;
      case (phase_next)
        PHASE_FORWARD: owner <= OWNER_TRANSFORM;
        PHASE_INVERSE: owner <= OWNER_TRANSFORM;
        PHASE_CROSS_POWER: owner <= OWNER_CROSS_POWER;
        PHASE_PEAK: owner <= OWNER_PEAK;
        default: owner <= OWNER_CAPTURE;
      endcase
      transform_inverse <= phase_next == PHASE_INVERSE;
      capture_clock_enable <= (ctrl_enable & (phase_next == PHASE_IDLE)) | capture_phase(phase_next)
                              | (capture_phase(phase_left) & in_gap);
      transform_clock_enable <= transform_phase(phase_next) | (transform_phase(phase_left) & in_gap);
      cross_power_clock_enable <= cross_power_phase(phase_next) | (cross_power_phase(phase_left) & in_gap);
      peak_clock_enable <= peak_phase(phase_next) | (peak_phase(phase_left) & in_gap);
      smoother_clock_enable <= smoother_phase(phase_next) | (smoother_phase(phase_left) & in_gap);
    end
  end

  // FRAME FLAGS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      have_previous <= 1'b0;
      frame_have_previous <= 1'b0;
      frame_is_splice <= 1'b0;
    end else begin
      if (!enable_seen) begin
        have_previous <= 1'b0;
      end else if (phase == PHASE_CROSS_POWER && started && cross_power_done) begin
        have_previous <= 1'b1;
      end
      if (accept) begin
        frame_have_previous <= have_previous;
        frame_is_splice <= frame_splice;
      end
    end
  end

  // LATENCY
  logic        counting;
  logic [19:0] count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counting <= 1'b0;
      count <= '0;
    end else begin
      if (accept) begin
        counting <= 1'b0;
        count <= '0;
      end else if (capture_last_pixel && phase == PHASE_CAPTURE) begin
        counting <= 1'b1;
        count <= LATENCY_FIRST;
      end else if (counting && phase == PHASE_SMOOTH && corr_valid) begin
        counting <= 1'b0;
      end else if (counting && count != LATENCY_MAX) begin
        count <= count + 20'd1;
      end
    end
  end

  assign latency = count;

  // EVENTS
  assign busy = phase != PHASE_IDLE;
  assign accept_event = accept;
  assign overrun_event = frame_start & enable_seen & (phase != PHASE_IDLE);

endmodule
