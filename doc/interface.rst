Crossbeam-STAB interface
========================

Crossbeam-STAB is a single block, ``crossbeam_stab``, with two clocks, four
AXI4-Stream channels, an AXI4-Lite register slave and an interrupt. This
document gives what is seen at those ports and registers. We write it so that
a testbench can be built from it without reading the RTL.

Every port is registered beside its pin with no logic between the pin and the
flip-flop. The three exceptions are ``m_corr_tready``, ``s_axil_bready`` and
``s_axil_rready``, each of which enables its own channel's output register
through one gate. A registered ready would make a receiver that holds ready
high take each beat twice.

Parameter
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Values
     - Default
     - Meaning
   * - ``BUTTERFLIES``
     - 1, 2
     - 1
     - butterfly units in the transform engine

The parameter changes the latency of a frame, but nothing else that is seen
at the ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2 outside the block, rising edges
       aligned with ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - ``axil_clk``
     - register reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronisers (scan shift and capture)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs (0 in the RTL, chains are stitched in layout)
   * - ``s_ana_tdata``
     - in
     - 16
     - ``clk``
     - green-plane pixel, unsigned
   * - ``s_ana_tvalid``
     - in
     - 1
     - ``clk``
     - pixel valid
   * - ``s_ana_tlast``
     - in
     - 1
     - ``clk``
     - last pixel of a line
   * - ``s_ana_tuser``
     - in
     - 2
     - ``clk``
     - [0] first pixel of a frame, [1] splice (read with [0])
   * - ``s_warp_tdata``
     - in
     - 32
     - ``clk``
     - two pixels, the first in bits 15:0
   * - ``s_warp_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_warp_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``s_warp_tvalid``
   * - ``s_warp_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a strip line
   * - ``s_warp_tuser``
     - in
     - 2
     - ``clk``
     - [0] first beat of a frame, [1] first beat of a strip
   * - ``m_warp_tdata``
     - out
     - 16
     - ``clk``
     - warped pixel
   * - ``m_warp_tvalid``
     - out
     - 1
     - ``clk``
     - pixel valid
   * - ``m_warp_tlast``
     - out
     - 1
     - ``clk``
     - last pixel of an output strip line
   * - ``m_warp_tuser``
     - out
     - 2
     - ``clk``
     - [0] first pixel of a frame, [1] first pixel of a strip
   * - ``m_corr_tdata``
     - out
     - 32
     - ``clk``
     - [15:0] dx, [31:16] dy, signed integer pixels
   * - ``m_corr_tvalid``
     - out
     - 1
     - ``clk``
     - correction valid
   * - ``m_corr_tready``
     - in
     - 1
     - ``clk``
     - correction taken when high with ``m_corr_tvalid``
   * - ``m_corr_tuser``
     - out
     - 2
     - ``clk``
     - [0] no estimate, [1] splice
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axil_clk``
     - write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``axil_clk``
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``axil_clk``
     - write address ready
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - byte strobes, bit n for bits 8n+7:8n
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``axil_clk``
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``axil_clk``
     - write data ready
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``axil_clk``
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - ``axil_clk``
     - write response ready
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``axil_clk``
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``axil_clk``
     - read address ready
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``axil_clk``
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - ``axil_clk``
     - read data ready
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - interrupt, active high level

The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT`` inputs. A master's
protection bits are left unconnected, since the block grants every access
alike.

Clocks
------

Both clocks come from one source and are timed as synchronous. Every rising
edge of ``axil_clk`` falls on a rising edge of ``clk``. We call a ``clk``
cycle that starts on such an edge an even cycle and the one between an odd
cycle. Events can arise in either, and nothing at the ports depends on the
parity except the exact cycle counts given under resets. Both clocks must run
whenever either reset is asserted.

Stream protocols
----------------

