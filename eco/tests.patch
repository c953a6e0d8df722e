--- a/tb/crossbeam_stab_tb.sv
+++ b/tb/crossbeam_stab_tb.sv
@@ -236,6 +236,7 @@
     `include "crossbeam_stab_tb_streams.svh"
     `include "crossbeam_stab_tb_resets.svh"
     `include "crossbeam_stab_tb_runs.svh"
+    `include "crossbeam_stab_tb_splice.svh"
 
     static task run();
       rst_n = 1'b0;
@@ -262,6 +263,7 @@
         "resets": run_resets();
         "axil": run_axil();
         "frames": run_frames();
+        "splice": run_splice();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
       finish_run();
--- a/tb/crossbeam_stab_tb_cases.svh
+++ b/tb/crossbeam_stab_tb_cases.svh
@@ -92,7 +92,7 @@
       for (int index = 0; index < CASE_WORDS; index++) begin
         case_words[index] = 32'h0;
       end
-      $readmemh({"tests/cases/", name, ".case.hex"}, case_words);
+      $readmemh({"build/splice/tests/cases/", name, ".case.hex"}, case_words);
       frame_count = int'(case_words[0]);
       warp_frame_count = int'(case_words[1]);
       weave_first_frame = int'(case_words[2]);
@@ -107,10 +107,10 @@
         finish_run();
       end
       if (frame_count > 0) begin
-        $readmemh({"tests/cases/", name, ".frames.hex"}, frame_words, 0, frame_count * FRAME_WORDS - 1);
+        $readmemh({"build/splice/tests/cases/", name, ".frames.hex"}, frame_words, 0, frame_count * FRAME_WORDS - 1);
       end
       if (warp_frame_count > 0) begin
-        $readmemh({"tests/cases/", name, ".warp.hex"}, warp_words);
+        $readmemh({"build/splice/tests/cases/", name, ".warp.hex"}, warp_words);
       end
       $display("case %s: %0d analysis frames, %0d warp frames", name, frame_count, warp_frame_count);
     endtask
