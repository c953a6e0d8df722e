Route 1: clock trees, routing and the first sign-off run
========================================================

This pass takes placement 1 (the trial RTL as committed in 150ad83) through
the clock trees, global and detailed routing and the GDS. Setup cannot close on
this RTL, so the aim is a routed layout on which every remaining miss is known.
Setup repair is limited to the worst path. Hold and the design rules are
repaired in full.

Each stage is a make target that starts from the saved database of the stage
before (``make cts``, ``make grt``, ``make route``, ``make final``, ``make gds``)
on eight threads.

Clock trees
-----------

The first tree hung the SRAM clock pins straight onto existing branches. The
branches with the right arrival lay up to 500 um away, and the unbuffered wire to
the pin left 2.6 ns of slew on T1 and T6 (Liberty's limit is 0.38 ns) and made
them late instead of early:

::

   u_tile_bank_1.u_macro/A_CLK             0.38    2.57   -2.19 (VIOLATED)
   u_tile_bank_6.u_macro/A_CLK             0.38    2.49   -2.11 (VIOLATED)

In the second tree each bank has a ``sg13g2_buf_8`` of its own beside its clock
pins, fed from a branch within 300 um. Sixteen SRAM pins had broken the slew
limit, and none do now.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, estimated wires)
     - Tree 1
     - Tree 2
   * - Worst clock-pin slew
     - 2.62 ns (T1)
     - 0.38 ns (a register)
   * - SRAM pins over the slew limit
     - 16
     - 0
   * - SRAMs 0.3 ns or more ahead of their tree
     - 6 of 16
     - 8 of 16
   * - Hold buffers
     - 2,997
     - 2,150
   * - Setup WNS after repair
     - -2.62 ns
     - -2.62 ns
   * - Hold WNS after repair
     - +0.09 ns
     - +0.09 ns

Only half of the banks reach the aim of 0.4 ns ahead. L0 to L4, P0, P2 and T5
are 0.36 to 0.42 ns early. T3 and T7 are 0.16 ns early, and T0, T1, T2, T4, T6
and P1 are 0.04 to 0.26 ns late, because no branch within 300 um of them
arrives early enough. A dedicated branch from higher up the tree would be
needed for those.

The trees have 2,847 buffers and 1,190 dummy loads. Every leaf drives at most 7
sinks (8 in one leaf of ``transform_clk``, outside the splice areas). One dummy
load that filled the eighth slot of an ``axil_clk`` leaf was removed. The check
failed on the first tree for that leaf:

::

   OVER clknet_leaf_17_axil_clk drives 8 sinks, splice area
   CLOCK CHECK FAIL: 1 leaves over their fanout limit

``axil_clk`` took 14 ``sg13g2_buf_4`` at its root. Its registers then arrive
0.10 ns after the mean of ``clk`` at the slow corner, 0.06 ns before it at the
typical corner and 0.12 ns before it at the fast corner.

Insertion delay and spread over register clock pins (``make clock-check``,
estimated wires). The three modes gave the same figures, because the clock
gates pass the clock in every mode.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean, slow / typ / fast (ns)
     - Spread, slow / typ / fast (ns)
     - SRAMs against registers, slow (ns)
   * - ``clk``, ungated registers
     - 3.220 / 2.251 / 1.710
     - 0.591 / 0.515 / 0.466
     - -0.024
   * - ``cross_power_clk``
     - 3.277 / 2.276 / 1.707
     - 0.454 / 0.391 / 0.352
     - -0.199
   * - warp gate (``u_line_bank_0.clk``)
     - 3.277 / 2.306 / 1.751
     - 0.720 / 0.609 / 0.548
     - -0.378
   * - ``transform_clk``
     - 3.104 / 2.118 / 1.567
     - 0.176 / 0.129 / 0.103
     -
   * - ``capture_clk``
     - 3.299 / 2.241 / 1.651
     - 0.179 / 0.135 / 0.110
     -
   * - ``peak_clk``
     - 3.242 / 2.188 / 1.604
     - 0.169 / 0.121 / 0.094
     -
   * - ``smoother_clk``
     - 3.184 / 2.155 / 1.581
     - 0.140 / 0.095 / 0.071
     -
   * - ``axil_clk``
     - 3.330 / 2.179 / 1.559
     - 0.589 / 0.493 / 0.433
     -

