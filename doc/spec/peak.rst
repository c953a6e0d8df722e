Peak
----

The peak unit turns the two correlation surfaces of the inverse transform into
one frame-to-frame shift. It finds each surface's maximum while the last
inverse pass writes the tile, reads the 5 x 5 words around both maxima back
from the tile banks to form each peak's volume, fits a parabola through each
maximum and its four neighbours in x and in y, and averages the two surfaces'
shifts weighted by their peak heights. A surface whose peak is too low and
too small in volume to be a real correlation is left out.

Surfaces
~~~~~~~~

After the inverse transform the tile is in natural order. The real half of the
word at (x, y) is the perforation surface and the imaginary half the picture
surface. Position (x, y) stands for a shift of (x, y) boxes, where a
coordinate of 32 or more means that coordinate minus 64. The shift is that of
the current frame's content against the previous frame's, positive towards
larger x and y.

Maxima
~~~~~~

``cbs_transform`` presents every word written in the last pass of an inverse
run on the track lanes (``track_valid``, ``track_x``, ``track_y``,
``track_data``), ``LANES`` = 2 x ``BUTTERFLIES`` words a cycle at most. Lanes
without ``track_valid`` are ignored. The unit keeps the largest value of each
surface and its position.

Among equal values, the position with the smallest y x 64 + x wins. This tie
rule does not depend on the order of the words or on the lane that carries
them.

A register tree of log2(``LANES``) levels picks the winner of each cycle's
lanes, and the result is compared with the best so far. Every candidate is
carried as one unsigned key (valid bit, value with its sign bit inverted,
inverted index), so a single compare applies the tie rule. After each step the
best value is reset to -32,768 at (0, 0). That stands for a word of position
(0, 0), so a surface that holds -32,768 everywhere also resolves to (0, 0).

``start`` may come as early as the cycle of the last track word. The step
waits until the tree holds no valid candidate before it uses the maxima.

Peak volume
~~~~~~~~~~~

The volume V of a surface is the sum of the 25 words from (x - 2, y - 2) to
(x + 2, y + 2) around its maximum (x, y), with both coordinates taken modulo
64. The unit starts from the maximum and reads the other 24 words, the
perforation surface first, in rows from the top left and skipping the centre.
The reads use port A as the neighbour reads below do, one per cycle, and each
word is added to its surface's volume as it arrives. V is at most
25 x 32,768 in magnitude and is kept in 21 bits.

A fractional move spreads a real peak over its neighbours, and grain or noise
that the previous frame does not repeat lowers the peak, so the height of a
real peak falls further than its volume. The peak of a picture that two
frames do not share is a spike of noise, whose neighbours add up less (see
"Peak threshold").

Neighbour reads
~~~~~~~~~~~~~~~

For each maximum the unit reads (x - 1, y), (x + 1, y), (x, y - 1) and
(x, y + 1), with both coordinates taken modulo 64, so a peak on an edge of the
tile takes its neighbours from the opposite edge. Every read uses port A of
bank b(x, y) at address a(x, y) of the tile bank map, one read per cycle. Port
B is never used and its requests are held at 0. The data are taken exactly
``TILE_READ_LATENCY`` cycles after the request register, so the unit does not
rely on the bank output holding its value.

Parabolic fit
~~~~~~~~~~~~~

With the centre value c (the maximum) and the neighbours l and r on one axis,

   slope N = r - l

   curvature D = 2 c - l - r

The vertex lies at N / (2 D) pixels. The unit gives it in 1/64 pixel, rounded
half away from zero:

   abs(delta) = min(32, floor((64 abs(N) + D) / (2 D)))

with the sign of N. When D <= 0 the offset is 0. Because c is the surface
maximum, abs(N) <= D and the offset is at most 32 (half a pixel) without the
limit. The limit only acts when the banks were changed after the last inverse
pass. The unit then compares abs(N) with D and gives 32 directly.

The division runs on ``cbs_divider``, a restoring divider that brings down one
numerator bit per cycle. It takes a 23-bit numerator and an 18-bit
denominator and gives 6 quotient bits in 6 cycles. It is exact whenever the
quotient is below 64, which abs(N) <= D guarantees.

The offset of a surface on one axis, in 1/64 pixel, is

   offset = 64 p + delta

where p is the peak coordinate as a signed 6-bit number (-32 to 31). Its range
is -2,080 to 2,016.

Estimate
~~~~~~~~

A surface's shift in frame pixels is its offset times its own box size: the
perforation surface uses ``PERF_BOX.WIDTH`` for x and ``PERF_BOX.HEIGHT`` for
y, and the picture surface uses ``PIC_BOX``. The box inputs are 7 bits wide and
are used as given, so the shift is at most 2,080 x 127 = 264,160 in 1/64 pixel.

