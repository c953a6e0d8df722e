Capture
-------

The capture unit takes the green plane from the analysis stream, after the
port registers, and builds the frame's tile in the tile banks. The perforation
band fills the real half of every tile word and the picture window the
imaginary half. Each region is a grid of 64 x 64 boxes, and box (x, y) of a
region is stored at tile position (x, y).

There is no accumulator array. The run of a box along one line is summed in a
register, scaled down, and added in place to its half of the tile word (port A
reads, port B writes under the bit mask). Once both regions have finished or
stopped, a mean pass reads every word of the tile once, subtracts each
region's mean from its half and multiplies the difference by the
raised-cosine window. The tile is complete when the write of the pass's last
word has left the unit, 4,115 cycles after ``last_pixel``.

Regions
~~~~~~~

The unit latches both regions' settings when it accepts a frame start. A write
to the registers during a frame takes effect with the next accepted frame.

.. list-table::
   :header-rows: 1

   * - Setting
     - Register field
     - Meaning
   * - X, Y
     - ``*_ORIGIN.X``, ``*_ORIGIN.Y``
     - column and line of the region's first pixel
   * - W, H
     - ``*_BOX.WIDTH``, ``*_BOX.HEIGHT``
     - box width and height in pixels, 1 to 64

Only bits 5:0 of a box field are used, and the size taken is
((field - 1) mod 64) + 1. Register values 1 to 64 are therefore taken as they
are, 0 gives 64 and 65 gives 1.

Pixels are counted from the accepted frame start. The column count starts at 0
on the frame start and after every ``tlast``, and the line count starts at 0 on
the frame start and steps after every ``tlast``. Both counts are 13 bits wide.
A region covers columns X to X + 64W - 1 of lines Y to Y + 64H - 1. Box (x, y)
covers columns X + xW to X + xW + W - 1 of lines Y + yH to Y + yH + H - 1.

Box sums
~~~~~~~~

When the last pixel of a box's run on one line arrives, the run sum S of its W
pixels (at most 22 bits) is shifted right with rounding by

   s = ceil(log2(W x H)) + 1

to the line's contribution

   c = ((S >> (s - 1)) + 1) >> 1

which is S / 2^s rounded half up. Because 2^(s-1) is at least W x H, c is at
most 32,768.

.. list-table::
   :header-rows: 1

   * - Box area W x H
     - s
   * - 1
     - 1
   * - 2
     - 2
   * - 3 to 4
     - 3
   * - 5 to 8
     - 4
   * - 9 to 16
     - 5
   * - 17 to 32
     - 6
   * - 33 to 64
     - 7
   * - 65 to 128
     - 8
   * - 129 to 256
     - 9
   * - 257 to 512
     - 10
   * - 513 to 1,024
     - 11
   * - 1,025 to 2,048
     - 12
   * - 2,049 to 4,096
     - 13

The first line of a box row writes min(c, 32767) into its half without reading
it, so the tile needs no clearing pass. Every later line reads the half back
and writes min(v + c, 32767), where v is the value read. The half therefore
holds the box mean divided by two, in 0 to 32,767, and never wraps until the
mean pass. Rounding
can carry a full-scale box just past 32,767, which saturates. A 64 x 64 box of
pixels at 65,535 gives 512 on each line and 32,768 over its 64 lines, so its
half is 32,767. A 4 x 16 box at full scale gives 2,048 on each of its 16 lines
and saturates in the same way.

Mean and window
~~~~~~~~~~~~~~~

The sums of a box row's halves are added up as its last line is written, and
the row's sum joins its region's total T with the row's last run. A row that
a stopped region leaves unfinished never joins it, so it counts as 0. The
region's mean is

   m = (T + 2,048) >> 12

the mean of its 4,096 halves rounded half up, in 0 to 32,767.

The window weight of row or column i is

   w(i) = round(1024 x (0.5 - 0.5 cos(2 pi (i + 0.5) / 64)))

in unsigned Q0.10, with w(63 - i) = w(i).

.. list-table::
   :header-rows: 1

   * - i
     - w(i) to w(i + 7)
   * - 0
     - 1, 6, 15, 30, 49, 73, 101, 133
   * - 8
     - 168, 207, 249, 293, 340, 388, 437, 487
   * - 16
     - 537, 587, 636, 684, 731, 775, 817, 856
   * - 24
     - 891, 923, 951, 975, 994, 1009, 1018, 1023

The coefficient of point (x, y) and the half after the mean pass are

   k(x, y) = (w(x) w(y) + 512) >> 10

   v' = ((v - m) k(x, y) + 512) >> 10

