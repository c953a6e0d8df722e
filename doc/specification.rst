Crossbeam-STAB specification
============================

Crossbeam-STAB measures the weave of each scanned film frame and removes it.
It taps the green plane of the analysis stream, box-decimates a perforation
band and a picture window into one 64x64 complex tile, and finds the
frame-to-frame shift of both by phase correlation. The measured path is
smoothed, the integer part of the correction goes to the frame-store reader on
``m_corr``, and a separable bicubic warp applies the fractional part to all
three planes as the frame store reads them back.

The block is flat, on IHP SG13G2. The core clock ``clk`` runs at 117.5 MHz
(8.51 ns) and the AXI4-Lite clock ``axil_clk`` at half that rate, divided
outside the block with rising edges aligned. It holds 16 SRAM macros and about
74,000 standard cells (see "Planned size").

What is seen at the ports and registers is specified in the interface
document. This document gives the internal structure, the number formats and
the budgets.

Units
-----

Every module name starts with ``cbs_`` under the top ``crossbeam_stab``, and
every module sits in a file of its own under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``crossbeam_stab``
     - port registers, tile bank port multiplexers, memory wrappers, clock
       gates, reset synchronisers
   * - ``cbs_capture``
     - green-plane tap, box sums of the two regions, raised-cosine window
   * - ``cbs_transform``
     - issue counter, bank map, hazard check, crossbars, twiddle table, block
       floating point
   * - ``cbs_butterfly``
     - radix-2 datapath, ``BUTTERFLIES`` instances
   * - ``cbs_cross_power``
     - spectrum separation, unit phase, product with the stored previous phase
   * - ``cbs_peak``
     - surface maxima, neighbour reads, parabolic fit, weighted estimate
   * - ``cbs_smoother``
     - TR-BDF2 step per axis, correction split
   * - ``cbs_warp``
     - separable bicubic warp over strips of at most 512 pixels
   * - ``cbs_axil``
     - AXI4-Lite slave, register file, interrupt
   * - ``cbs_sequencer``
     - frame control, tile bank ownership, latency counter
   * - ``cbs_tile_bank``, ``cbs_phase_bank``, ``cbs_line_bank``
     - SRAM wrappers with input and output registers
   * - ``cbs_clock_gate``, ``cbs_reset_sync``
     - clock gate on ``sg13g2_slgcp_1``, two-stage reset synchroniser

Shared widths and latencies are parameters of the package ``cbs_pkg``.

Frame sequence
--------------

The sequencer owns the tile banks and hands them to one unit at a time.

#. Capture. When ``CTRL.ENABLE`` is set and the engine is idle, a frame start
   on ``s_ana`` is accepted. The capture writes the first line of each box row
   and adds the later lines in place, so no clearing pass is needed. A pass
   over the finished tile then subtracts each region's mean and applies the
   window.
#. Forward transform, 12 radix-2 passes, stage-major.
#. Cross-power, 2,048 bin slots.
#. Inverse transform, 12 passes. The peak unit watches the write stream of
   the last pass.
#. Peak fit and weighted estimate.
#. Smoother step and correction output.

A frame start that arrives while any step is running is skipped, and
``IRQ_STATUS.OVERRUN`` is set. The next phase starts at least four cycles after
the previous one reports done, and a unit reports done only when its last
write has left its own pipeline, so no write is in flight across a hand-over.

Tile bank interface
-------------------

The eight tile banks are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros behind
``cbs_tile_bank``. Every client drives the same request bundle for each bank,
and the top multiplexes the bundles by the owner that the sequencer selects.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``a_ren``
     - 1
     - read on port A
   * - ``a_addr``
     - 9
     - port A address
   * - ``a_rdata``
     - 32
     - port A read data, ``TILE_READ_LATENCY`` cycles after ``a_ren``
   * - ``b_ren``, ``b_wen``
     - 1, 1
     - read or write on port B, never both
   * - ``b_addr``
     - 9
     - port B address
   * - ``b_wdata``, ``b_mask``
     - 32, 32
     - write data and bit mask (1 writes the bit)
   * - ``b_rdata``
     - 32
     - port B read data, ``TILE_READ_LATENCY`` cycles after ``b_ren``

Request signals leave the client from registers. The wrapper registers them
beside the macro (bank input register), the macro reads or writes on the next
edge, and ``DOUT`` is registered beside the macro, so ``TILE_READ_LATENCY`` is
3 cycles from the client's request register to its use of the data. A tile
word holds the real part in bits 31:16 and the imaginary part in bits 15:0,
both two's complement.