The frame's estimate on each axis is the mean of the two shifts weighted by the
peak heights h (the raw 16-bit maxima), rounded half away from zero:

   S = w_perf x shift_perf + w_pic x shift_pic

   W = w_perf + w_pic

   abs(estimate) = floor((2 abs(S) + W) / (2 W))

with the sign of S. The weight w of a surface is its height when the surface
counts and 0 when it does not. With one surface left out, the estimate is the
other surface's shift exactly.

With T = ``PEAK_THRESHOLD`` and ``exponent`` the block exponent of the inverse
run, a surface counts alone when its height is positive and

   h x 2^exponent >= T, or V x 2^exponent >= 3 T

The inverse's output is its exact sum divided by 2^exponent, so h x 2^exponent
and V x 2^exponent are in the units of the cross-power output. When neither
surface counts alone, both count when both heights are positive, the two
maxima agree and

   (V_perf + V_pic) x 2^exponent >= 4 T

The maxima agree when, on each axis, the two shifts in pixels, p_perf x
box_perf and p_pic x box_pic with p the signed peak coordinate, differ by at
most the larger of the two box sizes. Two surfaces that measure the same
motion agree, while the maxima of two noise surfaces fall at random places.
When one surface counts alone, the other counts only if it counts alone too.

Each test compares the value with ceil(L / 2^exponent) for its limit L (T,
3 T or 4 T, up to 26 bits), which is the same test without a wide shifter.
The unit takes ``PEAK_THRESHOLD`` once, in the first cycle of the volume
reads.

``no_estimate`` is 1 when ``have_previous`` is 0 or when neither surface
counts. ``estimate_x`` and ``estimate_y`` are then 0.

Peak threshold
~~~~~~~~~~~~~~

The cross-power unit writes unit-phase products with 1.0 = 8,192. For a frame
that matches the previous one up to a shift, all 4,092 bins that are not
self-conjugate add up in phase at the shift, and the peak height is
4,092 x 8,192 = 33,521,664.

For a picture that two frames do not share (new picture content, or a flat
picture with grain only) the surface is noise. With independent random
phases in every bin its values would spread with a standard deviation of
64 x 8,192 at every shift, and the largest of a surface would be about
230 x 8,192 = 1.9 million at a random place. The surfaces of the design come
out higher than that near zero shift, because both frames pass the same
window: neighbouring bins of a windowed tile are correlated, and the
products of two such tiles add more strongly at small shifts, where the
windowed regions overlap most. Smooth content, whose detail lies in few bins,
shows it most. The capture's mean pass keeps the bins of flat and smooth
pictures far above the forward transform's rounding (capture section, "Mean
and window"), so their phases do not repeat between frames.

A real correlation falls below a perfect peak in two ways. Content that moves
by a fraction of a pixel spreads its peak over the neighbouring shifts, and
grain or sensor noise that the previous frame does not repeat adds a random
phase to every bin that carries little of the scene, which lowers the peak
evenly. Both lower the height more than the volume of the 5 x 5 words around
it, while the maximum stays at the right shift. The surface of content that
no two frames share has no such structure, and its volume stays well below
a real peak's. So the unit counts a surface by its height or by its volume,
and counts two weaker surfaces together when their maxima agree.

The figures below are the frame model's, from ``python3 -m model.noise_peaks
300 4 40`` at commit 35e36d4 (``runs/noise_peaks.rst``), which is bit-true to
the RTL. Each kind takes 300 frames. In the uncorrelated kinds the band
shows a texture that moves by whole pixels beside a picture that is new in
every frame, or both regions show new content. In the shared kinds both
regions show fine scenes of their own (the smooth scene on a grid of 6
pixels from 4,000 to 60,000, at quarter-pixel resolution, with grain that
moves with the content), moved together. Heights and volumes are the raw
values times 2^exponent.

.. list-table::
   :header-rows: 1

   * - Content that no two frames share
     - Largest height
     - Largest volume
     - Frames with the picture counted
   * - flat at 50,000 or 30,000 with grain of +-300 or +-1,000, full-range
       noise, boxes 1 x 1
     - 4.47 million
     - 14.7 million
     - 0 of 1,200
   * - new smooth scene, boxes 1 x 1 and 4 x 4
     - 5.48 million
     - 16.7 million
     - 0 of 900
   * - new content in both regions (smooth scenes, or flat with grain)
     - 6.07 million
     - 17.0 million
     - no estimate in 600 frames

