Crossbeam-STAB verification
===========================

The top-level testbench ``crossbeam_stab_tb`` drives the block through its
ports only and judges what it sees against the interface document and the
frame model. It was written from the specification, not from the RTL, and it
is the bench that the sign-off command runs on the RTL, on the synthesised
netlist and on the routed netlist. Unit benches under ``tests/unit/`` belong to
the units and are not described here.

Bench
-----

The bench is ``tb/crossbeam_stab_tb.sv`` with its include files and the
Verilator configuration ``tb/crossbeam_stab_tb.vlt``. Each run is selected by
plusargs (``+test``, ``+case``, ``+seed``) and gets ``+period_ns`` last. A run
ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line, and each run has a
watchdog in ``clk`` cycles.

- One process makes both clocks, so every rising edge of ``axil_clk`` falls in
  the same time step as a rising edge of ``clk``, as the divider outside the
  block does.
- Inputs change a quarter period after a rising ``clk`` edge, and outputs are
  read at the falling edge. The bench therefore never races the block's flops,
  in the RTL or in a netlist without delays.
- Both resets are low from time 0, and no output is judged before a reset has
  acted. The bench holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0 and
  never reads ``scan_out``.
- The bench has no reference inside ``dut``, no DPI and no file output. It
  reads its cases with ``$readmemh``.

Every task is a static method of one class. Verilator copies a module task
into each caller, and with module tasks the bench took about three minutes to
build, which every mutant would pay again. As methods it builds in about 20 s.
Verilator 5.046 then drops stores around loops that call such methods (its
issue 7921). The ``.vlt`` file makes every bench variable public, which that
optimisation leaves alone. We found the fault when ``s_warp_tvalid`` never
left 0 although the bench had set it.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Interface
     - What the bench holds the block to
   * - ``m_corr``
     - every beat equal to the model's frame result (data and ``tuser``),
       ``tvalid`` held with data and user unchanged until taken, one transfer
       per beat with ``tready`` held high, ``tvalid`` low during ``rst_n``
   * - ``m_warp``
     - every output strip line: its length, ``tlast`` on its last pixel,
       ``tuser`` on its first pixel and a 32-bit FNV-1a checksum of its pixels
       equal to the model's, pixels of a line on consecutive cycles, no pixel
       that the model does not expect (none at ``WARP_WIDTH`` 0). The lines
       of a broken frame only for their form: consecutive pixels, ``tlast``
       within 509 pixels, ``tuser`` on first pixels only, ``tuser[0]`` once at
       most and only with ``tuser[1]``
   * - ``s_warp``
     - beats held until taken, every beat taken within 2,048 cycles,
       ``tready`` low during ``rst_n`` and up to ``clk`` edge 3 after it, and
       high from edge 3, also under a beat held valid since the release
   * - AXI4-Lite
     - responses against the register map, readies only in alternate cycles
       of one rhythm, B and R held until taken, ``BVALID`` from edge P and
       ``RVALID`` from edge Q, one response per access, no ready or valid
       during ``axil_rst_n``, no ready in the stall window of ``rst_n``, and
       the first beats after a reset at the edge of the release timing. After
       every release the readies are low up to their edge, all three high at
       it after ``axil_rst_n``, and high only at every second ``axil_clk``
       edge from it
   * - registers
     - reset values, read-write bits and strobes, read-only and reserved bits,
       ``SLVERR`` and 0 for unmapped addresses, every result register of every
       frame against the model, ``LATENCY`` against the bench's own count,
       ``FRAME_COUNT`` against the frames the bench sent
   * - ``irq``
     - the OR of the enabled status bits after every frame, rise at the first
       ``axil_clk`` edge after the event and fall at the edge after the
       clearing write

Bank model
~~~~~~~~~~

The ports cannot show a read of a tile bank word at the edge at which the
other port writes it, since the kit's behavioural model returns the old word
where the macro returns undefined data. Every bench run therefore uses
``tb/tile_macro_model.sv`` for the tile banks, named as the macro's ``model``
in both sign-off configurations, so the bench, gatesim and mutant runs of the
sign-off all use it. It behaves as the kit's functional model and stops the
run with ``$error`` when one port writes a word that the other port reads or
writes at the same edge (specification, "One address on both ports"). The
bench arms the check at the first ``clk`` edge with ``rst_n`` low, through the
switch in ``tb/tile_macro_check.sv``, because gate-level runs start from random
or all-ones registers and the ``resets`` runs send traffic before the first
reset. A run whose clocks ran with the check unarmed fails at its end.

- ``tests/unit/tile_bank/run.sh`` runs ``cbs_tile_bank`` on the model. The
  ``apart`` case makes every access that the rule allows and compares the
  read data, ``ones`` starts every register at 1 so that the first edge
  presents a read and a write of address 511 before the reset, and both must
  pass. In ``same`` port A reads and port B writes address 5 at one edge, and
  ``stuck`` holds port A's read enable at 1 from the start and writes the
  address that port A reads. The model must stop both. ``unarmed`` never
  sets the switch and must fail at its end. On a copy of the model armed
  from the start, ``ones`` failed.
- ``tests/trace/compare_models.sh`` runs every bench run of both revisions
  with the kit's model and with this one. All runs must pass with both, the
  model must report nothing, and the output-port digests must be equal edge
  by edge. Both revisions passed (7 and 12 runs). Given a copy of the model
  that inverts bit 0 of every port A read (``OWN_MODEL=...``), it failed all
  7 base runs, found the traces different and exited non-zero.

Cases
-----