One address on both ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The two ports of the macro work independently, and the macro has no conflict
handling (datasheet of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, Introduction). A
read of a word on port A at the edge at which port B writes that word therefore
returns undefined data. The kit's behavioural model returns the old word there,
so a simulation with it cannot show the fault. The rule is:

   No client reads an address on port A at the edge at which port B writes the
   same address of the same bank.

Each port's requests pass two register stages, the client's request register
and the wrapper's bank input register, so a request reaches the macro two edges
after it leaves the client, and the rule holds when no read
request and write request of one word leave in the same cycle. Port A never
writes (``A_WEN`` is tied to 0) and port B never reads and writes in one cycle,
so no other pair of accesses can meet on one word. A port A request with
``a_ren`` at 0 is no access, whatever its address. Each owner keeps the rule
as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Owner
     - Why no port A read meets a port B write of its word
   * - capture
     - A run's write request leaves 7 cycles after its read request (cycles
       n + 3 and n + 10). A region reads the same half again only on a later
       line of the box row, and the two regions share a word only at the same
       box column and box row, in both cases at least 64 cycles after the
       earlier run's read request, so at least 57 cycles after its write
       request. A region that stops drops the runs whose write could meet the
       other region's first read on the next line (capture section, Tile bank
       access). Port B never reads.
   * - forward and inverse transform
     - A butterfly's write request leaves D = 10 cycles after its read
       request, and no two butterflies of one pass share a point. Across a
       pass boundary the butterfly that reads a point again is issued at
       least 68 issue cycles after the one that wrote it (36 with two
       butterflies), so its read request leaves at least 58 cycles (26) after
       that write request. The hazard check would hold back any read issued
       in the cycle of a write request to one of its points, and the proof
       that ``make -f tests/formal/transform/hazard.mk`` runs shows that it
       never fires with one butterfly (transform section, Issue loop). Port A
       requests carry address 0 on every bank that the next butterfly does
       not read. During a hazard stall a held-back bank keeps that
       butterfly's address with ``a_ren`` at 0.
   * - cross-power
     - Each word is read once, by its own slot s in cycle s (Z(k) on port A,
       and Z(-k) on port B for a slot whose pair shares a bank), and written
       only by the same slot, no earlier than cycle s + 24. Port B gives the
       slot's read priority over the new writes, and the fixed schedule never
       lets the held write meet a port B read (asserted in the RTL), so port B
       never reads and writes in one cycle (cross-power section, Shared banks
       and the hold register).
   * - peak
     - Reads on port A only, and holds every port B request at 0.

Across a hand-over, the next phase starts at least four cycles after the
previous unit's ``done``, which comes after its last write request has left the
unit (Frame sequence), so every write of one owner reaches the macro before the
first read of the next.

The phase banks and the line banks have a single port, which makes one access
at each edge, so a read and a write cannot meet inside those macros. Their
owners decide which access goes in each cycle instead. The cross-power unit
requests phase bank reads only in counter cycles n mod 4 = 1 and writes only in
cycles n mod 4 = 3, and writes address a 6 cycles after reading it (design
review R5). The warp never reads and writes one line bank in the same cycle
(warp section, Line banks). Their wrappers set ``REN`` only when not writing,
so the macro's write-through read is never used.

The bench and the sign-off simulate the tile banks with ``tb/tile_macro_model.sv``,
which behaves as the kit's functional model and in addition stops the run with
``$error`` when one port reads or writes a word at the edge at which the other
port writes it. It checks only once the testbench has set the switch in
``tb/tile_macro_check.sv``, which the top-level bench does at the first ``clk``
edge with ``rst_n`` low. Before that the registers hold their start values,
random or all ones in gate-level runs, and the ``resets`` runs send traffic
before the first reset, so such a pair can appear without a fault. A run whose
clocks ran while the switch stayed clear fails at its end.
``tests/unit/tile_bank`` shows the check firing on a read and a write of one
address at one edge, also with port A's read enable held at 1 from the start,
not firing before the reset from an all-ones start, and failing a run that
never arms it, and
``tests/trace/compare_models.sh`` shows that every bench run of both revisions
gives the same port traces with this model as with the kit's.

Tile bank map
-------------

