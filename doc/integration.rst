Crossbeam-STAB integration notes
================================

Crossbeam-STAB is a flat block on IHP SG13G2. Its outline is an L: a bounding box
of 3,024 x 2,326 um with the northeast 1,210 x 1,047 um cut out for the
frame-store controller, which abuts the two inner edges of the notch. The L covers
5.767 mm2. The die is drawn as that rectilinear outline, so the block has no rows,
cells, wires or supply straps in the notch, and it leaves TopMetal2 free everywhere
for the chip.

Coordinates below are in um from the block's lower-left corner. The inner corner
of the notch is at (1814, 1279). Figures that name release 1.1 come from its
sign-offs, own checks and hand-off views (``runs/release_1_1.rst``). The few
others name the run that made them: route 4d's repaired layout, its full
sign-off or the views that ``make views`` wrote of it.

Frame-store reader
------------------

The reader applies each ``m_corr`` beat as it comes, with no change of sign.
The beat carries the integer part (dx, dy) of the correction m - p, the
measured path minus the smoothed one. For the next frame it sends to the warp,
the reader starts every plane at frame column dx - 1 and row dy - 1, and the
warp adds the fraction that ``FRAC_LAST`` shows, so output (x, y) shows frame
position (x + dx + fx / 64, y + dy + fy / 64). The picture then follows the
smoothed path (interface, "Correction output"; warp section, "Filter").

Pins
----

Every signal pin is 0.2 um wide and 1 um deep, on the routing tracks, at a pitch of
3.84 um within its group. Pins on the north, south and notch south edges are on
Metal2, pins on the west and notch west edges on Metal3. The spans are the pin
centres.

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 8 38

   * - Edge
     - Layer
     - Span
     - Pins
     - Ports
   * - north (y = 2326)
     - Metal2
     - x 780 to 853, between T0 and T2
     - 20
     - ``s_ana_*``
   * - notch south (y = 1279)
     - Metal2
     - x 1836 to 1974, from the inner corner east
     - 37
     - ``s_warp_*``
   * - notch west (x = 1814)
     - Metal3
     - y 1301 to 1435, from the inner corner north
     - 36
     - ``m_corr_*``
   * - south (y = 0)
     - Metal2
     - x 1803 to 1876, between P1 and L0
     - 20
     - ``m_warp_*``
   * - west (x = 0)
     - Metal3
     - y 1329 to 1744, beside the AXI4-Lite slave
     - 109
     - ``s_axil_*``, ``irq``, ``axil_clk``, ``axil_rst_n``
   * - west (x = 0)
     - Metal3
     - y 840 to 913, at the elbow
     - 20
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``test_mode``

The pins on the two notch edges face the frame-store controller directly, so
their budgets (3.0 ns in and out) assume a short abutting route.

Supply
------

The supply pins are the block's vertical TopMetal1 straps, ``VDD`` and ``VSS``,
5 um wide. Each net has 60 straps, one every 50 um, and the two nets alternate
25 um apart across the whole L (the first ``VSS`` strap starts at x = 17.58, the
first ``VDD`` strap at x = 42.58). The chip joins them from TopMetal2, which the
block does not use. Inside, Metal5 straps run east to west and cross the SRAMs'
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and Metal1 rails feed
the cells.

The static drop inside the block is held to 3% of the supply per rail. Release
1.0's sign-off measured 0.072% on ``VSS`` and 0.082% on ``VDD`` with every
TopMetal1 strap held at the ideal supply. The chip's own drop down to those straps comes on top of
that, so the chip must allow for both when it shares out its budget.

Clocks
------

``clk`` runs at 117.5 MHz (8.51 ns) and ``axil_clk`` at half that rate. The chip
makes ``axil_clk`` from ``clk`` with a divide-by-2 register, with rising edges
aligned, and the block times every transfer between the two clocks as
synchronous. No synchroniser sits on these paths.

The block therefore needs a bound on the skew between its two clock pins. We
specify that the rising edges of ``clk`` and ``axil_clk`` arrive at the pins
within 0.2 ns of each other, at every corner and in either order. The figure
follows from how a chip builds the divided clock:

- The divide register's clock-to-output delay is 0.36 ns at the slow corner and
  0.15 ns at the fast one (sg13g2_dfrbp_1 into 20 fF). The chip balances it by
  tapping ``clk`` for the block about as many buffer delays later. Buffers scale
  between the corners almost as the register does, so the balance holds to about
  0.02 ns at both corners.
- The two branches then run separately to the block, each with about 1 ns of
  insertion delay at the slow corner. The 5% on-chip variation that sign-off
  applies can pull them 0.1 ns apart.
- That leaves about 0.08 ns for the chip's own tree skew between the two pins.

The 0.2 ns is added to the specification's uncertainty (0.255 ns setup, 0.05 ns
hold) on every transfer from ``clk`` to ``axil_clk`` and back, so a path that is
repaired for hold still holds when ``axil_clk`` arrives 0.2 ns late. These
transfers lie inside the block and are not in its Liberty views, so the chip must
check the bound at the two pins. A chip that cannot meet 0.2 ns must not use the
block's timing views as they stand.

