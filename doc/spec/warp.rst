Warp
----

The warp moves every plane of a frame by the fraction of the latest
correction. The frame-store reader has already applied the integer part by
choosing where it starts reading, and it sends each plane in vertical strips of
at most 512 pixels. The warp keeps the newest lines of a strip in the line
banks, filters four lines vertically and four columns horizontally with
cubic-convolution weights, and sends one pixel per clock on ``m_warp``.

Input stream
~~~~~~~~~~~~

A beat on ``s_warp`` carries two 16-bit unsigned pixels. The left pixel is in
``tdata[15:0]`` and the right one in ``tdata[31:16]``. The reader sends a frame
as three planes, a plane as strips from left to right, and a strip line by line
from top to bottom. Every strip line ends with ``tlast``.

The strip layout follows from W, the value of ``WARP_WIDTH`` that the warp
latches at the frame start. A plane has N strips, and strip s (from 0) starts
at input column 509 s and is w(s) pixels wide:

   N = ceil(W / 509)

   w(s) = min(512, W + 3 - 509 s)

Neighbouring strips therefore overlap by 3 pixels, and only the last strip of a
plane can be narrower than 512. The reader pads an odd w(s) with one pixel of
any value to a whole beat. Every line of a strip has the same width. A plane
that gives H output lines has H + 3 input lines in every strip, with H at
least 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set on
   * - ``tuser[0]``
     - the first beat of a frame, which is also the first beat of a strip
   * - ``tuser[1]``
     - the first beat of every strip, including the first of a frame

Both bits are 0 on every other beat. The warp finds the end of a plane by
counting strips. Strip s is the last of its plane when 509 (s + 1) >= W, so
the next beat with ``tuser[1]`` starts strip 0 of the next plane. Planes are
not counted, and a frame ends where the next frame start arrives.

For the workload width of 4,096 pixels a plane has nine strips.

.. list-table::
   :header-rows: 1

   * - Strips
     - Input pixels
     - Beats a line
     - Output pixels a line
   * - 0 to 7
     - 512
     - 256
     - 509
   * - 8
     - 27, padded to 28
     - 14
     - 24

W may be 1 to 8,191. The rule for N gives every last strip at least 4 input
pixels (2 beats).

Flow control
~~~~~~~~~~~~

A beat transfers on every clock edge where ``s_warp_tvalid`` and
``s_warp_tready`` are both high. The reader may drop ``tvalid`` between any two
beats. ``s_warp_tready`` is high on every cycle while no output line is being
computed, and on at most every other cycle while one is, because an output line
of 509 pixels takes as many cycles as the 256 beats of the next input line take
at half rate. The warp also holds ``tready`` low while the next input line
would overwrite a line bank that is still being read.

``s_warp_tready`` leaves ``cbs_warp`` from a register and must reach the pin
with no further register. The port registers of the top sample ``tdata``,
``tvalid``, ``tlast`` and ``tuser`` on every edge, and the warp counts a
registered beat only if its own ``tready`` was high at the edge that sampled
it. A beat therefore reaches the warp one cycle after it transfers, and a
decision to lower ``tready`` takes effect one edge later. Up to two beats can
arrive after the decision, and a two-entry skid buffer takes them. ``tready``
rises again only when the skid buffer is empty. No beat transfers while
``tready`` is low.

Broken strips
~~~~~~~~~~~~~

The warp does not check the strip rules of the input stream. It finds a line
by ``tlast``, a strip by ``tuser[1]`` and a frame by ``tuser[0]``, and it
counts strips as above. When the reader sends a line shorter or longer than
w(s), or a strip of fewer than four lines, the pixels of that frame are
undefined, but the following still holds:

- ``s_warp_tready`` keeps the rules of the flow control above. A line start
  waits at most for the running job, which takes at most 512 cycles, so the
  warp never stops taking beats.