``python3 -m model.make_cases`` writes the cases into ``tests/cases/`` from
fixed seeds. Each case has three files for ``$readmemh``: the counts, reset
values and settings (``.case.hex``), one description of 27 words per analysis
frame with the model's results (``.frames.hex``), and the warp frame
descriptions with one record per output strip line (``.warp.hex``). Pixels are
not stored. The bench and the generator compute them with the same 32-bit hash
of the seed and the pixel position, and a region's texture is offset by a
known shift from frame to frame. ``model/crossbeam_stab.py`` chains the unit
models in the order that the sequencer runs them and applies resets and
``CTRL.ENABLE`` between frames as the interface document states their effect.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Content
   * - ``workload``
     - 4 frames of 344 x 130 pixels, perforation boxes 1 x 2, picture boxes
       3 x 2. Warp frames of one plane: 2 lines at ``WARP_WIDTH`` 4,096 from
       the start, then 36 lines after the correction of frame 1
   * - ``axil``
     - 18 frames of 136 x 66 pixels with 1 x 1 boxes. During the smoother
       steps of frames 5 to 8, ``SMOOTH_COEF5``, ``SMOOTH_COEF0``,
       ``SMOOTH_COEF1`` and ``SMOOTH_COEF2`` are written with their values for
       1/4 radian per frame, at 33 and 18 ``clk`` edges before the correction
       rises, at the last edge that reaches the step (X - 118) and at the
       first that does not (X - 117). ``axil_rst_n`` falls in the smoother
       step of frame 9. The model applies each write to its own frame or to
       the next by the interface's rule. In frames 11 to 17 one result
       register is read at the first edge that returns the frame's value or
       at the last that returns the value before it: ``STATUS`` (frame 10 has
       no estimate and frame 11 has one), ``CORR_LAST``, ``LATENCY`` and
       ``FRAC_LAST`` at X + 1, ``FRAME_COUNT`` at X, ``ESTIMATE_X`` at
       X - 121 and ``PEAK_HEIGHT`` at X - 122
   * - ``frames``
     - 11 frames: the first after reset, two consecutive with estimates, a
       splice with new picture content, two with noise in the picture window,
       one after ``CTRL.ENABLE`` was cleared and one with idle cycles between
       pixels. The picture window moves and widens from frame 3 and both
       regions change again from frame 6 (boxes of 2 x 2 and 3 x 1).
       ``SMOOTH_COEF0`` to ``SMOOTH_COEF5`` for a natural frequency of 1/4
       radian per frame and ``PEAK_THRESHOLD`` 0x300000. Six warp frames at
       widths of 40, 700, 1,020 and 1,529 pixels, after six different
       corrections, so that every bit of both fractions is seen at 0 and at 1.
       Before the frame at 1,020 pixels after frame 5 comes a broken frame
       (below). Frames 8 to 10 are 128 x 64 pixels with boxes of 1 x 1 and a
       picture window that stops at once: at (200, 0), beyond the line, in
       frames 8 and 9, and at the reset ``PIC_ORIGIN`` (0, 0) in frame 10,
       where it shares every line with the band. The bench checks that each
       of their corrections comes within 56,000 cycles of the band's last
       pixel
   * - ``full_scale``
     - 2 frames of 4,160 x 64 pixels, all 65,535, with perforation boxes of
       64 x 1 and picture boxes of 1 x 1. Then ``CTRL.ENABLE`` is cleared and
       set, and 26 frames of 128 x 64 pixels follow, the perforation band at
       (0, 0) and the picture window at (64, 0) with 1 x 1 boxes. Both move
       together by a slow pan with weave, 0.3 k + 2 sin(2 pi k / 4 + phi)
       pixels in x and -0.2 k + 1.5 sin(2 pi k / 3 + phi) in y for weave frame
       k, rounded to whole pixels. The generator stops unless the model's
       corrections leave less than half of the weave in the shown position
       (weave check below)
   * - ``resets``
     - 13 frames with ``rst_n`` alone in frame 2, ``axil_rst_n`` alone in
       frame 5, both in frame 7, ``rst_n`` just before frames 9 and 11 and
       ``axil_rst_n`` at the corrections of frames 10 and 12. The settings
       stay at their reset values, because a frame in flight reads them after
       a register reset. Three warp frames at 4,096 pixels, the second cut by
       the reset of frame 2
   * - ``boxes``
     - 71 frames. Frames 0 to 4 have box fields of 0 and 65 and textures made of whole boxes.
       Frames 0 and 1 have perforation boxes 1 x 1 (fields 65, 65) above a
       picture window of 1 x 64 (fields 65, 0) that a short line stops after
       six box rows, so the mean pass reads the unfinished rows as 0. Frames 2 and 3 show one texture in
       both regions, with perforation boxes 1 x 1 and picture boxes 1 x 2, so
       the two surfaces come out alike. Frame 4 has ``PERF_BOX`` fields of 0
       and 65 (boxes of 64 x 1) beside a picture window of 1 x 1, both moved
       by (3, -2) boxes from frame 3 and stopped by a short line after 16 box
       rows. Four warp frames: two planes at ``WARP_WIDTH`` 0 in strips cut
       for 40 pixels, two planes at 40 after the correction of frame 1, two
       planes at ``WARP_WIDTH`` 0 in strips cut for 1,529 pixels after frame 3,
       and one plane at 700 after frame 4. Frames 5 to 15 show a picture that
       no two frames share beside a perforation band in boxes of 1 x 1 that
       moves by whole pixels (uncorrelated-picture check below): frames 5 to
       11 are 128 x 64 pixels with a flat picture at 50,000 and grain of
       +-300 in boxes of 1 x 1, frames 12 to 15 are 320 x 256 pixels with a
       new smooth scene in a window of 256 x 256 in boxes of 4 x 4. Frames 5
       and 12 clear ``CTRL.ENABLE`` first. Frames 23 to 70 are 128 x 64
       pixels, the perforation band at (0, 0) and the picture window at
       (64, 0) in boxes of 1 x 1, each showing a fine scene of its own
       (shared-scene checks below), both displaced together. They come in
       three groups, each starting with a frame that clears ``CTRL.ENABLE``:
       9 frames at (0, 0), (0.5, 0.5), (3, 3), (0.5, 0.5), (4, -2.5),
       (1.5, 1), (-1, -1.5), (2.5, 1) and (0, -1.5) pixels, 13 frames at
       whole-pixel positions drawn within +-4 pixels with sensor noise of
       +-1,000 new in every frame, and 26 frames of the pan and weave of
       ``full_scale`` in quarter pixels, whose weave the bench checks from the
       eighth on. The case keeps every setting at its reset value

The generator prints each frame's texture offsets next to the model's
estimate. For example frame 4 of ``frames`` moves the perforations by (1, 3)
pixels, the picture is noise with zero weight, and the estimate is (64, 192)
in 1/64 pixel.

A box texture gives every pixel of a box the value of a blend of two rows of
a coarse texture, so a blend weight below 4 moves the content by a fraction
of a box. Its values are multiples of 4, which makes a box of 1 x 1 and one
of 1 x 2 sum to the same tile half, and so does one of 64 x 1. The ``boxes``
case relies on the model for four facts, and the generator stops if one
fails:

- frame 1 scales the picture window's y offset by 64 and its x offset by 1,
  and its y estimate is 1,660/64 pixel;
- frame 3 has equal odd weights (8,623), so its y mean of -808.5/64 pixel
  lies exactly halfway and rounds away from zero to -809/64;