Point (x, y) of the tile, with x the column and y the row, each 6 bits, lies
in bank

   b(x, y) = x[2:0] ^ x[5:3] ^ y[2:0] ^ y[5:3]

at address a(x, y) = {y[5:0], x[5:3]}. The map is a bijection, because x[2:0]
follows from b and a. A radix-2 butterfly pairs two points that differ in one
index bit j of x or of y, and every such unit vector maps to the nonzero bank
value 1 << (j mod 3), so the two operands always lie in different banks. With
two butterflies, the pair of stage bit j is joined by the pair of bit
(j + 1) mod 6 of the same axis, whose bank value differs, so the four operands
lie in four banks. ``model/bank_map.py`` checks both statements by enumeration
over all twelve passes.

Storage order: the capture writes point (x, y) of each region's 64x64 box
grid at position (x, y). The forward transform takes natural order in and
leaves bit-reversed order in both axes, so position (x, y) then holds bin
(rev6(x), rev6(y)). The inverse transform takes that order in and leaves
natural order.

Phase and line banks
--------------------

``cbs_phase_bank`` wraps ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
``cbs_line_bank`` wraps ``RM_IHPSG13_1P_256x32_c2_bm_bist``, each with one
port (enable, write enable, address, write data, bit mask, read data), input
and output registers and a read latency of 3 cycles. The cross-power unit owns
the three phase banks and the warp owns the five line banks. Every wrapper
ties the BIST inputs off and ``A_DLY`` (and ``B_DLY``) to 1.

Latency budget
--------------

The frame-store controller starts the warp 0.5 ms after the analysis band,
which is 58,750 cycles at 117.5 MHz. The specification's limit is 56,000
cycles from the last analysis pixel to a valid correction, which leaves the
controller 2,750 cycles. The plan's budget and the cycle counts of the built
units, with one butterfly, are below. Each unit's own section derives its
count.

.. list-table::
   :header-rows: 1

   * - Step
     - Planned cycles
     - Built
   * - mean pass and window (capture ``done`` after the last pixel)
     - 128 (window of the last tile row)
     - 4,117
   * - forward transform, 12 passes of 2,048 butterflies
     - 24,576
     - 24,645 (with the pass gaps)
   * - pass-boundary drains, 24 x D
     - 384
     - in the line above
   * - hazard stalls after a write phase, 2 x 2D
     - 64
     - 0 (see the transform section)
   * - cross-power, 2,048 slots and pipeline
     - 2,150
     - 2,075
   * - inverse transform
     - 24,576
     - 24,645
   * - peak volume and neighbour reads, divisions
     - 128
     - 121
   * - smoother step and output register
     - 128
     - 117
   * - hand-over gaps and port registers
     - 0
     - about 20
   * - total
     - 52,134
     - about 55,750

The plan windowed the last tile row only. The built capture takes each
region's mean out of the whole tile before the window (capture section,
"Mean and window"), which needs a pass over all 4,096 words once the last row
is summed, and the peak step reads the 5 x 5 words around each maximum
before its fits (peak section, "Peak volume"). The testbench measures 55,744
cycles at the ports in every frame of its workload run and in the frames
whose picture window stops at once (``FIGURE correction_latency_cycles``,
bench of commit b1447ae), a margin of 256 cycles (0.5%). Two butterflies
halve both transforms, and the total falls to about 31,000 cycles.
Stage-major order keeps every read of a pass far from the writes of the pass
before it, so the hazard check never stalls a run (see the transform
section).

SRAM timing
-----------

The SRAM read path binds. Clock to ``DOUT`` at the slow corner is 6.56 ns
(tile banks), 6.42 ns (phase banks) and 5.13 ns (line banks). For a tile bank
the register beside the macro sees

   8.51 - 6.56 x 1.05 - 0.255 (setup uncertainty) - 0.15 (register setup)
   = 1.21 ns

before clock skew and wire, so every ``DOUT`` bit goes straight into a
register with no logic between. The macros' clock pins are taken from an
earlier point of the tree than the registers (about 0.4 ns), which adds that
much to the read path and takes it from the input paths. Those have room,
because ``ADDR`` needs no setup time at the slow corner and ``DIN`` and ``BM``
need none either. The same shift helps hold, which at the slow corner is up
to 1.03 ns on ``DIN`` and ``BM`` (0.40 ns at the fast corner).

Floorplan
---------

