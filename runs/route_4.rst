Route 4: bank registers at their pins, repair on the global routes
==================================================================
Route 3 lost 7.9 ns of setup between the clock tree and the extracted layout.
Its record names two causes: the flow did not repair after global routing, and
placement had put the tile banks' read registers on the far side of their
macros, where only a detour round the macro reaches the pins (no routing layer
below TopMetal1 crosses a macro from its pin edge to its back edge). Route 4
starts from route 3's floorplan (the frozen RTL of f068e39, the same synthesis
and the same macros, pins and grid) and changes the flow from global placement
on:

- ``flow/bank_bands.tcl`` (before global placement) puts bank registers in rows
  in front of their macro's pin edge, in pin order, and holds them while the
  placer runs; ``flow/global_place_post.tcl`` releases them for legalisation.
- The flow repairs the design rules, setup and hold again on the global routes
  (``SKIP_INCREMENTAL_REPAIR = 0``, setup on half of the failing endpoints).
- The ``axil_clk`` balance chain stops short and adds its last buffers one at a
  time, aiming 0.05 ns early on estimated wires.
- The ECO stage reads the routed layout with its extraction and repairs with the
  resizer; see "ECO stage" below.

Each try ran on eight threads in a worktree of its own.

Route 4a: bank registers and input registers in bands, channels closed
-----------------------------------------------------------------------
All 4,490 cells at the banks' pins (read and write registers, enables, the gates
between them and the pins, and the tie cells of the BIST pins; 44 registers that
synthesis shares between banks were left free) were held in front of the pins,
and the 29 gaps of at most 100 um between macros and core edges were closed to
the placer (763,661 um2) while it ran.

::

   placement: setup at slow -0.073 ns, TNS -1.4 ns (route 3: -0.338, -10.1)
   core over the L 5652447 um2, starting utilisation 53.0%, placed 58.0%
   FLOORPLAN CHECK PASS
   clock tree: setup -0.18 ns, TNS -0.28 ns, hold +0.10 ns, 858 hold buffers
   axil_clk: 9 buffers, 0.079 ns early at slow

Global routing did not converge. After its 50 rip-up passes (the stage ran 36 minutes) it
stopped on GRT-0116 with 1,666 overflowing tracks (Metal2 191, Metal3 355,
Metal4 683, Metal5 437), against none for route 3. The overflow stands over P2
and at the east ends of the elbow channel and of the north arm's channel between T2 and T3; the nets
in it are mostly ``phase_wdata`` and ``phase_rdata``. With no logic allowed in
the channels, every net of the registers there has to leave the channel, and the
only ways north out of the elbow channel are its west end and the 80 um gap
between P2 and T4 (overflowing gcells of the final congestion report, drawn by
``flow/congestion_map.tcl`` on ``5_1_grt-failed.odb``):

.. image:: route_4a_grt_overflow.png

Route 4b: the same bands, channels open
---------------------------------------
::

   placement: setup at slow -0.162 ns, TNS -2.8 ns, placed 58.0%, FLOORPLAN CHECK PASS
   clock tree: setup -0.32 ns, TNS -2.08 ns, hold +0.10 ns, 1,340 hold buffers
   axil_clk: 16 buffers, 0.058 ns early at slow

Global routing was stopped in its 22nd rip-up pass: 3,552 overflowing gcells after the
5th pass, 1,222 after the 20th (route 3: 5,275 and 6). The placer put each
bank's write multiplexer beside its register in the channel, so that every
source bus entered the channel where one registered bus had before. The bands
now hold only the read data registers, which add no net at a channel's exits.

Route 4c: read data registers in bands
--------------------------------------
The bands hold the 864 read data registers (64 for each tile and phase bank, 32
for each line bank); everything else is placed freely, the channels open.

::

   placement: setup at slow -0.464 ns, TNS -8.6 ns, placed 58.0%, FLOORPLAN CHECK PASS
   clock tree: setup -0.25 ns, TNS -7.24 ns, hold +0.08 ns, 986 hold buffers
   axil_clk: 15 buffers, 0.023 ns early at slow