- both y estimates are large enough to need the upper quotient bits of the
  mean division;
- in frame 4 both surfaces count and the perforation moves on both axes, so a
  peak step that scaled its offsets by the raw fields 0 and 65 would give
  another estimate on each axis (the model gives (6,272, -129)/64 pixel).

We found the seeds, offsets and blends of these frames by a search over the
model, since equal weights need the rounding of both surfaces to agree. Frame
4 stops after 24 box rows, so that both peaks (11,397 and 11,400 at an
inverse exponent of 10, 11.7 million) lie above the reset ``PEAK_THRESHOLD``
of 8,388,608.

Shared-scene checks. A fine scene is the smooth scene below at a quarter of
a pixel: the content at (x, y) is the scene's point (x + d_x / 4,
y + d_y / 4) with the smoothstep taken at 24 steps between grid points, plus
the grain of the quarter-pixel cell that holds that point. Sensor noise is a
second hash of the frame's own seed and the pixel position, uniform from
-1,000 to 1,000. In every frame of frames 23 to 70 of ``boxes`` after the first of each group
the bench reads ``STATUS``, ``ESTIMATE_X``, ``ESTIMATE_Y``, ``PEAK_HEIGHT``
and ``EXPONENT``, and fails the frame if ``STATUS.NO_ESTIMATE`` is set or an
estimate lies more than 32/64 pixel (half a pixel) from the move. The
generator stops if the model does not meet the same.

Picture checks. Frames 5 to 22 of ``boxes`` come in three groups, each
starting with a frame that clears ``CTRL.ENABLE``: seven frames of 128 x 64
with a flat picture (50,000 with grain of +-300, new in every frame), five
frames of 320 x 256 with a new smooth scene in every frame in boxes of 4 x 4,
and six frames of 128 x 64 with one smooth scene that moves with the band by
(3, -2), (-8, 9), (5, -7), (12, 1) and (-13, -2) pixels. The smooth scene has
uniform values on a grid of 6 pixels, smoothstep-interpolated between the
grid points and scaled to 4,000 to 60,000, plus grain of +-300 that moves
with the content; the new scenes' grid is displaced with the band. The
generator and the bench compute every pixel from the same hash. In every
frame after the first of each group the bench reads ``STATUS``,
``ESTIMATE_X``, ``ESTIMATE_Y``, ``EXPONENT``, ``PEAK_HEIGHT`` and
``PEAK_THRESHOLD``. It fails a frame whose picture no two frames share if the
picture's peak height times 2^exponent reaches the threshold, a frame of the
shared scene if it does not or if ``STATUS.NO_ESTIMATE`` is set, and any of
them if an estimate lies more than 8/64 pixel from the band's move times its
box size. The generator stops if the model does not meet the same. The new
scenes come from a generator of their own, whose seed was searched on the
model of the design before the mean pass (the spectrum floor and a reset
threshold of 4,194,304) for frames whose picture counts there. A picture
whose height stays below the threshold could still count by its volume or
together with the band, which the registers do not show. The generator
stops unless the model gives such a picture the weight 0, and the bench's
comparison of every result register with the model catches a picture that
counts in the RTL alone, unless its shift equals the band's exactly.

The broken warp frame of ``frames`` breaks the strip rules of the warp
section in the ways that its broken-strips subsection lists. It has two
planes at 1,529 pixels, whose strips have 256, 256, 256 and 3 beats a line,
and five rows a strip before the edits:

- strip 0 has a priming row of 100 beats, a fourth row of 2 beats that makes
  the frame's first job, and a fifth of 300 beats, past the wrap of the word
  address;
- strip 1 is one row of one beat, strip 2 has three rows, and strip 3 has a
  fourth row of 40 beats and a fifth of one beat;
- strip 4 is left out and strip 5 has two rows. The last row is 200 beats
  long, so the next frame starts while its job runs.

The case gives the edits as records in place of the frame's output lines,
and the generator stops unless a whole frame after the same correction
follows. That frame (1,020 pixels) starts as soon as the last broken beat is
taken, and its output must match the model, which warps every frame as after
reset. Up to the fourth row of that frame the bench takes every ``m_warp``
line as the broken frame's and checks only its form. The frame's second row
waits until the broken frame's last job has issued its last read, and its
first pixel leaves 20 cycles after its fourth row, so no line is judged as
the other frame's.
On the RTL the broken frame gives 7 lines of 1,506 pixels in all, one of them
with ``tuser[0]``, and no beat of the run waits more than 508 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - analysis frames back to back while the warp runs 4,096-pixel lines,
       ``m_corr_tready`` high. Every beat, line and result register against
       the model. Prints both figures
     - R2, throughput and latency goals
   * - ``+test=resets +seed=1``, ``+seed=2``
     - random traffic with no reset, then both resets at their minimum length;
       each reset alone and both in mid-traffic at a random cycle and phase;
       ``rst_n`` whose first edge is the ``clk`` edge at which a ``CTRL``
       write is performed, and the odd edge before it; ``axil_rst_n`` whose
       first edge is one edge before and at the edge where a correction rises
       (seed 1), two before and one after (seed 2); an access in the first
       cycle after every reset; frame starts at ``clk`` edges 1 or 2 and 3
       after ``rst_n``; register values after each kind of reset. After
       ``rst_n`` the bench goes on sending the cut warp frame, and the warp
       must drop it. ``s_warp_tready`` must rise at ``clk`` edge 3, which the
       run needs at least once with and once without a beat held valid since
       the release. A first access that no other access of the bench delays
       must transfer at the edge of the release timing, which the run needs
       at least once after each kind of reset, and the AXI4-Lite readies must
       be seen rising together at their edge at least once
     - R4, R6
   * - ``+test=axil``
     - every register's reset value, read-write values and strobes, writes to
       read-only registers, 31 unmapped addresses, B and R ready held high for
       40 writes and 40 reads at once, 24 reads during a write to one register
       (before, at and after its edge), overrun starts on both ``clk`` phases,
       ``IRQ_STATUS`` clears with and without a read at the same edge, clears
       aimed at -1, 0 and +1 ``clk`` edges from a correction, ``irq`` edges.
       Coefficient writes aimed into the smoother step and at both sides of
       its last edge, each checked to land at its edge, and ``axil_rst_n``
       in the step, with every correction and result register against the
       model. The result registers read twice while a frame is computed,
       after its last region pixel and at about X - 20,000, between the
       forward and the inverse transform's exponents, and one read aimed at
       the edge where a register changes, checked to be taken at that edge
     - R1, R6, coefficient timing
   * - ``+test=frames``
     - the ``frames`` case with ``m_corr_tready`` random at 30%, idle cycles
       in ``s_warp`` at 10%, random AXI4-Lite delays, only
       ``IRQ_ENABLE.OVERRUN`` set, a whole frame and a lone start while the
       engine is busy and its beat waits. Each frame's regions and each warp
       frame's width are written while the frame before still runs. Every
       beat, line and register against the model, except the lines of a
       broken warp frame, which are checked for their form. The latency of
       frames 8 to 10 against 56,000 cycles
     - R1, R5, splice, overrun, noise, first frame, settings latched at frame
       start, broken strips, latency of a frame whose regions stop
   * - ``+test=frames +case=full_scale``
     - saturation of the box sums at 32,767 and the widest box run, against
       the model. The weave check: the bench reads ``CORR_LAST`` and
       ``FRAC_LAST`` after each weave frame and takes the shown position as
       d - a, with d the content's offset and a the correction with its
       fraction, as the reader and warp apply it. Fitted to a line from weave
       frame 8, its RMS residue must be under half of that of d, in each axis
     - R3, correction sign against the reader rule, the smoother's weave
       rejection
   * - ``+test=frames +case=boxes``
     - the ``boxes`` case as the ``frames`` run plays it. Box fields of 0 and
       65 in the capture and in the peak's scaling, a region stopped by a
       short line, a y mean exactly halfway, large y estimates, a
       ``PERF_BOX`` of 0 and 65 in the peak's scaling against the model, no
       ``m_warp`` output at ``WARP_WIDTH`` 0 in strips of one or four
       widths, the picture checks on fifteen frames, the
       shared-scene check on 45 frames and the weave check of
       ``full_scale`` on the last 18
     - box field encodings (design review item I2), mean division, warp
       width 0, a flat, grainy or new picture left out (design review item
       S2), a scene that two frames share measured at fractional moves, with
       noise new in every frame and under weave, at the reset
       ``PEAK_THRESHOLD``

