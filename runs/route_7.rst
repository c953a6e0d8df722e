Route 7: make signoff with the tree stage of 759b3b0 and the repair stage of 3d219af
====================================================================================
Route 7 is ``make signoff NUM_CORES=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
in a fresh clone of 57337cb (from 21:01 UTC on 2026-12-26). Its build folder
started as a copy of the tree-stage experiment's (route 6, last section), whose
stages ran at eight threads on the same placed database with the content of
every input equal to this commit's. ``flow/stage.py`` therefore kept synthesis,
placement, the tree, global and detailed routing, the final report and the GDS
by their keys::

   stage base_cts: inputs and outputs unchanged since 2026-12-26 15:15:05 UTC, kept
   stage base_route: inputs and outputs unchanged since 2026-12-26 18:06:47 UTC, kept
   stage base_gds: inputs and outputs unchanged since 2026-12-26 18:41:04 UTC, kept

and the run began at the repair stage's rounds, whose script (``flow/repair.tcl``)
changed after that experiment. The placed database is route 6's (synthesis
and placement of route 6 kept by key in the experiment); the tree, routing and
final report are the experiment's, recorded in route 6's last section. The
machine carried nothing else while the rounds ran.

Post-route repair
-----------------
Round 1 (21:03 to 21:43) timed the sign-off's extraction of the routed layout,
the same figures as the experiment's::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.103 ns on 0 endpoints (TNS 0.000 ns), hold -0.124 ns on 4 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold -0.164 ns on 12 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 12 pins over the slew limit, 5 over the capacitance limit

It buffered 5 scan ports (route 6: 8) and put a diode beside the one output
port buffer (``scan_out[5]``, the net that failed antenna at route 6's
sign-off). The hold step of 130c466 then put a ``sg13g2_dlygate4sd1_1`` ahead
of each of the 12 endpoints that missed hold on the extraction, before any
other change::

   [INFO FLW-0992] u_phase_bank_0.u_macro/A_DIN[43] misses hold at slow by -0.124 ns: repair_1_hold_0
   [INFO FLW-0992] ana_tlast$_DFF_P_/D misses hold at fast by -0.164 ns: repair_1_hold_4
   [INFO FLW-0992] u_tile_bank_4.u_macro/B_DIN[11] misses hold at fast by -0.034 ns: repair_1_hold_5
   ...
   [INFO FLW-0992] u_cross_power.previous[100]$_DFFE_PP_/D misses hold at fast by -0.001 ns: repair_1_hold_11

The design-rule repair resized 2 cells and inserted 22 buffers in 25 nets,
its second and third passes with 20% and 40% margins took 5 and 2 nets, and 5
pins still over the slew limit on the stage's own estimate got a buffer of
their own (``FLW-0976``). The resizer's hold repair then inserted 2 buffers.
In all 81 cells were new, resized or moved and 172 nets were routed again:
detailed routing went from 1,504 violations to 0 in four passes; one antenna
round (3 nets, 10 diodes) ended at 0 violations, and the last antenna check
found no net.

Round 2 (21:43 to 22:09) timed round 1's output on its extraction::

   [INFO FLW-0973] 5_repair_1, slow: setup 0.106 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1, fast: setup 3.478 ns on 0 endpoints (TNS 0.000 ns), hold 0.027 ns on 0 endpoints
   [INFO FLW-0974] 5_repair_1, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 5_repair_1, fast: 0 pins over the slew limit, 0 over the capacitance limit

It buffered no port, added no delay cell and changed no cell (``round 2: 0
cells new, resized or moved, 0 nets to route again``). The resizer's hold
repair in it again read figures that are not the extraction's: it started at
+0.027 ns and ended at -0.139 ns on ``m_warp_tvalid$_DFF_PN0_/D`` with no cell
added (``RSZ-0064``), as at route 6; since it changed nothing, its output is
round 1's layout. The stage's check on the final database, on the sign-off's
extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.100 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.029 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