Placement missed its -0.43 ns target by 0.03 ns on the reset release into the
warp's delay registers (recovery, from ``u_clk_reset_sync.stage_2``), which the
tree stage's repair took back. Global routing had 3,371 overflowing gcells
after its 5th rip-up pass and 33 after its 10th (route 3: 5,275 and 96), and
none after its 12th, in 211 s. On the global routes' parasitics, repair then
inserted 419 buffers for slew and capacitance (17 minutes), and took setup at
the slow corner from -1.608 ns (377 endpoints, worst at the warp's vertical
filter result) to -0.128 ns (TNS -0.3 ns, 6 endpoints). Its hold repair, with
the tree's 0.1 ns margin, then took about 20 s for each buffer on 406 endpoints
whose slack lay between 0 and 0.1 ns (TNS against the margin -0.034 ns), and was
stopped after 160 passes. The flow now repairs hold on the global routes only
where it fails; the global route stage was run again from the same tree.

The global route stage was then run again from the same tree with hold repaired
only where it failed (``HOLD_SLACK_MARGIN = 0``; the tree keeps 0.1 ns). The
global route and the design-rule and setup repair came out as before (the runs
repeat at a fixed thread count): 419 buffers, setup -0.128 ns. Hold repair found
107 failing endpoints and inserted 66 buffers.

Detailed routing, antennas, GDS
-------------------------------
Detailed routing reached 0 violations (27,306 after the first pass, 7,677 after
the second). The first antenna round left 6 violations, and the second round
routed back to 0 with none left; the final report and the GDS followed (route
started 15:39, GDS 16:59, on eight threads).

Timing after extraction
-----------------------
``signoff run signoff/crossbeam_stab.toml -D layout=base -j 6 --only
placement,routing,antenna,parasitics,corners,slack,clocks,electrical`` on the
base variant's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 4c
     - Route 3 (full sign-off)
   * - setup, func, slow
     - -3.818 ns, 73 of 21,924 endpoints, -84.6 ns in all
     - -8.07 ns, 436 endpoints
   * - setup at typical and fast, every mode; recovery, removal
     - pass
     - -0.94 ns at typical; recovery -0.82 ns
   * - hold, every mode
     - -0.095 ns (slow), -0.062 ns (typical), -0.047 ns (fast), 4 endpoints,
       all into T7's ``B_DIN`` from ``b_wdata_q``
     - -0.163 ns (fast), 76 endpoints
   * - electrical, slow
     - 743 slew and 288 capacitance misses (worst 7.38 ns at
       ``u_tile_bank_2.b_wdata_q[2]/D``, 686 fF)
     - 1,070 and 501
   * - antenna
     - pass
     - one net at 206.6
   * - placement, routing, parasitics, corners
     - pass
     - pass

The worst setup paths end in the cross-power lane registers:

::

   u_cross_power.now[26]$_DFFE_PN0P_/Q   sg13g2_sdfrbpq_1             0.441   3.639
   _203128_/Y                            sg13g2_nand2_1   124.7 fF    1.012   4.651
   _203829_/Y                            sg13g2_nor2_1    318.7 fF    3.563   8.213
   fanout11392/X                         sg13g2_buf_1                 1.093   9.307
   fanout11389/X                         sg13g2_buf_1                 0.357   9.664
   _204018_/Y                            sg13g2_a21oi_1               0.111   9.775
   _204027_/Y                            sg13g2_a22oi_1   419.6 fF    3.933  13.708
   u_cross_power.previous_lane[38]$_DFF_P_/D                          0.368  14.076