Workload figures
~~~~~~~~~~~~~~~~

``FIGURE correction_latency_cycles`` is the largest latency of the run,
counted from the edge that samples the last pixel inside either region to the
edge after which ``m_corr_tvalid`` is 1, as ``LATENCY`` defines it. The bench
compares its own count with ``LATENCY`` for every frame.

``FIGURE warp_pixels_per_kcycle`` is measured on the 36-line plane, from the
edge that takes its first ``s_warp`` beat to the edge of its last ``m_warp``
pixel. The warp section gives 4,124 H + 6,455 cycles for a plane of H lines,
which meets 950 from H = 35, so 36 lines keep the run short with one line of
margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's limit
     - RTL
   * - ``warp_pixels_per_kcycle``
     - at least 950
     - 951
   * - ``correction_latency_cycles``
     - at most 56,000
     - 55,744

Events on both clock phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``IRQ_STATUS`` clear acts on the ``clk`` edge after edge P of its write, and
an event in that same cycle wins. The ``axil`` run leaves ``CORRECTION`` set,
starts each of three frames so that its correction rises at a known edge, and
presents the clearing write so that the clear meets the correction one edge
before, at the same edge and one edge after. The bit must then read 1 exactly
when the correction rose at or after the clear's edge. A clear that acted
twice, or one cycle late, fails the aimed case at the same edge. The slave
takes beats in alternate cycles only, so the bench delays the frame start
until some write edge can meet the correction, and the run fails unless all
three offsets were reached and corrections rose on both phases.

Results
-------

All runs pass on the RTL and bench of commit 0412cbd in the sign-off
command's bench check (``signoff run ... --only bench``), with Verilator
5.046, one thread per run, beside a layout run at a load of about 5 on 15
cores. The seconds are the CPU time that each run prints, which moves with
the load.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - ``clk`` cycles
     - Seconds
   * - ``+test=workload``
     - pass
     - 400,737
     - 5.7
   * - ``+test=resets +seed=1``
     - pass
     - 762,141
     - 5.6
   * - ``+test=resets +seed=2``
     - pass
     - 730,839
     - 6.4
   * - ``+test=axil``
     - pass
     - 713,835
     - 2.8
   * - ``+test=frames``
     - pass
     - 609,933
     - 3.3
   * - ``+test=frames +case=full_scale``
     - pass
     - 2,309,019
     - 8.8
   * - ``+test=frames +case=boxes``
     - pass
     - 1,994,491
     - 8.2

The command's own figure ``rtl_simulation_s`` is 40.7 s, just above the
40 s at which it notes that gatesim and mutants slow down (a note, not a
failure); these figures come from ``signoff run --only
lock,design,bench,coverage,mutants`` of commit 413ee77 beside a layout run.
No run comes near the 30 s that ``design.json`` allows a run. The mean pass
adds 4,104 cycles to every frame, and the picture checks took the ``boxes``
run to 1,994,491 cycles.
The splice revision's bench (``make splice-bench`` of commit 413ee77) passes
its 16 items; its runs took 54 s together, and on the base RTL
(``make splice-bench-base-rtl``) the five runs that zero a frame or read
``CTRL.SPLICE_ZERO`` fail, as they must.

The broken warp frame added 2 cycles to the ``frames`` run (577,014), since it
runs while the engine computes a correction. The coverage stayed at 2,362 of
2,378 lines and 852 of 866 branches. On this machine at a load of 1 to 10,
the sign-off command's ``rtl_simulation_s`` was 37.6 s before the change and
36.2 and 39.5 s in two runs after it, and eight ``frames`` runs took 3.7 to
6.0 s before and 3.8 to 6.1 s after, which is the spread of the load.

Every check was seen to fail once. We ran the axil and frames runs on copies of
their cases with one expected value changed (a correction, a fraction, a
coefficient reset value, a warp line checksum, the splice bit of
``m_corr_tuser``) and each run failed at that value. The fraction was not
read back in the AXI4-Lite run until then, which that test found. The checks
added with the ``boxes`` run failed the same way: a copy that expects
``s_warp_tready`` one edge earlier, one that expects the first access after
each reset one edge earlier, and a copy of the ``boxes`` case whose first warp
frame is written at width 40 while no output line is expected. The generator
stops on a ``boxes`` case whose frame 3 moves by one more row.

The checks added for the release timing, ``PERF_BOX`` and ``WARP_WIDTH`` 0
were seen to fail in the same way, each on a copy in a scratch folder:

