Route 3: the frozen RTL on the resized L, to GDS and sign-off
=============================================================

This is the first full pass of the frozen RTL (f068e39). It ran from a clean
worktree on eight threads with the flow of 3e5eddc: synthesis and placement
with the flow of 5784b9a, which is the same for those stages, and the clock
trees onwards with 3e5eddc. A first try of the same RTL on the old outline
(2,990 x 2,300 um) was stopped after placement, because the floorplan check
failed on it:

::

   core over the L 5528023 um2, starting utilisation 54.2%, placed 59.1%
   FAIL starting utilisation 54.2% is not 53%

The copies that the timing restructures added (about 1,400 cells over the RTL of
placement 2) had taken the outline past 53%. The outline was grown to
3,024 x 2,326 um with the same 40% x 45% notch, and macros, pins and the grid
followed it through their scripts.

Placement
---------

::

   core over the L 5652447 um2, starting utilisation 53.0%, placed 58.1%
   scan chains [1299, 1299, 1298, 1299, 1299, 1299, 1298, 1299], 10390 scan flops, 4 synchroniser flops
   FLOORPLAN CHECK PASS

Synthesis gave 153,321 cells with ABC's buffers (3.74 mm2 with the macros). The
placement repair took setup at the slow corner from -1.646 ns (94 endpoints) to
-0.338 ns, inside the stage's target of -0.43 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - Placement 2 (4699edc)
     - Route 2 (73386af)
     - Route 3 (f068e39)
   * - Setup WNS (ns)
     - -3.332
     - -0.708
     - -0.338
   * - Setup TNS (ns)
     - -3,346.1
     - -12.4
     - -10.1
   * - Hold WNS, fast corner (ns)
     - -0.290
     - -0.285
     - -0.290

The worst paths after placement were the read data of T6 and T7 (-0.34 and
-0.30 ns with ideal clocks, which the early SRAM clock branch takes back), a
cross-power lane select into the picture product (-0.31 ns), the reset release
into the warp's line bank registers (-0.21 ns) and the capture's box start into
its accumulator (-0.17 ns).

Clock trees
-----------

On the resized outline the first choice of SRAM clock branch left T4 and T7
late (-0.31 and -0.11 ns) and T6 and P1 short (0.11 ns), because no branch
within 500 um of them was early enough. ``flow/cts_post.tcl`` now measures each
bank once its buffer is placed and moves a bank that leads by less than 0.3 ns
to a branch up to 1,200 um away, with the buffer halfway. Every bank then
leads its tree's registers at the slow corner:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lead at the slow corner (ns)
   * - T0 to T3
     - 0.334, 0.335, 0.316, 0.351
   * - T4 to T7
     - 0.273, 0.395, 0.257, 0.415
   * - P0 to P2
     - 0.319, 0.327, 0.318
   * - L0 to L4
     - 0.362, 0.442, 0.333, 0.347, 0.346

Every leaf drives at most 7 sinks. ``axil_clk`` took 17 ``sg13g2_buf_4`` at its
root and arrives 0.142 ns after ``clk``'s mean at the slow corner. After the
tree, repair left setup at -0.21 ns (TNS -2.0 ns) and hold at +0.10 ns with
2,067 hold buffers. The worst clock-pin slew with estimated wires is 0.628 ns,
at ``u_tile_bank_4.b_mask_q[15]``.

Global and detailed routing
---------------------------

The narrower SRAM straps (1.6 um, from 3.0) left one overflow below T2's east
corner (Metal5, capacity 25, usage 26) with Metal5 at 0.05 and 30 rip-up
passes. With Metal5 fully available to the router and 50 passes the global
route had no overflow. 1,248 SRAM antenna diodes went in before it, and the
router's antenna repair found 180 violations after global routing.

Detailed routing reached 0 violations in its sixth pass (28,325 after the
first, 8,638 after the second). The first antenna round found 51 violations
and the second 4, each followed by a detailed route back to 0. The final report
then stopped on ``[ERROR ODB-1111] You cannot delete a system created
obstruction``: it clears every obstruction before writing the DEF, and the
notch's obstructions belong to the rectilinear die. ``flow/final_pre.tcl``
keeps those, and the final report, the extraction and the GDS (113.5 MB) then
ran. The flow's own drop estimate on the extracted layout was 6.6 mV (0.55%).