Clock check of the repaired layout
----------------------------------
``make clock-check CLOCK_STAGE=6_final VARIANT=repair`` (22:50, beside the
sign-off) passed in all nine mode and corner sessions (``CLOCK CHECK PASS``).
The repair stage adds no clock buffer, so the figures are the tree stage's
routed ones: phase bank 1 leads its registers by 0.404, 0.259 and 0.183 ns at
slow, typical and fast (route 6: 0.030, -0.019 and -0.040 ns); the least lead
of any SRAM clock pin is tile bank 4's, 0.207, 0.105 and 0.054 ns; the worst
clock-pin slew is 0.057 ns at slow and 0.041 ns at typical, over 10,421 clock
pins; ``axil_clk``'s mean register arrival is within 0.09 ns of ``clk``'s.

Worst paths by mode and corner
------------------------------
The base's sign-off (next section) reports the worst path of each class in
each mode and corner. Register-to-register setup and hold, in ns, with the
path's ends:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup path
     - Hold
     - Hold path
   * - func, slow
     - 0.100
     - ``u_sequencer.cross_power_start`` to ``u_cross_power.previous_lane[33]/D``
     - 0.063
     - ``u_tile_bank_3.b_wdata_q[24]`` to ``u_tile_bank_3.u_macro/B_DIN[24]``
   * - func, typical
     - 3.358
     - ``u_transform.exponent[0]`` to ``u_peak.limit[22]/D``
     - 0.054
     - as at slow
   * - func, fast
     - 4.078
     - ``s_ana_tuser[1]`` to ``ana_tuser[1]/D``
     - 0.029
     - ``u_phase_bank_1.wdata_q[16]`` to ``u_tile_bank_4.a_rdata[2]/SCD``
   * - shift and capture, slow
     - 3.533
     - ``axil_rst_n`` to ``perf_box_height[1]/D`` (cell ``_284631_``)
     - 0.063
     - as in func
   * - shift and capture, typical
     - 5.577
     - as at slow
     - 0.054
     - as in func
   * - shift and capture, fast
     - 6.690
     - as at slow
     - 0.029
     - as in func

The other classes' worst figures: recovery +0.720 ns at func slow
(``u_clk_reset_sync.stage_2`` to ``u_transform.tile_b_wdata[78]/RESET_B``),
removal +0.866 ns at fast, output setup +2.721 ns (``m_warp_tlast``) and output
hold +0.152 ns (``s_axil_rdata[7]``) at fast, pulse width +3.854 ns at an SRAM
clock pin.