- a slave whose ready slot resets to 1, so the readies first rise at
  ``axil_clk`` edge 4, fails the ``resets`` run at the first release (readies
  not all high after their edge, then off the rhythm);
- a bench that needs two ``rst_n`` releases under a held ``s_warp`` beat fails
  the ``resets`` run at its end, since each seed has one;
- a top that latches the raw ``PERF_BOX`` width for the peak, as before the
  fix of design review item I2, fails the ``boxes`` run at frame 4 (estimate
  97/64 pixel against 6,283/64) and passes the case of commit 953d68a;
- a copy of the ``boxes`` case whose third warp frame is written at width
  1,529 while no output line is expected fails at its first pixel.

The broken warp frame's checks failed on scratch copies as follows, and each
copy passed the frames before it:

- a warp whose job ends only after its third column never ends the job of a
  line of one beat, and the ``frames`` run stops at the broken frame with
  ``s_warp beat not taken in 2048 cycles``;
- a warp that sets ``tlast`` where the strip's output width ends gives the
  short lines of the broken frame no ``tlast``, and the run fails with
  ``m_warp_tvalid fell inside an output line``;
- a copy of the case with bit 0 of the checksum of the next frame's first
  line changed fails at that line;
- a bench that forbids ``tuser`` 3, allows no ``tuser[0]``, ends lines at 85
  pixels and takes an odd pixel inside a line for a mark fails each of these
  four checks on the broken frame;
- a bench that ends the broken frame's free lines 60 cycles after the next
  frame's first beat fails with ``a broken frame's m_warp line still runs``,
  and then on the next frame's first line.

The picture checks were seen to fail on the RTL of commit 922dd2e, which had
the cross-power unit's spectrum floor (both parts within +-5 give the phase
0), no mean pass and a reset threshold of 4,194,304. With cases written by
that design's model, so that every beat and register matched, the ``boxes``
run failed on these checks alone: the new scene counted in frames 13 and 16
at 4.29 and 4.62 million and pulled the estimates off the band's move (frame
16: (156, -397)/64 pixel against (256, -192)/64), and the shared scene was
left out in frames 19 to 22 at 3.00 to 4.18 million. The flat-picture frames
had failed in the same way on the design of commit 2fcb672, before the
floor: the picture counted in frames 6 to 11 at 6.90 to 8.61 million. On the
RTL the picture peaks are 2.20 to 2.68 million (flat, frames 6 to 11), 3.13
to 4.54 million (new scenes, frames 13 to 16) and 19.9 to 30.8 million
(shared scene, frames 18 to 22), and every estimate is within 1/64 pixel of
the band's move.

The shared-scene and stopping-frame checks were seen to fail on the RTL of
commit b237d46, whose peak unit counted a surface by its height alone and
whose capture ran a zero pass. With the cases and bench of commit 35e36d4
(``signoff run --only bench`` in a scratch tree with that RTL), the
``frames`` run failed at frame 8 (``correction 56208 cycles after the last
region pixel, above 56,000``), and in the ``boxes`` run 25 of the 45 checked
frames of fine scenes read an estimate of (0, 0), 6 of the 8 fractional
moves among them, none of them a move of (0, 0), and the weave check left
0.875 pixel RMS in x and 1.252 in y against 1.394 and 1.067 in the input. The results also differ from the model of the new rule
from frame 3 of ``workload`` on, which those runs report too. On the RTL of
commit b1447ae every one of the 45 frames is measured within half a pixel,
and the weave left is 0.273 and 0.165 pixel against 1.394 and 1.067.

