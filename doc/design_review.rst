Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second set of cases
came later from a reading of the plan and the requirements. Every finding
below changed the plan or the specification, and each has the test or run
that covers it. No requirement was eased. The splice revision's rows E1 to
E8 came from a review that read only the requirements and the revision's
changed sections. The revision's second version takes up all eight in its
patches and in the specification, and each has a run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``m_corr_tready`` held high by the receiver. With a registered
       ready, ``m_corr_tvalid`` stays high one edge too long and the same
       correction transfers twice. ``s_axil_bready`` and ``s_axil_rready``
       repeat B and R beats the same way.
     - high
     - These three ready inputs enable their output registers through one
       gate. ``s_warp_tready`` stays registered with a two-entry skid buffer.
     - bench run ``axil`` (ready held high on B, R and ``m_corr``); run
       ``frames`` (``s_warp`` backpressure)
   * - R2
     - A 4,096-pixel line in strips of 512 pixels and 509 outputs needs nine
       strips, so fixed-width strips cost 4,608 cycles a line, which is 889
       pixels per 1,000 cycles against the goal of 950.
     - high
     - Strips are at most 512 pixels wide and the last ends at
       ``s_warp_tlast`` (27 pixels at 4,096).
     - bench run ``workload`` (``FIGURE warp_pixels_per_kcycle``)
   * - R3
     - A 48 x 36 box of 16-bit pixels sums to 27 bits, so every in-place tile
       half wraps.
     - high
     - The run along one line is summed in a register and shifted right by
       ceil(log2(area)) + 1 with rounding before it is added in place.
     - bench run ``frames +case=full_scale`` (full-scale pixels, boxes of
       64 x 1 and 1 x 1); capture unit test ``full_scale`` (64 x 64 boxes)
   * - R4
     - ``axil_rst_n`` clears flops read by the ``clk`` domain at any point of
       a ``clk`` cycle. During ``rst_n`` alone the AXI4-Lite slave keeps
       answering for logic held in reset.
     - high
     - Registers whose outputs cross domains take a synchronous reset from
       their own synchronised reset. AWREADY and ARREADY stay low while the
       ``clk`` domain is in reset.
     - bench run ``resets``
   * - R5
     - A phase bank address read at cycle 4a and written at 4a + 4 collides
       with the read of the next address on the single-port macros.
     - medium
     - The write moves to 4a + 6.
     - bench run ``frames`` (two consecutive frames against the model);
       cross-power unit test
   * - R6
     - A one-cycle ``clk`` event can fall between two ``axil_clk`` edges, and
       a two-cycle ``axil_clk`` strobe fires a ``clk`` action twice.
     - medium
     - ``clk`` events are sticky until software clears them, and ``axil_clk``
       strobes are cut to one ``clk`` cycle.
     - bench runs ``axil`` and ``resets`` (events on both ``clk`` phases)
   * - R7
     - A 40 um channel carries about 117 routes, and a tile pair brings about
       176 nets.
     - medium
     - Pin-facing channels at least 80 um wide, open at both ends.
     - trial placement and global route, congestion map in ``runs/``;
       release 1.0's global route with no overflow
   * - R8
     - Leaves of 8 sinks meet the fanout limit, so the splice revision's new
       flops cannot join them. A control bit written between the cross-power
       pass and the smoother step zeroes the picture without the reload.
     - medium
     - Leaves of at most 7 sinks in the splice revision's areas. The
       revision latches (control AND splice) at frame start.
     - clock tree report; the splice revision's bench
   * - R9
     - With D = 11 the hazard check compares 22 write keys with 2 read keys
       (44 compares), and 176 with two butterflies.
     - medium
     - The plan states 4 x B^2 x D compares and sizes the OR tree and the
       stall fanout for two butterflies.
     - ``runs/issue_loop.rst``, slack of the loop in every round
   * - S1
     - A 64 x 64 box of pixels at 65,535 (an open perforation) has shift 13.
       Each line rounds to 512, and 64 lines give 32,768, which a signed
       16-bit half stores as -32,768. Any box with a power-of-two area does
       the same.
     - high
     - Every addition into a tile half saturates at 32,767, in the RTL and in
       the model.
     - capture unit test ``full_scale`` (64 x 64 and 4 x 16 boxes at 65,535);
       bench case ``full_scale``
   * - S2
     - Steady film with a flat, grainy or changed picture. The picture surface
       is noise with a maximum of about 230 at a random place against 4,092
       for the perforations, and its 5% weight moves the estimate by tens of
       pixels.
     - high
     - A surface whose peak, corrected for the block exponent, is below
       ``PEAK_THRESHOLD`` is left out of the mean. With both below it the
       frame has no estimate. That alone did not hold for a flat, grainy
       picture or a new smooth scene: the block exponent followed the
       windowed mean, their detail sat at the forward transform's rounding
       step, kept its phase from frame to frame and added up at zero shift.
       The capture takes each region's mean out of the tile before the window
       (capture section, "Mean and window"), and the reset threshold is
       measured on uncorrelated and shared content (peak section, "Peak
       threshold"; ``runs/noise_peaks.rst``). A threshold on the height alone
       then lost real correlations: at fractional moves and with grain or
       noise that the previous frame does not repeat, shared peaks fell to 4
       to 9 million, among the uncorrelated ones. A surface now also counts
       by its peak volume (the 5 x 5 words around the maximum) against 3 x
       ``PEAK_THRESHOLD``, and two surfaces whose maxima agree count together
       when their volumes reach 4 x ``PEAK_THRESHOLD`` (peak section,
       "Estimate").
     - peak unit test (noise surface below the threshold, volume and joint
       limits); bench case ``frames`` (two frames with noise in the picture
       window); bench case ``boxes`` frames 5 to 22 (a flat grainy picture
       and new smooth scenes in boxes of 4 x 4, picture left out and the
       band's move; a shared smooth scene moved by up to 13 pixels, picture
       counted and the move measured) and frames 23 to 70 (fine scenes in
       both regions at fractional moves, with sensor noise and under weave,
       every move measured within half a pixel), all checked from the
       registers
   * - S3
     - ``axil_clk`` is divided outside the block and arrives on its own pin.
       If it arrives 200 ps after ``clk``, a ``clk`` to ``axil_clk`` transfer
       repaired to zero hold slack fails by 150 ps, and the block signs off
       clean with no skew figure for the integrator.
     - medium
     - The integration notes bound the skew between the two clock pins to
       0.2 ns, and the constraints add it to the setup and hold uncertainty
       of every transfer between the clocks, in both directions.
     - sign-off timing in every mode and corner (the constraints as read)
   * - S4
     - The last strip of a 4,096-pixel line is 27 pixels, 13.5 beats. Without
       TKEEP the warp sees 28 pixels and gives a line of 4,097.
     - medium
     - The reader pads an odd last strip to a full beat, and the warp drops
       every output pixel at or beyond ``WARP_WIDTH``.
     - warp unit test ``odd``; bench case ``frames`` (widths 700 and 1,529)
   * - S5
     - Found while the warp was written. With N = ceil((W - 3) / 509) strips a
       plane, a width W with W mod 509 from 1 to 3 (510 to 512, say) loses
       its last output pixels.
     - medium
     - N = ceil(W / 509).
     - warp unit test ``narrow`` (widths 510, 511 and 512)
   * - S6
     - Found at the first synthesis. The plan sized the outline for 32,000
       cells, and the RTL synthesises to 69,988 logic cells with one
       butterfly (84,754 with two), so the L at 53% must be larger.
     - medium
     - ``BUTTERFLIES`` is 1, the nearer to the plan, and the outline is
       derived from the measured area (2,990 x 2,300 um). No function was
       cut.
     - ``runs/first_synthesis.rst``; placement record ``runs/place_1.rst``
   * - S7
     - Found after release 1.0, from the datasheet of
       ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (Introduction: both ports work
       independently, with no conflict handling). A port A read of a tile
       bank word at the edge at which port B writes that word returns
       undefined data. The kit's behavioural model returns the old word, so
       no run could show it, and the specification did not say whether a
       client may do it. A bank input register whose read enable sticks at 1
       reads the owner's idle address at every edge and passed every bench
       run.
     - medium
     - The tile bank interface section states the rule and the distance that
       each owner keeps. The design already kept it, so the RTL is unchanged.
       The bench's model of the macro, ``tb/tile_macro_model.sv``, stops a run
       on a read and a write of one word at one edge.
     - tile bank unit test (cases ``same`` and ``stuck`` stopped by the
       model); every bench run of both revisions on the model, with port
       traces equal to the kit model's; the sign-off's mutant run (mutant 19)
   * - S8
     - Found after release 1.1, by a test at the ports. The correction was
       p - m, while the warp's fraction and the reader rule show frame
       position x + a at output x. Applied as the documents said, content
       that sat D pixels from its smoothed path was shown 2D from it. Over
       frames 8 to 25 of a pan with a weave of period 4, 2.6 pixels RMS of
       weave were left against 1.4 in the input.
     - high
     - The correction is m - p. The smoother rounds and splits -e, and the
       smoother, warp and interface sections and the integration notes give
       that one convention and the reader rule.
     - weave check of the ``full_scale`` run (0.257 pixel RMS left in x
       against 1.410 in the input); every bench run against the model
   * - S9
     - Found after release 1.1, by a test at the ports. The smoother read
       each coefficient in four slices over most of its step, straight from
       the register file. A ``SMOOTH_COEF5`` write 33 edges before
       ``m_corr_tvalid`` rose was used with bits 17:10 new and 9:0 old, and
       an ``axil_rst_n`` during the step mixed reset and written values.
     - medium
     - The smoother takes all six coefficients into a register at ``start``.
       A write performed at edge X - 118 or earlier reaches the step that
       ends at X, and a later one the next step.
     - ``axil`` run (writes aimed at X - 33, X - 18, X - 118 and X - 117,
       ``axil_rst_n`` in the step); the smoother unit bench, whose
       coefficients change in every cycle of a step

Changes to the plan made during implementation
----------------------------------------------

These changed the architecture after the review. Each is stated in the unit's
section of the specification and covered by its tests. Their review worked
cases in the same way as the plan's and read only the requirements, the plan
and the changed sections of the specification (not the RTL or the
testbench). The findings are the rows I1 to I4 below. The capture change held
under every case tried (1 x 1, 4 x 16 and 64 x 64 boxes at full scale, boxes
one line high, regions side by side at width 1, a region stopping on a short
line, frame starts on both sides of the last pixel).

- The capture writes the first line of a box row instead of clearing the
  tile. At that review it also applied the window in the write of each box
  row's last line; the window now sits in the mean pass over the finished
  tile (capture section, "Mean and window"), which this review did not read.
- The sequencer decides frame acceptance from the port register itself, so the
  capture's acceptance outputs are not used.
- The warp computes the cubic-convolution weights in Horner form per pass
  instead of holding per-frame coefficients.
- The smoother keeps the difference between smoothed and measured position,
  so the running sum of estimates is never formed and cannot wrap.
- The transform's first pass always shifts by 2, because the input maximum is
  not known before the first pass, and the issue counter leaves 5 idle cycles
  between passes instead of a full drain.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Warp frames back to back. The next frame's first beat transfers while
       the last output line of the previous frame is still in the filter, and
       the new fraction and width are latched under it. Its last 24 pixels use
       the new fraction, and with a new width of 4,000 strip 8 gets no pixel
       count. A fraction that changes between the Horner stages can mix two
       fractions in one pixel and overflow the 18-bit vertical sum.
     - medium
     - Fixed. Each output line job keeps the fractions of its frame, and they
       travel with every column through both passes. The pixel count was
       already kept per job. On the old RTL whole frames back to back were
       right, but a frame cut short by the next frame start right after its
       first job gave that job the next frame's fractions.
     - warp unit tests ``back_to_back`` (passes on the old RTL) and
       ``frame_cut`` (fails on the old RTL from output 0, passes now)
   * - I2
     - ``PERF_BOX`` WIDTH written as 0. The capture uses 64-pixel boxes, but
       the top latched the raw field for the peak unit, which multiplies the
       perforation offset by 0.
     - low
     - The top latches the mapped size ((field - 1) mod 64) + 1 for the
       peak unit, as the capture does.
     - control unit test ``boxes`` and box fields of 65 in ``frames`` (both
       fail on the old top); bench run ``frames +case=boxes``, frame 4
       (``PERF_BOX`` fields 0 and 65, checked against the model)
   * - I3
     - A single estimate of -11/64 pixel and then still frames. The smoother
       settles with a residue of -0.0247 pixel, so the output stays at -1
       and 62/64, against the stated bound of 0.02 pixel.
     - low
     - The specification states the bound found by the search (0.025 pixel,
       up to 2/64 at the output). The state keeps its width.
     - smoother section of the specification
   * - I4
     - A dark tile (halves at most 30). The fixed first-pass shift of 2 gives
       8.3% RMS spectrum error against 1.1% with no shift, and 73% for halves
       at most 3. This matters only when the perforation half is dark too,
       because bright perforations need the shift anyway.
     - low
     - None yet. The capture could pass the tile's maximum so that the first
       pass takes the same rule as the others. It is listed as a weakness,
       since film perforations are bright by construction.
     - none
   * - E1
     - A splice frame start that is skipped, because the engine is still
       busy or because it arrives before the last analysis pixel and ends the
       frame before it. It loads nothing, so the first accepted frame after
       the cut has the splice bit at 0 and the smoother filters across the
       cut. ``m_corr_tuser[1]`` and ``STATUS.SPLICE`` never show the splice,
       and software sees only ``IRQ_STATUS.OVERRUN``.
     - medium
     - A skipped frame start with the splice bit sets ``splice_skipped``,
       which the next accepted frame start and ``rst_n`` clear, and
       ``frame_splice_zero`` takes ``CTRL.SPLICE_ZERO`` AND (splice bit OR
       ``splice_skipped``). The next accepted frame is zeroed, while
       ``m_corr_tuser[1]`` and ``STATUS.SPLICE`` show its own bit and
       ``STATUS.ZEROED`` shows the zeroing.
     - bench run of the splice revision ``+test=splice
       +case=splice_back_to_back`` (a lone splice frame start while frame 5
       is processed, checked in ``FRAME_COUNT`` and ``IRQ_STATUS``, and frame
       6 zeroed with its own splice bit at 0; frame 8 ended in line 40 of 66
       by a lone splice frame start, counted as skipped, and frame 9 zeroed
       with its own splice bit at 0), and bench run ``+test=splice
       +case=splice_reset``, frames 9 and 10 (a splice frame start skipped
       during frame 9, then ``rst_n`` alone, and frame 10 with
       ``STATUS.ZEROED`` at 0). Frame 9 fails when a splice frame start
       during the capture sets nothing, and frame 10 when ``rst_n`` leaves
       ``splice_skipped`` set.
   * - E2
     - The picture residue of a zeroed frame counts when ``PEAK_THRESHOLD``
       is 12,288 or less. With a threshold of 10,000, a residue of 5 (10,240)
       and a perforation surface below the threshold (a dark or taped
       perforation band), the frame gets an estimate from the residue alone
       at a random offset. ``m_corr_tuser[0]``, ``STATUS.NO_ESTIMATE`` and
       ``ESTIMATE_X`` then disagree with both tables. With the perforations
       counting, a residue of weight 6 against 13,000 at 32 boxes of 64
       pixels moves the estimate by about 0.9 pixel, not a small fraction.
       In both cases the estimate does not rest on the perforations alone.
     - medium
     - The peak unit takes the picture surface out of the count in a zeroed
       frame, alone and jointly, so the estimate is the perforation surface's
       shift, or none when that surface does not count, at every
       ``PEAK_THRESHOLD``.
     - peak unit bench, cases ``zeroed frame, picture left out``, ``zeroed
       frame, perforations below the threshold``, ``zeroed frame, residue
       at a threshold of 0``, ``zeroed frame, picture volume left out`` and
       ``zeroed frame, no joint count`` (all five fail with the hold taken
       out of ``cbs_peak``). In the bench run of the splice revision ``+test=splice
       +case=splice_set`` the residue of frames 2 to 4 reaches the threshold
       of 4,096 but moves the estimate by less than 1/64 pixel. Frames 7 and
       9 of that run show the hold: with it taken out of the patched RTL,
       both estimates are 1/64 pixel off.
   * - E3
     - A splice frame whose picture half sets the inverse's block exponent
       (the picture of ``splice_set`` frame 2, or a dark perforation band).
       Zeroing C2 can halve the largest packed value, so the inverse can
       take one shift less. ``EXPONENT`` and the raw perforation half of
       ``PEAK_HEIGHT`` then differ from the base revision's values for the
       same frame, while both tables give them as in the base revision.
     - low
     - The specification and the interface document give ``EXPONENT`` and
       ``PEAK_HEIGHT`` by the base revision's rules on the zeroed spectrum,
       and both say that they can differ from the base revision's values for
       the same frame.
     - every splice run of the splice revision's bench (both registers
       against the patched model after each correction). On the 16 zeroed
       frames the picture half of ``PEAK_HEIGHT`` is the residue. Fourteen
       keep the base revision's exponents (the patched model with
       ``CTRL.SPLICE_ZERO`` clear), and in seven of them the perforation half
       differs by 1 or 2. Bench run of the splice revision ``+test=splice
       +case=splice_set``, frames 7 and 9, whose picture surfaces give the
       largest peaks of their packed spectra (perforations moved by a further
       (16, -12) pixels, and a perforation band with an unrelated texture):
       ``EXPONENT`` is 0x00000A0B and 0x0000080B, where ``+case=splice_clear``
       gives 0x00000B0B for the same frames with the bit clear, as does the
       base RTL. Both frames fail on ``EXPONENT`` when the picture product is
       cleared as in the base revision.
   * - E4
     - Software cannot tell whether the frame of the last correction was
       zeroed. A write that clears ``CTRL.SPLICE_ZERO`` near the start of a
       splice frame on still film gives the same ``m_corr`` beat (splice bit,
       correction 0) and the same registers whether it falls at edge E or at
       E + 2. ``STATUS.SPLICE`` can already show the next frame when the
       ``CORRECTION`` interrupt is served, because a frame start at T + 1 is
       accepted.
     - low
     - ``STATUS.ZEROED`` (bit 4) takes ``frame_splice_zero`` in the cycle in
       which ``m_corr_tvalid`` rises, as ``STATUS.NO_ESTIMATE`` does, and is
       0 after every frame that is not zeroed.
     - every splice run of the splice revision's bench (``STATUS`` after
       each correction against the patched model, with ``ZEROED`` set on the
       16 zeroed frames of the five cases and clear on the others), and the
       control unit bench ``tb_registers``, case ``status``. The cycle in
       which the bit changes is not checked.
   * - E5
     - The interface document says that until a frame is zeroed the splice
       revision gives exactly the base revision's outputs. With ``CTRL``
       written as 0x3 and no splice frame, a read of ``CTRL`` returns 0x3 on
       the splice revision and 0x1 on the base.
     - low
     - The interface document now says that until a frame is zeroed the
       splice revision gives exactly the base revision's outputs, except that
       ``CTRL`` reads back bit 1 as written.
     - every splice run of the splice revision's bench (``CTRL`` after
       each frame against what was written), and the bench run of the splice
       revision ``+test=axil`` (``CTRL`` reads 0x2 after 0xFFFFFFFE is
       written, which fails on the base RTL)
   * - E6
     - Writes are performed only on ``axil_clk`` edges, which fall on every
       second ``clk`` edge. For a frame start sampled at an ``axil_clk`` edge
       E the first later write is at E + 2, so the E + 1 side of the rule
       needs a frame start between ``axil_clk`` edges. ``splice_mid`` gives
       neither the phase of its frame starts nor whether "one edge after"
       counts ``clk`` edges.
     - low
     - The specification counts E on ``clk`` edges and states that a write
       at E needs a frame start sampled on an ``axil_clk`` edge and a write
       at E + 1 one sampled between two of them. Its ``splice_mid`` row names
       both writes.
     - bench run of the splice revision ``+test=splice +case=splice_mid``,
       frame 5 (start at ``clk`` edge 302,896, write at 302,897, acting from
       frame 6) and frames 6 and 7 (start and write at the same ``axil_clk``
       edge, acting on the frame). The bench checks the write's ``axil_clk``
       edge and the start's ``clk`` edge.
   * - E7
     - ``CTRL.ENABLE`` cleared during a pan, with e and v not zero, then set
       again, and the first accepted frame a splice with the bit set. The
       text gives a correction of 0 where the base revision steps from the
       kept state, but ``splice_reset`` covers only resets, and none of the
       five splice runs has this frame.
     - low
     - The specification states that the smoother keeps its state while
       ``CTRL.ENABLE`` is 0 and that a zeroed first frame then drops it,
       where the base revision steps from it. ``splice_reset`` adds this
       frame.
     - bench run of the splice revision ``+test=splice +case=splice_reset``,
       frame 6 (``CTRL.ENABLE`` cleared and set again after frame 5, which
       leaves e and v not zero in the model, then a splice frame with the bit
       set, checked against the model for no estimate and a correction of 0)
   * - E8
     - ``axil_rst_n`` alone while a zeroed frame is processed.
       ``CTRL.SPLICE_ZERO`` reads 0 at once, but ``frame_splice_zero`` holds,
       so the frame still ends with a correction of 0. The section gives this
       only through the reset of each register, and no splice run resets
       ``axil_rst_n`` alone.
     - low
     - The specification states that ``axil_rst_n`` alone during a zeroed
       frame returns ``CTRL.SPLICE_ZERO`` to 0 at once, while the frame keeps
       ``frame_splice_zero`` and ends with a correction of 0.
       ``splice_reset`` adds the case.
     - bench run of the splice revision ``+test=splice +case=splice_reset``,
       frame 7 (``axil_rst_n`` alone during its capture, at ``clk`` edge
       424,202 with seed 1, ``CTRL`` read as 0 right after, and the
       correction of 0 with ``STATUS.ZEROED`` checked against the model)
