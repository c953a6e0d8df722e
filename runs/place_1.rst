Placement 1: the full design through detailed placement
========================================================

This is the first run of the whole RTL through synthesis, floorplan and placement
(``make place``, ``BUTTERFLIES = 1``, eight threads). It placed cleanly and passed
the floorplan check, and it misses the placement target for setup by 6.1 ns,
because of logic depth in the RTL.

We ran it three times on the same netlist. In the first pass the flow SDC timed
``test_mode`` as an input with the scaled scan budget, which put 3.7 ns of false
violation on the reset bypass into every register's recovery check. ``test_mode``
holds still in every mode, so the flow now gives it no delay. The placement was
identical in both passes and only the timing changed.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 2,990 x 2,300 um (1.30:1)
   * - Notch
     - 1,196 x 1,035 um (40% x 45%), inner corner at (1794, 1265)
   * - Core of the L
     - 5.528 mm2
   * - Starting utilisation
     - 53.0% (macros 1.903 mm2, synthesised cells 1.026 mm2)
   * - Utilisation after placement
     - 57.8% (scan flops, repair buffers, lockup latch)
   * - Narrowest pin channel, back gap, end gap
     - 80.0 um, 40.0 um, 80.0 um

The die is drawn as the L itself (a six-point DIEAREA). ``initialize_floorplan``
then makes no rows in the notch and closes it with a placement blockage and an
obstruction on every layer, which the floorplan step checks:

::

   [INFO FLW-0903] notch from (1794.0, 1265.0) closed on 18 layers
   [INFO FLW-0904] 6 clock gates on sg13g2_slgcp_1
   [INFO FLW-0906] 9167 scan flops
   [INFO FLW-0945] 9167 scan flops in 8 chains, 1 lockup latches

The macros follow the plan's arms. T0 to T3 hang from the north edge in two
facing pairs. P0 and P1 sit on the south edge facing P2 and T4, and T5 sits back
to back on T4 with its pins towards the inner corner. In the southeast arm, T7
and T6 face each other under the notch, L4 faces L2 and L3, and L0 and L1 face a
channel on the south edge. Every pin channel is open at both ends, and the
columns keep 80 um from the west and east core edges so that the channels do not
end against them.

Grid
----

Before the RTL top existed we developed the grid on a netlist with the same 16
macros. Two things came out of it.

- A Metal5 strap over a Metal1 rail blocks the stacked vias from that rail to
  TopMetal1, and pdngen then gives up. Straps of 2 um and more failed; 1.4 um
  straps midway between two rails passed.
- With TopMetal1 straps every 100 um, channels of 75 um beside the SRAMs got only
  one net:

  ::

     [WARNING PDN-0178] Remaining channel (2704.8000, 128.3000) - (2779.6800, 264.8200) on Metal1 for nets: VDD
     [ERROR PDN-0179] Unable to repair all channels.

  Straps every 50 um, the two nets 25 um apart, cured it.

The same development run found the clock gates' supply pins on no net after the
grid (``FLW-0930 ... u_clock_gate/VDD``). A ``set_dont_touch`` on the gates had
kept ``global_connect`` away from them, so the gates are no longer marked.

The 50 um pitch is set by the channels, not by the drop. With 0.2 W (OpenSTA's
estimate on this placement at the typical corner with 20% activity, 0.16 W, plus
the clock tree to come) the block draws 30 mA/mm2. Each VDD strap of 5 um
TopMetal1 (0.0042 ohm/um) then collects 1.5 uA/um, and fed only at its two ends
over 2,280 um it drops 4.1 mV, 0.34% of 1.2 V. Between two straps a Metal1 rail
(0.307 ohm/um) drops 0.01 mV. The budget of 3% would allow straps about 440 um
apart, so the grid has a margin of about nine. sign-off's drop analysis has not
been run yet.

Placed timing
-------------

Slow corner (1.08 V, 125 C), ideal clocks, scan flops and clock gates in, 5%
derates on cells and nets, the specification's uncertainty and 0.2 ns of pin
skew between the clocks:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, slow / fast (ns)
   * - ``test_mode`` timed
     - -6.562
     - -10,402.7
     - -0.689 / -0.286
   * - ``test_mode`` untimed
     - -6.562
     - -4,756.6
     - -0.689 / -0.286