- Every output line leaves on consecutive cycles, ends with ``tlast`` and has
  at most 509 pixels. ``tuser`` is set on the first pixel of a line only,
  ``tuser[0]`` on one line of the frame at most and never without
  ``tuser[1]``.
- The next frame start is warped exactly as after reset. The warp latches
  its settings and restarts the strip and row counts there, and the second
  line of the new frame waits until every job of the broken frame has issued
  its last read.

Within a broken frame every strip line from the fourth of its strip on makes
one job, and the job reads as many words as its own line wrote. A line of the
first three only fills a bank. The output depends on the input as follows,
with n the beats of a line and s the strip number that the warp counts.

.. list-table::
   :header-rows: 1

   * - Input
     - Output
   * - line of n beats from the fourth, shorter than w(s)
     - min(2 n - 3, W - 509 s) pixels, none for a line of one beat
   * - line of n beats from the fourth, longer than w(s)
     - the same, with n reduced modulo 256 to 1 to 256, because the word
       address wraps and the later beats overwrite the start of the line
   * - strip of 1 to 3 lines
     - no output line and no ``tuser[1]`` for that strip
   * - strip left out
     - the count of strips runs one behind the reader up to the next frame
       start, so every later strip of the frame gets the output width of the
       strip before it

The rows above the newest line are read at the same word addresses,
whatever those banks hold. A line of one beat from the fourth row on makes a
job without pixels, and that job still takes the marks, so its strip has no
``tuser[1]`` and, if it is the first job of the frame, the frame has no
``tuser[0]``. A frame whose strips all have fewer than four lines gives no
output.

Output stream
~~~~~~~~~~~~~

``m_warp`` carries one pixel in ``tdata[15:0]`` and has no ``TREADY``, so the
receiver must take a beat on every cycle that ``tvalid`` is high. Output
follows the input order. Every strip gives H output lines of
min(509, W - 509 s) pixels, whose pixels leave on consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Set on
   * - ``tlast``
     - the last pixel of every output strip line
   * - ``tuser[0]``
     - the first output pixel of a frame
   * - ``tuser[1]``
     - the first output pixel of every strip, including the first of a frame

Output line y of a strip is computed once input line y + 3 of that strip has
arrived, and it leaves while the next input line streams in. The first three
input lines of every strip only fill the line banks.

Output columns at W and beyond are dropped. The padded pixel of an odd last
strip would give one of them, so at W = 4,096 the last strip gives 24 pixels a
line and never a line of 4,097.

Filter
~~~~~~

Input positions are counted in plane coordinates, with column 509 s + i for
pixel i of strip s and row r for input line r of the strip. Output pixel (x, y)
uses input columns x to x + 3 of input rows y to y + 3, and it is the value of
the input at (x + 1 + fx / 64, y + 1 + fy / 64), where fx and fy are
``frac_x`` and ``frac_y``. A larger fraction therefore moves the picture left
and up. A fraction of 0 passes input pixel (x + 1, y + 1) through unchanged. To
show frame position (x + a, y + b) at output (x, y), where a has the integer
part ia and the fraction fx / 64, the reader starts every plane at frame column
ia - 1 and row ib - 1. The engine's correction is such an (a, b): the reader
takes ia and ib from ``m_corr`` and the warp applies the correction's own
fraction, which it latches from the smoother.

The warp latches ``frac_x``, ``frac_y`` and ``WARP_WIDTH`` when it takes the
beat with ``tuser[0]`` from its skid buffer, and the values hold for all three
planes of that frame. That can be some cycles after the beat transfers, so a
setting that changes in between is taken either old or new. The top must
therefore change ``frac_x`` and ``frac_y`` in the same cycle.

Each output line job takes its own copy of the fractions and of its pixel
count when the last beat of its input line is written, and the fractions
travel with every column through both passes. The next frame start can
therefore arrive while jobs of the previous frame are still in the filter,
even right after the line that creates the first job of a frame cut short, and
every pixel still uses the settings of its own frame.