where v is the half before the pass and >> on the signed product shifts
arithmetically, so both products round half up. Since k is at most 1,022,
v' lies within +-32,703 and is written as a 16-bit two's complement half.

Without the mean, the block exponent of the forward transform is set by the
windowed mean level of each region, and the window's transform, scaled by the
mean, fills the bins next to zero frequency. The bins that carry a flat or
smooth picture's detail are then scaled down to a few steps of the
transform's rounding, and their rounding follows the mean and the band, which
hardly change between frames. Their phases repeat, and the unit-phase
reduction gives each of them full weight, so a picture that two frames do not
share still formed a peak at zero shift. With the mean taken out, the
exponent follows the content's own variation and those bins lie far above
the rounding (peak section, "Peak threshold").

The pass runs once both regions have finished or stopped and no run is in
flight, one word a cycle in row-major order, both halves at once, so its two
products (one per region) are computed side by side. A half of a box row that
its region left unfinished is read as 0, whatever the bank holds there. The
pass takes 4,104 cycles from the cycle that loads the means to ``done``: that
cycle, 4,096 words and the 7 slots from read request to write request.
A pass that windowed only the last box row could not take the mean out,
which is known only once the last row is summed.

Tile bank access
~~~~~~~~~~~~~~~~

The two regions never count the same pixel (see below), so at most one run
ends in a cycle and the unit issues at most one read and one write a cycle.
For a pixel on the unit's inputs in cycle n that ends a run, the steps fall in
these cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - input register
     - n + 1
   * - run register (sum, box, region)
     - n + 2
   * - port A read request, skipped on the first line of a box row
     - n + 3
   * - read data (``TILE_READ_LATENCY`` = 3)
     - n + 6
   * - sum and saturation
     - n + 7
   * - port B write request
     - n + 10

A word of the mean pass issued in cycle p takes the same slots: read request
p + 1, read data p + 4, both halves registered p + 5, both differences p + 6,
both partial products p + 7 (k comes from the row and column tables and a
third product, as for a run), and the write request p + 8, with the mask
0xFFFFFFFF.

A word's bank and address follow the tile bank map. Writes carry the mask
0xFFFF0000 for the perforation band and 0x0000FFFF for the picture window, and
both halves of ``wdata`` hold the value. Port B never reads.

A read of a word never meets a write of that word still in flight, and no read
and write of one word reach the macro at the same edge, which the macro does
not arbitrate. The reasons are these.

- A region touches the same half again only on a later line of the same box
  row. Every line before it has covered all 64 boxes, or the region would
  have stopped, so at least 64 of its pixels and as many cycles lie between
  the two, against 7 cycles from read request to write request.
- The two regions touch the same word only at the same box column and box row
  index. Their columns do not overlap on a line that both cover, so at least
  64 pixels lie between those accesses too. The masks keep each region's half
  apart.
- When a region stops, its runs of the unfinished box row that are three or
  more cycles from their write request are dropped. Their writes are not
  needed, and without them a region that stops on a short line cannot write a
  word in the cycle that the other region reads it on the next line. The
  earliest such read is requested three cycles after the stop, so the writes
  of later runs reach the macro before it.
- The mean pass starts only when no run is in flight. It reads and writes
  each word once, a read seven cycles ahead of its own write, and no run is
  in flight while it runs.

Frame control
~~~~~~~~~~~~~

The sequencer holds ``arm`` high while the engine is idle. A pixel with
``tuser[0]`` set is accepted as a frame start when ``arm`` is high and the unit
is idle. The unit then pulses ``frame_accepted`` and holds the frame's
``tuser[1]`` on ``frame_splice`` until the next accepted frame start. It is busy
from then until ``done``.

A region has finished when the run of its box (63, 63) has ended. The unit
pulses ``last_pixel`` when the second region finishes or stops (see below), and
``done`` when the last write of the frame has left it. A frame start that
arrives while the unit is busy is never accepted. Before ``last_pixel`` it ends
the frame being captured, as described below. After ``last_pixel`` it is
ignored.

.. list-table::
   :header-rows: 1

   * - Event, for a pixel on the unit's inputs in cycle n
     - Cycle
   * - ``frame_accepted`` and ``frame_splice``, for a frame start
     - n + 1
   * - ``last_pixel``, for the pixel that finishes or stops the second region
     - n + 2
   * - ``done``, when every box row of both regions is finished
     - ``last_pixel`` + 4,115
   * - ``done``, when a region has stopped
     - ``last_pixel`` + 4,106 to ``last_pixel`` + 4,115