Hold is not repaired before the clock tree. 3,863 endpoints fail setup. The
worst path of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Cells (buffers)
     - Path
   * - ``cbs_cross_power``
     - -6.56
     - 45 (10)
     - ``count[1]`` to ``u_picture_product.re_re_low[15]``: the count selects the
       multiplier's operands in the same cycle
   * - ``cbs_smoother``
     - -5.18
     - 58 (14)
     - ``step[1]`` to ``velocity[34]``: the step selects the operands of a wide
       ripple add
   * - ``cbs_warp``
     - -3.08
     - 23 (10)
     - ``word[0]`` to ``strip_remaining[10]``
   * - ``cbs_peak``
     - -2.54
     - 34 (10)
     - ``running`` to ``right[13]``
   * - ``cbs_capture``
     - -2.18
     - 26 (1)
     - ``line_position[11]`` to ``tile_a_ren[1]``
   * - ``cbs_transform``
     - -0.91
     - 36 (2)
     - ``u_butterfly.a_term[0]`` to ``u_butterfly.ic_high[22]``, one multiplier
       stage
   * - ``cbs_tile_bank`` (T0)
     - -0.35
     - 11 (5)
     - ``u_sequencer.owner[3]`` to ``a_addr_q[4]``: the owner selects the bank
       bundles of all eight banks

By endpoints the cross-power unit has 1,292 failing (-3,045 ns), the smoother 250
(-894 ns), the warp 183, the transform 498 (-174 ns), the peak 109 and the capture
99. The rest are reset recovery paths in the flow's own buffering and the
scan-enable tree, which the repair after the clock tree takes up.

To see how much of this is buffering, we ran ``repair_timing -setup`` on a copy
of the placed database, aimed at the worst path only, and legalised again. In
231 s it inserted 169 buffers, resized 213 cells and took the WNS from -6.56 to
-2.47 ns and the TNS from -4,757 to -1,630 ns. The cross-power products and the
smoother's velocity stay worst, so repair alone will not close them.

The issue loop has room at this stage: ``after_points[2]`` to
``u_hazard.stall_copy[1]`` has 2.45 ns of slack.

Where the logic went
--------------------

.. image:: place_1_layout.png

.. image:: place_1_congestion.png

The congestion map is the placer's estimate (RUDY), since nothing is routed
yet. It is highest between the north arm and the elbow, where the cross-power
unit, the transform and the bank multiplexers meet, and along a band from there
to T6 and T7.

The transform's registers centre on (1417, 1391), 400 um west-north-west of the
inner corner. The smoother's centre on (275, 1181), by the west edge, far from
the ``m_corr`` pins at (1794, 1287 to 1421). Its coefficient and status registers
pull it towards the AXI4-Lite slave. Neither has a placement region yet.

Run times
---------

The third pass skipped the stock metrics reports (``SKIP_REPORT_METRICS``), which
had taken more than three minutes of each placement step. Its results were the
same.

.. list-table::
   :header-rows: 1

   * - Step
     - With metrics
     - Without
   * - Synthesis (Yosys)
     - 3 min 38 s
     - 3 min 10 s
   * - Floorplan, macros, rows, grid
     - 2 min 26 s
     - 0 min 59 s
   * - Global placement with scan stitching
     - 5 min 20 s
     - 3 min 29 s
   * - Repair of slew, load and fanout
     - 6 min 1 s
     - 1 min 59 s
   * - Detailed placement with the placement checks
     - 7 min 40 s
     - 5 min 52 s
   * - Whole run
     - 25 min 55 s
     - 16 min 14 s

Checks
------

- ``make check-floorplan`` passed: outline and settings, utilisation 53.0%,
  nothing in the notch, pins on their edges (north 20, notch south 37, notch west
  36, south 20, west 129), macros in their arms with R0 or MX, eight chains of
  1,145 and 1,146 flops, one lockup latch from ``axil_clk`` to ``clk``, no chain
  ending on a synchroniser.
- The flow's own checks passed: every supply pin on its net, ``check_power_grid``
  clean on VDD and VSS, no unconstrained endpoint, no missing port delay.
- ``signoff run --early`` on the first pass's database: lock, constrained (26 of
  26) and exceptions (3 of 3) passed. ``sdc`` failed 28 of 30, because the func
  mode gives ``scan_in`` and ``scan_out`` a delay and no ``[[timing.port]]`` gives
  them a budget in func. The same run on the third pass gave the same verdict.
  With the delays taken out of func in a trial copy of the SDC, ``sdc`` passed 30
  of 30 and ``constrained`` failed instead (8 inputs and 8 outputs without a
  delay), so the scan ports need a func entry in the sign-off configuration.

Not done or not checked
-----------------------

- Placement target (WNS at least -0.43 ns) missed by 6.1 ns. The RTL paths above
  need another pipeline stage or a registered select.
- No clock tree, global route, congestion overflow or drop analysis yet.
- The transform and the smoother are where the placer put them, not fenced.
