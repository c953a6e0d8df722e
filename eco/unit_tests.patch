--- a/tests/unit/control/run.sh
+++ b/tests/unit/control/run.sh
@@ -53,6 +53,7 @@
 registers read_only
 registers unmapped
 registers status
+registers splice_zero_output
 events event_sticky
 events event_clear_once
 events event_wins
@@ -72,7 +73,8 @@
 for seed in 1 2 3; do
   run tb_sequencer pass +verilator+seed+$seed
 done
-for broken in reset_enables disabled arm_order arm_clock accept splice owner clock_enable clock_tail latency \
+for broken in reset_enables disabled arm_order arm_clock accept splice splice_zero splice_hold owner clock_enable \
+              clock_tail latency \
               busy_output idle order gap overrun accepts previous frame_previous previous_clear \
               idle_clocks reset_idle; do
   run tb_sequencer fail +break=$broken
--- a/tests/unit/control/tb_registers.sv
+++ b/tests/unit/control/tb_registers.sv
@@ -56,6 +56,7 @@
   logic        irq;
 
   logic             ctrl_enable;
+  logic             ctrl_splice_zero;
   logic [12:0]      perf_origin_x;
   logic [12:0]      perf_origin_y;
   logic [6:0]       perf_box_width;
@@ -77,6 +78,7 @@
   logic [19:0] latency = '0;
   logic        correction_event = 1'b0;
   logic        correction_no_estimate = 1'b0;
+  logic        correction_zeroed = 1'b0;
   logic [15:0] corr_x = '0;
   logic [15:0] corr_y = '0;
   logic [5:0]  frac_x = '0;
@@ -138,6 +140,7 @@
     .s_axil_rready   (rready),
     .irq             (irq),
     .ctrl_enable     (ctrl_enable),
+    .ctrl_splice_zero (ctrl_splice_zero),
     .perf_origin_x   (perf_origin_x),
     .perf_origin_y   (perf_origin_y),
     .perf_box_width  (perf_box_width),
@@ -175,6 +178,7 @@
     .latency                (latency),
     .correction_event       (correction_event),
     .correction_no_estimate (correction_no_estimate),
+    .correction_zeroed      (correction_zeroed),
     .corr_x                 (corr_x),
     .corr_y                 (corr_y),
     .frac_x                 (frac_x),
@@ -419,7 +423,7 @@
   register_t rw_registers[$];
 
   function automatic void build_table();