The outline follows from the synthesis of the frozen RTL (commit f068e39,
``runs/route_3.rst``): 1.903 mm2 of macros and 1.093 mm2 of cells at the
starting utilisation of 53% need 5.65 mm2 of core. The L is a 3,024 x 2,326 um
box (1.30:1) with the northeast 1,210 x 1,047 um (40% x 45%) notched out for the
frame-store controller. The first synthesis (``runs/first_synthesis.rst``) had
1.026 mm2 of cells and gave a 2,990 x 2,300 um box, and the timing copies added
since then took that outline to 54.2%. The die is drawn as the L itself, so no row, cell, wire or strap
lies in the notch, and the pins of the notch's two inner edges sit on the
die's own boundary.

The mends after the freeze added logic: the smoother's held coefficients, the
capture's mean pass and the peak unit's volume rule (commits b151ae2, 413ee77
and b1447ae). Synthesised with the flow's settings, the RTL of b1447ae has
1.172 mm2 of cells, which start at 54.4% on this outline (route 10's
placement, ``runs/flow_checks.rst``, "Listed misses"). The die-area limit of
the freeze (below) keeps the box, so the 53% target is missed by 1.4 points.
The floorplan check lists it as a miss; meeting it again needs about 23,000
um2 less logic for the check's tolerance of one point, or 79,000 um2 for 53.0%.

The three regions meet at the notch's inner corner (1,814, 1,279). Their
densities after the first placement, on the first outline (``runs/place_1.rst``),
were:

.. list-table::
   :header-rows: 1

   * - Region
     - Core (mm2)
     - Macros
     - Macro area (mm2)
     - Cell area (mm2)
     - Density
   * - north arm
     - 1.823
     - T0 to T3
     - 0.603
     - 0.455
     - 58.0%
   * - elbow
     - 2.236
     - T4, T5, P0 to P2
     - 0.752
     - 0.581
     - 59.6%
   * - southeast arm
     - 1.487
     - T6, T7, L0 to L4
     - 0.549
     - 0.255
     - 54.1%

Every SRAM has its pins on its bottom edge, so the macros go in pairs whose
pin edges face a shared channel of logic. A tile pair brings about 176 nets to
its channel after the bank registers, plus the scan flops and hold buffers
that sit there. A 40 um mouth gives about 117 usable tracks at the flow's
routing adjustments, so the pin channels are at least 80 um wide (about 234
tracks) and open at both ends. Back edges are 40 um apart, and macros are
flush with the core edge where they touch it. The transform logic sits near
the notch's inner corner, at about the centroid of the eight tile banks' pins,
so that the three tile groups are at similar distances.

Pins are placed by edge: ``s_ana_*`` on the north edge, ``s_warp_*`` on the
notch's south edge, ``m_corr_*`` on the notch's west edge, ``m_warp_*`` on the
south edge, and the AXI4-Lite port, ``irq``, clocks, resets and test ports on
the west edge.

The grid has Metal1 rails, horizontal Metal5 straps of 1.4 um midway between
the rails and over every SRAM (crossing its Metal4 supply pins), and vertical
TopMetal1 straps of 5 um, each net every 50 um, which are the block's supply
pins. TopMetal2 stays empty. The strap pitch is set by the channels beside the
SRAMs, which need both nets, not by the drop. At 0.2 W (30 mA/mm2) a TopMetal1
strap fed at both ends over 2,280 um drops 4.1 mV (0.34% of 1.2 V), so the 3%
budget would allow straps about 440 um apart.

Clocking
--------

