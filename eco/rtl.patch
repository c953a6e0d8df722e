--- a/rtl/cbs_axil.sv
+++ b/rtl/cbs_axil.sv
@@ -28,6 +28,7 @@
 
   // SETTINGS
   output logic             ctrl_enable,
+  output logic             ctrl_splice_zero,
   output logic [12:0]      perf_origin_x,
   output logic [12:0]      perf_origin_y,
   output logic [6:0]       perf_box_width,
@@ -220,7 +221,7 @@
   logic [31:0] warp_width_next;
 
   assign write_word = {write_address[11:2], 2'b00};
-  assign ctrl_next = merge({31'd0, ctrl_enable}, write_data, write_bits);
+  assign ctrl_next = merge({30'd0, ctrl_splice_zero, ctrl_enable}, write_data, write_bits);
   assign irq_enable_next = merge({30'd0, irq_enable}, write_data, write_bits);
   assign perf_origin_next = merge({3'd0, perf_origin_y, 3'd0, perf_origin_x}, write_data, write_bits);
   assign perf_box_next = merge({17'd0, perf_box_height, 1'b0, perf_box_width}, write_data, write_bits);
@@ -232,6 +233,7 @@
   always_ff @(posedge axil_clk) begin
     if (!axil_reset_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_splice_zero <= 1'b0;
       irq_enable <= '0;
       perf_origin_x <= '0;
       perf_origin_y <= '0;
@@ -250,6 +252,7 @@
         case (write_word)
           REG_CTRL: begin
             ctrl_enable <= ctrl_next[0];
+            ctrl_splice_zero <= ctrl_next[1];
           end
           REG_IRQ_STATUS: begin
             irq_clear <= write_data[1:0] & write_bits[1:0];
@@ -326,7 +329,7 @@
     read_value = '0;
     case (read_word)
       REG_ID: read_value = ID_VALUE;
-      REG_CTRL: read_value = {31'd0, ctrl_enable};
+      REG_CTRL: read_value = {30'd0, ctrl_splice_zero, ctrl_enable};
       REG_STATUS: read_value = status_word;
       REG_IRQ_STATUS: read_value = {30'd0, irq_status};
       REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
--- a/rtl/cbs_cross_power.sv
+++ b/rtl/cbs_cross_power.sv
@@ -8,6 +8,7 @@
   // SEQUENCER
   input  logic start,
   input  logic have_previous,
+  input  logic splice_zero,
   output logic done,
 
   // TILE BANKS
@@ -171,6 +172,7 @@
   logic [11:0] count_ahead;                // count + 1, so that the schedule decode starts from a register
   logic        previous_valid;             // have_previous of this pass
   logic        product_clear;              // !previous_valid, for the product registers
+  logic        picture_clear;              // product_clear or a splice frame, picture surface only
   logic        hold_valid;
   logic        hold_valid_next;
   logic        taking_start;
@@ -189,6 +191,7 @@
       count_ahead <= 12'd1;
       previous_valid <= 1'b0;
       product_clear <= 1'b1;
+      picture_clear <= 1'b1;
       done <= 1'b0;
       now <= FIRST_CYCLE;
     end else begin
@@ -199,6 +202,7 @@
         count_ahead <= 12'd1;
         previous_valid <= have_previous;
         product_clear <= !have_previous;
+        picture_clear <= !have_previous | splice_zero;
         now <= FIRST_CYCLE;
       end else if (finished) begin
         active <= 1'b0;
@@ -518,14 +522,14 @@
   );
 
   // The product register of the picture surface is the last stage before
-  // the packed write data, and its clear input is the place to zero C2.
+  // the packed write data, so a splice frame zeroes C2 through its clear.
   cbs_cross_power_multiply u_picture_product (
     .clk         (clk),
     .current_re  (current_lane[35:24]),
     .current_im  (current_lane[47:36]),
     .previous_re (previous_lane[35:24]),
     .previous_im (previous_lane[47:36]),
-    .clear       (product_clear),
+    .clear       (picture_clear),
     .product_re  (c2_re),
     .product_im  (c2_im)
   );
--- a/rtl/cbs_peak.sv
+++ b/rtl/cbs_peak.sv
@@ -17,6 +17,7 @@
   // STEP CONTROL AND SETTINGS
   input  logic start,
   input  logic have_previous,
+  input  logic splice_zero,               // zeroed splice frame: the picture never counts
   input  logic [4:0] exponent,
   input  logic [6:0] perf_box_width,
   input  logic [6:0] perf_box_height,
@@ -560,7 +561,7 @@
   end
 
   for (genvar surface = 0; surface < 2; surface++) begin : gen_candidate
-    assign candidate[surface] = best_value[surface] > 0;
+    assign candidate[surface] = (surface == 0 || !splice_zero) && best_value[surface] > 0;
     assign alone[surface] = candidate[surface] && (height_reaches[surface] || volume_reaches[surface]);
   end
 
--- a/rtl/cbs_sequencer.sv
+++ b/rtl/cbs_sequencer.sv
@@ -9,6 +9,7 @@
   input  logic        ctrl_enable,      // axil_clk register, timed as synchronous
   input  logic        frame_start,      // s_ana port register holds a frame start
   input  logic        frame_splice,     // splice bit of that beat
+  input  logic        ctrl_splice_zero, // axil_clk register, timed as synchronous
 
   // CAPTURE
   output logic        arm,
@@ -24,6 +25,7 @@
   output logic        cross_power_start,
   input  logic        cross_power_done,
   output logic        frame_have_previous,
+  output logic        frame_splice_zero,
   output logic        peak_start,
   input  logic        peak_done,
 
@@ -258,11 +260,17 @@
   end
 
   // FRAME FLAGS
+  // A splice frame start that is skipped leaves its cut between the last
+  // accepted frame and the next one, so the next accepted frame is zeroed.
+  logic splice_skipped;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       have_previous <= 1'b0;
       frame_have_previous <= 1'b0;
       frame_is_splice <= 1'b0;
+      frame_splice_zero <= 1'b0;
+      splice_skipped <= 1'b0;
     end else begin
       if (!enable_seen) begin
         have_previous <= 1'b0;
@@ -272,6 +280,10 @@
       if (accept) begin
         frame_have_previous <= have_previous;
         frame_is_splice <= frame_splice;
+        frame_splice_zero <= (frame_splice | splice_skipped) & ctrl_splice_zero;
+        splice_skipped <= 1'b0;
+      end else if (overrun_event && frame_splice) begin
+        splice_skipped <= 1'b1;
       end
     end
   end
--- a/rtl/cbs_smoother.sv
+++ b/rtl/cbs_smoother.sv
@@ -8,6 +8,7 @@
   input  logic signed [23:0] estimate_x,
   input  logic signed [23:0] estimate_y,
   input  logic no_estimate,
+  input  logic reload,                   // splice frame: end the step at e = 0, v = 0
   input  logic [5:0][17:0] coefficient,     // SMOOTH_COEF0 to SMOOTH_COEF5
 
   // CORRECTION
@@ -245,6 +246,9 @@
   logic multiply_valid;
   logic multiply_first;
 
+  // A reload reads every operand as zero, so every product sum of the step
+  // is zero and the solve writes e = 0 and v = 0 on both axes. What the
+  // estimate subtraction and the trapezoid write before it is overwritten.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       operand_source <= '0;
@@ -252,7 +256,7 @@
       operand_valid <= 1'b0;
       operand_first <= 1'b0;
     end else begin
-      operand_source <= issue ? issue_source : '0;
+      operand_source <= (issue && !reload) ? issue_source : '0;
       operand_shift <= slice_select;
       operand_valid <= issue;
       operand_first <= issue && step[2:0] == 3'd0;
--- a/rtl/cbs_status.sv
+++ b/rtl/cbs_status.sv
@@ -18,6 +18,7 @@
   // UNIT RESULTS
   input  logic                      correction_event,
   input  logic                      correction_no_estimate,
+  input  logic                      correction_zeroed,
   input  logic [15:0]               corr_x,
   input  logic [15:0]               corr_y,
   input  logic [5:0]                frac_x,
@@ -50,6 +51,7 @@
   logic                      status_no_estimate;
   logic                      status_splice;
   logic                      status_have_previous;
+  logic                      status_zeroed;
   logic [1:0]                irq_clear_seen;
   logic [1:0]                irq_clear_pulse;
   logic [1:0]                irq_event;
@@ -97,6 +99,7 @@
       status_have_previous <= 1'b0;
       status_splice <= 1'b0;
       status_no_estimate <= 1'b0;
+      status_zeroed <= 1'b0;
     end else begin
       status_busy <= busy;
       status_have_previous <= have_previous;
@@ -105,6 +108,7 @@
       end
       if (correction_event) begin
         status_no_estimate <= correction_no_estimate;
+        status_zeroed <= correction_zeroed;
       end
     end
   end
@@ -162,7 +166,7 @@
   end
 
   // WORDS
-  assign status_word = {28'd0, status_have_previous, status_splice, status_no_estimate, status_busy};
+  assign status_word = {27'd0, status_zeroed, status_have_previous, status_splice, status_no_estimate, status_busy};
   assign corr_last_word = {corr_last_y, corr_last_x};
   assign frac_last_word = {18'd0, frac_last_y, 2'd0, frac_last_x};
   assign estimate_x_word = 32'(signed'(estimate_last_x));
--- a/rtl/crossbeam_stab.sv
+++ b/rtl/crossbeam_stab.sv
@@ -141,6 +141,7 @@
 
   // REGISTER FILE
   logic                                        ctrl_enable;
+  logic                                        ctrl_splice_zero;
   logic [12:0]                                 perf_origin_x;
   logic [12:0]                                 perf_origin_y;
   logic [6:0]                                  perf_box_width;
@@ -188,6 +189,7 @@
     .s_axil_rready   (s_axil_rready),
     .irq             (irq),
     .ctrl_enable     (ctrl_enable),
+    .ctrl_splice_zero (ctrl_splice_zero),
     .perf_origin_x   (perf_origin_x),
     .perf_origin_y   (perf_origin_y),
     .perf_box_width  (perf_box_width),
@@ -224,6 +226,7 @@
   logic        cross_power_start;
   logic        cross_power_done;
   logic        frame_have_previous;
+  logic        frame_splice_zero;
   logic        peak_start;
   logic        peak_done;
   logic        smoother_start;
@@ -246,6 +249,7 @@
     .ctrl_enable              (ctrl_enable),
     .frame_start              (ana_tvalid & ana_tuser[0]),
     .frame_splice             (ana_tuser[1]),
+    .ctrl_splice_zero         (ctrl_splice_zero),
     .arm                      (arm),
     .capture_last_pixel       (capture_last_pixel),
     .capture_done             (capture_done),
@@ -255,6 +259,7 @@
     .cross_power_start        (cross_power_start),
     .cross_power_done         (cross_power_done),
     .frame_have_previous      (frame_have_previous),
+    .frame_splice_zero        (frame_splice_zero),
     .peak_start               (peak_start),
     .peak_done                (peak_done),
     .smoother_start           (smoother_start),
@@ -642,6 +647,7 @@
     .rst_n         (clk_reset_n),
     .start         (cross_power_start),
     .have_previous (frame_have_previous),
+    .splice_zero   (frame_splice_zero),
     .done          (cross_power_done),
     .tile_a_ren    (cross_power_a_ren),
     .tile_a_addr   (cross_power_a_addr),
@@ -712,6 +718,7 @@
     .track_data      (track_data),
     .start           (peak_start),
     .have_previous   (frame_have_previous),
+    .splice_zero     (frame_splice_zero),
     .exponent        (transform_exponent),
     .perf_box_width  (frame_perf_box_width),
     .perf_box_height (frame_perf_box_height),
@@ -749,6 +756,7 @@
     .estimate_x       (estimate_x),
     .estimate_y       (estimate_y),
     .no_estimate      (no_estimate),
+    .reload           (frame_splice_zero),
     .coefficient      (smooth_coef),
     .done             (),
     .corr_valid       (corr_valid),
@@ -790,6 +798,7 @@
     .latency                (latency),
     .correction_event       (corr_valid),
     .correction_no_estimate (corr_no_estimate),
+    .correction_zeroed      (frame_splice_zero),
     .corr_x                 (corr_x),
     .corr_y                 (corr_y),
     .frac_x                 (frac_x),
