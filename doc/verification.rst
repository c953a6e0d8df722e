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
       that the model does not expect
   * - ``s_warp``
     - beats held until taken, ``tready`` low during ``rst_n`` and up to
       ``clk`` edge 3 after it
   * - AXI4-Lite
     - responses against the register map, readies only in alternate cycles
       of one rhythm, B and R held until taken, ``BVALID`` from edge P and
       ``RVALID`` from edge Q, one response per access, no ready or valid
       during ``axil_rst_n``, no ready in the stall window of ``rst_n``
   * - registers
     - reset values, read-write bits and strobes, read-only and reserved bits,
       ``SLVERR`` and 0 for unmapped addresses, every result register of every
       frame against the model, ``LATENCY`` against the bench's own count,
       ``FRAME_COUNT`` against the frames the bench sent
   * - ``irq``
     - the OR of the enabled status bits after every frame, rise at the first
       ``axil_clk`` edge after the event and fall at the edge after the
       clearing write

Cases
-----

``python3 -m model.make_cases`` writes the cases into ``tests/cases/`` from
fixed seeds. Each case has three files for ``$readmemh``: the counts, reset
values and settings (``.case.hex``), one description of 24 words per analysis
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
     - 4 frames of 296 x 130 pixels, perforation boxes 1 x 2, picture boxes
       3 x 2. Warp frames of one plane: 2 lines at ``WARP_WIDTH`` 4,096 from
       the start, then 36 lines after the correction of frame 1
   * - ``axil``
     - 5 frames of 136 x 66 pixels with 1 x 1 boxes
   * - ``frames``
     - 8 frames: the first after reset, two consecutive with estimates, a
       splice with new picture content, two with noise in the picture window,
       one after ``CTRL.ENABLE`` was cleared and one with idle cycles between
       pixels. The picture window moves and widens from frame 3 and both
       regions change again from frame 6 (boxes of 2 x 2 and 3 x 1).
       ``SMOOTH_COEF0`` to ``SMOOTH_COEF5`` for a natural frequency of 1/4
       radian per frame and ``PEAK_THRESHOLD`` 0x300000. Six warp frames at
       widths of 40, 700, 1,020 and 1,529 pixels, after six different
       corrections, so that every bit of both fractions is seen at 0 and at 1
   * - ``full_scale``
     - 2 frames of 4,160 x 64 pixels, all 65,535, with perforation boxes of
       64 x 1 and picture boxes of 1 x 1
   * - ``resets``
     - 13 frames with ``rst_n`` alone in frame 2, ``axil_rst_n`` alone in
       frame 5, both in frame 7, ``rst_n`` just before frames 9 and 11 and
       ``axil_rst_n`` at the corrections of frames 10 and 12. The settings
       stay at their reset values, because a frame in flight reads them after
       a register reset. Three warp frames at 4,096 pixels, the second cut by
       the reset of frame 2

The generator prints each frame's texture offsets next to the model's
estimate. For example frame 4 of ``frames`` moves the perforations by (1, 3)
pixels, the picture is noise with zero weight, and the estimate is (64, 192)
in 1/64 pixel.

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
       must drop it
     - R4, R6
   * - ``+test=axil``
     - every register's reset value, read-write values and strobes, writes to
       read-only registers, 31 unmapped addresses, B and R ready held high for
       40 writes and 40 reads at once, 24 reads during a write to one register
       (before, at and after its edge), overrun starts on both ``clk`` phases,
       ``IRQ_STATUS`` clears with and without a read at the same edge, clears
       aimed at -1, 0 and +1 ``clk`` edges from a correction, ``irq`` edges
     - R1, R6
   * - ``+test=frames``
     - the ``frames`` case with ``m_corr_tready`` random at 30%, idle cycles
       in ``s_warp`` at 10%, random AXI4-Lite delays, only
       ``IRQ_ENABLE.OVERRUN`` set, a whole frame and a lone start while the
       engine is busy and its beat waits. Each frame's regions and each warp
       frame's width are written while the frame before still runs. Every
       beat, line and register against the model
     - R1, R5, splice, overrun, noise, first frame, settings latched at frame
       start
   * - ``+test=frames +case=full_scale``
     - saturation of the box sums at 32,767 and the widest box run, against
       the model
     - R3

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
     - 51,592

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

All runs pass on the RTL of the main branch at the time of writing. Times are
Verilator 5.046 on one core, as the sign-off command builds the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - ``clk`` cycles
     - Seconds
   * - ``+test=workload``
     - pass
     - 384,321
     - 3.1
   * - ``+test=resets +seed=1``
     - pass
     - 706,717
     - 5.3
   * - ``+test=resets +seed=2``
     - pass
     - 712,199
     - 4.3
   * - ``+test=axil``
     - pass
     - 305,627
     - 1.9
   * - ``+test=frames``
     - pass
     - 577,026
     - 3.3
   * - ``+test=frames +case=full_scale``
     - pass
     - 635,981
     - 4.8

The six runs take 22.7 s together.

Every check was seen to fail once. We ran the axil and frames runs on copies of
their cases with one expected value changed (a correction, a fraction, a
coefficient reset value, a warp line checksum, the splice bit of
``m_corr_tuser``) and each run failed at that value. The fraction was not
read back in the AXI4-Lite run until then, which that test found.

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

The check then catches 25 of 30 over all modules, one short of its bar, and
passes in control logic. The five survivors only hold a bank read enable at 1
for reads that nothing uses, disable the issue-loop hazard compare that the
stage-major schedule never needs, or widen the smoother's accumulate window
past its last product. No run shows them at a port, and ``signoff/pending`` lists
them.

After the timing restructure (commit 73386af) the draw moved with the new
expressions. The check catches 23 of 30 over all modules and 17 of 20 in
control logic. Three survivors are of the old kinds (bank read enables held
at 1, the hazard compare disabled). Three are new and lie in the peak unit's
restructured mean division: a stage flag held at 1, a bit of a divider
difference held at 0 and a bit of a weight held at 0. One holds a copy of the
warp's job-pending flag at 0. These four have no bench case yet, and
``signoff/pending`` lists them.

Not covered
-----------

- Boxes of 64 x 64 make a region of 4,096 x 4,096 pixels, 16.7 million cycles
  a frame, which the run time cannot hold. The full-scale case takes the
  widest run (64 pixels, the sum of which saturates) and 1 x 1 boxes. Runs of
  64 lines per box are left to the capture unit's bench.
- A warp line checksum locates a fault to the output line, not to the pixel.
- The offsets of ``axil_rst_n`` from a correction differ by seed, so one run
  reaches two of the four.
- ``BUTTERFLIES`` = 2 is not run, since the bench may not override
  parameters. Only latency would change at the ports.
- ``CTRL.SPLICE_ZERO`` belongs to the splice revision, whose bench is its own.
- Gate-level runs are not recorded here. The routed netlist does not exist
  yet, and a local build with the kit's Verilog cell models printed nothing in
  20 minutes of the axil run, which says nothing about the sign-off command's
  own cell models.