``clk`` enters on the west edge at the elbow. Its tree has leaves of at most
8 sinks, the fanout limit of the cell library, and at most 7 in the areas kept
for the splice revision (the cross-power unit's write data to the tile banks,
the smoother's state and the register file), so that a new flop can join a
leaf there. The SRAMs' clock pins hang on an earlier branch than the registers
(about 0.4 ns, see "SRAM timing"). ``axil_clk`` is balanced to the mean
register arrival of ``clk``. Clock gates sit at their leaves. Resets, clock
gates, modes and crossings are in the control section.

Unit hand-offs
--------------

Each processing unit has a one-cycle ``start`` input from the sequencer and a
one-cycle ``done`` output. Other signals between units:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - sequencer
     - capture
     - ``arm`` (level, capture may accept a frame start), region settings
       latched by the capture at frame start. The sequencer decides the
       acceptance itself from the same port register and ``arm``, so
       acceptance and overrun are exact opposites.
   * - capture
     - sequencer
     - ``last_pixel`` (pulse on the last pixel inside either region), ``done``
   * - sequencer
     - transform
     - ``start``, ``inverse`` (direction, held during the run)
   * - transform
     - sequencer, peak
     - ``done``, ``exponent`` (block exponent of the run, 5 bits)
   * - transform
     - peak
     - ``track_valid``, ``track_x``, ``track_y``, ``track_data`` for every
       word written in the last pass of an inverse run (2 x BUTTERFLIES lanes)
   * - sequencer
     - cross-power
     - ``start``, ``have_previous`` (0 for the first frame after reset or
       after ``CTRL.ENABLE`` was cleared)
   * - sequencer
     - peak
     - ``start``, ``have_previous`` (when 0 the estimate is marked
       ``no_estimate``)
   * - peak
     - smoother
     - ``estimate_valid`` (pulse), ``estimate_x``, ``estimate_y`` (24-bit
       signed shift in 1/64 pixel), ``no_estimate``, held until the next step
   * - peak
     - top
     - ``height_perf``, ``height_pic`` (raw peak values for ``PEAK_HEIGHT``)
   * - smoother
     - top
     - ``corr_valid`` (pulse), ``corr_x``, ``corr_y`` (signed integer
       pixels), ``frac_x``, ``frac_y`` (1/64 pixel, 0 to 63),
       ``corr_no_estimate``
   * - top
     - warp
     - ``frac_x``, ``frac_y`` of the latest correction, latched by the warp at
       its start of frame

Reference model
---------------

``model/`` is a Python package that is bit-true to the formats below. Each
unit's module exposes plain functions on integer lists, and
``model/crossbeam_stab.py`` chains them frame by frame. A tile is a list of
4,096 ``(re, im)`` integer pairs indexed by storage position ``y * 64 + x``.

.. list-table::
   :header-rows: 1

   * - Module
     - Functions
   * - ``bank_map``
     - ``bank(x, y)``, ``address(x, y)``, ``check()``
   * - ``capture``
     - ``capture_tile(lines, config) -> tile``
   * - ``transform``
     - ``forward(tile) -> (tile, exponent)``, ``inverse(tile) -> (tile, exponent)``
   * - ``cross_power``
     - ``cross_power(tile, previous, splice_zero=False) -> (tile, phases)``,
       with ``previous`` the phases of the last frame or ``None``
       (``splice_zero`` serves the splice revision only)
   * - ``peak``
     - ``estimate(tile, exponent, config) -> dict``
   * - ``smoother``
     - class ``Smoother`` with ``reset()`` and ``step(estimate) -> dict``
   * - ``warp``
     - ``warp_frame(strips, frac_x, frac_y, line_width) -> beats``

Planned size
------------

The first plan gave about 32,000 standard cells. The first synthesis of the
whole RTL with ``BUTTERFLIES`` = 1 gave 69,988 logic cells and the frozen RTL
73,773, ABC's buffers and the tie cells aside (per-unit counts in
``runs/first_synthesis.rst``). The cross-power unit alone takes about 20,300
against its planned 8,000, and the transform and the warp each about twice
their share. No function was cut or added for size. The planned size is
therefore corrected to about 74,000 cells with ``BUTTERFLIES`` = 1. The
specification's limit is twice that estimate (148,000 cells), and the
project's own bar is 1.5 times it (111,000).

RTL freeze
----------

The RTL of the base revision is frozen at commit f068e39, and the outline
joins the specification's limits at the freeze: the die's bounding box is at
most 7,034,000 um2 (the 3,024 x 2,326 um box that 53% gave). Every later change
to ``rtl/`` must name the report, the review finding or the failing test that
asks for it. The last changes before the freeze were cycle-for-cycle timing
restructures of the capture, transform and cross-power units, each with
identical port traces on every bench run and a bounded equivalence proof
against the version it replaced, and the fix of review finding I1 in the warp.

Splice revision
---------------

The splice revision is the one functional change made after the netlist
freeze. Both revisions are delivered, and they differ only in what this
section describes. A splice joins two shots, so the picture before and after
the cut has nothing in common, while the perforations of the film run on. On a
frame that follows a cut, and only when software has asked for it, the engine
takes the frame's weave from the perforations alone and restarts the smoother
at the measured position instead of filtering across the cut.