``_204027_`` sits at (681, 238) in the elbow channel, below P2, and its flop at
(680, 529), above P2: 291 um apart, but no upright layer crosses P2, so the
wire goes round the macro. The global router goes round it too: a global route
of the tree stage's database (4 minutes on three threads, no repair) gives the
net 193 fF of wire, and ``_203829_``'s and ``_203131_``'s nets 152 and 158 fF;
the extraction at the slow corner gives 420, 319 and 325 fF, about 2.1 times as
much. So the repair on the global routes worked with the right detours but with
half the capacitance of these long wires: the platform's per-layer RC for
estimates (``setRC.tcl``, correlated on small designs) does not hold for this
block's long nets in the channels. The flow's own extraction of the same layout
sits between the two (-2.74 ns at slow in the ECO's first report). Correlating
the estimate with the extraction of this layout, and scaling the layer RC that
the repairs use, is the next change; it has not been made or tried.

A first guess was that the router counted capacity over the SRAMs in the gaps
of their Metal2 and Metal4 obstructions (2,864 and 201 rectangles for the 512x64
macro rather than one blanket). A scratch global route with Metal2 and Metal4
capacity taken away over every macro gave the same routes, the same demand
(848,398) and the same routing-resource table as the run without it, so it is
not known whether the adjustment took effect in that run. Since the plain run
already shows the detours, the change was not kept.

Clock trees on the extracted layout
-----------------------------------
``make clock-check CLOCK_STAGE=6_final`` passed in every mode at every corner
(route 3 failed on ``axil_clk`` and T4). Mean register arrival and spread in
func, in ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 3.265, 0.583
     - 2.136, 0.466
     - 1.520, 0.389
   * - ``cross_power_clk``
     - 3.024, 0.518
     - 1.993, 0.419
     - 1.415, 0.359
   * - ``transform_clk``
     - 3.041, 0.219
     - 1.994, 0.161
     - 1.406, 0.128
   * - ``axil_clk``
     - 3.191, 0.283
     - 2.021, 0.208
     - 1.396, 0.166

``axil_clk`` arrives 0.074, 0.115 and 0.124 ns before ``clk``'s mean at slow,
typical and fast. Every SRAM clock pin leads its tree's registers (T4 least, by
0.189 ns at slow). Every leaf drives at most 7 sinks.

Own checks on the final layout
------------------------------
On route 4c's base layout: the floorplan check passed (8 chains of 1,298 and
1,299 flops, 4 synchroniser flops in them), ``make own-checks`` passed the scan
shift (8 chains, 10,390 flops, 2,698 shift cycles) and the four-state
simulation of both netlists, and the TopMetal2 check found 0 shapes and 0
markers of its own deck. The issue loop's slack is in ``runs/issue_loop.rst``.
Sign-off's ``clocks`` check found 7 register clock pins over 150 ps at typical
in every mode, worst 324.5 ps at ``ana_tlast``'s register (route 3: 1,103 ps).

ECO stage
---------
Route 3's ECO stopped in ``repair_timing`` on RSZ-0074 (``Failed to build tree
from global routes``) after ``global_route -start_incremental`` on the routed
database. Reading back the guides of route 3's global route (``read_guides``)
let the repair start but stopped it again on a net that detailed routing had
given an antenna diode (``found route to 3 pins, expected 4``). The global
router skips every net that has wires, so a plain ``global_route`` on the
routed database routes nothing; after it the resizer estimates the nets that it
changes without global routes (EST-0027) instead of stopping. On route 3 the
incremental mode's ``-end_incremental`` then spent over an hour in rip-up passes
on 1,572 touched nets (stopped), so ``flow/eco.tcl`` now destroys the touched
nets' wires and routes them with ``global_route -congestion_iterations 5
-allow_congestion`` before ``detailed_route``. A test of that version on route
3 repaired (setup -6.60 to -6.13 ns on the flow's extraction by resizing, 166
hold buffers), rerouted 1,572 nets globally and reached the 21st detailed-route
pass with about 940 violations; it was stopped to free the cores for route 4c.

On route 4c (``make eco``, eight threads, started 16:59), on the flow's own
extraction of the layout with both corners:

::

   before: setup -2.74 ns, TNS -42.73 ns; hold -0.13 ns
   repair_design: 136 slew, 32 fanout and 161 capacitance misses; 71 cells resized,
     140 buffers in 310 nets
   repair_timing -setup: 25 endpoints, -0.678 ns left (TNS -3.7 ns, 12 endpoints)
   repair_timing -hold (0.03 ns margin): 19 endpoints, 19 buffers
   265 cells new, resized or moved; 662 nets routed again
   global route of those nets: 147 overflowing tracks, allowed