Analysis input (``s_ana``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream has no ready. A pixel is taken in every ``clk`` cycle in which
``s_ana_tvalid`` is high. ``s_ana_tuser[0]`` marks the first pixel of a frame,
and ``s_ana_tuser[1]`` on that same beat marks the frame as a splice. Bit 1 is
ignored on other beats. ``s_ana_tlast`` ends each line. Pixels are counted
from the frame start in raster order to find the perforation band and the
picture window.

A frame start is accepted when ``CTRL.ENABLE`` is 1 and the engine is idle
(``STATUS.BUSY`` is 0). The engine is then busy until its correction has been
taken on ``m_corr``. A frame start that arrives while ``CTRL.ENABLE`` is 1 and
the engine is busy is skipped. It sets ``IRQ_STATUS.OVERRUN`` and counts in
``FRAME_COUNT.SKIPPED``. A frame start while ``CTRL.ENABLE`` is 0 is never
accepted and counted nowhere.

The engine is idle again from the ``clk`` edge after the one at which the
``m_corr`` beat transfers. With T the edge at which ``m_corr_tvalid`` and
``m_corr_tready`` are both high:

.. list-table::
   :header-rows: 1

   * - Frame start sampled at the ``s_ana`` pins
     - With ``CTRL.ENABLE`` at 1
   * - edge T or earlier
     - skipped
   * - edge T + 1 or later
     - accepted

A frame start that arrives while the engine is still summing the accepted
frame, that is before the last analysis pixel of its regions, ends that frame.
Regions that have not finished stop, their unfinished box rows are zero in the
tile, and the engine goes on with that tile to a correction as usual. The
frame start is itself not accepted. It is counted as skipped when
``CTRL.ENABLE`` is 1, and counted nowhere when ``CTRL.ENABLE`` is 0, but it
ends the frame in both cases. A frame that is shorter than its regions
therefore keeps the engine busy until the next frame start. A frame start
that arrives after the last analysis pixel, while the engine is busy, is only
skipped as above.

Correction output (``m_corr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted frame gives exactly one beat. ``m_corr_tdata`` carries the
integer correction, dx in bits 15:0 and dy in bits 31:16, two's complement.
``m_corr_tuser[0]`` is 1 when the frame had no estimate. That is the first
frame after reset or after ``CTRL.ENABLE`` was 0, and the cases that the peak
section lists. ``m_corr_tuser[1]`` repeats the splice bit of the frame start.

The correction is the measured path minus the smoothed one, m - p in the
smoother section. The frame-store reader applies it as it is: to show frame
position (x + dx + fx / 64, y + dy + fy / 64) at output (x, y), with fx and fy
in ``FRAC_LAST``, it starts every plane of the next frame it sends to the warp
at frame column dx - 1 and row dy - 1, and the warp adds the fraction (warp
section, "Filter"). Content that the estimates place at m is then shown on
the smoothed path p.

``m_corr_tvalid`` rises when the smoother's step ends and stays high with data
and user bits unchanged until the edge at which ``m_corr_tready`` is high. A receiver that holds ``m_corr_tready`` high takes the beat at the first
edge, and ``m_corr_tvalid`` is low in the next cycle.

A new correction can never meet a waiting one. The engine stays busy until the
beat is taken, so a frame start in that time is skipped with
``IRQ_STATUS.OVERRUN`` set. A receiver that keeps ``m_corr_tready`` low
therefore stalls the measurement but loses no correction.

Warp input and output (``s_warp``, ``m_warp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_warp`` follows AXI4-Stream, and a beat transfers only at an edge where
both ``s_warp_tvalid`` and ``s_warp_tready`` are high. ``s_warp_tready`` is
driven from a register, so the warp's decision to lower it reaches the pin one
edge late. A two-entry skid buffer holds the beats that transferred in that
time. ``m_warp`` has
no ready and gives one pixel per ``clk`` cycle while a line is being output.
The beat order, the strip layout and the filter are given in the warp section
of the specification. The warp latches the fraction of the latest correction
(``FRAC_LAST``) and ``WARP_WIDTH`` when it accepts a beat with
``s_warp_tuser[0]``, and uses them for all three planes of that frame.

A ``WARP_WIDTH`` of 0 gives no ``m_warp`` pixel for the frame that latches it,
whose beats the reader may cut into strips as for any width from 1 to 8,191
and the warp takes all of them with the flow control above. The next frame
start with a width of 1 or more is warped as usual.

AXI4-Lite protocol
------------------

Handshakes
~~~~~~~~~~

The slave handles one write and one read at a time, independently of each
other. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are high
in alternate ``axil_clk`` cycles only, all three in the same cycles, whenever
the slave can take that beat. The rhythm restarts when the ``clk`` domain
leaves reset. The address and data beats of a write may come in either order
or together. A write is performed once both have transferred, and its
response follows.

.. list-table::
   :header-rows: 1

   * - Access
     - Timing (``axil_clk`` edges)
   * - write
     - the register is written at edge P = t + 1, where t is the edge at which
       the later of the address and data beats transferred, and
       ``s_axil_bvalid`` is high from edge P. While the previous write's B
       beat still waits, P moves to the edge after that beat.
   * - read
     - the read data are taken and ``s_axil_rvalid`` set at edge Q = t + 1,
       where t is the edge at which the address transferred. While the
       previous R beat still waits, Q moves to the edge after that beat.
   * - ready held high
     - one B or R beat per response, and ``s_axil_bvalid`` or
       ``s_axil_rvalid`` low in the cycle after the beat

When a write is performed at P = t + 1, ``s_axil_awready`` and
``s_axil_wready`` are low until ``axil_clk`` edge P + 2, at which they rise
again. When a read is taken at Q = t + 1, the same holds for
``s_axil_arready`` and edge Q + 2. A channel therefore takes at most one beat
in four ``axil_clk`` cycles.

Read and write to one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read returns the value after a write to the same register when Q > P, and
the value from before the write when Q <= P. So a read whose address
transfers at the same edge as the later beat of a write returns the old value,
and one whose address transfers at a later edge returns the new value. This
holds for every register, including ``IRQ_STATUS``, whose clear reaches the
``clk`` domain one ``clk`` cycle after edge P. The slave does not hold a read
back for a write to the same address.

Internal memories
~~~~~~~~~~~~~~~~~

No two requests meet on one word of an internal memory, so no port shows the
outcome of such a meeting. The tile banks' two-port macro would return
undefined data for a read of a word at the edge at which its other port writes
that word, and no unit ever requests that pair. The single-port phase and line
banks make one access an edge, and their units never ask for a read and a
write in the same cycle. The specification's tile bank interface section
gives each unit's distance between the two accesses, and the bench's model of
the tile macro stops a run on such a pair.

Strobes, errors and unmapped addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Address bits 1:0 are ignored. Only the bytes whose ``s_axil_wstrb`` bit is 1
are written, and the others keep their value. For ``IRQ_STATUS`` only the
strobed bytes can clear bits. A write with no strobe bit set changes nothing
and answers OKAY.

A read or write of an address that is not in the register table answers
SLVERR. The write changes nothing and the read returns 0. A write to a
read-only register answers OKAY and changes nothing.

Interrupt
~~~~~~~~~

``irq`` is a level, registered on ``axil_clk``. It is the OR of the bits of
``IRQ_STATUS`` whose ``IRQ_ENABLE`` bit is set. It rises at the first
``axil_clk`` edge after the event sets its status bit, and it falls at the
``axil_clk`` edge after the clearing write is performed, which is no later
than the edge at which that write's B beat can transfer.

A status bit is set by a one-cycle event in the ``clk`` domain and held until
software writes 1 to it. An event in the same ``clk`` cycle as the clear wins,
and the bit stays set. Events on even and odd ``clk`` cycles are all seen.

Registers
---------

Every register is 32 bits wide and word aligned. Reserved bits read as 0 and
ignore writes. Reset values apply after ``axil_rst_n`` for the read-write
registers and after ``rst_n`` for the status and read-only registers (see
resets).

.. list-table::
   :header-rows: 1
   :widths: 10 18 6 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43425301
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``ENABLE``, [1] ``SPLICE_ZERO`` (reserved in the base revision)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``BUSY``, [1] ``NO_ESTIMATE`` (last correction), [2] ``SPLICE``
       (last accepted frame), [3] ``HAVE_PREVIOUS``, [4] ``ZEROED`` (splice
       revision only, reads 0 in the base)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - [0] ``CORRECTION``, [1] ``OVERRUN``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [0] ``CORRECTION``, [1] ``OVERRUN``
   * - 0x020
     - ``PERF_ORIGIN``
     - RW
     - 0x00000000
     - [12:0] ``X``, [28:16] ``Y`` of the perforation band's first pixel
   * - 0x024
     - ``PERF_BOX``
     - RW
     - 0x00000101
     - [6:0] ``WIDTH``, [14:8] ``HEIGHT`` of one box, taken as
       ((field - 1) mod 64) + 1 pixels
   * - 0x028
     - ``PIC_ORIGIN``
     - RW
     - 0x00000000
     - as ``PERF_ORIGIN``, for the picture window
   * - 0x02C
     - ``PIC_BOX``
     - RW
     - 0x00000101
     - as ``PERF_BOX``, for the picture window
   * - 0x030
     - ``PEAK_THRESHOLD``
     - RW
     - 0x00800000
     - [23:0] peak threshold T: a surface counts when its peak height reaches
       T or its peak volume 3 T, and two agreeing surfaces count together from
       4 T (peak section, "Estimate")
   * - 0x040
     - ``SMOOTH_COEF0``
     - RW
     - 0x0000EE3C
     - [17:0] M00, two's complement, 16 fraction bits
   * - 0x044
     - ``SMOOTH_COEF1``
     - RW
     - 0x000045C7
     - [17:0] M01, as ``SMOOTH_COEF0``
   * - 0x048
     - ``SMOOTH_COEF2``
     - RW
     - 0x0003FEE9
     - [17:0] M10, as ``SMOOTH_COEF0``
   * - 0x04C
     - ``SMOOTH_COEF3``
     - RW
     - 0x0000FFAE
     - [17:0] M11, as ``SMOOTH_COEF0``
   * - 0x050
     - ``SMOOTH_COEF4``
     - RW
     - 0x00013505
     - [17:0] a, as ``SMOOTH_COEF0``
   * - 0x054
     - ``SMOOTH_COEF5``
     - RW
     - 0x0003CAFB
     - [17:0] -b, as ``SMOOTH_COEF0``
   * - 0x058, 0x05C
     - ``SMOOTH_COEF6``, ``SMOOTH_COEF7``
     - RW
     - 0x00000000
     - reserved, read as 0
   * - 0x060
     - ``WARP_WIDTH``
     - RW
     - 0x00001000
     - [12:0] output line width in pixels (4,096)
   * - 0x070
     - ``CORR_LAST``
     - RO
     - 0x00000000
     - [15:0] ``X``, [31:16] ``Y``, integer correction
   * - 0x074
     - ``FRAC_LAST``
     - RO
     - 0x00000000
     - [5:0] ``X``, [13:8] ``Y``, fraction in 1/64 pixel
   * - 0x078
     - ``ESTIMATE_X``
     - RO
     - 0x00000000
     - signed frame-to-frame shift in 1/64 pixel, 24 bits sign-extended to
       32
   * - 0x07C
     - ``ESTIMATE_Y``
     - RO
     - 0x00000000
     - as ``ESTIMATE_X``
   * - 0x080
     - ``LATENCY``
     - RO
     - 0x00000000
     - cycles from the last analysis pixel to ``m_corr_tvalid``, last frame
   * - 0x084
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - [15:0] ``PROCESSED``, [31:16] ``SKIPPED``
   * - 0x088
     - ``EXPONENT``
     - RO
     - 0x00000000
     - [4:0] forward, [12:8] inverse block exponent of the last frame
   * - 0x08C
     - ``PEAK_HEIGHT``
     - RO
     - 0x00000000
     - [15:0] perforation, [31:16] picture, raw peak values of the last frame

Field rules
~~~~~~~~~~~

The rules below give times as ``clk`` edges. E is the edge at which the
``s_ana`` pins sample a frame start, T the edge at which the ``m_corr`` beat
transfers and X the edge at which ``m_corr_tvalid`` rises. P and Q are the
edges at which a write is performed and a read is taken, which are ``clk``
edges as well, and offsets from them here count ``clk`` edges. A field changes
at edge k when a read with Q > k returns the new value and one with Q <= k the
old value.

- ``CTRL.ENABLE`` lets the engine accept frame starts. Clearing it stops new
  frames only. A frame already accepted runs to its correction. While it is 0,
  ``STATUS.HAVE_PREVIOUS`` is held at 0. A write performed at edge P decides
  whether frame starts sampled at edge P + 1 or later are accepted, set
  ``IRQ_STATUS.OVERRUN`` and count in ``FRAME_COUNT.SKIPPED``. For
  ``STATUS.HAVE_PREVIOUS`` it applies to cross-power passes that end at edge
  P + 2 or later.
- ``CTRL.SPLICE_ZERO`` reads as 0 and ignores writes in the base revision.
  In the splice revision it reads back as written and acts as the section
  "Splice revision" below gives.
- ``STATUS.BUSY`` is 1 from the accepted frame start until the frame's
  correction is taken on ``m_corr``. It rises at edge E + 2 and falls at edge
  T + 2. A read at Q = T + 2 therefore still returns 1, although the engine is
  idle from edge T + 1.
- ``STATUS.HAVE_PREVIOUS`` is set when a frame's cross-power pass ends while
  ``CTRL.ENABLE`` is 1. The pass ends at edge X - 24,896 (X - 12,608 with
  ``BUTTERFLIES`` = 2), and the flag is set at the next edge. The flag is
  latched for each frame at its start, so a frame accepted while it is 0 gives
  no estimate.
- ``STATUS.NO_ESTIMATE``, ``CORR_LAST``, ``FRAC_LAST`` and ``LATENCY`` change
  at edge X and hold until the next frame's edge X, and ``STATUS.SPLICE``
  changes at edge E + 1 of the accepted frame start.
- ``IRQ_STATUS.CORRECTION`` is set when ``m_corr_tvalid`` rises, and
  ``IRQ_STATUS.OVERRUN`` when a frame start is skipped. ``IRQ_STATUS.OVERRUN``
  and ``FRAME_COUNT.SKIPPED`` change at edge E + 1 of the skipped frame start.
- A ``PERF_BOX`` or ``PIC_BOX`` field gives a box of ((field - 1) mod 64) + 1
  pixels. Only bits 5:0 count, so 1 to 64 are taken as they are, 0 gives 64
  and 65 gives 1. The capture and the peak step use the same size, and the
  fields read back as written. Both regions and both box sizes are latched at
  each accepted frame start, for the capture and for the peak step, so a
  write during a frame takes effect from the next one. A write performed at
  edge E or earlier applies to the frame start sampled at edge E, as for
  ``CTRL.SPLICE_ZERO``.
- ``PEAK_THRESHOLD`` is taken once in the peak step. A write performed at
  edge X - 240 or earlier applies to the frame whose ``m_corr_tvalid`` rises
  at edge X, and a later write to the next frame.
- ``SMOOTH_COEF0`` to ``SMOOTH_COEF5`` are taken together when the smoother
  step starts and held for the step. A write performed at edge X - 118 or
  earlier applies to the frame whose ``m_corr_tvalid`` rises at edge X, and a
  later write to the next frame. The same edge decides whether an
  ``axil_rst_n`` during the frame gives that step the reset values or the
  values written before it. The reset values are those of the smoother
  section for its default natural frequency.
- ``LATENCY`` counts ``clk`` cycles to edge X from the edge at which the
  ``s_ana`` pins sample the pixel that finishes the later of the two regions,
  or the beat that stops it (the last beat of a short line, the first beat of
  a line that the picture window shares with the perforation band, or the
  frame start that ends the frame). It saturates at 0xFFFFF. With
  ``BUTTERFLIES`` = 1 and the previous correction taken, it is 55,744 for a
  frame whose two regions finish and 55,735 to 55,744 for a frame in which a
  region stops, since the capture's last write comes 0 to 9 cycles earlier
  (capture section, "Frame control").
- ``FRAME_COUNT.PROCESSED`` counts corrections and ``FRAME_COUNT.SKIPPED``
  skipped frame starts. Both wrap at 16 bits. ``PROCESSED`` steps at edge X,
  when ``CORR_LAST`` changes.
- ``ESTIMATE_X``, ``ESTIMATE_Y``, ``EXPONENT`` and ``PEAK_HEIGHT`` hold the
  values of the last frame that reached that step. With ``BUTTERFLIES`` = 1,
  ``ESTIMATE_X``, ``ESTIMATE_Y`` and ``PEAK_HEIGHT`` change at edge X - 122,
  the inverse field of ``EXPONENT`` at edge X - 246 and its forward field at
  edge X - 26,976.

Resets
------

Both resets assert asynchronously and release through two-stage synchronisers
on their own clock. While a domain is in reset its ports accept nothing. Its
output valids and readies are low from the moment its reset falls.

Minimum length
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 2 ``clk`` cycles
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles (4 ``clk`` cycles)

Every control register clears when its reset pin falls. Registers that the
other domain reads clear on the next edge of their own clock instead, and the
synchroniser holds the reset for two more edges of that clock after the pin
rises, so they see at least two reset edges. The stall of the AXI4-Lite slave
during ``rst_n`` lasts from the first ``clk`` edge of the reset to the third
``clk`` edge after ``rst_n`` rises, which spans at least one ``axil_clk``
edge. No pipeline or handshake needs more. The minimum adds one cycle of
margin, so that a pulse spans a whole cycle of its clock at any phase.
Shorter pulses are not supported.

Release timing
~~~~~~~~~~~~~~

Counts start from the first rising edge of the named clock after the reset
pin rises, which is edge 1.

.. list-table::
   :header-rows: 1

   * - After
     - What
     - When
   * - ``rst_n`` rises
     - first ``s_ana`` beat that counts
     - the beat sampled at ``clk`` edge 3. Earlier beats are ignored, and a
       frame start among them is neither accepted nor skipped.
   * - ``rst_n`` rises
     - ``s_warp_tready`` rises
     - at ``clk`` edge 3, whether ``s_warp_tvalid`` is high or not, so a
       beat held valid since the release transfers at ``clk`` edge 4
   * - ``rst_n`` rises
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready`` rise
     - at the first ``axil_clk`` edge after ``clk`` edge 3, so a beat held
       valid since the release transfers at the next ``axil_clk`` edge
   * - ``axil_rst_n`` rises
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready`` rise
     - at ``axil_clk`` edge 3, so a beat held valid since the release
       transfers at ``axil_clk`` edge 4

The warp section of the specification counts its first edge after ``rst_n``
from the synchronised reset at the warp's own port, which is released after
``clk`` edge 2, so that edge is ``clk`` edge 3 of the table and
``s_warp_tready`` is never high before it. An AXI4-Lite ready whose channel
still holds an accepted beat (an address that waits for its data, say) stays
low until that access is performed. After ``axil_rst_n`` all three readies
are high together after their edge in the table, whatever the valids are, and
after either reset each of them is high only after every second ``axil_clk``
edge from that one (edges 3, 5, 7 and so on after ``axil_rst_n`` alone).

An access in the first cycle after either reset ends is therefore held until
the ready rises, and then completes normally with the values given below.

One domain alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Its own domain
     - The other domain
   * - ``rst_n`` alone
     - The engine, warp and streams return to idle. A frame in flight is
       dropped, and so are a waiting ``m_corr`` beat and the warp's frame.
       ``STATUS``, ``IRQ_STATUS`` and every read-only register return to 0.
       ``HAVE_PREVIOUS`` is 0, so the next frame gives no estimate.
     - The read-write registers keep their values, so the engine arms again
       if ``CTRL.ENABLE`` is 1. ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` are low after the first ``axil_clk`` edge that
       follows the first ``clk`` edge of the reset, until the release above.
       A beat can still transfer at that edge, and an access already accepted
       completes. A read returns the value from
       the ``clk`` domain at that edge, and a clear of ``IRQ_STATUS`` has no
       effect. ``irq`` falls because ``IRQ_STATUS`` is 0.
   * - ``axil_rst_n`` alone
     - The slave drops any access in flight, and the master must be reset
       with it. The read-write registers return to their reset values at
       the first ``axil_clk`` edge of the reset. ``irq`` is low.
     - ``CTRL.ENABLE`` reads 0, so no new frame is accepted, and
       ``HAVE_PREVIOUS`` falls. A frame in flight runs to its correction,
       and units that read a setting after the reset see its reset value.
       ``IRQ_STATUS``, ``STATUS`` and the read-only registers keep their
       values, and ``irq`` stays low until ``IRQ_ENABLE`` is written.

Both together
~~~~~~~~~~~~~

When both resets are low for at least their minimum lengths, every register of
the block takes its reset value and the engine is idle with no previous frame.
The two may rise in either order. The ``clk`` domain's ports follow the
``rst_n`` timing above, and the AXI4-Lite readies rise at the later of the two
release points.

In ``test_mode`` the synchronisers are bypassed, so the reset pins act
directly on every register. This serves scan only.

Splice revision
---------------

The splice revision differs from the base revision only in ``CTRL.SPLICE_ZERO``,
``STATUS.ZEROED`` and what follows from them. Everything else in this document
holds for both.

``CTRL.SPLICE_ZERO`` is a read-write bit with reset value 0. It is reset by
``axil_rst_n`` and kept through ``rst_n`` alone. The engine samples it once for
each accepted frame. With E the edge of the field rules for the accepted frame
start, a write performed at ``clk`` edge E or earlier applies to that frame, and a write performed at edge E + 1 or later applies
from the next accepted frame start on. A write while a frame is processed, and
an ``axil_rst_n`` alone during it, therefore never change that frame.

An accepted frame is zeroed when the sampled ``CTRL.SPLICE_ZERO`` is 1 and
either its own splice bit ``s_ana_tuser[1]`` is 1 or a frame start with the
splice bit was skipped (counted in ``FRAME_COUNT.SKIPPED``) after both the
previous accepted frame start and the last ``rst_n``. A zeroed frame's picture window is
left out of the measurement at every ``PEAK_THRESHOLD``, so its estimate comes
from the perforation band alone, and the path smoother restarts at rest on the
measured position, so the frame's correction is 0. A zeroed frame takes as
many cycles as any other frame.

.. list-table::
   :header-rows: 1

   * - Port or register
     - After a zeroed frame
   * - ``m_corr_tdata``
     - 0
   * - ``m_corr_tuser[0]``, ``STATUS.NO_ESTIMATE``
     - 1 when the frame has no previous frame or its perforation surface does
       not reach ``PEAK_THRESHOLD``
   * - ``m_corr_tuser[1]``, ``STATUS.SPLICE``
     - the frame's own splice bit, as in the base revision
   * - ``STATUS.ZEROED`` (bit 4)
     - 1, changing at edge X, as ``STATUS.NO_ESTIMATE`` does
   * - ``CORR_LAST``, ``FRAC_LAST``
     - 0, and the warp frame that latches this fraction is warped with 0
   * - ``ESTIMATE_X``, ``ESTIMATE_Y``
     - the shift of the perforation band alone, 0 without an estimate
   * - ``EXPONENT``, ``PEAK_HEIGHT``
     - as the base revision defines them, for the spectrum with the picture
       zeroed, so they can differ from the base revision's values for the
       same frame (the picture half of ``PEAK_HEIGHT`` is the rounding residue
       of the inverse transform, a few units)
   * - every other register and port
     - as in the base revision

``STATUS.ZEROED`` is 0 after every correction of a frame that was not zeroed,
and bit 4 of ``STATUS`` is reserved in the base revision. The next frame is
measured against the zeroed frame's picture and perforations, and its
correction comes from the smoother started at rest. Until a frame is zeroed
the splice revision gives exactly the base revision's outputs, except that
``CTRL`` reads back bit 1 as written. A splice frame while the bit is 0 and a
frame without the splice bit while the bit is 1 are not zeroed.