The change is held as patches against the frozen sources in ``eco/``
(``rtl.patch`` for ``rtl/``, ``tests.patch`` for ``tb/`` and ``model/``,
``unit_tests.patch`` for ``tests/unit/``). ``make splice-sources`` applies them
to a copy under ``build/splice`` and never to the frozen files.

Control bit
~~~~~~~~~~~

``CTRL.SPLICE_ZERO`` is bit 1 of ``CTRL`` (0x004). It resets to 0 with the
other read-write registers on ``axil_rst_n`` and keeps its value through a
reset of ``rst_n`` alone. In the splice revision it reads back as written. In
the base revision the bit is reserved, reads as 0 and ignores writes.

Latching at the frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The splice bit is ``s_ana_tuser[1]`` on the beat that carries the frame start
(``s_ana_tuser[0]``). When a frame start is accepted, the sequencer loads

   ``frame_splice_zero`` = ``CTRL.SPLICE_ZERO`` AND (``s_ana_tuser[1]`` OR
   ``splice_skipped``)

at the same edge at which it latches the splice bit for ``m_corr_tuser[1]``
and the frame's ``have_previous``. The register holds until the next accepted
frame start and is cleared by ``rst_n``. We call a frame with
``frame_splice_zero`` at 1 a zeroed frame.

``splice_skipped`` is set by a frame start with the splice bit that is skipped,
that is one counted in ``FRAME_COUNT.SKIPPED`` with ``IRQ_STATUS.OVERRUN``
(the engine busy and ``CTRL.ENABLE`` at 1, including a frame start that ends
a frame before its last analysis pixel). It is cleared at the next accepted
frame start and by ``rst_n``. The cut then lies between the last accepted frame
and the next one, so the next one is zeroed whatever its own splice bit, while
``m_corr_tuser[1]`` and ``STATUS.SPLICE`` still show its own bit. Frames are
skipped in normal operation whenever the scanner delivers them faster than
one per latency, and without this register the cuts at those frames would be
missed. A frame
start that is ignored (``CTRL.ENABLE`` at 0, or the first beats after
``rst_n``) sets nothing.

Let E be the ``clk`` edge at which the ``s_ana`` pins sample the accepted
frame start. The register is loaded at edge E + 1 with the value that
``CTRL.SPLICE_ZERO`` holds after edge E. A write that the AXI4-Lite slave
performs at edge E or earlier (edge P of the interface document, counted on
``clk``) applies to that frame. A write performed at edge E + 1 or later,
including any write while the frame is processed, applies from the next
accepted frame start on. Writes are performed only at ``axil_clk`` edges, so a
write at E + 1 needs a frame start sampled between two ``axil_clk`` edges, and
a write at E a frame start sampled at one.

The cross-power unit, the peak unit, the smoother and the status register read
only ``frame_splice_zero``, so every unit sees the same decision for a frame.
That closes review finding R8. Software that writes the bit between the
cross-power pass and the smoother step would otherwise zero the picture surface
of a frame whose smoother then filters across the cut, or reload the smoother
after a pass that used the picture. An ``axil_rst_n`` alone during a zeroed
frame returns ``CTRL.SPLICE_ZERO`` to 0 at once, but the frame keeps its
``frame_splice_zero`` and ends with a correction of 0.

Zeroed frame
~~~~~~~~~~~~

A zeroed frame runs through the same steps and cycles as any other frame.
Three things change.

- The cross-power unit writes C2 = 0 in every slot of the pass, so the packed
  words written to the tile banks are P(k) = C1(k) and P(-k) = C1*(k). The
  product register of the picture surface (``u_picture_product``) has a
  synchronous clear, which the base drives with ``!have_previous`` for the
  whole pass. A new register ``picture_clear``, loaded at the pass start with
  ``!have_previous`` OR ``frame_splice_zero``, drives it instead, so the change
  sits on the write data into the tile banks. The phases of both surfaces are
  stored in the phase banks as usual, so the next frame correlates its picture
  against the picture after the cut.
- The peak unit never counts the picture surface. After the inverse transform
  that surface holds only the transform's rounding residue, which peaked at 5
  to 24 at inverse block exponents of 8 to 11 in the splice bench cases of
  commit 413ee77 (6,144 to 12,288 in the units of ``PEAK_THRESHOLD``). Such a residue would count at a low
  threshold, at a random position, and could even give an estimate when the
  perforations do not count. The surface's count register (``counts[1]`` in
  ``cbs_peak``) is therefore held at 0, and the frame's estimate is the
  perforation surface's shift exactly, or none when that surface does not
  count, at every threshold.