Clock trees
-----------

Every clock tree of the block starts at its pin, and the timing views carry its
insertion delay. The base's sign-off in release 1.1 (``clocks``) gives the mean
register arrival from the pins below; the splice revision keeps the same tree.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``axil_clk``
   * - slow (1.08 V, 125 C)
     - 3.279 ns
     - 3.334 ns
   * - typical (1.2 V, 25 C)
     - 2.103 ns
     - 2.088 ns
   * - fast (1.32 V, -40 C)
     - 1.453 ns
     - 1.427 ns

- Leaves drive at most 7 sinks. Liberty's fanout limit is 8, and the free slot
  lets the splice revision add a register to any leaf beside the cross-power
  write data, the smoother's state and the AXI4-Lite register file. The clock
  check of route 4d's repaired layout found no leaf wider than 7.
- Each of the six clock gates is moved to the centre of its registers before the
  tree is built, and starts a subtree of its own.
- Each SRAM has a clock buffer of its own, fed from a branch that arrives
  earlier than the leaves, because the read takes most of the cycle. The aim is
  0.4 ns ahead of the tree's mean register arrival at the slow corner, and at
  least 0.15 ns at the fast corner, where the lead is smallest. The buffer
  stands beside the clock pins when a branch within 500 um is early enough;
  otherwise it stands beside the driver of an earlier branch and drives a route
  to a leaf buffer beside the pins. Every wire of these clocks follows a route
  that crosses no macro. On release 1.1's layouts, whose tree stage let the
  buffer stand halfway to a far branch, the least lead of an SRAM clock pin over
  its own registers is 0.207 ns at the slow corner (tile bank 4).
- ``axil_clk`` is held back by a chain of buffers at its root, so that its
  registers are clocked with those of ``clk``. The 0.2 ns pin skew that the chip
  guarantees then covers the whole transfer.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may assert at any time, in either
order. Their release is synchronised inside the block, in two stages on each
clock, and the two may be released in either order. Both clocks must run
whenever either reset is asserted. Each pulse must last at least its minimum
length, which the interface document derives under "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 2 ``clk`` cycles
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles (4 ``clk`` cycles)

An AXI4-Lite master must be reset together with ``axil_rst_n``, because the slave
drops any access in flight. After both resets the readies rise at the later of
the two release points.

From the pin, each reset must reach the block's registers within 8.51 ns. In func
mode the pins reach only the synchronisers, with 8.09 ns to spare at the slow
corner (route 4d), and the synchronised reset meets recovery with 0.720 ns to
spare (release 1.1). In ``test_mode`` the pins reach every register directly,
with 1.538 ns to spare at the slow corner (release 1.1, recovery in shift and
capture). Hold is not checked on the reset pins.

Test
----

The block has full scan in eight chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. ``test_mode`` bypasses the reset synchronisers so that the reset
pins control every register, and ``scan_en`` selects the chains and opens every
clock gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - 8.51 ns and 17.02 ns
   * - shift
     - 1
     - 1
     - 40 ns, both clocks
   * - capture
     - 1
     - 0
     - 40 ns, both clocks