.. image:: route_3_layout.png

The global router's overflow after its fifth rip-up pass, before the late
passes cleared it:

.. image:: route_3_grt_pass5.png

Timing after routing
--------------------

The flow skips repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``),
and the routed layout shows what that costs. Setup at the slow corner fell from
-0.21 ns after the tree to -8.07 ns, on nets that the tree's estimate took to be
short:

::

   ^ u_cross_power.active$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)     0.377    3.612
   ^ fanout14441/X (sg13g2_buf_1)                              0.333    3.945
   v _260834_/Y (sg13g2_nand2_1)                               1.552    5.497
   v fanout11641/X (sg13g2_buf_1)                              1.776    7.273
   ^ fanout10383/X (sg13g2_buf_1)                              2.435   10.965
   v _273277_/Y (sg13g2_nand2_1)                               3.404   16.223
   ^ u_cross_power.previous[84]$_DFFE_PP_/D                            17.449

The second cause is the tile banks' read registers. T4 faces down, with its
pins on its south edge, but placement put the buffer that ``A_DOUT[4]`` drives
at (1,046, 512), above the macro's north edge at 502. The net is 2,623 um long
for a 30 um gap, because it has to go round the macro, and the pin carries
587 fF against Liberty's 64 fF. The placer measures that net by its bounding
box and cannot see the detour. The read and write registers of every bank have
to be held on the pin side of their macro before global placement, and repair
has to run after global routing. Both are for the next pass.

The ECO stage (``make eco``) did not repair anything. It stopped in its first
``repair_timing`` with ``[ERROR RSZ-0074] Failed to build tree from global
routes for pin '_203603_/Y' and net '_121596_'``: ``global_route
-start_incremental`` on the routed database left the resizer with partial
global routes. It has not yet run to the end on any layout.

Clock trees on the extracted layout
-----------------------------------

``make clock-check CLOCK_STAGE=6_final`` read the layout with its extraction in
each mode at each corner. The three modes gave the same figures, because the
clock gates pass the clock in every mode. Mean register arrival and spread, in
ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow
     - Typical
     - Fast
   * - ``clk``, ungated registers
     - 3.329, 0.756
     - 2.175, 0.632
     - 1.547, 0.555
   * - ``cross_power_clk``
     - 3.118, 0.494
     - 2.050, 0.390
     - 1.452, 0.324
   * - ``transform_clk``
     - 3.138, 0.193
     - 2.053, 0.131
     - 1.445, 0.096
   * - ``axil_clk``
     - 3.433, 0.317
     - 2.172, 0.244
     - 1.499, 0.203

The check failed on two counts. ``axil_clk`` arrives 0.235 ns after ``clk``'s
mean at the slow corner (0.076 ns at typical, 0.017 ns at fast), against the
0.15 ns that the tree stage left when it arrived 0.142 ns late on estimated
wires. T4's clock pins arrive 0.033 ns after its tree's registers at the fast
corner. The worst clock-pin slew is 1.155 ns at the slow corner, at
``u_tile_bank_4.b_wdata_q[11]``, on a leaf that routing took round T4 as it did
the read data. Every leaf still drives at most 7 sinks.

Own checks on the final layout
------------------------------

``make own-checks`` on the base variant's layout:

::

   CHECK PASS 8 chains, 10390 flops, 2698 shift cycles
   CHECK PASS 10 control outputs known in every cycle after reset      (1_2_yosys.v)
   CHECK PASS 10 control outputs known in every cycle after reset      (6_final.v)
   CHECK PASS 6_final.gds: 0 TopMetal2 shapes, no TM2.bR marker

The floorplan check on ``6_final.odb`` passed, with 61.6% of the L's core
occupied after the tree, hold buffers, diodes and repair (58.1% at placement).

First full sign-off
-------------------