- The smoother's step ends with e = 0 and v = 0 on both axes, which is p = m at
  rest, the state that a reset of ``rst_n`` leaves. The measured position m
  includes the frame's own estimate, so the filter goes on from the new
  position. The correction m - p of the frame is 0 with a fraction of 0. In
  ``cbs_smoother`` the operand select of the multiplier (``operand_source``) is
  held at zero for the whole step, so every product sum of the step is zero
  and the solve writes e = 0 and v = 0. What the estimate subtraction and the
  trapezoidal stage write earlier in the step is overwritten by the solve.
  The step still takes 117 cycles. We hold the operand select rather than
  condition the write-back path of e and v, because it gates six bits where
  the write-back path has 56.

The reload happens on every zeroed frame, also when the frame has no estimate
(the first frame after a reset or after ``CTRL.ENABLE`` was cleared, or a
perforation surface below the threshold). After a reset of ``rst_n`` the state
is already zero, so a zeroed first frame gives the same outputs as in the base
revision. After ``CTRL.ENABLE`` was cleared the state is kept, and a zeroed
first frame then drops it where the base revision would step from it.

``EXPONENT`` and ``PEAK_HEIGHT`` follow the base revision's rules, but on the
zeroed spectrum. Zeroing C2 can lower the inverse's block exponent, so both
can differ from the values that the base revision gives for the same frame.

.. list-table:: Ports and registers after a zeroed frame
   :header-rows: 1

   * - Port or register
     - Value
   * - ``m_corr_tdata``
     - 0 (dx = 0, dy = 0)
   * - ``m_corr_tuser[0]``, ``STATUS.NO_ESTIMATE``
     - 1 when the frame has no previous frame or its perforation surface does
       not count
   * - ``m_corr_tuser[1]``, ``STATUS.SPLICE``
     - the frame's own splice bit, 1 unless the frame was zeroed by a skipped
       splice
   * - ``STATUS.ZEROED`` (bit 4, new)
     - 1, loaded with ``STATUS.NO_ESTIMATE`` when ``m_corr_tvalid`` rises
   * - ``STATUS.BUSY``, ``STATUS.HAVE_PREVIOUS``
     - as in the base revision
   * - ``CORR_LAST``, ``FRAC_LAST``
     - 0, so the warp applies a fraction of 0 to that frame's planes
   * - ``ESTIMATE_X``, ``ESTIMATE_Y``
     - the perforation surface's shift, 0 without an estimate
   * - ``PEAK_HEIGHT``
     - the raw maxima of the zeroed spectrum's surfaces, the picture half
       being the residue
   * - ``EXPONENT``
     - the block exponents of the zeroed spectrum's transforms
   * - ``LATENCY``, ``FRAME_COUNT``, ``IRQ_STATUS``, ``irq``
     - as in the base revision

``STATUS.ZEROED`` is 0 after every frame that is not zeroed and reads as 0 in
the base revision, where bit 4 is reserved. The frame after a zeroed frame is
corrected by the filter started from rest at the position after the cut.

With ``frame_splice_zero`` at 0 the picture product is cleared by
``!have_previous`` as in the base, the peak counts both surfaces, and the
smoother's operand select is the base's, so the splice revision behaves as the
base revision. That covers ``CTRL.SPLICE_ZERO`` at 0, a splice frame with the
bit at 0, and a frame without the splice bit while the bit is 1. The only
difference at the ports is the read-back of ``CTRL`` bit 1.

Registers and size
~~~~~~~~~~~~~~~~~~

Existing registers keep their names. The new ones are below.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Clock
     - Reset
     - Content
   * - ``ctrl_splice_zero``
     - ``cbs_axil``
     - ``axil_clk``
     - synchronous, 0
     - ``CTRL.SPLICE_ZERO``
   * - ``frame_splice_zero``
     - ``cbs_sequencer``
     - ``clk``
     - asynchronous, 0
     - the zeroed-frame decision, latched at acceptance
   * - ``splice_skipped``
     - ``cbs_sequencer``
     - ``clk``
     - asynchronous, 0
     - a splice frame start skipped since the last acceptance
   * - ``picture_clear``
     - ``cbs_cross_power``
     - ``cross_power_clk``
     - asynchronous, 1
     - clear of ``u_picture_product`` for the pass
   * - ``status_zeroed``
     - ``cbs_status``
     - ``clk``
     - synchronous, 0
     - ``STATUS.ZEROED``

