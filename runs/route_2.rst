Route 2: setup repair at placement, the full SRAM clock branches and a blocked channel mouth
==========================================================================================

This pass took the RTL of 73386af (the restructured warp) from a clean checkout
with the flow of 99f261f through synthesis, placement and the clock trees, on
eight threads. Global routing was then run three times from the same clock tree
with the changes of 4d2e3ab and d28f18d to ``flow/grt_pre.tcl``. It never
reached detailed routing, because global routing overflowed each time at the
east mouth of the channel between T2 and T3.

Placement
---------

Placement now repairs setup with ideal clocks before its reports
(``flow/place_report.tcl``), and the flow's own SDC times ``scan_en`` from the
clock edge, so the 30 ns that the tester gives it in the test modes is not
squeezed into 6.4 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Placement 2 (4699edc)
     - CI trial of 73386af
     - Route 2, before repair
     - Route 2, after repair
   * - Setup WNS (ns)
     - -3.332
     - -2.018
     - -2.018
     - -0.708
   * - Setup TNS (ns)
     - -3,346.1
     - -1,593.5
     - -112.7 (242 endpoints)
     - -12.4
   * - Hold WNS, fast corner, ideal clocks (ns)
     - -0.290
     - -0.285
     -
     - -0.285

The repair took 70 iterations on the worst fifth of the endpoints (43 cells
upsized, 8 buffers added, 3 removed, 14 pin swaps) and stopped on an
incrementer path, ``u_cross_power.now[32]`` to ``now[65]``:

::

   ^ u_cross_power.now[32]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)    0.288
   ^ fanout14044/X (sg13g2_buf_1)                              0.851
   ^ fanout14043/X (sg13g2_buf_1)                              1.515
   ^ fanout14042/X (sg13g2_buf_1)                              2.055
     ... 28 cells of the 12-bit count increment and the schedule decode
   ^ u_cross_power.now[65]$_DFFE_PN0P_/D                       8.628
                                                              -0.708   slack (VIOLATED)

Synthesis had merged a field of the registered schedule with a bit of the pass
counter, so the counter's increment and the decode of the next schedule lay in
one cycle. Commit f068e39 registers ``count + 1`` beside the counter. The next
paths were the direction register into the butterfly (-0.45 ns, fixed in
15bf53f) and the read data of T6 and T7 with ideal clocks (-0.37 ns, which the
early SRAM clock branch takes back). Starting utilisation was 54.0% and placed
utilisation 59.1%. The floorplan check passed, with eight chains of 1,266 and
1,267 flops.

Clock trees
-----------

Every leaf drives at most 7 sinks. With a reach of 500 um for the SRAM clock
buffers (300 um in route 1), every SRAM clock pin now hangs on a branch ahead of
its tree's mean register arrival at the slow corner. The lead, in ns:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lead at the slow corner (ns)
   * - T0, T1, T2, T3, T5
     - 0.396, 0.398, 0.395, 0.363, 0.435
   * - T4, T6, T7
     - 0.249, 0.229, 0.076
   * - P0, P1, P2
     - 0.318, 0.098, 0.317
   * - L0 to L4
     - 0.323, 0.219, 0.351, 0.360, 0.358

Eleven banks lead by 0.3 ns or more. T4, T6 and L1 lead by 0.22 to 0.25 ns,
and T7 and P1 by only 0.08 and 0.10 ns, but none is late as six were in route 1. ``axil_clk`` took 14 ``sg13g2_buf_4`` at its root and arrives 0.131 ns
after ``clk``'s mean at the slow corner. The worst register clock-pin slew is
0.362 ns (estimated wires, slow corner). After the tree, repair left setup at
-0.28 ns (TNS -10.0 ns) and hold at +0.10 ns, with 1,955 hold buffers. The issue
loop had +2.86 ns from the compare into the stall registers, +3.79 ns from the
stall to the issue counter and +7.18 ns from the stall copies to the read
enables.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - SRAM antenna diodes
     - Metal3 adjustment
     - Overflow (Metal2, 3, 4, 5)
   * - 1, flow of 99f261f
     - 4,958
     - 0.5
     - 167 (5, 23, 31, 108)
   * - 2, 4d2e3ab
     - 1,248
     - 0.4
     - 99 (3, 15, 12, 69)
   * - 3, d28f18d
     - 1,248
     - 0.3
     - 33 (0, 9, 2, 22)

Every overflowing gcell lay within 200 um of the east ends of T2 and T3, where
the channel between them opens into the north arm. The channel carries both
banks' ports east through 80 um, and over the macros Metal5 is the only routing
layer. The SRAM grid's Metal5 straps (two of 3 um every 15.12 um) took about
half of Metal5's tracks there. The first attempt also placed a diode beside
every SRAM input and every gate that an SRAM drives, most of them on nets of
less than 50 um that cannot break the antenna rule. They are now limited to
nets that span 50 um or more.

The straps are set at the floorplan, so this pass could not take the last fix.
Commit d28f18d narrows them to 1.6 um at the same pitch, which keeps two of each
net across the SRAMs' 47 um periphery band. Detailed routing was not started
on an overflowing global route, so this pass has no routed layout, no GDS and
no sign-off run.
