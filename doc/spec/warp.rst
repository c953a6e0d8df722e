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
beats. ``s_warp_tready`` leaves the warp from a register. It is high on every
cycle while no output line is being computed, and on at most every other cycle
while one is, because an output line of 509 pixels takes as many cycles as the
256 beats of the next input line take at half rate. The warp also holds
``tready`` low while the next input line would overwrite a line bank that is
still being read.

A registered ``tready`` falls one edge after the warp decides to stop, and the
beat registered at the port arrives one cycle after it transfers. Up to two
beats can therefore arrive after the decision, and a two-entry skid buffer
takes them. ``tready`` rises again only when the skid buffer is empty.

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

Input columns at or beyond W + 3 give no output. The padded pixel of an odd
last strip is one of them, so at W = 4,096 the last strip gives 24 pixels a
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
ia - 1 and row ib - 1.

The warp latches ``frac_x``, ``frac_y`` and ``WARP_WIDTH`` when it accepts the
beat with ``tuser[0]``, and the values hold for all three planes of that frame.

The weights are those of cubic convolution with a = -0.5. For a fraction f
(0 to 63) and g = 64 - f, the exact weights of the four taps, in units of
2^-19, are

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

and they add up to 2^19. The coefficients are these weights rounded to units
of 2^-14 (Q1.14). We round the magnitudes of taps -1, 1 and 2 half up,
m = floor((M + 16) / 32), and take tap 0 as the remainder, so the four
coefficients add up to exactly 16,384 and a flat plane passes unchanged:

   c(-1) = -floor((f g^2 + 16) / 32)

   c(1) = floor((3 g^3 - 320 g^2 + 524,288 + 16) / 32)

   c(2) = -floor((f^2 g + 16) / 32)

   c(0) = 16,384 - c(-1) - c(1) - c(2)

Taps -1 and 2 are never positive and at most 1,213 in magnitude (11 bits).
Taps 0 and 1 lie in 0 to 16,384 (15 bits). The hardware keeps the magnitudes
and subtracts the outer taps.

The vertical pass gives one value per input column of the strip from the four
lines, with py the pixels of rows y to y + 3 and cy the coefficients of
``frac_y``:

   v = floor((sum over k of cy(k) py(k) + 8,192) / 16,384)

v is a signed 18-bit integer (-8,192 to 73,727) and is neither clamped nor
rounded further. The horizontal pass takes four neighbouring values of v with
the coefficients of ``frac_x``:

   h = floor((sum over k of cx(k) v(k) + 8,192) / 16,384)

and the output pixel is h clamped to 0 to 65,535. Every sum fits 32 bits
signed. ``model/warp.py`` gives the same arithmetic, and the unit testbench
compares the RTL with it bit for bit.