--- a/tb/crossbeam_stab_tb_registers.svh
+++ b/tb/crossbeam_stab_tb_registers.svh
@@ -67,7 +67,7 @@
     // Bits that a write can change
     static function logic [31:0] register_mask(input logic [11:0] address);
       case ({address[11:2], 2'b00})
-        REG_CTRL: return 32'h0000_0001;
+        REG_CTRL: return 32'h0000_0003;
         REG_IRQ_STATUS: return 32'h0000_0003;
         REG_IRQ_ENABLE: return 32'h0000_0003;
         REG_PERF_ORIGIN, REG_PIC_ORIGIN: return 32'h1FFF_1FFF;
--- a/tb/crossbeam_stab_tb_runs.svh
+++ b/tb/crossbeam_stab_tb_runs.svh
@@ -517,9 +517,9 @@
         end
       end
 
-      // CTRL, reserved SPLICE_ZERO bit
+      // CTRL, SPLICE_ZERO read back with ENABLE clear
       reg_write(REG_CTRL, 32'hFFFF_FFFE);
-      reg_check(REG_CTRL, 32'h0);
+      reg_check(REG_CTRL, 32'h2);
 
       // latency of a write to an idle slave from either edge parity, for
       // aimed writes later
--- /dev/null
+++ b/tb/crossbeam_stab_tb_splice.svh
@@ -0,0 +1,188 @@
+    // SPLICE RUNS
+    // model/splice_cases.py writes these cases. Its frame flags give the value
+    // of CTRL.SPLICE_ZERO written for each frame and when the write is
+    // performed, and the model's result follows from that timing.
+    localparam logic [31:0] CTRL_SPLICE_ZERO = 32'h2;
+    localparam logic [31:0] FLAG_SPLICE_ZERO = 32'h40;
+    localparam logic [31:0] FLAG_WRITE_IN_FRAME = 32'h80;
+    localparam logic [31:0] FLAG_WRITE_AT_START = 32'h100;
+    localparam logic [31:0] FLAG_WRITE_LATE = 32'h200;
+    localparam logic [31:0] FLAG_CORE_RESET = 32'h400;
+    localparam logic [31:0] FLAG_SKIPPED_SPLICE = 32'h800;
+    localparam logic [31:0] FLAG_DISABLE = 32'h1000;
+    localparam logic [31:0] FLAG_ENDED_BY_SPLICE = 32'h2000;
+
+    static int splice_writes_in_frame = 0;
+    static int splice_writes_timed = 0;
+    static int splice_starts_skipped = 0;
+    static int splice_starts_ending = 0;
+
+    // The write is performed after the frame's last region pixel, at three
+    // quarters of the previous frame's latency. The cross-power pass ends at
+    // about half of the latency and the smoother step takes its last 120
+    // cycles, so the write falls between the two with either butterfly count.
+    static task splice_write_in_frame(input logic [31:0] value, input longint start_before);
+      longint target;
+      while (frame_start_edge == start_before) begin
+        clk_drive();
+      end
+      while (last_region_edge < frame_start_edge) begin
+        clk_drive();
+      end
+      check(corr_latency > 0, "no earlier frame gives the latency for a write in mid-frame");
+      target = last_region_edge + (3 * corr_latency) / 4;
+      wait_edge_phase(target, 0.25);
+      reg_write(REG_CTRL, value);
+      check(corr_rise_edge < frame_start_edge,
+            $sformatf("CTRL written in mid-frame only after the correction rose at clk edge %0d", corr_rise_edge));
+      $display("CTRL written with 0x%08h %0d clk edges after the last region pixel", value,
+               clk_edge - last_region_edge);
+      splice_writes_in_frame++;
+    endtask
+
+    // A lone splice frame start 1,000 cycles after the frame's last region
+    // pixel, when the frame has been sent and the engine is busy with it
+    static task splice_skipped_start(input longint start_before);
+      while (frame_start_edge == start_before) begin
+        clk_drive();
+      end
+      while (last_region_edge < frame_start_edge) begin
+        clk_drive();
+      end
+      clk_cycles(1000);
+      send_frame_start(1'b1);
+      skipped_expected++;
+      irq_pending |= IRQ_OVERRUN;
+      check(corr_rise_edge < frame_start_edge, "the lone splice frame start came after the correction");
+      $display("splice frame start skipped at clk edge %0d", clk_edge);
+      splice_starts_skipped++;
+    endtask
+
+    // The frame's lines stop inside its regions, and a lone splice frame start
+    // on the next beat ends it. That start is skipped. No region pixel is the
+    // last one, so LATENCY counts from the edge that samples the start.
+    static task play_ended_frame(input int frame);
+      int beats;
+      bit taken;
+      beats = corr_beats + 1;
+      corr_expected.push_back(frame);
+      send_analysis_frame(frame, 1'b1);
+      last_region_edge = clk_edge + 1;
+      send_frame_start(1'b1);
+      skipped_expected++;
+      irq_pending |= IRQ_OVERRUN;
+      $display("frame %0d ended by a splice frame start at clk edge %0d", frame, last_region_edge);
+      splice_starts_ending++;
+      if (frame + 1 < frame_count) begin
+        write_regions(frame + 1);
+      end
+      wait_corrections(beats, 400000, taken);
+      if (!taken) begin
+        fail($sformatf("no correction for frame %0d", frame));
+        return;
+      end
+      check_frame_results(frame, 1'b0);
+    endtask
+
+    // The write's beats go alone, so that it is performed at clk edge 2t + 1,
+    // where t is the axil_clk edge of its beats (axil_clk edge t is clk edge
+    // 2t - 1). The frame start is then sampled at that edge, or one edge
+    // before it when the write is late.
+    static task splice_write_timed(input int frame, input logic [31:0] value, input bit late);
+      bit done;
+      logic [1:0] response;
+      longint write_edge;
+      longint perform_edge;
+      longint start_edge;
+      while (write_queue.size() > 0 || writes_completed != write_tickets) begin
+        clk_drive();
+      end
+      fork
+        axil_write_timed(REG_CTRL, value, 4'hF, 0, 0, done, response, write_edge);
+        begin
+          while (write_later_edge == 0) begin
+            clk_drive();
+          end
+          perform_edge = 2 * write_later_edge + 1;
+          start_edge = late ? perform_edge - 1 : perform_edge;
+          wait_edge_phase(start_edge - 1, 0.25);
+          play_frame(frame);
+        end
+      join
+      check(done, "a timed write to CTRL did not complete");
+      check_value("BRESP of a timed write to CTRL", 32'(response), 32'(RESP_OKAY));
+      check_value("axil_clk edge of a timed write to CTRL", 32'(write_edge), 32'(perform_edge - 1) / 2);
+      check_value($sformatf("clk edge of the frame start of frame %0d", frame), 32'(frame_start_edge), 32'(start_edge));
+      $display("frame %0d: start sampled at clk edge %0d, CTRL written with 0x%08h at clk edge %0d", frame,
+               frame_start_edge, value, perform_edge);
+      shadow_write(REG_CTRL, value, 4'hF);
+      splice_writes_timed++;
+    endtask
+
+    static task play_splice_frame(input int frame);
+      logic [31:0] flags;
+      logic [31:0] value;
+      longint start_before;
+      flags = frame_word(frame, F_FLAGS);
+      value = CTRL_ENABLE | (((flags & FLAG_SPLICE_ZERO) != 0) ? CTRL_SPLICE_ZERO : 32'h0);
+
+      // rst_n alone between frames, which keeps CTRL. The pulse starts in a
+      // cycle that begins on an axil_clk edge. The AXI4-Lite monitor restarts
+      // its ready rhythm only at its own sample points, and a pulse that starts
+      // in the other cycle can end before it sees the readies stall.
+      if ((flags & FLAG_CORE_RESET) != 0) begin
+        wait_phase(1'b1, 0.375);
+        $display("RESET_CORE pulse before frame %0d at clk edge %0d", frame, clk_edge);
+        reset_pulse(RESET_CORE, 1'b0);
+        after_reset(RESET_CORE);
+        first_access_after_reset(RESET_CORE);
+        reg_check_shadow(REG_CTRL);
+      end
+
+      // CTRL.ENABLE cleared and set again, which keeps the smoother's state
+      if ((flags & FLAG_DISABLE) != 0) begin
+        reg_write(REG_CTRL, 32'h0);
+        reg_write(REG_CTRL, value);
+      end
+
+      write_regions(frame);
+      start_before = frame_start_edge;
+      if ((flags & FLAG_ENDED_BY_SPLICE) != 0) begin
+        play_ended_frame(frame);
+      end else if ((flags & FLAG_SKIPPED_SPLICE) != 0) begin
+        fork
+          play_frame(frame);
+          splice_skipped_start(start_before);
+        join
+      end else if ((flags & (FLAG_WRITE_AT_START | FLAG_WRITE_LATE)) != 0) begin
+        splice_write_timed(frame, value, (flags & FLAG_WRITE_LATE) != 0);
+      end else if ((flags & FLAG_WRITE_IN_FRAME) != 0) begin
+        fork
+          play_frame(frame);
+          splice_write_in_frame(value, start_before);
+        join
+      end else begin
+        write_if_changed(REG_CTRL, value);
+        play_frame(frame);
+      end
+      reg_check_shadow(REG_CTRL);
+    endtask
+
+    static task run_splice();
+      watchdog_cycles = 1200000;
+      load_case(case_name);
+      power_on_reset();
+      monitors_on();
+      axil_random_delays = 1'b1;
+      enable_engine();
+      corr_ready_mode = READY_RANDOM;
+      corr_ready_percent = 50;
+      for (int frame = 0; frame < frame_count; frame++) begin
+        play_splice_frame(frame);
+        clk_cycles(frame_gap_cycles);
+      end
+      check(corr_expected.size() == 0, $sformatf("%0d corrections never came", corr_expected.size()));
+      $display("CTRL writes in mid-frame %0d, timed against a frame start %0d, splice frame starts skipped %0d",
+               splice_writes_in_frame, splice_writes_timed, splice_starts_skipped);
+      $display("frames ended by a splice frame start %0d", splice_starts_ending);
+    endtask
--- a/model/crossbeam_stab.py
+++ b/model/crossbeam_stab.py
@@ -18,6 +18,8 @@
 STATUS_NO_ESTIMATE = 0x2
 STATUS_SPLICE = 0x4
 STATUS_HAVE_PREVIOUS = 0x8
+STATUS_ZEROED = 0x10
+CTRL_SPLICE_ZERO = 0x2
 
 
 def signed(value, width):
@@ -51,12 +53,14 @@
         self.have_previous = False
         self.smoother = smoother.Smoother()
         self.frac = (0, 0)
+        self.splice_skipped = False
 
     # RESETS AND ENABLE
 
     def core_reset(self):
         """rst_n: the engine forgets every frame."""
         self.have_previous = False
+        self.splice_skipped = False
         self.smoother.reset()
         self.frac = (0, 0)
 
@@ -70,6 +74,14 @@
         if name == "CTRL" and not value & 1:
             self.have_previous = False
 
+    def skipped_start(self, splice):
+        """A frame start skipped while the engine is busy with CTRL.ENABLE at 1.
+
+        In the splice revision a skipped splice zeroes the next accepted frame.
+        """
+        if splice:
+            self.splice_skipped = True
+
     # ONE FRAME
 
     def frame(self, lines, splice=False, settings_reset=False, reset_after_steps=False):
@@ -84,10 +96,13 @@
         """
         config = region_config(self.registers)
         have_previous = self.have_previous
+        splice_zero = (splice or self.splice_skipped) and bool(self.registers["CTRL"] & CTRL_SPLICE_ZERO)
+        self.splice_skipped = False
         captured = capture.capture(lines, config)
 
         forward_tile, forward_exponent = transform.forward(captured["tile"])
-        product, phases = cross_power.cross_power(forward_tile, self.phases if have_previous else None)
+        product, phases = cross_power.cross_power(forward_tile, self.phases if have_previous else None,
+                                                  splice_zero=splice_zero)
         self.phases = phases
         inverse_tile, inverse_exponent = transform.inverse(product)
 
@@ -99,13 +114,14 @@
             "pic_box_height": capture.box_size(config["pic_height"]),
             "peak_threshold": later["PEAK_THRESHOLD"],
             "have_previous": have_previous,
+            "splice_zero": splice_zero,
         }
         estimate = peak.estimate(inverse_tile, inverse_exponent, peak_config)
         self.smoother.coefficients = [
             signed(later["SMOOTH_COEF%d" % index], smoother.COEFFICIENT_WIDTH)
             for index in range(len(smoother.RESET_COEFFICIENTS))
         ]
-        correction = self.smoother.step(estimate)
+        correction = self.smoother.step(estimate, reload=splice_zero)
 
         enabled = not settings_reset and self.registers["CTRL"] & 1
         self.have_previous = bool(enabled)
@@ -116,6 +132,8 @@
             status |= STATUS_NO_ESTIMATE
         if splice:
             status |= STATUS_SPLICE
+        if splice_zero:
+            status |= STATUS_ZEROED
 
         line, pixel = captured["final_pixel"]
         heights = [height & 0xFFFF for height in estimate["heights"]]
--- a/model/peak.py
+++ b/model/peak.py
@@ -14,6 +14,7 @@
     "pic_box_height": 1,
     "peak_threshold": THRESHOLD_RESET,
     "have_previous": True,
+    "splice_zero": False,           # splice revision: the picture surface never counts
 }
 
 
@@ -122,7 +123,9 @@
         heights.append(height)
         positions.append(position)
         volumes.append(volume(bank_tile, surface, position))
-    counted = counts(heights, volumes, positions, boxes, exponent, config["peak_threshold"])
+    picture_off = config.get("splice_zero", False)
+    counted = counts([heights[0], 0 if picture_off else heights[1]], volumes, positions, boxes, exponent,
+                     config["peak_threshold"])
     weights = [height if count else 0 for height, count in zip(heights, counted)]
 
     for surface, (height, position) in enumerate(zip(heights, positions)):
--- a/model/smoother.py
+++ b/model/smoother.py
@@ -106,12 +106,17 @@
         self.error[axis] = saturate(product_sum(m00, e_right, m01, v_right), width)
         self.velocity[axis] = saturate(product_sum(m10, e_right, m11, v_right), width)
 
-    def step(self, estimate):
+    def step(self, estimate, reload=False):
+        """One frame's step. reload ends it at rest on the measured position,
+        e = 0 and v = 0, as a reset leaves the state, instead of filtering."""
         no_estimate = bool(estimate["no_estimate"])
         result = {"no_estimate": no_estimate}
+        if reload:
+            self.reset()
         for axis, name in enumerate(("x", "y")):
             measured = 0 if no_estimate else wrap(estimate["estimate_" + name], ESTIMATE_WIDTH)
-            self.axis_step(axis, measured)
+            if not reload:
+                self.axis_step(axis, measured)
             whole, fraction = correction_fields(self.error[axis])
             result["corr_" + name] = whole
             result["frac_" + name] = fraction
--- /dev/null
+++ b/model/splice_cases.py
@@ -0,0 +1,306 @@
+"""Write the splice revision's bench cases into tests/cases/.
+
+Run from the root of a tree that carries the splice revision as
+``python3 -m model.splice_cases`` (all cases) or with case names. The files
+have the layout that model/make_cases.py writes. The frame flags below tell
+the bench what to write to CTRL.SPLICE_ZERO for each frame and when.
+"""
+
+import os
+import sys
+
+from .crossbeam_stab import STATUS_ZEROED, Engine
+from .make_cases import EVENT_REGISTER_RESET, SPLICE, Case, Frame, box, origin, signed32
+
+# frame flags of the splice revision
+SPLICE_ZERO = 0x40            # value of CTRL.SPLICE_ZERO written for this frame
+WRITE_IN_FRAME = 0x80         # written after the frame's cross-power pass, so it acts from the next frame
+WRITE_AT_START = 0x100        # performed at the clk edge that samples the frame start, so it acts on this frame
+WRITE_LATE = 0x200            # performed one clk edge after that, so it acts from the next frame
+CORE_RESET = 0x400            # rst_n alone between the frame before and this one
+SKIPPED_SPLICE = 0x800        # a lone splice frame start, skipped while this frame is processed
+DISABLE = 0x1000              # CTRL.ENABLE cleared and set again before this frame
+ENDED_BY_SPLICE = 0x2000      # the lines stop inside the regions, and a lone splice frame start ends the frame
+
+CTRL_ENABLE = 0x1
+CTRL_SPLICE_ZERO = 0x2
+
+
+class SpliceCase(Case):
+    def run(self):
+        """Chain the model over the frames with CTRL.SPLICE_ZERO as the flags write it."""
+        engine = Engine()
+        for name, value in self.settings:
+            engine.write(name, value)
+        engine.write("CTRL", CTRL_ENABLE)
+        results = []
+        self.zeroed = []
+        for number, frame in enumerate(self.frames):
+            for name, word in (("PERF_ORIGIN", frame.perf_origin), ("PERF_BOX", frame.perf_box),
+                               ("PIC_ORIGIN", frame.pic_origin), ("PIC_BOX", frame.pic_box)):
+                engine.write(name, word)
+            if frame.flags & CORE_RESET:
+                engine.core_reset()
+            written = CTRL_ENABLE | (CTRL_SPLICE_ZERO if frame.flags & SPLICE_ZERO else 0)
+            if frame.flags & DISABLE:
+                engine.write("CTRL", 0)
+            if not frame.flags & (WRITE_IN_FRAME | WRITE_LATE):
+                engine.write("CTRL", written)
+            splice = bool(frame.flags & SPLICE)
+            register_reset = frame.event == EVENT_REGISTER_RESET
+            lines = frame.pixel_lines()
+            if frame.flags & ENDED_BY_SPLICE:
+                # The capture model stops a region at a line shorter than the
+                # region, so an empty line stops both where the frame start does.
+                lines.append([])
+            result = engine.frame(lines, splice, settings_reset=register_reset)
+            self.zeroed.append(bool(result["status"] & STATUS_ZEROED))
+            if register_reset:
+                engine.register_reset()
+                self.restore(engine)
+            else:
+                engine.write("CTRL", written)
+            if frame.flags & (SKIPPED_SPLICE | ENDED_BY_SPLICE):
+                engine.skipped_start(True)
+            results.append(result)
+            print("%s frame %d: perf at %s, pic at %s, estimate (%d, %d)/64, weights %s, correction 0x%08x, "
+                  "fraction 0x%04x, user %d%s" % (
+                      self.name, number, frame.perf_offset, frame.pic_offset, signed32(result["estimate_x"]),
+                      signed32(result["estimate_y"]), result["estimate"]["weights"], result["corr_data"],
+                      result["frac"], result["corr_user"], ", splice zero" if self.zeroed[-1] else ""))
+        self.results = results
+        self.fractions = {-1: (0, 0)}
+        for number, what, test in self.requirements:
+            if not test(results[number]):
+                raise ValueError("case %s frame %d does not give %s" % (self.name, number, what))
+
+
+# FRAMES
+
+def splice_frames(case, count, splices, new_scene, cuts=(), jumps=None, taped=()):
+    """Frames with 1 x 1 boxes and two 64 x 64 regions side by side.
+
+    At each splice, and at each other cut (a frame after a skipped splice),
+    the perforations jump by a few pixels. With new_scene the picture window
+    shows an unrelated texture from the cut on, as at a real splice. Without
+    it the picture keeps its texture and moves against the perforations, so
+    that its surface would count in the base revision and zeroing it shows in
+    the estimate. jumps adds a further jump of the perforations at a frame,
+    and a taped frame shows an unrelated texture in its perforation band.
+    Frame numbers count from the case's first frame, and a second call goes
+    on with the textures and offsets where the first one left them.
+    """
+    if case.frames:
+        perf_seed, pic_seed, perf, pic = case.scene
+    else:
+        perf_seed = case.seed()
+        pic_seed = case.seed()
+        perf = (0, 0)
+        pic = (0, 0)
+    first = len(case.frames)
+    for number in range(first, first + count):
+        perf = (perf[0] + case.random.randint(-3, 3), perf[1] + case.random.randint(-3, 3))
+        pic = (pic[0] + case.random.randint(-2, 2), pic[1] + case.random.randint(-2, 2))
+        flags = SPLICE if number in splices else 0
+        if number in splices or number in cuts:
+            perf = (perf[0] + 5, perf[1] - 4)
+            if new_scene:
+                pic_seed = case.seed()
+            else:
+                pic = (pic[0] - 6, pic[1] + 5)
+        if jumps and number in jumps:
+            perf = (perf[0] + jumps[number][0], perf[1] + jumps[number][1])
+        case.frames.append(Frame(
+            width=136, lines=66, perf_origin=origin(2, 1), perf_box=box(1, 1), pic_origin=origin(70, 1),
+            pic_box=box(1, 1), perf_seed=case.seed() if number in taped else perf_seed, perf_offset=perf,
+            pic_seed=pic_seed, pic_offset=pic, background_seed=case.seed(), flags=flags))
+    case.scene = (perf_seed, pic_seed, perf, pic)
+
+
+def set_flags(case, flags):
+    for number, extra in flags.items():
+        case.frames[number].flags |= extra
+
+
+def zero_result(result):
+    """A zeroed frame: no correction, the picture left out of the estimate, STATUS.ZEROED set."""
+    return (result["corr_data"] == 0 and result["frac"] == 0 and result["estimate"]["weights"][1] == 0
+            and result["status"] & STATUS_ZEROED != 0)
+
+
+def residue_reaches(threshold):
+    """The picture residue of a zeroed frame is high enough to count but is left out."""
+    def test(result):
+        height = result["estimate"]["heights"][1]
+        exponent = result["exponent"] >> 8 & 0x1F
+        return zero_result(result) and height > 0 and height << exponent >= threshold
+    return test
+
+
+def filtered_result(result):
+    """A frame filtered as in the base revision, with a correction that a zeroed frame cannot give."""
+    return result["corr_data"] != 0 or result["frac"] != 0
+
+
+def picture_counts(result):
+    return result["estimate"]["weights"][1] > 0
+
+
+def zeroed_after_cut(result):
+    """A frame zeroed by a skipped splice frame start, with its own splice bit at 0."""
+    return zero_result(result) and result["corr_user"] & 2 == 0
+
+
+def perforation_estimate(result):
+    """A zeroed frame whose estimate comes from its perforation surface."""
+    return zero_result(result) and result["corr_user"] & 1 == 0 and result["estimate"]["weights"][0] > 0
+
+
+def inverse_exponent(result):
+    return result["exponent"] >> 8 & 0x1F
+
+
+# CASES
+
+# A threshold that the picture residue of a zeroed frame reaches
+LOW_THRESHOLD = 0x1000
+
+
+def set_and_clear_frames(case):
+    """Frames of splice_set and splice_clear.
+
+    The picture keeps its texture at every splice. At frames 7 and 9 its
+    surface gives the largest peak of the packed spectrum, so zeroing it
+    lowers the inverse block exponent. At frame 7 the perforations jump by a
+    further (16, -12) pixels, which lowers their peak but leaves it counting.
+    At frame 9 the perforation band shows an unrelated texture, as under tape.
+    """
+    case.settings.append(("PEAK_THRESHOLD", LOW_THRESHOLD))
+    splice_frames(case, 5, {2}, new_scene=False)
+    splice_frames(case, 5, {7, 9}, new_scene=False, jumps={7: (16, -12)}, taped={9})
+
+
+def case_splice_set():
+    """Splice frames with the bit set from the first frame on, at a threshold that the residue reaches."""
+    case = SpliceCase("splice_set", 707)
+    set_and_clear_frames(case)
+    set_flags(case, {number: SPLICE_ZERO for number in range(10)})
+    case.requirements = [(2, "a zeroed splice frame whose residue reaches the threshold", residue_reaches(LOW_THRESHOLD)),
+                         (7, "a zeroed frame with an estimate from its perforations", perforation_estimate),
+                         (9, "a zeroed splice frame", zero_result)]
+    return case
+
+
+def case_splice_clear():
+    """The frames of splice_set with the bit clear, which the base revision gives."""
+    case = SpliceCase("splice_clear", 707)
+    set_and_clear_frames(case)
+    case.requirements = [(number, "the picture counted", picture_counts) for number in (2, 7, 9)]
+    case.requirements += [(number, "a filtered correction", filtered_result) for number in (2, 7, 9)]
+    return case
+
+
+def case_splice_mid():
+    """Writes to the bit during a frame and at the edges of its frame start."""
+    case = SpliceCase("splice_mid", 808)
+    splice_frames(case, 8, set(range(2, 8)), new_scene=False)
+    set_flags(case, {
+        2: SPLICE_ZERO | WRITE_IN_FRAME,
+        3: SPLICE_ZERO,
+        4: WRITE_IN_FRAME,
+        5: SPLICE_ZERO | WRITE_LATE,
+        6: WRITE_AT_START,
+        7: SPLICE_ZERO | WRITE_AT_START,
+    })
+    case.requirements = [(number, "a filtered splice frame with the picture counted",
+                          lambda result: filtered_result(result) and picture_counts(result)) for number in (2, 5, 6)]
+    case.requirements += [(number, "a zeroed splice frame", zero_result) for number in (3, 4, 7)]
+    return case
+
+
+def case_splice_reset():
+    """A splice as the first frame after the power-on reset, after rst_n alone and after
+    CTRL.ENABLE was cleared, and axil_rst_n alone during a zeroed frame.
+
+    A splice frame start skipped during frame 9 is then cleared by rst_n alone
+    before frame 10, which is not zeroed. Only STATUS.ZEROED shows this,
+    because the first frame after rst_n has no estimate and the smoother is
+    already at rest.
+    """
+    case = SpliceCase("splice_reset", 909)
+    splice_frames(case, 9, {0, 3, 4, 6, 7}, new_scene=True)
+    splice_frames(case, 3, set(), new_scene=True, cuts={10})
+    set_flags(case, {number: SPLICE_ZERO for number in range(12)})
+    set_flags(case, {3: CORE_RESET, 6: DISABLE, 9: SKIPPED_SPLICE, 10: CORE_RESET})
+    case.frames[7].event = EVENT_REGISTER_RESET
+    case.requirements = [(number, "no estimate", lambda result: result["corr_user"] == 3) for number in (0, 3, 6)]
+    case.requirements += [(number, "a zeroed splice frame", zero_result) for number in (0, 3, 4, 6, 7)]
+    case.requirements += [(number, "a filtered correction", filtered_result) for number in (5, 9, 11)]
+    case.requirements += [(10, "a frame after rst_n that is not zeroed",
+                           lambda result: result["corr_user"] == 1 and result["status"] & STATUS_ZEROED == 0)]
+    return case
+
+
+def case_splice_back_to_back():
+    """Three splice frames in a row, each a new scene, then a splice frame start that is skipped.
+
+    Frame 8 stops after 40 of its 66 lines, inside both regions, and a lone
+    splice frame start ends it. Frame 9 is the first accepted frame after
+    that cut.
+    """
+    case = SpliceCase("splice_back_to_back", 1010)
+    splice_frames(case, 8, {2, 3, 4}, new_scene=True, cuts={6})
+    splice_frames(case, 3, set(), new_scene=True, cuts={9})
+    set_flags(case, {number: SPLICE_ZERO for number in range(11)})
+    set_flags(case, {5: SKIPPED_SPLICE, 8: ENDED_BY_SPLICE})
+    ended = case.frames[8]
+    ended.lines = 40
+    case.requirements = [(number, "a zeroed splice frame", zero_result) for number in (2, 3, 4)]
+    case.requirements += [(number, "a filtered correction", filtered_result) for number in (5, 7, 8, 10)]
+    case.requirements += [(number, "a zeroed frame after a skipped splice", zeroed_after_cut) for number in (6, 9)]
+    case.requirements += [(8, "a frame ended before its last analysis pixel",
+                           lambda result: result["last_index"] < ended.last_index())]
+    return case
+
+
+CASES = {
+    "splice_set": case_splice_set,
+    "splice_clear": case_splice_clear,
+    "splice_mid": case_splice_mid,
+    "splice_reset": case_splice_reset,
+    "splice_back_to_back": case_splice_back_to_back,
+}
+
+
+def check_pairs(cases):
+    """The bit set on frames without a splice gives exactly what the base revision gives."""
+    if "splice_set" in cases and "splice_clear" in cases:
+        set_results = cases["splice_set"].results
+        clear_results = cases["splice_clear"].results
+        for number in (0, 1):
+            if set_results[number]["corr_data"] != clear_results[number]["corr_data"] or \
+                    set_results[number]["frac"] != clear_results[number]["frac"] or \
+                    set_results[number]["status"] != clear_results[number]["status"]:
+                raise ValueError("frame %d differs between splice_set and splice_clear before the splice" % number)
+        if set_results[2]["corr_data"] == clear_results[2]["corr_data"] and \
+                set_results[2]["frac"] == clear_results[2]["frac"]:
+            raise ValueError("the splice frame gives the same correction with the bit set and clear")
+        for number in (7, 9):
+            if inverse_exponent(set_results[number]) == inverse_exponent(clear_results[number]):
+                raise ValueError("splice frame %d keeps its inverse exponent with the bit set" % number)
+
+
+def main(names):
+    directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
+    os.makedirs(directory, exist_ok=True)
+    cases = {}
+    for name in names or list(CASES):
+        case = CASES[name]()
+        case.run()
+        case.write(directory)
+        cases[name] = case
+    check_pairs(cases)
+
+
+if __name__ == "__main__":
+    main(sys.argv[1:])