The release-rhythm monitor of the AXI4-Lite readies had a fault of its own.
A ``rst_n`` pulse of the minimum length that starts early in the ``clk``
cycle before an ``axil_clk`` edge has risen again by the sample point after
its first ``clk`` edge. The readies set at that edge still follow the old
rhythm, which the interface document allows ("A beat can still transfer at
that edge"), but the monitor checked them against the release and took its
rhythm from them, so every later ready was reported off the rhythm. About
one core pulse in eight lands so. On the RTL of commit b237d46 seeds 3, 4
and 5 of the ``resets`` run failed in this way and seeds 1 and 2 passed; the
48 cycles that the peak step's volume reads add to every frame moved a pulse
of seed 1 onto such an edge. The monitor now skips that one sample point and
takes the rhythm from the release edge on. With it, seeds 1 to 12 pass on the
RTL of commit b1447ae, and two scratch copies of the slave fail seeds 1 to 6:
one whose readies ignore a low ``core_ready`` for one ``axil_clk`` cycle
(readies high during the core reset and before the release edge), and one
that sees ``core_ready`` one ``axil_clk`` cycle late (readies not all high at
the release edge, then off the rhythm).

The reads of the result registers within a frame and at their edges were
seen to fail on scratch copies of ``cbs_status`` in which one load condition
is negated, so that the register loads in every cycle but the one of its
event. Such a copy shows the new value one edge late, and for ``LATENCY``
and ``EXPONENT`` the running value during a frame. The ``axil`` run fails on
each of the four copies below and the other runs pass on them:

- ``CORR_LAST``, ``FRAC_LAST`` and ``LATENCY`` (one condition):
  ``LATENCY`` read 0x1C against 0xD9C0 after frame 11's last region pixel;
- ``STATUS.NO_ESTIMATE``: ``STATUS`` 0x2 against 0x0 in NO_ESTIMATE at
  X + 1 of frame 11;
- ``ESTIMATE_X``, ``ESTIMATE_Y`` and ``PEAK_HEIGHT``: ``ESTIMATE_X``
  0xFFFFFFA0 against 0x80 at X - 121 of frame 16;
- the inverse field of ``EXPONENT``: 0x307 against 0x207 between the
  transforms of frame 11.

The correction's sign and the smoother's coefficient timing have checks of
their own, each seen to fail on a scratch copy:

- On the RTL the weave check leaves 0.257 pixel RMS in x and 0.169 pixel in
  y of the shown position, against 1.410 and 1.069 pixel in the input. The
  RTL of commit 24f1d8b, whose correction was p - m, leaves 2.630 and 2.002
  pixel. With cases from a model of that sign, so that every beat matched,
  only the weave check failed on it.
- The ``axil`` run on a copy with the new sign and no coefficient hold fails
  at frame 6, whose ``SMOOTH_COEF0`` write 18 edges before the correction was
  used in part (``FRAC_LAST`` 0x1522 against 0x1B22), and at every frame
  after it.
- The smoother's unit bench writes new coefficients in every cycle of a step
  after ``start``. The same copy fails it at step 2.

Coverage
~~~~~~~~

The sign-off command's coverage check over all runs reaches 99.3% of the
RTL's lines and 98.4% of its branches, against 90% each. No code is
excluded. What stays uncovered cannot be reached with the stimulus that the
specification allows in the run time:

- the saturation of the smoother's state and correction, which needs some
  thousands of pixels of accumulated error;
- the peak's half-pixel limit, which acts only when the banks change after
  the last inverse pass;
- the hazard stall of the transform, which the stage-major schedule never
  needs, and the pass shift of 2, which needs results at half of full scale;
- the second entry of the warp's skid buffer and the reset bypass of
  ``test_mode``.

Mutants
~~~~~~~

The sign-off command's mutant check first left 6 of 30 mutants over all
modules and 5 of 20 in control logic alive. We answered those that a port can
show with better tests:

- a fraction bit stuck in the warp's vertical filter, since no warp frame had
  bit 1 of ``frac_y`` set. The ``frames`` case now sees every fraction bit at 0
  and 1, and the generator stops if it does not;
- region and box settings latched at the wrong time, since no setting changed
  during a frame. The bench now writes the next frame's regions while the
  frame before is captured, and the picture moves in x just before its boxes
  change;
- the warp's frame flag not reset, since the bench stopped sending the cut
  warp frame at ``rst_n``. It now goes on, and the warp must drop it.

After the timing restructure (commit 73386af) the draw moved with the new
expressions, and the check caught 23 of 30 over all modules. The ``boxes``
run answers the two survivors of the peak's mean division that a port can
show. A bit of the y divider's difference held at 0 only matters when the
quotient needs its upper bits, so the run has y estimates of 1,354/64 and
-812/64 pixel. A bit of the perforation weight held at 0 in the y numerator only
matters when the mean lies exactly halfway between two steps, which frame 3
of the case gives.

On the frozen RTL with the bench of commit 898083c the check still catches 25
of 30 over all modules, one short of its bar of 26, and 18 of 20 in control
logic, above its bar of 14. The draw is that of commit ea291b2, since neither
the RTL nor the seed changed. The checks added since then (release timing,
``PERF_BOX`` 0 and 65, ``WARP_WIDTH`` 0 in four strips) reach none of the
survivors. The broken warp frame of ``frames``, added later, leaves the
figures and the survivors as they were in both revisions.

The bank model (above) then caught mutant 19, which holds tile bank 0's port A
read enable at 1. Port A reads the owner's idle address at every edge, and in
the ``axil`` run one of those reads meets a port B write of the same word. The
check now catches 26 of 30 over all modules in both revisions, which meets its
bar, and 18 of 20 (base) and 17 of 20 (splice revision) in control logic. None
of the checks below found a legal input that shows a remaining survivor at a
port, so no test from the specification answers them. The table gives what
each answer rests on, and ``runs/mutants.rst`` gives the runs.

The capture's mean pass (commit 413ee77) changed the draw. On that RTL the
check catches 26 of 30 over all modules and 17 of 20 in control logic
(base). The survivors over all modules are the same four faults as before,
now numbered 5, 8, 19 and 21; in control logic 90 and 108 (106 before) are
the same faults as before and 97 is new.

The peak unit's volume reads and the capture without its zero pass (commit
b1447ae) changed the draw again. Its first run (``signoff run --only
lock,design,bench,coverage,mutants`` of commit b6fea34) caught 26 of 30 over
all modules and 17 of 20 in control logic. The new survivor, 108, inverts
the capture's ``mean_taken`` flag, which keeps the mean load to once a
frame. Its results matched the model, but every correction came 2 cycles
late. No check pinned the
latency, so the interface now gives it (``LATENCY``, 55,744 cycles when both
regions finish and 55,735 to 55,744 when one stops) and the correction
monitor checks it in every frame. The run of commit dcf521f catches 108 in
the ``workload`` run and gives 26 of 30 over all modules and 18 of 20 in
control logic. The survivors are the four faults over all modules (5, 8, 19
and 21) and 90 and 111 in control logic, which are the faults of 90 and 108
before. The last-box fault (97 before, now 98) is drawn, and the sign-off's
analysis sets it aside as a change of unused reads. In two of three CI
trials (commits dc2e517 and 12a681f) that analysis ended without a result
and 98 stayed a survivor, so control logic read 17 of 20 there
(``runs/mutants.rst``). The reads of the result registers added to the
``axil`` run move no other mutant. The table names the numbers of the current
draw.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Mutant
     - Kind
     - Why no port shows it
   * - 5, 90
     - proof
     - Both make the load flag of the mean division's low numerator 1 in
       every cycle of the step, so the register reloads in every cycle.
       Each divider takes the numerator only in the cycle after a count at
       which the RTL loads it, and that load is unchanged.
       ``tests/formal/peak/numerator_load.sh`` proves by k-induction that a
       copy of the unit with this flag gives the same ports as the RTL in
       every cycle from reset under free inputs. On the unit of commit
       b1447ae the proof (``running``, z3) and the cover (``reach``) pass.
       Its ``late`` task, a copy that loads one count late and must fail,
       was stopped at step 71 of the bounded check after 4 hours 10
       minutes, before count 78 where the copies first differ, so the
       miter's failure was not seen on this unit.
   * - 8
     - bounded proof and simulation
     - A copy of the warp's job-pending flag held at 0 lets banks 0 to 2
       take a write request while a line start waits for the pending job.
       The stray write goes to address 0 of the bank that the next line
       overwrites, and it matters only when it displaces a read of the
       running job or is read before that line overwrites it. With equal
       lines in a strip, as the warp section requires, neither happens.
       ``tests/formal/warp/mutant_search`` proves by PDR, for
       ``WARP_WIDTH`` 1 to 13 and streams of any length that the warp
       section allows, that both copies send the same read requests and
       that no read returns a word that one copy wrote alone. Its port miter
       finds no difference at ``m_warp`` or ``s_warp_tready`` in 40 cycles
       from power-on, with the filters cut. In 252 runs of the warp unit
       bench on a copy with this mutant no read was displaced. A strip line
       cut short, which the warp section does not allow, changes the output
       in both the miter and the bench.
   * - 19
     - reasoning
     - A line bank's enable held at 1 adds reads that no output uses, since
       the warp takes its data exactly three cycles after its own request,
       and the wrapper sets ``REN`` only when not writing. The warp unit
       bench scrambles a line bank's output on every cycle without a read
       and passes, so the warp does not use it. A single-port macro has no
       second port for such a read to meet.
   * - 21
     - proof
     - The hazard compare disabled changes nothing, since the stage-major
       schedule never stalls. ``tests/formal/transform/hazard.mk`` proves by
       induction, from reset with ``start``, ``inverse`` and ``rst_n`` free,
       that no bit of the compare rises with one butterfly, so the stall
       register never sets.
   * - 98
     - reasoning and port traces
     - The picture window's ``last_box`` flag not reset. The region loads it
       at each accepted frame start. Its uses reach the capture only with a
       pixel of the region (``pixel_valid`` is 0 from reset until the cycle
       after that load) or as ``row_end``, which the capture takes only with
       ``pic_complete``, so its value before the first load is never read.
       The port traces of a scratch copy equal the RTL's in all seven runs
       of the bench (``tests/trace/compare_ports.sh``, bench of commit
       01db9e2).
   * - 111
     - reasoning
     - The smoother's multiply valid held at 1 accumulates the products of
       cycles without an operand, which are zero modulo 2^47, so every sum
       is unchanged.