-    rw_registers.push_back('{REG_CTRL, 32'h0000_0000, 32'h0000_0001});
+    rw_registers.push_back('{REG_CTRL, 32'h0000_0000, 32'h0000_0003});
     rw_registers.push_back('{REG_IRQ_ENABLE, 32'h0000_0000, 32'h0000_0003});
     rw_registers.push_back('{REG_PERF_ORIGIN, 32'h0000_0000, 32'h1FFF_1FFF});
     rw_registers.push_back('{REG_PERF_BOX, 32'h0000_0101, 32'h0000_7F7F});
@@ -465,6 +469,12 @@
       read_expect("write_pattern", rw_registers[i].address, pattern & rw_registers[i].writable);
     end
 
+    // CTRL.SPLICE_ZERO reaches the clk domain on its own wire
+    write_ok("splice_zero_write", REG_CTRL, 32'h0000_0002, 4'hF);
+    check("splice_zero_output", ctrl_splice_zero === 1'b1 && ctrl_enable === 1'b0, "CTRL.SPLICE_ZERO not on its output");
+    write_ok("splice_zero_write", REG_CTRL, 32'h0000_0001, 4'hF);
+    check("splice_zero_output", ctrl_splice_zero === 1'b0 && ctrl_enable === 1'b1, "CTRL.SPLICE_ZERO output not cleared");
+
     // partial strobes
     foreach (rw_registers[i]) begin
       write_ok("strobe", rw_registers[i].address, 32'h0000_0000, 4'hF);
@@ -517,6 +527,7 @@
     frac_y = 6'd63;
     latency = 20'd52134;
     correction_no_estimate = 1'b1;
+    correction_zeroed = 1'b1;
     estimate_x = 24'hFFFF80;
     estimate_y = 24'h000041;
     peak_height_perf = 16'h1234;
@@ -551,7 +562,7 @@
     read_expect("status", REG_PEAK_HEIGHT, 32'h8765_1234);
     read_expect("status", REG_EXPONENT, 32'h0000_1509);
     read_expect("status", REG_FRAME_COUNT, 32'h0002_0001);
-    read_expect("status", REG_STATUS, 32'h0000_000F);
+    read_expect("status", REG_STATUS, 32'h0000_001F);
     read_expect("status", REG_IRQ_STATUS, 32'h0000_0003);
   endtask
 
--- a/tests/unit/control/tb_sequencer.sv
+++ b/tests/unit/control/tb_sequencer.sv
@@ -18,6 +18,7 @@
   logic        ctrl_enable = 1'b0;
   logic        frame_start = 1'b0;
   logic        frame_splice = 1'b0;
+  logic        ctrl_splice_zero = 1'b0;
   logic        arm;
   logic        capture_last_pixel = 1'b0;
   logic        capture_done = 1'b0;
@@ -27,6 +28,7 @@
   logic        cross_power_start;
   logic        cross_power_done = 1'b0;
   logic        frame_have_previous;
+  logic        frame_splice_zero;
   logic        peak_start;
   logic        peak_done = 1'b0;
   logic        smoother_start;
@@ -53,6 +55,7 @@
     .ctrl_enable              (ctrl_enable),
     .frame_start              (frame_start),
     .frame_splice             (frame_splice),
+    .ctrl_splice_zero         (ctrl_splice_zero),
     .arm                      (arm),
     .capture_last_pixel       (capture_last_pixel),
     .capture_done             (capture_done),
@@ -62,6 +65,7 @@
     .cross_power_start        (cross_power_start),
     .cross_power_done         (cross_power_done),
     .frame_have_previous      (frame_have_previous),
+    .frame_splice_zero        (frame_splice_zero),
     .peak_start               (peak_start),
     .peak_done                (peak_done),
     .smoother_start           (smoother_start),
@@ -162,6 +166,7 @@
   // One frame: frame start, capture with its last pixel, then the steps.
   task automatic run_frame(input logic splice, input int correction_hold);
     int gap;
+    logic splice_zero;
 
     order = "";
     frame_splice = splice;
@@ -172,6 +177,11 @@
     frame_splice = 1'b0;
     check("accept", busy === 1'b1, "frame start while armed was not accepted");
     check("splice", frame_is_splice === splice, "splice bit not carried");
+    splice_zero = splice & ctrl_splice_zero;
+    check("splice_zero", frame_splice_zero === splice_zero, "CTRL.SPLICE_ZERO and the splice bit not latched");
+
+    // a write to CTRL.SPLICE_ZERO in mid-frame acts from the next frame
+    ctrl_splice_zero = !ctrl_splice_zero;
 
     // capture, with the last pixel sampled at the pins LAST_PIXEL_DELAY edges earlier
     repeat ($urandom_range(20, 60)) @(posedge clk);
@@ -202,6 +212,7 @@
             #1ns;
             check("clock_enable", smoother_clock_enable === 1'b1, "smoother runs with its clock off");
           end
+          check("splice_hold", frame_splice_zero === splice_zero, "splice zero changed during the frame");
           start_cycle[UNIT_SMOOTHER] = cycle;
           starts[UNIT_SMOOTHER]++;
           order = {order, "5"};
@@ -303,6 +314,7 @@
     check("arm_order", arm === 1'b1, "not armed one cycle after enable");
 
     // first frame has no previous frame
+    ctrl_splice_zero = 1'b1;
     run_frame(1'b1, 0);
     check("previous", have_previous === 1'b1, "no previous phases after a frame");
     check("frame_previous", frame_have_previous === 1'b0, "first frame had a previous frame");
@@ -340,7 +352,8 @@
     ctrl_enable = 1'b1;
     repeat (2) @(posedge clk);
     #1ns;
-    run_frame(1'b0, 3);
+    ctrl_splice_zero = 1'b0;
+    run_frame(1'b1, 3);
     check("frame_previous", frame_have_previous === 1'b0, "frame after re-enable had a previous frame");
 
     check("arm_clock", arm_clock_errors == 0, $sformatf("armed without the capture clock in %0d cycles",
@@ -354,7 +367,7 @@
     repeat (10) @(posedge clk);
     reset_n = 1'b0;
     #1ns;
-    check("reset_idle", busy === 1'b0 && have_previous === 1'b0 && owner == OWNER_CAPTURE,
+    check("reset_idle", busy === 1'b0 && have_previous === 1'b0 && frame_splice_zero === 1'b0 && owner == OWNER_CAPTURE,
           "state kept through reset");
 
     $display("%0d checks, %0d errors", checks, errors);
--- a/tests/unit/cross_power/Makefile
+++ b/tests/unit/cross_power/Makefile
@@ -8,7 +8,7 @@
        $(ROOT)/rtl/cbs_cross_power_multiply.sv \
        $(ROOT)/rtl/cbs_cross_power.sv
 
-PASSING := random edges reset
+PASSING := random edges reset splice
 SEED ?= 1
 
 .PHONY: all model bench size clean
--- a/tests/unit/cross_power/cross_power_tb.sv
+++ b/tests/unit/cross_power/cross_power_tb.sv
@@ -11,6 +11,7 @@
   logic rst_n = 1'b0;
   logic start = 1'b0;
   logic have_previous = 1'b0;
+  logic splice_zero = 1'b0;
   logic done;
 
   always #4.255 clk = ~clk;
@@ -217,6 +218,7 @@
       int reset_cycle;
       int cycles;
       have_previous = control[1 + 2 * index][0];
+      splice_zero = control[1 + 2 * index][1];
       reset_cycle = int'(control[2 + 2 * index]);
       $readmemh($sformatf("%s/tile_in_%0d.hex", directory, index), tile_memory);
       for (int i = 0; i < TILE_WORDS; i++) begin
@@ -251,6 +253,7 @@
       while (done !== 1'b1 && cycles < 3000) begin
         if (cycles == RESTART_CYCLE) begin
           start = 1'b1;
+          splice_zero = !splice_zero;
         end else begin
           start = 1'b0;
         end
--- a/tests/unit/cross_power/gen_vectors.py
+++ b/tests/unit/cross_power/gen_vectors.py
@@ -10,11 +10,13 @@
 SIZE = cp.SIZE
 TILE_WORDS = SIZE * SIZE
 
-# Each case is a list of passes: (have_previous, tile kind, reset cycle or 0).
+# Each case is a list of passes: (have_previous, tile kind, reset cycle or 0), and
+# splice_zero as a fourth entry where it is 1.
 CASES = {
     "random": [(0, "random", 0), (1, "random", 0), (1, "random", 0)],
     "edges": [(0, "edges", 0), (1, "edges", 0), (0, "random", 0)],
     "reset": [(0, "random", 0), (1, "random", 700), (0, "random", 0), (1, "random", 0)],
+    "splice": [(0, "random", 0, 1), (1, "random", 0, 1), (1, "random", 0), (1, "edges", 0, 1), (1, "random", 0)],
     "broken": [(0, "random", 0), (1, "random", 0)],
 }
 
@@ -76,13 +78,14 @@
     stored = cp.phases_from_words([initial[512 * b:512 * (b + 1)] for b in range(3)])
 
     control = [len(passes)]
-    for index, (have_previous, kind, reset_cycle) in enumerate(passes):
+    for index, (have_previous, kind, reset_cycle, *splice) in enumerate(passes):
+        splice_zero = bool(splice and splice[0])
         tile = random_tile(rng) if kind == "random" else edge_tile(rng)
-        control += [have_previous, reset_cycle]
+        control += [have_previous | splice_zero << 1, reset_cycle]
         write_hex(os.path.join(directory, f"tile_in_{index}.hex"), bank_image(tile), 8)
         if reset_cycle:
             continue
-        out, phases = cp.cross_power(tile, stored if have_previous else None)
+        out, phases = cp.cross_power(tile, stored if have_previous else None, splice_zero=splice_zero)
         stored = phases
         expected = bank_image(out)
         if case == "broken" and index == len(passes) - 1:
--- a/tests/unit/peak/cbs_peak_tb.sv
+++ b/tests/unit/peak/cbs_peak_tb.sv
@@ -24,6 +24,7 @@
   logic [LANES-1:0][TILE_DATA_WIDTH-1:0] track_data;
   logic start;
   logic have_previous;
+  logic splice_zero;
   logic [4:0] exponent;
   logic [6:0] perf_box_width;
   logic [6:0] perf_box_height;
@@ -57,6 +58,7 @@
     .track_data,
     .start,
     .have_previous,
+    .splice_zero,
     .exponent,
     .perf_box_width,
     .perf_box_height,
@@ -195,6 +197,7 @@
     pic_box_height = 7'(settings[base + 4]);
     peak_threshold = 24'(settings[base + 5]);
     have_previous = settings[base + 6][0];
+    splice_zero = settings[base + 6][1];
     delay = int'(settings[base + 7]);
 
     if (delay < 0) begin
@@ -260,6 +263,7 @@
     track_data = '0;
     start = 1'b0;
     have_previous = 1'b1;
+    splice_zero = 1'b0;
     exponent = '0;
     perf_box_width = 7'd1;
     perf_box_height = 7'd1;
--- a/tests/unit/peak/make_cases.py
+++ b/tests/unit/peak/make_cases.py
@@ -83,7 +83,7 @@
                     orders.write(words(position, 12) + "\n")
                 row = [exponent, config["perf_box_width"], config["perf_box_height"],
                        config["pic_box_width"], config["pic_box_height"], config["peak_threshold"],
-                       int(config["have_previous"]), delay]
+                       int(config["have_previous"]) | int(config["splice_zero"]) << 1, delay]
                 for value in row:
                     settings.write(words(value, 32) + "\n")
                 estimate_x = expected["estimate_x"] + (1 if broken and number == 0 else 0)
@@ -174,6 +174,31 @@
     cases.add("no previous frame", tile_of(perforation, perforation), 10,
               dict(strong, have_previous=False))
 
+    # ZEROED SPLICE FRAME
+    # The picture surface never counts: a strong picture beside the
+    # perforations, a strong picture with the perforations below the
+    # threshold, and a residue of a few units at a threshold of 0
+    perforation = paraboloid((20.25, 44.5), 30000, 800, 0, generator, 400)
+    picture = paraboloid((40.5, 10.75), 30000, 800, 0, generator, 400)
+    result = cases.add("zeroed frame, picture left out", tile_of(perforation, picture), exponent,
+                       dict(strong, splice_zero=True))
+    assert result["weights"] == [result["heights"][0], 0]
+    result = cases.add("zeroed frame, perforations below the threshold", tile_of(noise_surface(generator, 3700), picture),
+                       exponent, dict(strong, splice_zero=True))
+    assert result["no_estimate"]
+    residue = [generator.randint(-6, 6) for _ in range(POINTS)]
+    result = cases.add("zeroed frame, residue at a threshold of 0", tile_of(noise_surface(generator, 3700), residue),
+                       11, dict(strong, splice_zero=True, peak_threshold=0))
+    assert result["weights"][1] == 0 and result["weights"][0] > 0
+    broad = paraboloid((30, 12), 900, 10, 0)
+    result = cases.add("zeroed frame, picture volume left out", tile_of(broad, paraboloid((9, 40), 900, 10, 0)), 12,
+                       dict(strong, splice_zero=True, peak_threshold=1000 << 12))
+    assert result["weights"] == [900, 0]
+    spike = paraboloid((30, 12), 800, 2000, 0)
+    result = cases.add("zeroed frame, no joint count", tile_of(spike, paraboloid((30, 12), 900, 10, 0)), 12,
+                       dict(strong, splice_zero=True, peak_threshold=1000 << 12, pic_box_width=4, pic_box_height=4))
+    assert result["no_estimate"]
+
     # FLAT TOPS AND ONE-SIDED TOPS
     # The tie rule picks the leftmost of equal values, so a top that is flat
     # on both sides needs the wrap from x = 63 to x = 0.
--- a/tests/unit/smoother/cbs_smoother_tb.sv
+++ b/tests/unit/smoother/cbs_smoother_tb.sv
@@ -18,6 +18,7 @@
   logic signed [23:0] estimate_x;
   logic signed [23:0] estimate_y;
   logic no_estimate;
+  logic reload;
   logic [5:0][17:0] coefficient;
   logic done;
   logic corr_valid;
@@ -34,6 +35,7 @@
     .estimate_x,
     .estimate_y,
     .no_estimate,
+    .reload,
     .coefficient,
     .done,
     .corr_valid,
@@ -96,6 +98,7 @@
     estimate_x = 24'(steps[base + 1]);
     estimate_y = 24'(steps[base + 2]);
     no_estimate = steps[base + 3][0];
+    reload = steps[base + 3][1];
 
     start = 1'b1;
     started = cycle;
@@ -124,6 +127,7 @@
     estimate_x = 24'($urandom);
     estimate_y = 24'($urandom);
     no_estimate = 1'($urandom);
+    reload = 1'($urandom);
     @(negedge clk);
     if (corr_valid) begin
       $display("ERROR step %0d: corr_valid longer than one cycle", number);
@@ -154,6 +158,7 @@
     estimate_x = '0;
     estimate_y = '0;
     no_estimate = 1'b0;
+    reload = 1'b0;
     coefficient = '0;
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
--- a/tests/unit/smoother/make_cases.py
+++ b/tests/unit/smoother/make_cases.py
@@ -32,6 +32,14 @@
         for _ in range(20)]
     yield "largest estimates", default, [(LARGEST, -LARGEST - 1, False)] * 8 + [
         (-LARGEST - 1 if n % 2 else LARGEST, LARGEST, False) for n in range(8)]
+    # Splice reloads: in a pan, on the first step, without an estimate, and
+    # after the largest estimates have saturated the state
+    yield "splice reloads", default, [
+        (640, -192, False, n % 7 == 3) for n in range(15)] + [
+        (generator.randint(-300, 300), generator.randint(-300, 300), n % 4 == 1, n % 3 == 0) for n in range(12)]
+    yield "splice on the first step", faster, [(6400, -3200, False, True)] + [(320, 64, False, False)] * 6
+    yield "splice after saturation", default, [(LARGEST, -LARGEST - 1, False, False)] * 6 + [
+        (LARGEST, LARGEST, False, True), (0, 0, False, False), (LARGEST, -LARGEST - 1, False, False)]
     for number in range(2):
         coefficients = [generator.randrange(-(1 << 17), 1 << 17) for _ in range(6)]
         yield "random coefficients %d" % number, coefficients, [
@@ -51,10 +59,11 @@
         for name, coefficients, sequence in sequences(random.Random(1414)):
             model = smoother.Smoother(coefficients)
             names.write("%d %s\n" % (count, name))
-            for number, (estimate_x, estimate_y, no_estimate) in enumerate(sequence):
+            for number, (estimate_x, estimate_y, no_estimate, *splice) in enumerate(sequence):
+                reload = bool(splice and splice[0])
                 result = model.step({"estimate_x": estimate_x, "estimate_y": estimate_y,
-                                     "no_estimate": no_estimate})
-                row = [int(number == 0), estimate_x, estimate_y, int(no_estimate)] + list(coefficients)
+                                     "no_estimate": no_estimate}, reload=reload)
+                row = [int(number == 0), estimate_x, estimate_y, int(no_estimate) | int(reload) << 1] + list(coefficients)
                 steps.write("".join(word(value) + "\n" for value in row))
                 frac_x = result["frac_x"] ^ (1 if broken and count == 20 else 0)
                 row = [result["corr_x"], result["corr_y"], frac_x, result["frac_y"],