.. list-table::
   :header-rows: 1

   * - Content that two frames share
     - Smallest height
     - Smallest volume
     - Frames counted by height, volume, jointly
   * - quarter-pixel positions within +-3 pixels
     - 6.01 million
     - 24.0 million
     - 232, 68, 0 of 300
   * - the same with the scene's grain at +-1,000
     - 4.08 million
     - 27.3 million
     - 23, 277, 0 of 300
   * - whole-pixel positions within +-4 pixels, sensor noise of +-1,000
     - 4.00 million
     - 24.8 million
     - 43, 257, 0 of 300
   * - quarter-pixel positions, sensor noise of +-1,000
     - 4.17 million
     - 29.9 million
     - 3, 297, 0 of 300
   * - a smooth scene beside the band's texture, whole-pixel moves up to 16
     - 12.4 million
     - 7.0 million
     - 300, 0, 0 of 300

Every shared frame gets an estimate. Among 40 pairs at each of ten fixed
moves of fine scenes, the smallest heights are 3.44 million at (-7.5, 6.5)
with sensor noise and 6.35 million at (3.5, -1.5) without, and the smallest
volume is 21.5 million at (8, -8) with sensor noise. That pair's frames
count because the other surface's volume reaches the limit, and one of them
only by the joint rule. The band and a smooth scene moved together by up to
(16, 16) keep heights of 10.1 million or more.

The reset value of ``PEAK_THRESHOLD`` is 1,024 x 8,192 = 8,388,608
(0x800000), a quarter of a perfect peak. It lies 1.38 times above the
largest uncorrelated height measured, and 3 T = 25.2 million lies 1.48 times
above the largest uncorrelated volume. Two surfaces count together only when
their maxima agree, which 5 of 600 pairs of new content did, with a largest
sum of 21.9 million against 4 T = 33.6 million. Twice the largest single
uncorrelated volume (34.0 million) would exceed 4 T, so the joint rule rests
on that agreement. A single shared surface can fall below both of its
limits (down to 0.41 T in height and 0.86 x 3 T in volume at moves of about
11 pixels with sensor noise), and such a frame is measured when the other
surface or the pair counts. An integrator whose pictures are mostly weak can
lower the register, one whose pictures are often replaced can raise it; the
24-bit register cannot hold a perfect peak, which does not matter for a
threshold.

The estimate of a frame whose surfaces count by volume rests on a parabolic
fit to a spread, noisy peak. In the run above, frames at quarter-pixel
positions were measured within 23/64 pixel, but with grain of +-1,000 or
sensor noise the worst estimates lay 43/64 and 41/64 pixel from the move,
and the fixed move (-7.5, 6.5) with sensor noise 33/64.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - surface values, heights
     - 16-bit two's complement, raw tile halves
   * - volume V
     - 21-bit signed, sum of 25 raw values
   * - limits ceil(L / 2^exponent)
     - 24 bits for T, 26 bits for 3 T and 4 T
   * - offset
     - 13-bit signed, 1/64 pixel
   * - shift of one surface
     - 20-bit signed, 1/64 pixel
   * - weighted sum S
     - 36-bit signed
   * - ``estimate_x``, ``estimate_y``
     - 24-bit signed, 1/64 pixel (values up to +-264,160)

Sequence
~~~~~~~~

The 48 volume reads come first, one per cycle from the first cycle after
``start`` (or after the tracker has emptied), and the unit decides which
surfaces count 8 cycles after the last of them, once both volumes, their sum
and the agreement of the maxima are registered. The fits' reads follow the
volume reads on port A. The four fits run in the order perforation x,
picture x, perforation y, picture y, one every 7 cycles. A fit issues its two reads, takes the data,
forms N and D, runs the divider and forms the offset. One multiplier then
takes the offset times the box size and that shift times the weight in two
8-bit slices, and an accumulator adds the two surfaces of an axis. Each axis
has its own ``cbs_divider`` (36-bit numerator, 17-bit denominator, 19 quotient
bits) for the mean. The x sum is complete after the picture x fit and divides
while the y fits run. The y sum divides on the other divider, which finishes
in the cycle before ``estimate_valid``.

``estimate_valid`` rises 119 cycles after ``start`` when the tracker is empty
at ``start``, and at most two cycles later when ``start`` comes with the last
track word. It is a one-cycle pulse, and ``done`` is the same signal. The
outputs change only with that pulse and hold until the next one. The schedule
is fixed, so the step length does not depend on the data.

``start`` is ignored while a step runs. Every register has an asynchronous
reset on ``rst_n``. The clock must run during the inverse transform, while the
tracker watches the lanes, and during the step.

The figures of this paragraph and the next are of the unit before the volume
phase, which added the volume reads, two volume accumulators, the three
limits and four 6 x 8-bit products for the agreement test. In a trial run of
the unit alone through clock-tree synthesis (slow corner,
8.51 ns, 2.0 ns budgets at the ports) the unit took 7,007 cells, 538 of them
flip-flops, and the worst setup slack was +0.93 ns. About 1,060 of the cells
are buffers on the constant port-B outputs and the eight copies of the read
address, which do not survive in the top. The multiplier (about 900 cells)
and the two dividers (about 600) are the largest blocks of logic.