Not covered
-----------

- The bounded and inductive equivalence checks of the restructured units
  under ``tests/formal/`` first ran on smtbmc with Yices, which can pass a
  false property on wide sums. On z3, at one thread each beside a layout run
  on 2026-12-27, the peak's ``lanes2`` and ``lanes4`` (k-induction, 45 and 48
  minutes), the smoother's ``prove`` (9 minutes), the capture's ``bmc`` (12
  minutes) and the cross-power ``multiply`` task (at once) pass, and their
  ``.sby`` files now name z3 for these tasks. The transform's ``b1``
  (bounded, depth 32) passes on z3 too, in 3 hours 28 minutes, in a copy
  with the engine changed; its file keeps Yices, which takes about 2
  minutes. The transform's ``b2`` was stopped at the five-hour limit while
  z3 checked step 27 of 32, so for two butterflies beyond step 26 the Yices
  result stands alone.
- The capture's restructure check (``tests/formal/capture``) compares the
  unit with a copy of an earlier capture. The mean pass changed what the
  unit writes, so that check no longer applies and was not run on it; the
  capture is covered by its unit bench, which compares every tile word with
  the model, and by the bench.
- The peak's restructure check (``tests/formal/peak``, ``peak_equivalence``)
  compares the unit with a copy of an earlier peak unit. The volume reads
  moved every later stage by 48 cycles and the counting rule changed, so
  that check no longer applies and was not run on the unit of commit
  b1447ae. The peak unit is covered by its unit bench, which compares every
  result with ``model/peak.py``, and by the bench.
- The picture checks cover the picture contents of their frames. The
  threshold's margins rest on the model's 300 frames of each kind (peak
  section, "Peak threshold"): 1.5 times above the largest uncorrelated peak
  and 1.2 times below the smallest shared peak at a diagonal move of 16
  pixels. Content outside the measured kinds can fall between.
- ``BUTTERFLIES`` = 2 is not run by the bench, so the mean pass's effect
  there rests on the model: the mean pass sits in the capture, ahead of the
  transform, and the transform's unit bench compares both butterfly counts
  bit for bit with the same model (transform section, "Verification").
- Boxes of 64 x 64 make a region of 4,096 x 4,096 pixels, 16.7 million cycles
  a frame, which the run time cannot hold. The full-scale case takes the
  widest run (64 pixels, the sum of which saturates) and 1 x 1 boxes, and the
  ``boxes`` case six rows of boxes 64 lines high. Full regions of such boxes
  are left to the capture unit's bench.
- A warp line checksum locates a fault to the output line, not to the pixel.
- The pixels of the broken warp frame, which the warp section leaves
  undefined, and its line lengths, which the bench bounds by 509 but does not
  compare with that section's table.
- The rule that ``s_warp_tready`` is high at most every other cycle while a
  line is computed, which the ports do not show. We watched it with the
  unit's job flags in 46 runs of a scratch copy of the warp unit bench with
  broken frames, and it held.
- The offsets of ``axil_rst_n`` from a correction differ by seed, so one run
  reaches two of the four.
- ``BUTTERFLIES`` = 2 is not run, since the bench may not override
  parameters. Only latency would change at the ports.
- ``CTRL.SPLICE_ZERO`` belongs to the splice revision, whose bench is its own.
  No run of that bench ends a frame by a splice frame start while
  ``CTRL.ENABLE`` is 0, and the interface document gives ``LATENCY`` only from
  a region's last pixel, so the bench's count for a frame ended early (51,789
  cycles from the ending frame start, equal to the register) follows a reading
  that the document does not state.
- Gate-level runs have no delays. The sign-off's gatesim runs every bench run
  on the synthesised and on the final netlist, from three random starts and
  from all ones, with cells from Liberty and no delay; in release 1.0 it passed
  on both revisions (``runs/release_1_0.rst``). No run simulates the netlist
  with the extracted delays, and a local build with the kit's Verilog cell
  models printed nothing in 20 minutes of the axil run, so none uses those
  models.

Netlist and layout checks
-------------------------

Three checks of our own look at what the flow builds: the scan chains of the
placed or routed database, the synthesised and final netlists in four-state
simulation and the TopMetal2 spacing of the GDS. Each is a Python script that prints one
line per chain, output or rule, and a last line ``CHECK PASS`` or
``CHECK FAIL`` with the reason. It exits non-zero on failure. A missing
input, a line that the script cannot read, a tool that crashes and a time-out
all fail. Scratch output goes to ``build/netlist_checks/``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Command, from the project's root
   * - scan shift
     - ``python3 tests/scan/scan_shift.py RESULTS/6_final.odb REPORTS/scan_chains.rpt``
   * - four-state
     - ``python3 tests/fourstate/fourstate.py RESULTS/1_2_yosys.v``
   * - TopMetal2
     - ``python3 tests/layout/topmetal2.py RESULTS/6_final.gds``

``RESULTS`` is the variant's folder under
``build/flow/results/ihp-sg13g2/crossbeam_stab`` (``repair`` for the base's
final layout, ``splice`` for the splice revision) and ``REPORTS`` the matching
folder under ``build/flow/reports``. ``make own-checks VARIANT=...`` runs all
three on a variant's final layout, the four-state check on both its
synthesised and its final netlist. The scan script
also takes a ``.v`` netlist in place of the database, and the four-state
script any netlist of the flow.

Scan shift
~~~~~~~~~~