Detailed routing of the 662 nets went from 8,870 violations after its first
pass to 187 after its 15th, then rose again (422 at the 18th, 471 at the 26th)
and ended its 30 passes with 432. Its report file lists 122 markers, all
shorts on Metal5 between signal nets and the SRAM grid's straps, for example
``_121414_`` against VDD at x = 507.5 um over P2 at every strap from y = 321 um
upwards: the router took upright Metal5 jogs across the macro's straps and
could not take them back. The check after routing found 57 nets and 60 pins
over the antenna ratio, since the stage does not repair antennas. The stage then
placed fill, filled the 2,413 grid notches, and the final report and the GDS
(114.4 MB) followed: ``make eco`` ran from 16:59 to 18:05 and produced the eco
variant's layout, which therefore still has routing shorts.

The same ``signoff run --only`` (eight cores) on the eco variant's layout,
against route 4c's base layout:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO layout
     - Base layout
   * - setup, func, slow
     - -1.349 ns, 34 endpoints, -21.0 ns in all (``u_smoother.corr_valid`` to
       ``bank_owner[12]``)
     - -3.818 ns, 73 endpoints
   * - recovery, func, slow
     - -0.421 ns, 37 endpoints (reset release into the warp's line address)
     - pass
   * - hold
     - -0.018 ns at fast in every mode, 2 endpoints (``u_phase_bank_2.addr_q[1]``
       into P1's ``A_ADDR[1]``); slow and typical pass
     - -0.095 ns at slow, 4 endpoints
   * - electrical, slow
     - 267 slew and 153 capacitance misses
     - 743 and 288
   * - clocks
     - 7 register clock pins over 150 ps at typical
     - the same
   * - antenna
     - 57 nets over the ratio (worst 350.7)
     - pass
   * - routing
     - 122 shorts with the SRAM grid's straps (107 on Metal5, 15 on Metal4), 9 on Via4
     - pass

The repair gained on timing and the electrical limits; the reset tree lost
recovery slack and the rerouted nets broke antenna rules and left shorts. The
ECO needs antenna repair and a router that does not cross the SRAM straps on
Metal5 before its layout can stand.

Layer RC fitted to the extraction
---------------------------------
``make rc-fit RC_RUN="route 4c"`` reads route 4c's routed base layout. It takes
each routed signal net's detailed length on every layer and its via count
(``flow/rc_lengths.tcl``) together with the net's capacitance and resistance in
the flow's extraction, and fits both by least squares over 93,971 nets
(``flow/rc_fit.py``, which writes ``flow/set_rc.tcl``). The flow's extraction
of this layout equals the sign-off's typical extraction net for net (19,404
nets over 10 fF, ratio 1.000 in capacitance and resistance). The sign-off
extracts the slow corner at 1.12 times the typical capacitance and the fast
corner at 0.88 times, so the fitted file sets both corners that way.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length
     - Fitted capacitance
     - Kit flow's figure
     - Fitted resistance
     - Kit flow's figure
   * - Metal2
     - 1,151 mm
     - 0.145 fF/um
     - 0.169
     - 0.44 ohm/um
     - 2.54
   * - Metal3
     - 2,195 mm
     - 0.177 fF/um
     - 0.183
     - 0.44 ohm/um
     - 1.54
   * - Metal4
     - 1,320 mm
     - 0.169 fF/um
     - 0.166
     - 0.44 ohm/um
     - 0.63
   * - Metal5
     - 1,195 mm
     - 0.193 fF/um
     - 0.086
     - 0.44 ohm/um
     - 0.68
   * - Via1 to Via4
     - 617,705 vias
     - 
     - 
     - 20.0 to 20.2 ohm
     - 2.0

The capacitance fit explains R2 = 0.977 of the extraction, the resistance fit
1.000. Metal5 carries the long channel nets, and the kit flow's figure takes it
at 45% of its extracted capacitance. ``rc_fit.py`` refuses a fit with a
negative figure or an R2 under 0.9. It was seen to fail on route 4c's lengths
with the net names shuffled (capacitance R2 -0.083, exit status 1).

Route 4d: repair on the global routes with the fitted RC
--------------------------------------------------------
Route 4d starts from route 4c's tree (the same synthesis, floorplan, placement
and clock trees) and reruns the flow from global routing, with
``flow/grt_pre.tcl`` reading ``flow/set_rc.tcl``. Eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Route 4d
     - Route 4c
   * - global route
     - no overflow
     - no overflow
   * - repair_design on the global routes
     - 526 slew, 308 capacitance misses; 903 buffers in 721 nets, 211 resized
     - 255 and 107; 419 buffers, 26 resized
   * - setup before and after repair (estimate, slow)
     - -2.219 ns (963 endpoints) to -0.410 ns (35)
     - -1.608 ns (377) to -0.128 ns (6)
   * - hold repair
     - 34 buffers
     - 66 buffers
   * - detailed route
     - 0 violations after 8 passes (28,063 after the first); 38 antenna nets,
       52 diodes, routed again to 0; 1 antenna net, 1 diode, routed again to 0;
       no antenna net left
     - 0 after two antenna rounds
   * - setup after extraction, slow (the ECO stage's first report)
     - -0.39 ns, TNS -0.47 ns
     - -3.82 ns, TNS -84.6 ns

The estimate now sees the setup misses that the extraction later finds: route
4d's repair started from more endpoints and ended 0.28 ns worse on the
estimate, but the extracted layout is 3.4 ns better than route 4c's (global
route stage 33 minutes, detailed routing 63 minutes, started 18:42, GDS 20:27).