The fan-in of these existing registers changes: the product registers of
``u_picture_product`` (their clear), ``counts`` in ``cbs_peak``,
``operand_source`` in ``cbs_smoother`` (six bits) and bits 1 and 4 of the read
data register ``s_axil_rdata`` in ``cbs_axil``. ``ctrl_splice_zero`` reaches
the ``clk`` domain as a level and is timed as synchronous, as ``CTRL.ENABLE``
is, and ``status_zeroed`` is read on ``axil_clk`` as the other status bits are.
``frame_splice_zero`` and ``splice_skipped`` must sit on ungated ``clk``
leaves, because they are loaded while only the capture's clock gate may be
open. ``picture_clear`` is loaded at the cross-power start, while that unit's
gate is open. The requirements allow the whole change to add or move at most
300 cells. The synthesis figures are in ``runs/splice_bench.rst``.

Verification
~~~~~~~~~~~~

``model/`` takes the same change. ``Engine.frame()`` forms the zeroed-frame
decision from ``CTRL``, the frame's splice bit and a skipped splice, which
``Engine.skipped_start()`` records. ``cross_power()`` takes the decision as
``splice_zero``, ``peak.estimate()`` as the setting ``splice_zero`` and
``Smoother.step()`` as ``reload``, which resets the state and skips the step.
``python3 -m model.splice_cases`` writes the splice cases, and every base case
written by the patched model must equal the committed one, which
``make splice-sources`` checks.

``make splice-bench`` runs the seven base runs and five splice runs of the
patched testbench on the splice revision, as the sign-off runs the base bench.
Each splice run checks every ``m_corr`` beat, ``STATUS``, ``CORR_LAST``,
``FRAC_LAST``, ``ESTIMATE_X``, ``ESTIMATE_Y``, ``EXPONENT`` and
``PEAK_HEIGHT`` against the model, ``LATENCY`` against the port timing, and
``CTRL`` against what was written.

.. list-table::
   :header-rows: 1

   * - Run (case)
     - Frames
     - Covers
   * - ``splice_set``
     - 5
     - the bit set from the first frame, a splice at frame 2 whose picture
       would count, frames without the splice bit, and a ``PEAK_THRESHOLD``
       of 4,096, which the residue of frame 2 reaches
   * - ``splice_clear``
     - 5
     - the frames of ``splice_set`` with the bit clear, which the model gives
       as the base revision does
   * - ``splice_mid``
     - 8
     - the bit set and cleared after the cross-power pass of a splice frame,
       written one edge after a frame start sampled between two ``axil_clk``
       edges, and written at the edge of a frame start sampled on one
   * - ``splice_reset``
     - 9
     - a zeroed frame first after the power-on reset, after ``rst_n`` alone
       (which keeps the bit) and after ``CTRL.ENABLE`` was cleared in a pan,
       and ``axil_rst_n`` alone during a zeroed frame
   * - ``splice_back_to_back``
     - 8
     - three splice frames in a row, each a new scene, then a splice frame
       start skipped during frame 5, which zeroes frame 6

With 1 x 1 boxes the residue of ``splice_set`` moves the estimate by less than
1/64 pixel, so the top-level runs do not show the peak's hold of the picture
count. The peak unit bench does.

``make splice-unit`` runs the unit benches of the changed units on the patched
copy. The cross-power bench adds a case of five passes with ``splice_zero``,
which it also turns over in mid-pass, where it must change nothing. The peak
bench adds a zeroed frame with a strong picture, one whose perforations do not
count, and a residue at a threshold of 0. The smoother bench adds reloads in a
pan, on the first step, without an estimate and after saturation. The control
benches check the ``CTRL`` read-back and its new output, ``STATUS.ZEROED``, and
the latch and its hold through a frame, each with a run that inverts the check
and must fail.

Unit sections
-------------

.. include:: spec/capture.rst
.. include:: spec/transform.rst
.. include:: spec/cross_power.rst
.. include:: spec/peak.rst
.. include:: spec/smoother.rst
.. include:: spec/warp.rst
.. include:: spec/control.rst