The top's port register adds one cycle ahead of the unit's inputs. It keeps
three registered copies of ``ana_tvalid`` and ``ana_tuser[0]`` for the unit, so
that the frame start is decided beside its loads. The copies arrive on these
inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - Copy of
     - Used by
   * - ``ana_tvalid``, ``ana_tuser[0]``
     - ``ana_tvalid``, ``ana_tuser[0]``
     - frame control
   * - ``perf_tvalid``, ``perf_tuser``
     - ``ana_tvalid``, ``ana_tuser[0]``
     - perforation band
   * - ``pic_tvalid``, ``pic_tuser``
     - ``ana_tvalid``, ``ana_tuser[0]``
     - picture window

Regions that stop
~~~~~~~~~~~~~~~~~

A region stops before it finishes in three cases.

- A line that the region covers ends before the region's 64th box on that line
  is complete. This includes a region that starts beyond the end of the line.
- The region is the picture window, its columns overlap those of the
  perforation band, and a line begins that both regions cover while the
  perforation band has not stopped. The picture window stops before it counts
  a pixel of that line, and the perforation band goes on.
- A frame start arrives while the region has not finished. Both regions that
  have not finished stop. The frame start itself is not accepted, and the
  sequencer counts it as skipped only while ``CTRL.ENABLE`` is 1.

A stopped region keeps the box rows that it finished. The mean pass reads its
half of every other tile row as 0 and otherwise treats it like any other
half, so such a row holds (0 - m) k(x, y) in the finished tile, and the frame
takes as many cycles as one whose regions finish. A capture whose frame has
fewer lines than its regions ends at the next frame start, and until
that arrives the unit stays busy.

Reset
~~~~~

``rst_n`` clears every register of the unit asynchronously. A frame being
captured is dropped, and the tile holds whatever had been written. The unit is
idle when ``rst_n`` rises and accepts the next frame start for which ``arm`` is
high.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and asynchronous reset, active low
   * - ``ana_tdata``
     - in
     - 16
     - green pixel, unsigned, from the port register
   * - ``ana_tvalid``, ``ana_tlast``
     - in
     - 1, 1
     - pixel valid, last pixel of a line
   * - ``ana_tuser``
     - in
     - 2
     - [0] frame start, [1] splice, read with [0]
   * - ``perf_x``, ``perf_y``
     - in
     - 13, 13
     - ``PERF_ORIGIN.X`` and ``.Y``
   * - ``perf_width``, ``perf_height``
     - in
     - 7, 7
     - ``PERF_BOX.WIDTH`` and ``.HEIGHT``
   * - ``pic_x``, ``pic_y``, ``pic_width``, ``pic_height``
     - in
     - 13, 13, 7, 7
     - the same for the picture window
   * - ``arm``
     - in
     - 1
     - a frame start may be accepted
   * - ``frame_accepted``
     - out
     - 1
     - pulse, a frame start was accepted
   * - ``frame_splice``
     - out
     - 1
     - splice bit of the last accepted frame start
   * - ``last_pixel``
     - out
     - 1
     - pulse, both regions have finished or stopped
   * - ``done``
     - out
     - 1
     - pulse, the tile is complete and no write is in flight
   * - ``tile_a_ren``, ``tile_a_addr``
     - out
     - 8, 8 x 9
     - port A request of each bank
   * - ``tile_a_rdata``
     - in
     - 8 x 32
     - port A read data of each bank
   * - ``tile_b_ren``, ``tile_b_wen``
     - out
     - 8, 8
     - port B requests of each bank, ``tile_b_ren`` always 0
   * - ``tile_b_addr``, ``tile_b_wdata``, ``tile_b_mask``
     - out
     - 8 x 9, 8 x 32, 8 x 32
     - port B address, write data and bit mask of each bank
   * - ``tile_b_rdata``
     - in
     - 8 x 32
     - port B read data, not used

Every output leaves a register. The address, data and mask registers are
shared by the eight bundles, and the enables are one per bank.

Unit testbench
~~~~~~~~~~~~~~

``tests/unit/capture`` runs the unit against ``model/capture.py`` with
behavioural tile banks of read latency 3. Every accepted frame's tile must
match the model word for word, and ``frame_accepted``, ``last_pixel`` and
``done`` must come in the cycles given above. The bank model also fails a run
on a read and a write of one word at one edge, on a port B read, and on two
writes of the same half of a word within 7 cycles.