Sign-off of the base
--------------------
``make signoff`` started ``signoff run signoff/crossbeam_stab.toml -j 8
--record`` on the repaired layout at 22:25, beside the splice revision's
build. The machine has 47 GB; that run, a second sign-off of the base and the
splice revision's sign-off were then all in DRC or LVS together, and the
kernel's out-of-memory killer stopped the first base run at about 00:10 (its
log ends ``Killed``, with no verdict). Before that it had passed 27 checks and
failed two only on open rows with nothing under them::

   FAIL  antenna      1 of 2 items passed, 160 s
           fail pending/*: nothing fails under the pending row crossbeam_stab:antenna: remove the row
   FAIL  slack        57 of 58 items passed, 429 s
           fail pending/*: nothing fails under the pending row crossbeam_stab:slack: remove the row

The two rows were removed (ac2b883), and the base's sign-off ran again on the
same layout from a clone of ac2b883 whose build folder reads route 7's flow
results (``make signoff-base SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``, 23:11
to 01:03; the splice revision's DRC was paused for nine minutes while this
run's DRC needed the memory)::

   SIGNOFF OPEN crossbeam_stab (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.6011e+06 wire_length_um=6.1766e+06 power_mw=68.435 period_ns=8.51 setup_slack_ns=0.099718 hold_slack_ns=0.029368 timed_endpoints=79505 exceptions=10 excepted_endpoints=19596 max_delays_ns=8.51

``runs/signoff.csv`` holds these figures. The checks' own lines:

- slack: 57 of 57 items; setup +0.100 ns at slow, hold +0.029 ns at fast, the
  worst paths in the section above.
- electrical: no pin over a limit; the worst slew at slow is phase bank 2's
  ``A_DIN[34]`` at 0.553 ns (at most 0.595), the worst capacitance phase bank
  2's ``A_DOUT[32]`` at 57.2 fF (at most 64), fanout at most 8.
- antenna: ``0 nets break an antenna rule``.
- clocks: clock-pin slew 41.4 ps at typical over 10,391 pins (at most 150);
  port skew at most 0.369 ns for ``clk`` (``ana_tlast``'s register) and
  0.032 ns for ``axil_clk``.
- DRC: 862 KLayout rules, no marker; the GDS holds every shape and cell of the
  database; the SRAMs are the kit's black boxes, and density was not checked.
- LVS: 294,907 instances, 99,221 nets and 244 ports compared, no open, short,
  port or pin-label fault; the SRAMs are the kit's black boxes, with no fault
  at their edges.
- IR drop: 0.072% on VSS and 0.082% on VDD (static, ideal supplies at the 60
  TopMetal1 pin shapes of each rail).
- routing: 0 violations, 0 opens of 98,072 signal nets, nothing above Metal5.
- power: 68.43 mW on the workload run at typical (func).
- size: 73,773 cells against 148,000 planned (at most 111,000); coverage
  99.33% of lines and 98.38% of branches; bench, gatesim, equiv, rtl,
  structure, crossings, grid, macros, corners, parasitics, exceptions,
  constrained, sdc, placement, design, lock and goals pass.
- mutants, open: 25 of 30 (bar 26) and 18 of 20 in control, as before; the
  survivors are those of ``runs/mutants.rst``.

The repair stage's check and the sign-off agree on setup (+0.100 ns) and on
hold at fast (+0.029 ns) to the picosecond.

Own checks of the base
----------------------
Run by hand on the repaired layout while the splice revision's sign-off ran
(``make check-floorplan-final own-checks VARIANT=repair``, and the clock check
above): the floorplan check passed; the scan shift passed (``CHECK PASS 8
chains, 10388 flops, 2698 shift cycles``); the four-state simulation after
reset passed on the synthesised and the final netlists (10 control outputs
known in every cycle); the TopMetal2 check passed (``0 TopMetal2 shapes, no
TM2.bR marker``). ``make signoff`` runs the same targets again at its end
(below).

Splice revision on route 7
--------------------------
``make splice`` ran on the base's final layout from 22:25: synthesis of the
patched RTL, then the ECO (``flow/splice.tcl``)::

   [INFO FLW-1004] 239 cells added, 39 inputs rewired, 119 cells swept
   [INFO FLW-1008] u_cross_power.picture_clear$_DFFE_PN1P_ on clkleaf_84_net16999, 2 sinks, 225.7 um from its sinks
   [INFO FLW-1013] u_sequencer.splice_skipped$_DFFE_PN0P_ in chain 7 between u_capture.u_pic.column_before_first\[6\]$_DFFE_PN1P_ and u_capture.u_pic.column_before_first\[5\]$_DFFE_PN1P_, 874.9 um longer
   [INFO FLW-1013] u_status.status_zeroed$_SDFFE_PN0P_ in chain 1 between u_cross_power.u_perforation_product.re_im_high\[12\]$_DFF_P_ and u_cross_power.u_perforation_product.re_im_low\[17\]$_DFF_P_, 1537.1 um longer
   [INFO FLW-1021] 5 buffers for the fanout limit
   [INFO FLW-1015] 244 cells added, 0 moved, 119 removed, 634 nets to route

Each of the five new flops hangs on an existing leaf of its clock and sits in
an existing chain; two chain detours are long (875 and 1,537 um); the splice's sign-off
timed shift mode at +3.537 ns setup and +0.030 ns hold over all paths. Detailed routing of the 634 nets
ended at 0 violations, with one antenna round (6 diodes). The splice's
repair round timed the sign-off's extraction of the ECO's layout::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.046 ns on 1 endpoints (TNS -0.046 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints

and sized up one cell on that endpoint (``u_cross_power.u_picture_product.product_re[14]``),
with no port buffer, diode or delay cell needed and 3 nets routed again. Its
check on the final database::

   [INFO FLW-0973] 6_final, slow: setup 0.101 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The splice layout's own checks, run by hand before its sign-off ended: the
clock check passed in all nine sessions (phase bank 1 0.403/0.258/0.182 ns
early; tile bank 4 0.207/0.105/0.054 ns; worst clock-pin slew 0.041 ns at
typical over 10,426 pins), the floorplan check passed, the scan shift passed
(``CHECK PASS 8 chains, 10393 flops, 2700 shift cycles``), and the four-state
and TopMetal2 checks passed.

Sign-off of the splice revision
-------------------------------
``signoff run signoff/crossbeam_stab_splice.toml -j 8 --record`` (from 00:06,
with the checkout at 57337cb; its DRC paused for nine minutes, above) on the
splice layout::

   SIGNOFF OPEN crossbeam_stab_splice (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.6025e+06 wire_length_um=6.2111e+06 power_mw=68.474 period_ns=8.51 setup_slack_ns=0.10118 hold_slack_ns=0.030445 timed_endpoints=79544 exceptions=10 excepted_endpoints=19616 max_delays_ns=8.51 cells_added_or_moved=244

- frozen: ports, pins, pin order, outline, placement and clock tree show 0
  changes against the base's final database, and every ``frozen.except`` name
  matches a change.
- equiv: 98 of 98 outputs, 10,397 registers' next states, clocks, resets and
  4,118 macro inputs proved equal to the resynthesised patched RTL's netlist.
- bench: 12 runs pass, the five splice runs among them (bit set and clear,
  written in mid-frame, a splice as the first frame after reset, back-to-back
  splices); coverage 99.33% of lines and 98.38% of branches.
- slack: setup +0.101 ns (func, slow, the base's path), hold +0.030 ns (fast)
  and +0.063 ns (slow); electrical, antenna, clocks (41.4 ps), routing
  (0 violations, 0 opens of 98,197 nets), DRC (862 rules, no marker), LVS
  (294,992 instances, 99,346 nets, 244 ports), IR drop (0.072% and 0.082%),
  power 68.47 mW and the goals (244 cells added or moved, at most 300) pass.
- mutants, open: 25 of 30 (bar 26), 17 of 20 in control; the survivors are the
  base's 4, 7, 18, 19 and 20.

``runs/signoff.csv`` holds its figures beside the base's.

``make signoff``'s end
----------------------
After the splice revision's sign-off, ``make signoff`` ran ``make
own-checks-both`` on both layouts (02:16 to 02:50): for each revision the
floorplan check, the clock check in all nine sessions (18 ``CLOCK CHECK
PASS``), the scan shift (10,388 and 10,393 flops in 8 chains), the four-state
simulations and the TopMetal2 check passed. ``make signoff`` then ended with
status 2 at 02:50, because its base sign-off had been killed
(``signoff-base] Error 137``); the base's verdict is the second run's, above.

Not checked, and left as it was
-------------------------------
- The base stages up to the GDS ran in the tree-stage experiment's worktree,
  not in this run; their keys, which cover the content of every input, the
  tools' versions and the thread count, equal this commit's.
- The first base sign-off has no verdict (out-of-memory kill); the verdict
  above is the second run's, from ac2b883, whose stage inputs equal
  57337cb's (only ``signoff/pending`` changed).
- The resizer's hold repair still reads other figures than the extraction's
  (round 2 above). Which nets it estimates again was not traced; the round's
  delay-cell step and its check on the next extraction stand in.
- Mutants stay at 25 of 30 in both revisions (``runs/mutants.rst``).