The weights are those of cubic convolution with a = -0.5. For a fraction f
(0 to 63) and g = 64 - f, the four weights are exact integers in units of
2^-19 and add up to 2^19.

.. list-table::
   :header-rows: 1

   * - Tap
     - Input column or row
     - Weight in units of 2^-19
   * - -1
     - x or y
     - -f g^2
   * - 0
     - x + 1 or y + 1
     - 3 f^3 - 320 f^2 + 524,288
   * - 1
     - x + 2 or y + 2
     - 3 g^3 - 320 g^2 + 524,288
   * - 2
     - x + 3 or y + 3
     - -f^2 g

The vertical pass gives one value v for every input column of the strip from
rows y to y + 3 with the weights wy of ``frac_y``. The horizontal pass takes
four neighbouring values of v with the weights wx of ``frac_x``:

   v = floor((sum over k of wy(k) p(k) + 2^18) / 2^19)

   h = floor((sum over k of wx(k) v(k) + 2^18) / 2^19)

Each pass is rounded once, half up, and v is neither clamped nor rounded
further. It is a signed 18-bit value (-8,192 to 73,727). The output pixel is h
clamped to 0 to 65,535. ``model/warp.py`` gives the same arithmetic, and the
unit testbench compares the RTL with it bit for bit.

We evaluate each pass in Horner form, which gives the same exact sum with
three multiplications by the 6-bit fraction instead of four by 16-bit weights.
With samples p(-1) to p(2),

   A = -p(-1) + 3 p(0) - 3 p(1) + p(2)

   B = 2 p(-1) - 5 p(0) + 4 p(1) - p(2)

   C = p(1) - p(-1)

   sum = ((A f + 64 B) f + 4,096 C) f + 2^19 p(0)

The filter has a stage for A, B and C and one for each multiplication, so each
pass takes four cycles. Every stage adds at most seven terms, which a
carry-save tree reduces to two before the single carry chain. In trial
synthesis the warp took 15,200 cells with 15-bit coefficients fixed once per
frame and four multipliers a pass, and 9,900 cells in this form.

Line banks
~~~~~~~~~~

Each strip line goes into one of the five line banks, two pixels a word at
word address 0 to 255, and the banks are used in rotation. The bank written by
input line n of the stream is n mod 5, counting every line written since
reset. Once
line r (r >= 3) of a strip has arrived, a job reads the four banks that hold
lines r - 3 to r at the same address, one word every other cycle, and makes
output line r - 3. Meanwhile line r + 1 is written into the fifth bank. The
bit mask is always all ones.

Line r + 2 goes into the bank of line r - 3, so its first beat waits until the
job of line r has issued its last read. Reads and writes of one bank never fall
in the same cycle. A job spends two cycles on every word, which is w(s) cycles
a line, and the half-rate input gives the next line the same time. Jobs and
lines therefore follow each other without stalls inside a strip.

The read data reach the warp three cycles after the request register, as
specified for the wrappers. The right pixel of every word is kept for one cycle
because the bank output holds its data for one cycle only.

Throughput
~~~~~~~~~~

For W = 4,096 a line of the plane is eight strip lines of 256 beats and one of
14 beats. At half rate these take 8 x 512 + 28 = 4,124 cycles and give 4,096
output pixels. The three priming lines of every strip have no output line to
wait for and run at full rate, which costs 3 x (8 x 256 + 14) = 6,186 cycles a
plane. Strip changes and the pipeline add 269 cycles a plane. A plane of H
output lines takes

   cycles = 4,124 H + 6,455

and the workload figure is 1,000 x 4,096 H / (4,124 H + 6,455) pixels per 1,000
cycles.

.. list-table::
   :header-rows: 1

   * - H
     - Pixels per 1,000 cycles
   * - 34
     - 949
   * - 35
     - 950
   * - 64
     - 969
   * - 3,112
     - 992