The insertion delay is long because the gated trees are deep (up to 18
buffers on the cross-power side) and the tree builder balances the ungated
registers to them. The spread of ``clk``, ``axil_clk`` and the warp tree comes
from a few late leaves. 15 clock pins have more than 150 ps of slew at the
typical corner, the worst 0.37 ns.

Setup repair on the worst path took the WNS from -6.79 to -2.14 ns in 462
iterations (162 buffers, 206 cells upsized). Legalising the hold buffers
afterwards moved cells by up to 126 um and left -2.62 ns. 1,872 endpoints failed hold and
took 2,150 buffers. The worst setup path after the tree is a reset recovery,
``u_clk_reset_sync.stage_2`` to ``u_warp.horizontal_delay[14]`` at -2.07 ns,
through the reset buffering that placement built before the clock had any
latency.

Worst paths after the tree
--------------------------

``make clock-check CLOCK_STAGE=4_cts`` times each mode and corner in a session of
its own, with the committed SDC and estimated wires. The worst path of each:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func
     - slow
     - -2.615
     - ``u_cross_power.count[0]`` to ``u_perforation_product.re_re_low[6]``
     - +0.108
     - ``u_tile_bank_7.b_wdata_q[20]`` to T7
   * - func
     - typ
     - +1.226
     - the same
     - +0.110
     - ``u_tile_bank_4.b_addr_q[5]`` to T4
   * - func
     - fast
     - +3.306
     - ``m_warp_tdata[7]`` to its port
     - +0.092
     - ``s_axil_wdata[15]`` to ``u_axil.wdata_q[15]``
   * - shift, capture
     - slow
     - -0.966
     - ``rst_n`` to ``u_warp.horizontal_delay[15]`` (8.51 ns bound)
     - +0.108
     - as in func
   * - shift, capture
     - typ
     - +2.494
     - the same
     - +0.110
     - as in func
   * - shift, capture
     - fast
     - +4.543
     - the same
     - +0.092
     - as in func

In func the reset recovery from ``u_clk_reset_sync.stage_2`` to
``u_warp.horizontal_delay[14]`` fails by 2.07 ns as well. Both reset misses come
from the reset buffering that placement built. It is a chain of
``sg13g2_buf_1`` with up to 8 loads each and 1 to 1.7 ns of slew, and the test
modes time it from the pin against the 8.51 ns bound:

::

   fanout11481/X      6    0.348    1.091    1.118    3.961 ^ (sg13g2_buf_2)
   fanout11318/X      5    0.269    1.687    1.767    5.728 ^ (sg13g2_buf_1)
   fanout11305/X      8    0.121    0.766    1.082    6.810 ^ (sg13g2_buf_1)
   ...
   u_warp.horizontal_delay[15]$_DFF_PN0_/RESET_B                9.131 ^
   max_delay 8.510

The light setup repair does not reach these paths. The next pass should
rebuild the reset trees of both clocks with strong buffers after the clock
tree, ahead of hold repair.

Global route
------------

The first global route ended with one overflow on Metal5 and stopped:

::

   Metal5          934471        218141           23.34%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat at the east end of the channel between T2 and T3, near
(1494, 1998), where the tile read data of both banks leaves the channel. It had
fallen from 6,061 after 5 of the 30 rip-up passes to 44 after 15 and 15 after
20. We meant to give Metal5 an adjustment of 0.05 instead of 0.15 in the second
pass, but the flow reads ``FASTROUTE_TCL`` only at the floorplan and keeps the
adjustments in the database, so the second pass routed with the same ones and
ended with the same overflow. It was run with ``-allow_congestion``, which got
it past the main route, but the incremental route after the power recovery
stopped on the same overflow (GRT-0116). The third pass sets the adjustment in
``PRE_GLOBAL_ROUTE_TCL``.

