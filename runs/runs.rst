Runs
====

Every run of the flow on the full design, newest last. Setup figures are at the
slow corner, hold at the fast corner, both with ideal clocks until a clock tree
exists. From the clock tree on, the figures are the flow's own, at both corners in
one session. Area is macros and cells, with utilisation over the L's core.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 12 10 10 8 24

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - First synthesis, ``BUTTERFLIES = 1``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 69,988 logic cells, 1.026 mm2 of logic
   * - First synthesis, ``BUTTERFLIES = 2``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 84,754 logic cells, 1.204 mm2 of logic
   * - Placement 1, ``test_mode`` timed
     - detailed placement
     - -6.562
     - -10,402.7
     - -0.286
     - not routed
     - not routed
     - 3.194 mm2, 57.8%
   * - Placement 1, ``test_mode`` untimed
     - detailed placement
     - -6.562
     - -4,756.6
     - -0.286
     - not routed
     - not routed
     - 3.194 mm2, 57.8%
   * - Placement 1, metrics reports skipped
     - detailed placement
     - -6.562
     - -4,756.6
     - -0.286
     - not routed
     - not routed
     - 3.194 mm2, 57.8%
   * - Route 1, clock tree with SRAM clocks hung on branches
     - clock tree, hold repair
     - -2.62
     - -2,653.7
     - +0.09
     - not routed
     - not routed
     - 
   * - Route 1, clock tree with SRAM clock buffers
     - clock tree, hold repair
     - -2.62
     - -2,436.5
     - +0.09
     - not routed
     - not routed
     - 3.377 mm2, 61.1%
   * - Route 1, global route with Metal5 at 0.15
     - global route, stopped
     - 
     - 
     - 
     - 1 (Metal5)
     - not routed
     - 
   * - Route 1, global route with Metal5 at 0.05
     - global route, antenna repair
     - 
     - 
     - 
     - 0
     - not routed
     - 
   * - Route 1, detailed route
     - detailed route, second antenna round not finished
     - 
     - 
     - 
     - 0
     - 0 router markers before the last diode
     - 
   * - Placement 2, restructured RTL of 4699edc
     - detailed placement
     - -3.332
     - -3,346.1
     - -0.290
     - not routed
     - not routed
     - 3.736 mm2 of synthesised cells and macros, 58.8%
   * - Route 2, RTL of 73386af, placement with setup repair
     - detailed placement
     - -0.708
     - -12.4
     - -0.285
     - not routed
     - not routed
     - 54.0% starting, 59.1% placed
   * - Route 2, clock trees
     - clock tree, hold repair
     - -0.28
     - -10.0
     - +0.10
     - not routed
     - not routed
     -
   * - Route 2, global route (three attempts)
     - global route, stopped
     -
     -
     -
     - 167, 99, 33
     - not routed
     -
   * - Route 3, frozen RTL of f068e39 on the old outline
     - detailed placement, stopped
     - -0.390
     - -9.1
     - -0.284
     - not routed
     - not routed
     - 54.2% starting, floorplan check failed
   * - Route 3, resized L (3,024 x 2,326 um)
     - detailed placement
     - -0.338
     - -10.1
     - -0.290
     - not routed
     - not routed
     - 53.0% starting, 58.1% placed
   * - Route 3, clock trees
     - clock tree, hold repair
     - -0.21
     - -2.0
     - +0.10
     - not routed
     - not routed
     -
   * - Route 3, routed, extracted, first full sign-off
     - GDS; ECO stage stopped
     - -8.07
     - -857.8
     - -0.163
     - 0
     - 0 router violations; deck in the sign-off record
     - 61.6% of the L's core
   * - Route 4a, bank registers in bands, channels closed (``runs/route_4.rst``)
     - global route, failed
     - -0.073 placed, -0.18 after the tree
     - -1.4, -0.28
     - +0.10
     - 1,666 after 50 passes
     - not routed
     - 58.0% placed
   * - Route 4b, the same bands, channels open
     - global route, stopped
     - -0.162 placed, -0.32 after the tree
     - -2.8, -2.08
     - +0.10
     - 1,222 after 20 passes
     - not routed
     - 58.0% placed
   * - Route 4c, read registers in bands
     - GDS, ECO layout
     - -0.464 placed, -0.25 after the tree, -3.82 extracted (sign-off)
     - -8.6, -7.24, -84.6
     - -0.095 extracted (slow)
     - 0 after 12 passes
     - 0 router violations after two antenna rounds
     - 58.0% placed, 61.5% final
   * - Route 4c, ECO stage, second version with clock-pin buffers
       (``runs/route_4.rst``)
     - GDS
     - -1.679 extracted (sign-off), recovery -0.453
     - -25.0
     - -0.179 (slow), -0.129 (fast)
     - 
     - 0 router violations, no antenna net
     - 
   * - Route 4d, route 4c's tree, repair on the global routes with the fitted RC
     - GDS
     - -0.410 on the global routes, -0.39 extracted (the ECO's first report)
     - -4.6 on the global routes, -0.47 extracted
     - -0.09
     - 0
     - 0 router violations after two antenna rounds
     - 
   * - Route 4d, ECO layout (``runs/route_4.rst``)
     - GDS
     - -0.218 extracted (sign-off)
     - -0.35
     - -0.073 (fast)
     - 
     - 0 router violations, no antenna net
     - 61.7% final
   * - Route 5, leaf buffers for stranded clock sinks, chains clear of the
       synchronisers, 25% design-rule margins on the global routes
       (``runs/route_5.rst``)
     - GDS
     - -0.505 placed, -0.21 after the tree, -0.243 on the global routes after
       repair, +0.014 extracted (sign-off's extraction, the repair stage's
       first report)
     - -2.49 after the tree, -0.9 on the global routes
     - +0.10 after the tree, -0.075 extracted (fast)
     - 0 after 13 extra passes
     - 0 router violations after two antenna rounds
     - 53.0% starting, 58.0% placed
   * - Route 5, one round of ``make repair`` (``runs/route_5.rst``)
     - GDS
     - -0.105 extracted (sign-off ``--only``, 2 endpoints)
     - -0.136
     - +0.007
     - 
     - 0 router violations, no antenna net
     - 62.0% final
   * - Route 6, clean ``make signoff`` of 52317f2, second leaf step for the
       SRAM clock pins (``runs/route_6.rst``)
     - GDS
     - -0.505 placed, -0.164 on the global routes after repair, +0.065
       extracted (sign-off's extraction, the repair stage's first report)
     - 
     - -0.047 extracted (fast), -0.090 at slow
     - 0
     - 0 router violations after one antenna round
     - 
   * - Route 6, first attempt of the repair stage, two rounds
       (``runs/route_6.rst``)
     - GDS
     - -0.934 extracted (recovery, the clk reset tree through a delay cell
       used as a fanout buffer; clk group +0.044)
     - -97.1
     - -0.010
     - 
     - 
     - 
   * - Route 6, second attempt of the repair stage, two rounds, and the base's
       sign-off with ``--record`` (``runs/route_6.rst``)
     - GDS
     - +0.060 extracted (sign-off)
     - 0
     - -0.021 (fast, 1 endpoint at phase bank 1's ``A_DIN[3]``), +0.068 at
       slow
     - 
     - 0 router violations; sign-off antenna 1 net (``repair_port_7/A``)
     - 1.601 mm2 of cells (sign-off)
   * - Splice revision on route 5's repaired layout, ``make splice`` with one
       repair round (``runs/splice_layout.rst``)
     - GDS
     - -0.315 after the ECO, +0.010 after the round (full sign-off; it failed
       only on mutants, 25 of 30, and on the missing recorded row)
     - 
     - +0.007
     - 
     - 0 router violations, no antenna net
     - 244 cells added, none moved, 119 swept
   * - Route 7, ``make signoff`` of 57337cb from the tree-stage experiment's
       kept stages, two repair rounds, the base's sign-off again from
       ac2b883 (``runs/route_7.rst``)
     - GDS
     - +0.103 extracted before repair, +0.100 after (sign-off)
     - 0
     - -0.164 before repair (fast, 12 endpoints), +0.029 after (fast; sign-off)
     - 0
     - 0 router violations; sign-off DRC and antenna clean
     - 1.601 mm2 of cells (sign-off)
   * - Splice revision on route 7's repaired layout, ``make splice`` with one
       repair round (``runs/route_7.rst``)
     - GDS
     - -0.046 after the ECO, +0.101 after the round (sign-off)
     - 0
     - +0.030 (fast; sign-off)
     - 
     - 0 router violations, sign-off DRC and antenna clean
     - 244 cells added, none moved, 119 swept
   * - Release 1.0, ``make signoff`` of a983339 into an empty build folder,
       two repair rounds (``runs/release_1_0.rst``)
     - GDS
     - +0.103 extracted before repair, +0.100 after (sign-off)
     - 0
     - -0.164 before repair (fast, 12 endpoints), +0.029 after (fast; sign-off)
     - 0
     - 0 router violations; sign-off DRC and antenna clean
     - 1.601 mm2 of cells (sign-off)
   * - Splice revision on release 1.0's repaired layout, ``make splice`` with
       one repair round (``runs/release_1_0.rst``)
     - GDS
     - -0.046 after the ECO, +0.101 after the round (sign-off)
     - 0
     - +0.030 (fast; sign-off)
     - 
     - 0 router violations, sign-off DRC and antenna clean
     - 244 cells added, none moved, 119 swept
   * - Release 1.1, ``make signoff`` of d522ba1 into an empty build folder,
       two repair rounds (``runs/release_1_1.rst``); both sign-offs and both
       release runs print ``SIGNOFF PASS``
     - GDS
     - +0.103 extracted before repair, +0.100 after (sign-off)
     - 0
     - -0.164 before repair (fast, 12 endpoints), +0.029 after (fast; sign-off)
     - 0
     - 0 router violations; sign-off DRC and antenna clean
     - 1.601 mm2 of cells (sign-off)
   * - Splice revision on release 1.1's repaired layout, ``make splice`` with
       one repair round (``runs/release_1_1.rst``)
     - GDS
     - -0.046 after the ECO, +0.101 after the round (sign-off)
     - 0
     - +0.030 (fast; sign-off)
     - 
     - 0 router violations, sign-off DRC and antenna clean
     - 244 cells added, none moved, 119 swept
   * - Route 8, ``make signoff`` of 2fcb672 (the smoother mend) over the
       working folder's layout, two repair rounds (``runs/route_8.rst``); the
       base printed ``SIGNOFF PASS``, the splice revision failed ``frozen``
       and the own clock check failed on phase bank 2
     - GDS
     - -0.925 extracted before repair, +0.079 after (sign-off)
     - 0
     - -0.074 before repair (slow), +0.012 after (fast; sign-off)
     - 0
     - 0 router violations; sign-off DRC and antenna clean
     - 1.616 mm2 of cells (sign-off)
   * - Splice revision on route 8's repaired layout, ``make splice`` with one
       repair round (``runs/route_8.rst``)
     - GDS
     - -0.468 after the ECO, +0.079 after the round (sign-off)
     - 0
     - +0.012 (fast; sign-off)
     - 
     - 0 router violations, sign-off DRC and antenna clean
     - 220 cells added or moved (217 added in the ECO's report, 125 swept)
   * - Route 9, ``make layout`` of 413ee77 with ca763bd (the mean pass), two
       repair rounds (``runs/route_9.rst``); not signed off
     - GDS
     - -0.471 after two rounds (the repair check, slow)
     - -0.487
     - +0.030 (fast)
     - 0
     - 0 router violations
     - 77,006 logic cells, 47% utilisation at placement
   * - Route 10, ``make layout`` of 35e36d4 (the RTL of b1447ae: the volume
       rule, the capture without its zero pass), two repair rounds, then the
       clock-leaf ECO and a third round (``runs/route_10.rst``); the base
       printed ``SIGNOFF PASS`` before the leaves, and with them the own
       clock check fails the SRAM lead at fast
     - GDS
     - -0.246 at global route (estimated), -0.087 extracted before repair,
       +0.005 after two rounds (sign-off); +0.146 with the leaves and round 3
       (repair check)
     - 0
     - -0.041 before repair (fast, 16 endpoints), +0.031 after two rounds
       (fast; sign-off); +0.022 with the leaves (fast; repair check)
     - 0
     - 0 router violations; sign-off DRC and antenna clean before the leaves
     - 79,764 logic cells, 54.4% starting utilisation; 1.703 mm2 of cells
       (sign-off, before the leaves)
   * - Splice revision on route 10's two-round layout, ``make splice`` with
       one to three plain rounds (``runs/route_10.rst``); not signed off
     - GDS
     - -0.957 after the ECO, -0.381, -0.088 and -0.084 after rounds 1 to 3
       (repair check)
     - -0.084 after round 3
     - +0.030 (fast; repair check)
     - 
     - 0 router violations
     - 195 cells added, none moved, 108 removed; 9 more in the rounds
   * - Route 11, ``make layout`` of 2b3ca01 and ``make repair`` of 2b38a96
       (the RTL of b1447ae; SRAM clocks routed round the macros, with leaves),
       three repair rounds (``runs/route_11.rst``); signed off
     - GDS
     - -0.245 extracted before repair, -0.104 after two rounds, +0.067
       after three (repair check and sign-off)
     - -0.561 before repair, 0 after three rounds
     - -0.043 before repair (fast, 12 endpoints), +0.024 after two rounds,
       +0.031 after three (fast; repair check and sign-off)
     - 0
     - 0 router violations; ``SIGNOFF PASS`` (29 passed) and the release run
       (30 passed); own checks pass
     - 79,715 logic cells, 54.4% starting utilisation; 1.699 mm2 of cells
       (sign-off)
   * - Splice revision on route 11, ``make splice`` and ``make
       frozen-except`` at 1ff4ebf (``runs/route_11.rst``); signed off
     - GDS
     - -0.752 after the ECO, -0.007, +0.022 and +0.065 after rounds 1 and 2
       and the long-net stage; +0.065 at sign-off
     - 0 after round 2
     - +0.031 (fast; sign-off)
     - 
     - 0 router violations; ``SIGNOFF PASS`` (30 passed); own checks pass
     - 195 cells added by the ECO, 44 long-net buffers, 1 base cell moved,
       108 removed (240 of 300 added or moved)

The record "Flow checks seen to fail" has each of the flow's checks failing once on a bad input.
