Crossbeam-STAB integration notes
================================

Crossbeam-STAB is a flat block on IHP SG13G2. Its outline is an L: a bounding box
of 3,024 x 2,326 um with the northeast 1,210 x 1,047 um cut out for the
frame-store controller, which abuts the two inner edges of the notch. The die is
drawn as that rectilinear outline, so the block has no rows, cells, wires or
supply straps in the notch, and it leaves TopMetal2 free everywhere for the
chip.

Coordinates below are in um from the block's lower-left corner. The inner corner
of the notch is at (1814, 1279).

Pins
----

Every signal pin is 0.2 um wide and 1 um deep, on the routing tracks, at a pitch of
3.84 um within its group. Pins on the north, south and notch south edges are on
Metal2, pins on the west and notch west edges on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Edge
     - Span
     - Ports
   * - north (y = 2326)
     - x 780 to 853, between T0 and T2
     - ``s_ana_*``
   * - notch south (y = 1279)
     - x 1836 to 1974, from the inner corner east
     - ``s_warp_*``
   * - notch west (x = 1814)
     - y 1301 to 1435, from the inner corner north
     - ``m_corr_*``
   * - south (y = 0)
     - x 1803 to 1876, between P1 and L0
     - ``m_warp_*``
   * - west (x = 0)
     - y 1329 to 1744, beside the AXI4-Lite slave
     - ``s_axil_*``, ``irq``, ``axil_clk``, ``axil_rst_n``
   * - west (x = 0)
     - y 840 to 913, at the elbow
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``test_mode``

The pins on the two notch edges face the frame-store controller directly, so
their budgets (3.0 ns in and out) assume a short abutting route.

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
repaired for hold still holds when ``axil_clk`` arrives 0.2 ns late. A chip that
cannot meet 0.2 ns must not use the block's timing views as they stand.

Port budgets count from the mean clock arrival at the block's registers. The
timing views carry that latency, so the chip balances its tree against the views
and not against the clock pins.

Clock trees
-----------

Every clock tree of the block starts at its pin, and the timing views carry its
latency. At the slow corner the mean register arrival is 3.22 ns for ``clk`` and
3.33 ns for ``axil_clk``, and at the fast corner 1.71 ns and 1.56 ns, measured
after the tree with estimated wires.

- Leaves drive at most 7 sinks. Liberty's fanout limit is 8, and the free slot
  lets the splice revision add a register to any leaf beside the cross-power
  write data, the smoother's state and the AXI4-Lite register file.
- Each of the six clock gates is placed at the centre of its registers and
  starts a subtree of its own.
- Each SRAM has a clock buffer of its own beside its clock pins, fed from a
  branch that arrives earlier than the leaves. The aim is 0.4 ns ahead of the
  tree's mean register arrival, because the read takes most of the cycle.
- ``axil_clk`` is held back by a chain of buffers at its root, so that its
  registers are clocked with those of ``clk``. The 0.2 ns pin skew that the chip
  guarantees then covers the whole transfer.

Resets and test
---------------

``rst_n`` and ``axil_rst_n`` are active low and may assert at any time. Their
release is synchronised inside the block, in two stages on each clock. From the
pin, each reset must reach the block's registers within 8.51 ns. The block does
not meet that yet: after the clock tree of the first full pass its reset
buffering missed the bound by 0.97 ns in the test modes and recovery by 2.07 ns
in func (``runs/route_1.rst``). Hold is not checked on the reset pins.

The block has full scan in eight chains of equal length. ``test_mode`` bypasses
the reset synchronisers so that the reset pins control every register, and
``scan_en`` selects the chains and opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Port budget
   * - func
     - 0
     - 0
     - 8.51 ns and 17.02 ns
     - as the interface document gives per port
   * - shift
     - 1
     - 1
     - 40 ns, both clocks
     - 10 ns in and out
   * - capture
     - 1
     - 0
     - 40 ns, both clocks
     - 10 ns in and out

A chain that holds registers of both clocks passes from one to the other through
a lockup latch (sg13g2_dllrq_1), so both clocks may be pulsed together in shift.

Supply
------

The supply pins are the block's vertical TopMetal1 straps, ``VDD`` and ``VSS``,
5 um wide. Each net has a strap every 50 um, and the two nets alternate 25 um
apart across the whole L. The chip joins them from TopMetal2, which the block
does not use. Inside, Metal5 straps run east to west and cross the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and Metal1 rails feed the
cells.

The static drop inside the block is held to 3% of the supply per rail, measured
from the TopMetal1 straps. The chip's own drop down to those straps comes on top
of that, so the chip must allow for both when it shares out its budget.

Timing views
------------

The hand-off holds the GDS, the LEF abstract, Liberty views at the slow, typical
and fast corners, the netlist, its parasitics (SPEF) and the three SDC modes.
Each Liberty view is written in a session that has only its own corner loaded,
because a session with several corners gives the fast view the slow corner's
clock-to-output delays. The views are written by ``make views`` from the routed
block, so they follow the final layout and are not yet part of the checkout.