``signoff run signoff/crossbeam_stab.toml -D layout=base -j 8 --record`` ran on
the base variant's layout, because the ECO layout does not exist. The lock was
not compared in this worktree (CI compares it). Results, each mode at each
corner where the check is timed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, sdc, constrained, exceptions
     - pass (coverage 99.3% of lines, 98.4% of branches)
   * - equiv, rtl, crossings
     - pass, with ``scan_en`` and ``test_mode`` at 0
   * - structure
     - pass once the lockup latch, the constant response bits and the unread
       address and data bits were listed with their reasons
   * - placement, macros, grid, routing, corners, parasitics
     - pass
   * - ir
     - pass, 0.05% on each rail, fed over its 60 TopMetal1 pin shapes as ideal
       supplies (no package or bump model)
   * - size
     - open, 73,773 logic cells against 48,000
   * - mutants
     - open, 25 of 30 (bar 26), 18 of 20 in control logic
   * - slack
     - open, setup -8.07 ns (func, slow, 436 endpoints) and -0.94 ns (typical),
       recovery -0.82 ns (slow), hold -0.150 ns (slow, every mode) and
       -0.163 ns (fast, every mode, 76 endpoints)
   * - electrical
     - open, 1,070 slew and 501 capacitance misses at the slow corner
   * - clocks
     - open, 7 register clock pins over 150 ps at typical (worst 1,103 ps)
   * - antenna
     - open, one net at a ratio of 206.6 (limit 200)
   * - gatesim, power, drc, lvs, goals, faults, levels, record
     - not finished when this record was first written (the run had been going
       for 70 minutes and was in the GDS decks); see the second run below

The worst paths of each mode and corner are in the sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The worst of each:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func, slow
     - -8.07 ns, ``u_cross_power.active`` to ``previous[84]``
     - -0.150 ns, ``u_phase_bank_1.wdata_q[39]`` to the macro's ``A_DIN[39]``
   * - func, typical
     - -0.94 ns, ``u_cross_power.active_copy[6]`` to ``previous_lane[28]``
     - -0.104 ns, the same path
   * - func, fast
     - met
     - -0.163 ns, ``u_perforation_product.product_im[7]`` to
       ``u_tile_bank_4.b_rdata[7]`` (its scan input)
   * - shift and capture, each corner
     - met (40 ns)
     - as func at the same corner

Full sign-off to the end
------------------------

The first run was stopped before it ended. The same command,
on six cores (``-j 6 --record --out build/signoff/base_full2``, from a worktree
at 1520389 with the layout unchanged), ran to the end in 1 h 47 min and wrote
``runs/signoff.csv``. Its verdict line:

::

   SIGNOFF FAIL crossbeam_stab (not signed off): 18 passed; failed: gatesim, power, lvs,
   record; open: mutants, size, antenna, drc, slack, clocks, electrical; not applicable:
   lock, frozen, rebuilt, levels, faults

gatesim, power, lvs and record failed only because their open rows (written
while the first run had not reached them) had nothing left to cover; the rows
were removed. The checks that the first run had not reached:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - pass, 14 items; the gate-level bench runs on the final netlist
   * - power
     - pass, 66.35 mW; activity from a run without cell delays, so glitch power
       is left out
   * - lvs
     - pass, 12 items; the three SRAM masters are black boxes (the kit's)
   * - drc
     - open, 3 of 4 items: 2,413 M5.b (Metal5 space or notch, 0.21 um), all in
       the supply grid (below); density was not checked
   * - goals
     - pass
   * - levels, faults
     - not applicable (no hardened block, no ``[[fault]]``)
   * - record
     - pass; 15 figures written to ``runs/signoff.csv``

Each M5.b marker is a 0.18 um gap under a TopMetal1 strap, between a core
Metal5 strap and the Metal5 pad of the TopVia1 array that stacks up from a
Metal1 rail of the same net, for example at (17.68 to 22.48, 1160.77 to
1160.95). The grid's straps were meant to lie midway between two rails, but
their offset counts from the core's edge at 10 um, which is not on the rows'
3.78 um grid, so some straps come within 0.18 um of a rail's pad.
``flow/m5_notch.tcl`` fills each such gap with a Metal5 rectangle of the same
net; on this layout's database it found exactly 2,413.