The script writes the database's netlist with OpenROAD and builds it in
Verilator with cells that Yosys reads from the kit's Liberty and with the
kit's SRAM models. Liberty gives ``sg13g2_slgcp_1`` as a state table, which
Yosys does not turn into logic, so ``tests/scan/sg13g2_slgcp_1.v`` stands in
for it. The bench holds ``test_mode`` and ``scan_en`` at 1 and both resets
high.

- Both clocks run at the shift period of 40 ns with their edges aligned, as
  the shift constraints give them. Chain 0 starts with ``axil_clk`` flops and
  goes on with ``clk`` flops behind a lockup latch, which needs both clocks at
  every shift.
- Each ``scan_in`` bit gets its own 32-bit LFSR sequence for 2 L + 100
  cycles, L being the longest chain. From a random start, every ``scan_out``
  bit must equal its ``scan_in`` bit delayed by exactly the chain length of
  the report, in every cycle from that length on.
- On a mismatch the script searches for the delay after which the pattern
  does return, and prints it.

Four-state
~~~~~~~~~~

Icarus runs the netlist with the kit's cell and SRAM models. In a small test
with those models, a flop behind a clock gate and three buffers took the new
value of a flop on the ungated clock at the same edge. The script therefore
gives every flip-flop output a 10 ps delay in a copy of the cell models that it
writes for each run.

- ``test_mode``, ``scan_en`` and every data, valid and ready input are held at
  0.
- Both resets fall a quarter cycle after a ``clk`` edge. ``rst_n`` stays low
  for 2 ``clk`` cycles and ``axil_rst_n`` for 2 ``axil_clk`` cycles, the
  minimum lengths of the interface.
- ``s_warp_tready``, ``m_warp_tvalid``, ``m_warp_tlast``, ``m_corr_tvalid``,
  ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_arready``, ``s_axil_rvalid`` and ``irq`` are sampled at every
  falling ``clk`` edge. Sampling starts after the first ``axil_clk`` edge in
  reset, by which every synchronous reset has acted, and goes on for 400
  cycles. One X or Z fails.
- An idle slave raises its three readies in alternate ``axil_clk`` cycles. The
  check fails if they never rise, since the netlist would then not have left
  reset.

TopMetal2
~~~~~~~~~

TopMetal2 lines must be at least 5 um apart where one of them is wider than
5 um and the two run side by side for more than 50 um (the kit's TM2.bR,
not checked inside IND regions). The kit's deck measures this as a separation
between TopMetal2 and its parts wider than 5 um. With KLayout 0.30.8 a line
that is wide itself is shielded there by its own copy among the wide parts,
so the check finds a wide line only beside a narrow one. Two 6 um lines 3 um
apart over 100 um give no marker, while a 6 um line beside a 4 um line gives
one. We run the same separation in transparent mode
(``tests/layout/topmetal2_bR.drc``), and that result decides. The kit's
``topmetal2`` table (TM2.a, TM2.b, TM2.bR) runs beside it, and a marker there
fails too. The script also counts the TopMetal2 shapes through the whole
hierarchy.

``tests/layout/make_topmetal2_cases.py`` writes the test layouts. The clean
one has four pairs of lines at the edges of the rule: wide lines at 5 um,
lines of exactly 5 um at 3 um, 4 um lines at 3 um and wide lines at 3 um over
exactly 50 um. Each broken layout adds one pair at 3 um over 100 um, of two
wide lines or of a wide and a narrow line.

Results
~~~~~~~

The runs below were made before the block was routed. We ran the scan and
four-state checks on the placed database of a trial run at commit 73386af and
on its synthesised netlist, and the TopMetal2 check on the test layouts and on
the GDS of the three SRAM macros from the kit. Release 1.0 later ran all three
checks on the final layout of both revisions, and each passed
(``runs/release_1_0.rst``, "Own checks of both layouts").

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Check
     - Input
     - Result
   * - scan shift
     - placed database, seeds 1 and 2
     - pass, 8 chains of 1,266 or 1,267 flops, 10,132 in all
   * - scan shift
     - same, chain 3 cut at its first flop (``--break-chain 3``)
     - fail, chain 3 returns after 1,265 cycles
   * - four-state
     - synthesised netlist
     - pass, 10 outputs known in all 400 cycles
   * - four-state
     - same, ``m_corr_tvalid`` register without reset
       (``--drop-reset m_corr_tvalid``)
     - fail, ``m_corr_tvalid`` unknown in all 400 cycles
   * - four-state
     - netlist of the placed database
     - pass
   * - TopMetal2
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - pass, no TopMetal2 shape
   * - TopMetal2
     - clean test layout
     - pass, 8 shapes
   * - TopMetal2
     - two wide lines
     - fail, 2 own markers, none from the kit
   * - TopMetal2
     - wide and narrow line
     - fail, 1 own marker and 1 kit TM2.bR marker

The failing runs ended as follows.

::

   broken copy: SCD of u_transform.tile_b_wdata[133]$_DFF_PN0_ moved from cross_power_b_wdata[166] to scan_in[3], so u_cross_power.tile_b_wdata[166]$_DFF_P_ leaves chain 3
   chain 3: FAIL, report gives length 1266, pattern returns after 1265 cycles
   CHECK FAIL chain 3 returns after 1265 cycles instead of 1266

   broken copy: sg13g2_dfrbpq_1 \m_corr_tvalid$_DFF_PN0_ drives m_corr_tvalid, its RESET_B (clk_reset_n) is tied high
   m_corr_tvalid: FAIL, X or Z in 400 cycles from cycle 0, high in 0
   CHECK FAIL m_corr_tvalid unknown in 400 cycles

   topmetal2_broken_wide.gds, top cell topmetal2_case: 10 TopMetal2 shapes drawn
   own TM2.bR: 2 markers, 6 wide parts
   kit TM2.a: 0 markers, TM2.b: 0 markers, TM2.bR: 0 markers
   CHECK FAIL topmetal2_broken_wide.gds: own TM2.bR finds 2

The scan check takes about 3 minutes, nearly all of it the Verilator build on
4 threads. The four-state check takes 30 s and the TopMetal2 check 6 s on a
test layout and 14 to 18 s on an SRAM macro.

Not checked
~~~~~~~~~~~

- Capture. The scan check shows that every chain shifts, not that its flops
  capture.
- X in the chains, since Verilator has two states. The start state is random.
- Outputs of a running engine. The four-state run holds every input still, so
  it sees the outputs only while the block is idle after reset, and it does
  not watch data outputs.