ECO stage, second version
-------------------------
The first version left shorts and antenna nets because its global route saw
only the 662 changed nets, at 2% usage of an otherwise empty block, and sent
guides over P2, where only Metal5 is free, into the SRAM grid's straps. The
sign-off then found 0.67 ns more setup loss than the stage had seen, in part
because the stage read the typical extraction at the slow corner. The stage now:

- reads the extraction with its capacitance scaled to 1.12 (slow) and 0.88
  (fast), as the sign-off does, and estimates changed nets with the fitted RC;
- buffers the ports that meet logic without a buffer (the scan ports, which
  the chains join after the placement's port buffering);
- routes the whole block globally in a copy without wires
  (``flow/eco_guides.tcl``, 52 s, no overflow) and reads those guides, so the
  changed nets' guides see every other net's demand;
- repairs antennas after its detailed route, two rounds at most, as the
  detailed route stage does.

A first try also gave each clock pin over 0.16 ns of slew at slow its own
buffer (11 pins on route 4c, ana_tlast's register and P1's ``A_CLK`` among
them). Run on route 4c (``make eco``, six threads, 18:59 to 20:11):

::

   before:          setup -3.82 ns, TNS -84.62 ns, hold -0.09 ns (scaled extraction)
   repair_design:   228 slew, 186 capacitance misses; 132 buffers in 412 nets, 127 resized
   repair_timing:   86 endpoints; -1.472 ns left, resizing only (rebuffering gives RSZ-0075)
   hold:            23 endpoints, 24 buffers
   reroute:         369 cells new, resized or moved; 1,001 nets
   detailed route:  14,683 after the first pass, 0 after the seventh
   antennas:        43 nets, 74 diodes, routed to 0; 4 nets, 4 diodes, routed to 0; none left

``signoff run --only placement,routing,antenna,parasitics,corners,slack,clocks,electrical``
(six threads) on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Second version with clock-pin buffers
     - First version
   * - routing
     - pass
     - 122 shorts with the SRAM straps, 9 on Via4
   * - antenna
     - pass
     - 57 nets
   * - setup, func, slow
     - -1.679 ns, 34 endpoints
     - -1.349 ns, 34 endpoints
   * - recovery, func, slow
     - -0.453 ns, 45 endpoints
     - -0.421 ns, 37 endpoints
   * - hold
     - -0.179 ns (slow, P1's ``A_DIN[40]``), -0.129 ns (fast,
       ``ana_tlast``'s scan input), in every mode
     - -0.018 ns (fast)
   * - electrical, slow
     - 219 slew and 152 capacitance misses
     - 267 and 153
   * - clocks
     - clock-pin slew passes; ``m_warp_tvalid``'s register 0.539 ns from the
       port registers' mean (at most 0.5)
     - 7 clock pins over 150 ps

The routing and antenna rules now hold. The clock-pin buffers cured the slew
but moved two clocks later than the stage believed: it times a changed clock
net on its old extraction, which still ends at the pin that the buffer took
over, so the buffer's input looked 0.09 ns early (ana_tlast's clock arrived at
1.49 ns in place of 1.58 ns at fast), and the hold repair passed paths that the
sign-off then failed. Estimating the changed net instead
(``est::estimate_parasitic_net``) crashed OpenROAD in
``computeAverageCutResistance``. The clock-pin buffers were taken out again,
and the slow clock pins stay open.

Three scratch sessions on route 4c's ECO start tried to let the setup repair
rebuffer and to time changed nets by placement estimate beside the extraction.
With ``estimate_parasitics -placement`` before the extraction was read and no
``global_route``, ``repair_timing`` crashed in the global router's callback
(``addDirtyNet``) at its first resize. With ``global_route`` first and then
either ``estimate_parasitics -placement`` before the extraction or
``est::set_parasitics_src placement`` after it, rebuffering still failed
(RSZ-0075) and the repair stopped on RSZ-0074 after about 30 passes. None of
these went into the stage. The recovery loss comes from a ``buf_1``
repeater that the design-rule repair put on the reset tree; the setup repair
does not win it back because it times new nets by wire load (EST-0027).

Route 4d's ECO
--------------
The stage without clock-pin buffers ran on route 4d's layout (``make eco``,
eight threads, 20:30 to 21:24):