The third pass routed without overflow in 10.5 minutes, 6.5 of them in pin
access:

::

   Metal2          279448        138734           49.65%             0 /  0 /  0
   Metal3          577926        263045           45.52%             0 /  0 /  0
   Metal4          703023        188045           26.75%             0 /  0 /  0
   Metal5         1068868        221029           20.68%             0 /  0 /  0
   Total          2629265        810853           30.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7502277 um

Antenna repair then found 358 violations and cleared them with 274 diodes in
three rounds.

The map shows where the router overflowed after its first 5 rip-up passes
(5,383 gcells, red), drawn by ``flow/congestion_map.tcl`` from the router's
report. Nearly all lie over T1 and T3 in the north arm and over P2 and T4
in the south, where only Metal5 crosses a bank and nets that run north to south
must find a way round. They had fallen to 152 after 10 passes and 7 after 15.

.. image:: route_1_congestion.png

Detailed route
--------------

The detailed router runs its own pin access first (4.8 minutes on eight
threads). Its violations by pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 0
     - 26,220
     - 10
   * - 1
     - 7,184
     - 9.5
   * - 2
     - 6,448
     - 8
   * - 3
     - 208
     - 
   * - 4
     - 3
     - 
   * - 5, 6 (guide and stubborn tiles)
     - 3, then 0
     - 

The first route took 32 minutes and ended clean. ``check_antennas`` then found
25 violations. The first round of antenna repair added 30 diodes and routed
again to 290, 27, 19 and 0 violations in about 10 minutes, and left one
antenna, which the second round took with one more diode. That round's route
was stopped at its second pass (46 violations after the first) when the session
ran out of time, so there is no routed database, GDS or sign-off run from this
pass.
Supply drop budget
------------------

OpenSTA puts the block at 0.39 W at the typical corner with the tree built and
20% input activity. Over the L's core of 5.528 mm2 that is 58 mA/mm2 at 1.2 V.

- A VDD strap collects the current of its 50 um share, 2.9 uA per um of its
  length. Fed only at its two ends over 2,280 um, a strap of 5 um TopMetal1
  (0.0042 ohm/um) drops i r L^2 / 8 = 8.0 mV, 0.66% of the supply.
- The drop grows with the pitch, since each strap collects a wider share. The
  budget of 3% (36 mV) is reached at 50 x 36 / 8.0 = about 225 um.
- A Metal1 rail between two straps of one net adds 0.02 mV at 50 um and
  0.4 mV at 225 um, which leaves the figure at about 220 um.

The grid's pitch of 50 um is set by the SRAM channels and is about four times
finer than the drop needs. sign-off's drop analysis has not run yet.

Not done or not checked
-----------------------

- Setup is missed by 2.62 ns after the tree, in the cross-power products, and
  the reset trees miss by 0.97 ns (test modes) and 2.07 ns (func recovery).
- Eight of the sixteen SRAMs are clocked less than 0.3 ns ahead of their
  registers, six of them late.
- 15 clock pins have more than 150 ps of slew at the typical corner.
- The second antenna round, fill, the final report, the GDS and the sign-off
  run are not reached. ``make route final gds`` restarts from the global route.
- A routed ECO stage is not written yet. It would read the routed database and
  sign-off's parasitics for each corner, remove the fill, open an incremental
  global route, make its edits (reset buffers, repair_design, hold buffers by
  ``insert_buffer -load_pins``), legalise with the unchanged cells locked,
  destroy the wires of every net whose pins changed or moved, close the
  incremental route, run the detailed router and antenna repair again, fill
  and ``global_connect``, and write the result as ``6_1_fill.odb`` of a new
  ``FLOW_VARIANT`` for ``make do-6_report do-gds``.