The goal of 950 therefore holds for planes of 35 output lines and more. For a
frame of three 64-line planes the unit testbench measures 811,172 cycles,
within one cycle of the formula. It assumes that the reader never drops
``tvalid``. A frame of 4,096 x 3,112 pixels takes 3 x 12.84 million cycles,
about 0.33 s, which gives three RGB frames a second.

Reset
~~~~~

``rst_n`` clears the skid buffer, the line writer, the job queue and every
valid and flag of the pipeline, and ``s_warp_tready`` and ``m_warp_tvalid``
fall at once. Other data registers (pixels, filter stages, settings) have no
reset, because no output uses them before they are loaded.
``s_warp_tready`` rises at the first edge after ``rst_n`` is released. The
warp then accepts and drops beats until one carries ``tuser[0]``, so a frame
cut by the reset gives no further output.

Ports
~~~~~

``cbs_warp`` works on ``clk`` alone. The bank arrays are indexed by bank, and
the top connects element b to line bank Lb.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, asynchronous reset (active low)
   * - ``s_warp_tdata``, ``s_warp_tvalid``, ``s_warp_tlast``, ``s_warp_tuser``
     - in
     - 32, 1, 1, 2
     - ``s_warp`` beat from the port registers of the top
   * - ``s_warp_tready``
     - out
     - 1
     - ready register, wired to the pin
   * - ``frac_x``, ``frac_y``
     - in
     - 6, 6
     - fraction of the latest correction
   * - ``warp_width``
     - in
     - 13
     - ``WARP_WIDTH``
   * - ``line_en``, ``line_wen``
     - out
     - 5 x 1, 5 x 1
     - bank enable and write enable
   * - ``line_addr``
     - out
     - 5 x 8
     - word address
   * - ``line_wdata``, ``line_mask``
     - out
     - 5 x 32, 5 x 32
     - write data, bit mask (all ones)
   * - ``line_rdata``
     - in
     - 5 x 32
     - read data, 3 cycles after the request
   * - ``m_warp_tdata``, ``m_warp_tvalid``, ``m_warp_tlast``, ``m_warp_tuser``
     - out
     - 16, 1, 1, 2
     - output pixel, to the port registers of the top

Every output leaves from a register. When no earlier job is waiting, the
first pixel of an output line leaves ``cbs_warp`` 20 cycles after the last
beat of its input line transfers on ``s_warp``.

Unit testbench
~~~~~~~~~~~~~~

``tests/unit/warp`` builds ``cbs_warp`` with behavioural line banks, whose
output changes to random data on every cycle without a read, and with the
port registers of the top. Every run compares each output pixel and its flags
with ``model/warp.py``. After the frame start beat has been taken, the
testbench scrambles ``frac_x``, ``frac_y`` and ``warp_width`` on every beat, so
only the latched values can give the right output. ``make`` in that folder
exits non-zero if any run fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - one frame of three planes, W = 4,096, H = 64
   * - ``narrow``
     - six frames with W = 1, 2, 100, 510, 511 and 512
   * - ``odd``
     - W = 701 and W = 4,096, both with a padded last strip
   * - ``fractions``
     - fractions 0 and 63 in both axes, with pixels at 0 and 65,535 to
       exercise the clamp
   * - ``gaps``
     - 40% random gaps in ``tvalid`` (the ``narrow`` frames also run with
       25%)
   * - ``reset``
     - ``rst_n`` in mid-frame, then junk lines without a frame start, then a
       new frame
   * - ``back_to_back``
     - six whole frames back to back (W = 4,096, 4,000, 4,096, 1, 4,096 and
       511), fractions inverted in every bit from one frame to the next (also
       with 30% gaps)
   * - ``frame_cut``
     - frames cut short by the next frame start after three to six lines,
       with the same fraction pattern (also with 30% gaps)
   * - broken expectation
     - one expected bit inverted, which must fail