::

   before:          setup -0.39 ns, TNS -0.47 ns, hold -0.09 ns (scaled extraction)
   port buffers:    7 (scan_in[3], [4], [6], [7], scan_out[0], [1], [4])
   repair_design:   25 slew, 34 capacitance misses; 29 buffers in 75 nets, 6 resized
   repair_timing:   1 endpoint left after it, +0.052 ns by one resize
   hold:            44 endpoints, 43 buffers, +0.030 ns
   reroute:         86 cells new, resized or moved; 181 nets
   detailed route:  1,518 after the first pass, 0 after the seventh
   antennas:        6 nets, 20 diodes, routed to 0; 1 net, 2 diodes, routed to 0; none left

Its fill step closed only the middle of each Metal5 notch. Route 4c's ECO
layout, filled the same way, went through the sign-off's DRC with 4,826 M5.b
markers, two for each of the 2,413 notches: the grid draws a plain Metal5
rectangle under each rail's via stack that is 0.41 um wider on each side than
the via's own Metal5 box, and ``flow/m5_notch.tcl`` filled only against the
via's box. The script now counts plain rectangles as pads too. Route 4d's ECO
database was passed through the corrected script once more (4,826 patches
added, each spanning the rail pad's full width) and its final report and GDS
were made again (``do-6_report do-gds`` of the eco variant, 21:46 to 21:57).
A rebuild with ``make eco`` runs the corrected script in the stage itself and
gives the same Metal5 union. A KLayout space check of merged Metal5 below
0.21 um over the band y = 1,100 to 1,300 um found 690 edge pairs before and 0
after; it is a quick look and not the kit's deck, which runs in the sign-off.

``signoff run --only placement,routing,antenna,parasitics,corners,slack,clocks,electrical``
on route 4d's ECO layout, before the second notch fill:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 4d, ECO layout
     - Route 4c, base layout
   * - routing, antenna, placement, parasitics, corners
     - pass
     - pass
   * - setup, func, slow
     - -0.218 ns, 2 endpoints (``u_transform`` butterfly ``second_result[25]``
       into ``exponent[4]``)
     - -3.818 ns, 73 endpoints
   * - recovery, removal
     - pass
     - pass
   * - hold
     - -0.073 ns at fast in every mode, 3 endpoints
       (``u_transform.tile_b_wdata[177]`` into ``u_tile_bank_5.b_wdata_q[17]``);
       slow and typical pass
     - -0.095 ns at slow, 4 endpoints
   * - electrical, slow
     - 21 slew and 31 capacitance misses (worst 392 fF at the T2 and T3 read
       registers' outputs)
     - 743 and 288
   * - clocks
     - 8 clock pins over 150 ps at typical, worst 361.4 ps at
       ``scan_lockup_0``'s ``GATE_N``
     - 7, worst 324.5 ps
   * - port buffers
     - pass
     - 9 ports without a buffer

The stage's own figures passed setup and hold before routing, so the misses
that the extraction shows were not seen by it. Whether they sit on nets that it
changed and timed by wire load has not been checked.

Full sign-off of route 4d's ECO layout
--------------------------------------
``signoff run signoff/crossbeam_stab.toml -j 8 --record`` in a worktree of
20a1791's files, on route 4d's ECO layout after the second notch fill (21:58 to
23:20). The verdict line reads ``SIGNOFF FAIL``: the run read the pending list
before the open DRC row was removed, and its DRC check failed only on that row
("nothing fails under the pending row"). The deck itself ran 862 KLayout rules
with no marker, and the GDS matched the database in wires and cells.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings,
       placement, macros, grid, routing, antenna, power (66.13 mW at typical on
       the workload run), ir (0.062% on VSS, 0.053% on VDD), lvs (295,642
       instances, 98,606 nets, 244 ports; SRAMs as the kit's black boxes),
       corners, parasitics, sdc, constrained, exceptions, goals
   * - open, listed in ``signoff/pending``
     - slack, clocks, electrical, size, mutants
   * - fail
     - drc, on the stale open row only
   * - not applicable
     - frozen, rebuilt, levels, faults, record (15 figures written)

Worst path of each mode and corner (``build/signoff/crossbeam_stab/timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.218 ns, butterfly ``second_result[25]`` to ``u_transform.exponent[4]``
     - +0.041 ns, T2's ``b_wdata_q[30]`` to its ``B_DIN[30]``
   * - func, typical
     - +3.286 ns, ``u_transform.exponent[0]`` to ``u_peak.limit[22]``
     - +0.037 ns, the same path
   * - func, fast
     - +3.956 ns, ``s_ana_tvalid`` to ``capture_tvalid[0]``
     - -0.073 ns, ``u_transform.tile_b_wdata[177]`` to T5's ``b_wdata_q[17]``
   * - shift and capture, slow
     - +3.427 ns, ``axil_rst_n`` to an AXI4-Lite register
     - +0.041 ns, T2's ``b_wdata_q[30]`` to its ``B_DIN[30]``
   * - shift and capture, typical
     - +5.514 ns, the same path
     - +0.037 ns, the same path
   * - shift and capture, fast
     - +6.654 ns, the same path
     - -0.073 ns, ``u_transform.tile_b_wdata[177]`` to T5's ``b_wdata_q[17]``

The project's own checks on the same layout, run apart from the sign-off:
the floorplan check passed (61.7% over the L after the ECO, 8 chains of 1,298
and 1,299 flops), ``make own-checks VARIANT=eco`` passed (scan shift through
every chain, four-state simulation of both netlists, no TopMetal2 shape), the
clock check passed in every mode and corner (``clk`` 1,348 sinks, mean 3.273 ns
and spread 0.568 ns at slow; 318 leaves of at most 7 sinks; ``axil_clk``'s mean register arrival 0.087 ns
after ``clk``'s at slow, 0.014 and 0.043 ns before at typical and fast), and the issue loop's slack is in
``runs/issue_loop.rst``. Route 4d's global route had no overflow, so no
congestion map was drawn for it; route 3's stands in ``route_3_grt_pass5.png``.