After the first placement of the block we shortened the longest paths without
moving any port event by a cycle. Every stage flag is decoded from the next
count and registered. The bank of each take is picked a cycle early, for the
best position and for the tracker's candidate, and the best's update decides
between them. The weighted sum is added in two halves of 18 bits, the upper
one a cycle later. The upper part of the numerator ``2 |S| + W`` is prepared for
both carries of its lower 17 bits, so the divider start only selects. A
synthesis of the unit alone (slow corner, no wires) puts the worst path, the
multiplier, at +1.84 ns against -3.34 ns before, with 5,513 cells against
4,773.

Ports
~~~~~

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
   * - ``track_valid``
     - in
     - ``LANES``
     - lane holds a word of the last inverse pass
   * - ``track_x``, ``track_y``
     - in
     - 6 x ``LANES`` each
     - position of the word
   * - ``track_data``
     - in
     - 32 x ``LANES``
     - the word, perforation in bits 31:16, picture in bits 15:0
   * - ``start``
     - in
     - 1
     - one-cycle step start from the sequencer
   * - ``have_previous``
     - in
     - 1
     - the frame has a previous frame
   * - ``exponent``
     - in
     - 5
     - block exponent of the inverse run
   * - ``perf_box_width``, ``perf_box_height``, ``pic_box_width``,
       ``pic_box_height``
     - in
     - 7 each
     - box sizes of the frame
   * - ``peak_threshold``
     - in
     - 24
     - ``PEAK_THRESHOLD``, taken in the first cycle of the volume reads
   * - ``done``, ``estimate_valid``
     - out
     - 1, 1
     - one-cycle pulse when the estimate is ready
   * - ``estimate_x``, ``estimate_y``
     - out
     - 24, 24
     - frame-to-frame shift, signed, 1/64 pixel
   * - ``no_estimate``
     - out
     - 1
     - the frame gives no estimate
   * - ``height_perf``, ``height_pic``
     - out
     - 16, 16
     - raw peak values, for ``PEAK_HEIGHT``
   * - ``tile_a_ren``, ``tile_a_addr``
     - out
     - 8, 9 x 8
     - port A read requests, one bundle per bank
   * - ``tile_a_rdata``
     - in
     - 32 x 8
     - port A read data
   * - ``tile_b_ren``, ``tile_b_wen``, ``tile_b_addr``, ``tile_b_wdata``,
       ``tile_b_mask``
     - out
     - 8, 8, 9 x 8, 32 x 8, 32 x 8
     - port B requests, always 0

The settings inputs must be stable from ``start`` to ``estimate_valid``.

Unit testbench
~~~~~~~~~~~~~~

``tests/unit/peak/run.sh`` builds ``cbs_peak`` with 2 and 4 lanes and
behavioural tile banks whose output turns to random data in every cycle
without a read. ``make_cases.py`` writes the cases and the results of
``model/peak.py``, and the testbench compares the five outputs bit for bit. It
streams each tile in a shuffled order with random gaps and random data on idle
lanes, and varies the delay from the last word to ``start``. It also checks
that port B stays idle, that at most one bank is read per cycle, that the
pulse lasts one cycle, that the outputs hold, and that no step takes more than
128 cycles. A second run with one expected value off by one LSB must fail, and
the script exits non-zero otherwise.

.. list-table::
   :header-rows: 1

   * - Cases
     - Content
   * - whole-pixel peaks
     - positive and negative shifts, different box sizes, equal shifts
   * - sub-pixel peaks
     - paraboloids at fractional centres, checked against the centre to
       1/64 pixel
   * - ties
     - the winner arriving last and with ``start``, and tied words in one
       beat
   * - wrap-around
     - peaks at the four corners of the tile
   * - noise
     - a noise picture surface left out, and noise on both (no estimate)
   * - no previous frame
     - ``have_previous`` = 0
   * - flat and one-sided tops
     - D = 0 by wrap-around, and a neighbour equal to the centre
   * - changed banks
     - a neighbour above the centre (limit of 32, and D < 0)
   * - threshold
     - met exactly with even and odd heights (single-word peaks, so the
       volume stays below its limit), remainder below the shift, exponent 30,
       zero threshold on a negative surface
   * - volume
     - a broad peak below the height's limit that counts by its volume, and
       volumes one below and at ceil(3 T / 2^exponent) around peaks at the
       tile's corners, with words at distance 3 that a wrong window would
       add
   * - joint count
     - volumes one below and at ceil(4 T / 2^exponent), maxima apart by
       exactly the larger box and by one more on x and on y, agreement at
       negative shifts, and one surface counting alone while the pair would
       count together
   * - extremes
     - surfaces at -32,768 and 32,767, box size 127
   * - random
     - six random surfaces, boxes, exponents and thresholds