The chains hold 10,388 registers of the base revision. Chains 0, 2, 4 and 6
hold 1,299 registers each, chains 1, 3, 5 and 7 hold 1,298 (scan chain report of
routes 5 and 6, ``build/flow/reports/ihp-sg13g2/crossbeam_stab/base/scan_chains.rpt``;
release 1.1's scan check shifted the same 10,388 registers through eight chains).
The first stages of the two reset synchronisers are plain flops outside the
chains. Chain 0 starts with the ``axil_clk`` registers and passes to ``clk``
through the lockup latch ``scan_lockup_0`` (sg13g2_dllrq_1), so both clocks may be
pulsed together in shift. The splice revision adds its five new registers to the
shortest chains: on route 5's layout chain 0 then holds 1,300 registers and the
others 1,299 each (``build/flow/reports/ihp-sg13g2/crossbeam_stab/splice/scan_chains.rpt``).

Port budgets
------------

Each budget is the part of the cycle that the chip uses outside the block, as an
input or output delay on the port's clock. It counts from the mean clock arrival
at the block's registers, which the SDC names as the clock pin of the register
nearest that mean at every corner. The delays assume that every input is driven
by sg13g2_buf_4 and every output loads 20 fF. The minimum delay is 0 on every
port, so an input may change at the clock edge itself and an output may change
right after it. The Liberty views give the exact hold and clock-to-output
figures. The budgets are those of ``constraints/crossbeam_stab.sdc``, which sign-off
holds against the locked limits of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Clock
     - func in
     - func out
     - shift, capture
   * - ``s_ana_*``
     - ``clk``
     - 3.4 ns
     -
     - 10 ns
   * - ``s_warp_*``, ``m_corr_*``
     - ``clk``
     - 3.0 ns
     - 3.0 ns
     - 10 ns
   * - ``m_warp_*``
     - ``clk``
     -
     - 4.3 ns
     - 10 ns
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 8.5 ns
     - 8.5 ns
     - 10 ns
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 2.13 ns
     - 2.13 ns
     - 10 ns
   * - ``rst_n``, ``axil_rst_n``
     - none
     - at most 8.51 ns to the registers
     -
     - at most 8.51 ns

In func the scan ports keep the shift budget scaled to the ``clk`` period, so
that they stay constrained. ``test_mode`` and ``scan_en`` hold still in each mode
and have no budget.

SRAM models
-----------

The 16 SRAMs are the kit's macros, and several figures rest on their models rather
than on their layout:

- DRC and LVS treat them as the kit's black boxes and check only their edges.
- The extraction sees them as their LEF abstracts, so coupling from the Metal5
  straps and wires over them to their inside is not in the SPEF.
- Timing uses the kit's Liberty views at all three corners. The SRAMs' fast view
  is at 1.32 V and -55 C, while the cells' is at 1.32 V and -40 C.
- Power (68.43 mW in release 1.1, 3.48 mW of it in the SRAMs) and the IR drop
  were computed at the typical corner only, from the typical views.

Hand-off views
--------------

``make views VARIANT=repair`` writes the views of the base revision's final
layout to ``build/views/repair``, and ``VARIANT=splice`` those of the splice
revision to ``build/views/splice``. ``make handoff`` writes both. Each view is
written in a session of its own, so ``make -j3`` runs them side by side, and the
target ends by checking every view (logs in ``logs/``). None of the views is
committed, because each follows from its layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``crossbeam_stab.gds``
     - final GDS with the SRAMs' own GDS merged in
   * - ``crossbeam_stab.odb``
     - routed OpenROAD database
   * - ``crossbeam_stab.lef``
     - abstract with the L outline, the supply straps and every pin
   * - ``crossbeam_stab.v``
     - final netlist
   * - ``crossbeam_stab_CORNER.lib``
     - timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``crossbeam_stab_CORNER.spef``
     - parasitics of the netlist at each corner
   * - ``crossbeam_stab_MODE.sdc``
     - constraints of ``func``, ``shift`` and ``capture``

The abstract gives the bounding box as its ``SIZE`` and the L as a polygon on the
overlap layer. Its obstructions cover the L on Metal1 to TopMetal1 and leave the
notch and TopMetal2 free. A tool that ignores the overlap layer sees the whole
box, and the notch must then be freed for the frame-store controller by other
means. We have not placed the abstract in a chip.

Each Liberty view is of func mode, with ``test_mode`` and ``scan_en`` held at 0,
so neither has an arc. It is written in an OpenSTA session that has only its own
corner loaded, because a session with several corners gives the fast view the
slow corner's clock-to-output delays. Note the following when the chip uses it:

- The clock pins carry the trees' insertion delay as minimum and maximum clock
  tree paths, and every arc counts from the clock pins. The chip balances its
  tree against these views and not against the pins.
- The ports' driving cell is left out, so the chip's own drivers count once. The
  model has no on-chip variation and no clock uncertainty, which the chip applies
  as it does to its own cells.
- The supply pins are in the abstract only. The area (3.488 mm2) is that of the
  cells and macros, not of the outline.

The netlist keeps the 1,739 antenna diodes and leaves out the fillers. The
extraction connects the diodes, so this netlist and the SPEF agree net for net.
The flow's own ``6_final.v`` drops the diodes, and with it the SPEF leaves 92
drivers partly without parasitics.

The flow extracts the layout once with the kit's nominal rules. As sign-off does,
the slow SPEF scales that capacitance by 1.12 and the fast one by 0.88, and
resistance stays as extracted. On release 1.1's layouts of both revisions
these files equal sign-off's own parasitics apart from the date line.

Each SDC is plain SDC in ns and pF, with every value resolved and nothing sourced,
so it stands without this project's scripts. It keeps the driving cell and load
of the sign-off constraints and names its reference registers by their clock pins.
``make views-timing`` times the netlist with each corner's SPEF and each mode's
SDC in OpenSTA, one session per pair, as a chip team would read them. On
release 1.1's base layout it gives sign-off's slack (``runs/release_1_1.rst``,
"Hand-off views"):

.. list-table::
   :header-rows: 1

   * - func mode
     - Views
     - Sign-off
   * - setup, slow
     - 0.0997 ns
     - 0.0997 ns
   * - hold, slow
     - 0.0626 ns
     - 0.0626 ns
   * - setup, typical
     - 3.2116 ns
     - 3.2111 ns
   * - hold, typical
     - 0.0537 ns
     - 0.0537 ns
   * - setup, fast
     - 3.4759 ns
     - 3.4768 ns
   * - hold, fast
     - 0.0294 ns
     - 0.0294 ns

Shift and capture agree as closely, and so do the splice revision's views.
The worst typical and fast setup path ends at ``m_warp_tlast``, a port, so it
counts from ``clk``'s reference register. Sign-off chooses that register at
each corner alone, while the SDC names one register for all three, which
moves the slack by up to about 1 ps.
