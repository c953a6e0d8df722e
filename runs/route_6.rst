Route 6: make signoff from a clean checkout
===========================================
Route 6 is the first ``make signoff`` from a clean clone of 52317f2, into an
empty build folder, on eight threads (``make signoff NUM_CORES=8
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``). It runs every stage from the RTL:
synthesis, floorplan and placement, the tree, global and detailed routing, two
rounds of the post-route repair, then the splice revision (synthesis, ECO and
one repair round on its own extraction) and the sign-off of both levels. Each
stage goes through ``flow/stage.py``, which keeps a stage while the content of
its inputs is what it last ran on, so the run can go on from its last finished
stage in a later session over the same build folder.

The frozen RTL and the flow hooks are those of route 5 but for the tree stage,
which since 47159d8 runs its leaf step a second time after the SRAM clock
buffers are placed. The machine carried other work beside the run (a second
layout run on four threads and a sign-off on four), a load of 12 to 16 on 15
cores.

Synthesis and placement
-----------------------
Synthesis took three minutes and gave a netlist equal byte for byte to route 5's
(``1_2_yosys.v``, and ``1_synth.odb`` with the same MD5), and the placed
database ``3_place.odb`` also equals route 5's. The run repeats at a fixed
thread count, so route 5's placement figures hold: setup -0.505 ns placed,
chains of 1,298 and 1,299 flops with the synchronisers' first stages outside
them, and the floorplan check passing at 53.0%.

Clock trees
-----------
The first leaf step moved 154 sinks behind 149 leaf buffers, as on route 5.
The SRAM step then hung each bank's clock pins behind a buffer of its own and
moved three of those buffers towards a later branch::

   [INFO FLW-0968] u_phase_bank_1.u_macro led by 0.084 ns, 0.086 ns over the estimate, buffer moved to clknet_3_3_1_cross_power_clk
   [INFO FLW-0968] u_line_bank_0.u_macro led by 0.297 ns, 0.096 ns over the estimate, buffer moved to clknet_2_1_1_u_line_bank_0.clk
   [INFO FLW-0968] u_line_bank_1.u_macro led by 0.191 ns, 0.066 ns over the estimate, buffer moved to clknet_2_1_1_u_line_bank_0.clk
   [INFO FLW-0972] 3 clock sinks moved behind 152 new leaf buffers

The second leaf step gave those three SRAM clock pins a leaf buffer beside them,
which route 5 lacked (its phase bank 1 pin had 0.301 ns of slew at typical).
Its message counts the buffers of both steps, 149 and 3. The SRAM clocks lead
their registers by 0.195 to 0.418 ns at slow, and the tree stage inserted 977
hold buffers (route 5: 957).

Global and detailed routing
---------------------------
Global routing ended without overflow (Metal2 51.6%, Metal3 40.0%). The repair
on the global routes with its 25% margins found 883 slew, 439 capacitance and
32 fanout misses, resized 434 cells and inserted 1,317 buffers in 868 nets.
Setup repair took the worst slack to -0.164 ns on 13 endpoints (route 5:
-0.243 ns on 10) and inserted 19 hold buffers. The stage took 42 minutes.

Detailed routing went from 27,717 violations after the first pass to 0 at the
eighth. A rerun for pin access and one antenna round (1 net) each ended at 0,
and the last antenna check found none. The stage took 68 minutes.

Extracted, before the repair stage
----------------------------------
::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.065 ns on 0 endpoints (TNS 0.000 ns), hold -0.090 ns on 2 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.459 ns on 0 endpoints (TNS 0.000 ns), hold -0.047 ns on 7 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 18 pins over the slew limit, 7 over the capacitance limit
   [INFO FLW-0974] 5_repair_0, fast: 0 pins over the slew limit, 6 over the capacitance limit

The worst hold path at slow ends at T6's write data pins
(``u_tile_bank_6.b_wdata_q[8]`` into the macro, -0.090 ns), where the SRAM's
clock leads. The worst slew pins are ``_201433_/B2`` (3.73 ns against 2.51 ns at slow)
and the output of T2's read-data register ``b_rdata[4]`` with the scan input
that it feeds (3.62 ns).

Post-route repair, first attempt
--------------------------------
Two rounds of ``make repair`` with the stage of 52317f2 (11:20 to 13:20):

::

   round 1: 8 ports buffered, 18 buffers in 19 nets and 7 resized (design rules), 20 hold buffers
   [INFO FLW-0980] round 1: 62 cells new, resized or moved, 145 nets to route again
   [INFO FLW-0973] 5_repair_1, slow: setup -0.002 ns on 1 endpoints (TNS -0.002 ns), hold 0.067 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1, fast: setup 3.460 ns on 0 endpoints (TNS 0.000 ns), hold -0.010 ns on 1 endpoints
   [INFO FLW-0974] 5_repair_1, slow: 0 pins over the slew limit, 0 over the capacitance limit
   round 2: 3 buffers in 4 nets (fanout), 3 cells resized up
   [INFO FLW-0973] 5_repair_2_estimate, slow: setup 0.044 ns on 0 endpoints (TNS 0.000 ns), hold 0.067 ns on 0 endpoints
   [INFO FLW-0980] round 2: 3 cells new, resized or moved, 6 nets to route again

The stage's check of the result on the sign-off's extraction then read::

   [INFO FLW-0973] 6_final, slow: setup -0.934 ns on 207 endpoints (TNS -97.113 ns), hold 0.064 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.460 ns on 0 endpoints (TNS 0.000 ns), hold -0.010 ns on 1 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 1 over the capacitance limit

Every failing endpoint is a recovery check of the ``clk`` reset tree. The
worst path passes a cell that the design-rule repair had inserted as a fanout
buffer, an ``sg13g2_dlygate4sd3_1``::

   0.003    0.054    0.314    7.148 ^ fanout11006/X (sg13g2_buf_4)
   0.330    2.085    1.979    9.128 ^ fanout20298/X (sg13g2_dlygate4sd3_1)
   0.307    0.494    0.917   10.045 ^ fanout20345/X (sg13g2_buf_4)
   ...
            0.339    0.006   11.999 ^ u_transform.g_butterfly[0].u_butterfly.u_re[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   -0.934   slack (VIOLATED)

The same cell is the one capacitance miss (330.4 fF against 300). The stage
bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from design-rule and setup repair,
and ``repair_design`` then took the delay cell, which is a buffer by function,
as its fanout buffer: the repaired netlist holds 20 ``fanout*`` delay cells and
the base netlist none. On the round's Steiner estimate the net was short and
the path passed (+0.044 ns), so only the extraction showed it. The clk-group
paths pass (+0.044 ns at ``u_cross_power.previous[52]``).

673a221 bars the delay cells too until hold repair. The run was stopped in the
splice ECO and in the base's sign-off, and ``make signoff`` was started again
from a clone of 673a221 over the same build folder. Every base stage up to the
GDS was kept by its key, and the repair rounds run again from the routed
layout.

Own checks on the first attempt's layout
-----------------------------------------
``make clock-check`` fails at typical and fast in every mode on one pin, and
passes at slow::

   u_phase_bank_1.u_macro       A_CLK  default    2.084   -0.019  LATE     (typical)
   u_phase_bank_1.u_macro       A_CLK  default    1.507   -0.040  LATE     (fast)
   u_phase_bank_1.u_macro       A_CLK  default    3.103    0.030           (slow)
   clock pins 10421, worst slew 0.043 ns at u_tile_bank_4.b_rdata\[2\]$_DFF_P_/CLK   (typical)

The leaf buffer that the second leaf step put beside phase bank 1's clock pin
mended its slew (0.301 ns on route 5, 0.043 ns worst over every clock pin
here), and added the delay that makes the pin 19 ps late against the mean of
its tree's registers at typical and 40 ps at fast. The tree stage aims each
bank 0.4 ns early at slow, estimated, and judged this bank after its far move
and before its leaf (0.345 ns, then 0.199 ns after the leaf). The rule that an
SRAM clock pin may not be later than its tree's registers is the project's
own, and the sign-off judges the paths through the banks themselves. Mending it means timing the bank's buffer after the leaf step
in the tree stage, which reruns every stage from the tree. The scan shift,
four-state and TopMetal2 checks were stopped with the run and did not finish.

Post-route repair, second attempt
---------------------------------
With 673a221 the run went on at 13:33. Its base stages were kept by their keys
(``stage base_route: inputs and outputs unchanged since 2026-12-26 11:11:14
UTC, kept``), and round 1 started again from the same routed layout and the
same extraction. The session ended in round 1's antenna rounds. In the next
session (from 14:59) the same clone, brought to 976a7bf (records only, no
stage input changed), went on over the same build folder: every base stage
and round 0 were kept, and round 1 ran again from its start, as its stamp had
not been written.

Round 1 buffered the same 8 scan ports, inserted 18 ``sg13g2_buf_4`` in 19
nets and resized 6 cells for the design rules, and inserted 20 hold buffers
(29 ``sg13g2_dlygate4sd3_1`` cells). No delay cell stands as a fanout buffer:
the 20 ``fanout*`` cells that the two rounds added are all ``sg13g2_buf_4``.
Three antenna rounds (7 nets, then 2, then none) each routed to 0 violations.
Round 2 inserted 2 fanout buffers in one net and routed 3 nets again::

   [INFO FLW-0973] 5_repair_1, slow: setup 0.060 ns on 0 endpoints (TNS 0.000 ns), hold 0.067 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1, fast: setup 3.460 ns on 0 endpoints (TNS 0.000 ns), hold -0.021 ns on 1 endpoints
   [INFO FLW-0974] 5_repair_1, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 5_repair_1, fast: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0980] round 2: 2 cells new, resized or moved, 3 nets to route again

The repair stage's check of the result, on the sign-off's extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.060 ns on 0 endpoints (TNS 0.000 ns), hold 0.068 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.460 ns on 0 endpoints (TNS 0.000 ns), hold -0.021 ns on 1 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The barred delay cells mended the recovery miss of the first attempt, and
every slew and capacitance limit is met at both corners. One hold endpoint
misses at fast, in every mode: phase bank 1's write data (the sign-off
extraction of round 1's output, ``func``, fast)::

   1.4295 ^ clkbuf_leaf_627_cross_power_clk/X (sg13g2_buf_16)
   1.4315 ^ u_phase_bank_1.wdata_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   1.6941 ^ u_phase_bank_1.wdata_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.8187 ^ u_phase_bank_1.u_macro/A_DIN[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   ...
   1.2016 ^ clkbuf_3_3_1_cross_power_clk/X (sg13g2_buf_16)
   1.3204 ^ u_phase_bank_1_clock_buffer/X (sg13g2_buf_8)          243 fF
   1.5257 ^ clkleaf_14917068/X (sg13g2_buf_16)
   1.5258 ^ u_phase_bank_1.u_macro/A_CLK
   0.3507    library hold time
   -0.0211   slack (VIOLATED)

It is the pin that the project's clock check finds late (above, and below on
this layout): the bank's
clock arrives 94 ps after the register that writes it, through the 243 fF
net from the bank's buffer, halfway to a far branch, to the leaf beside the
pin, and the SRAM asks 0.351 ns of hold. Round 2's hold repair started on this
endpoint and ended without adding a cell, its own figures then reading
+0.031 ns::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.021 |  -0.021 | u_phase_bank_1.u_macro/A_DIN[3]
       final |       0 |       0 |            0 |    +0.0% |   0.031 |   0.000 | u_tile_bank_0.a_ren_q$_DFF_PN0_/SCD

The repair's timing changed with no change to the netlist, so the stage's
hold repair judged the endpoint on other parasitics than the extraction's. A
session of its own on round 1's output with the fast extraction (one corner)
read -0.0211 ns there after ``est::set_parasitics_src placement`` and after the
flow's SDC, and +0.0592 ns after ``repair_timing -hold`` with the worst hold
then at -0.151 ns, again with no cell added and with the resizer's own
legalisation in between. Which nets the resizer estimated again was not
traced; what the run shows is that its figures after a hold repair on a
routed, extracted layout are not the extraction's. The stage's round check on the
next extraction is what found it, as the stage is built to. The cure at the
cause is the bank's clock (next section); the stage's own remedy for a
leftover endpoint, a delay cell put on the pin by ``insert_buffer
-load_pins`` and timed on the extraction, was not written in this run.

Sign-off of the base
--------------------
``make signoff`` then ran ``signoff run signoff/crossbeam_stab.toml -j 8
--record`` on the repaired layout (17:28 to 19:01, with the checkout at
976a7bf; the stage inputs equal 673a221's)::

   SIGNOFF FAIL crossbeam_stab (not signed off): 25 passed; failed: antenna, electrical; open: mutants, slack; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.601e+06 wire_length_um=6.1725e+06 power_mw=68.356 period_ns=8.51 setup_slack_ns=0.059917 hold_slack_ns=-0.021137 timed_endpoints=79517 exceptions=10 excepted_endpoints=19620 max_delays_ns=8.51

``runs/signoff.csv`` holds these figures. The checks' own lines:

- slack, open: hold at fast -0.021 ns in func, shift and capture, 1 of about
  21,920 endpoints, ``u_phase_bank_1.wdata_q[3]$_DFF_P_/Q`` to
  ``u_phase_bank_1.u_macro/A_DIN[3]``; 54 of 57 items pass, setup +0.060 ns.
- antenna, failed: ``cross_power_b_wdata[77] on Metal2 at repair_port_7/A
  (ratio 259.58, at most 200.00)``. ``repair_port_7`` is round 1's buffer 20 um
  inside ``scan_out[5]``, and the round's own ``check_antennas`` found no net.
- electrical, failed only on its open row: ``nothing fails under the pending
  row crossbeam_stab:electrical: remove the row``. No pin is over a limit; the
  worst slew is T1's ``B_DIN[13]`` at 0.542 ns (at most 0.595) at slow. The row
  is removed.
- mutants, open: 25 of 30 (bar 26), control 18 of 20, as before.
- passed: lock, design, size (73,773 cells), bench, structure, placement,
  crossings, coverage (99.33% lines, 98.38% branches), equiv, grid,
  parasitics, corners, power (68.36 mW, typical, workload), exceptions,
  constrained, clocks (clock-pin slew 43.2 ps at typical), sdc, routing (0
  violations, 0 opens of 98,062 nets), macros, gatesim, IR (0.075% VSS,
  0.083% VDD, static with ideal supplies at the TopMetal1 pins), LVS (SRAMs as
  the kit's black boxes), rtl, DRC (862 rules, no marker; SRAMs as black
  boxes; density not checked) and goals.

The repair stage's check and the sign-off agree to the picosecond on setup
(+0.060) and hold at fast (-0.021).

Own checks on the second attempt's layout
-----------------------------------------
``make own-checks-both`` after the base's sign-off, on the repaired layout:
the floorplan check passed (chains of 1,298 and 1,299 flops, 10,388 scan flops,
the synchronisers' first stages outside them). The clock check passed at slow
and failed at typical and fast in every mode on phase bank 1, as on the first
attempt (-0.019 ns at typical, -0.040 ns at fast; +0.030 ns at slow; worst
clock-pin slew 0.043 ns at typical; ``axil_clk`` within 0.09 ns of ``clk``).
The scan shift passed (``CHECK PASS 8 chains, 10388 flops, 2698 shift
cycles``), the four-state simulation after reset passed on the synthesised and
the final netlists (10 control outputs known in every cycle), and the
TopMetal2 check passed (no TopMetal2 shape, no TM2.bR marker). ``make
signoff`` ended with status 2 at 19:19: the splice revision's own checks found
no splice layout, since its repair round had stopped (next section).

Splice revision on route 6
--------------------------
The splice revision's synthesis was kept by its key, and its ECO ran on the
repaired layout (17:29 to 18:03)::

   [INFO FLW-1004] 239 cells added, 39 inputs rewired, 119 cells swept
   [INFO FLW-1015] 244 cells added, 0 moved, 119 removed, 634 nets to route

Its repair round timed the sign-off's extraction of the ECO's layout::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.065 ns on 1 endpoints (TNS -0.065 ns), hold 0.067 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.460 ns on 0 endpoints (TNS 0.000 ns), hold -0.030 ns on 1 endpoints

The setup miss is the ECO's gate ahead of ``product_re[14]`` (``splice_162``,
an ``sg13g2_nor2_1`` driving 52 fF, 0.715 ns), as on route 5; the hold miss is
phase bank 1's ``A_DIN[3]`` again. The setup repair's first move stopped
OpenROAD::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.065 |      -87.6 |       -0.1 |      1 | u_cross_power.u_picture_product.product_re\[14\]$_SDFF_PP0_/D
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

A second run of the round stopped at the same place. A session of its own
(the ECO's database, the slow extraction, ``func``, ``repair_timing -setup``)
stopped the same way with and without ``est::set_parasitics_src placement``,
and with every net's guides cleared (98,180 nets had them); with
``grt::have_routes`` asked first it resized one gate and ended at +0.056 ns.
In a session without timing libraries, swapping ``splice_162``'s master did not
stop either. Route 5's splice round
had resized the same gate without stopping. 130c466 asks the global router for
its routes at the start of every round, and the splice's round ran again with
it.

The first run with 130c466 put diodes beside the four output port buffers and
a delay cell ahead of phase bank 1's ``A_DIN[3]`` (``[INFO FLW-0992]
u_phase_bank_1.u_macro/A_DIN[3] misses hold at fast by -0.030 ns``), and its
setup repair resized one gate without stopping; its diode step had overwritten
the round's output name, so it was stopped before routing and run again with
3d219af. That run (19:26 to 20:20) repeated those steps, resized one gate in
setup repair and routed 13 nets again, and the antenna check after detailed
routing found no net::

   [INFO FLW-0988] 4 diodes beside output port buffers
   [INFO FLW-0992] u_phase_bank_1.u_macro/A_DIN[3] misses hold at fast by -0.030 ns: repair_1_hold_0
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0980] round 1: 8 cells new, resized or moved, 13 nets to route again

The repair stage's check of the splice layout on the sign-off's extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.057 ns on 0 endpoints (TNS 0.000 ns), hold 0.067 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.459 ns on 0 endpoints (TNS 0.000 ns), hold 0.009 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

A sign-off of the splice layout limited to the layout's timing and rules
(``signoff run signoff/crossbeam_stab_splice.toml --only
parasitics,slack,electrical,antenna,frozen,goals,clocks,routing -j 8``, its own
``--out``, 20:08 to 20:21) ended::

   PASS  antenna      1 of 1 items passed, 129 s
   PASS  frozen       7 of 7 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 371 s
   PASS  electrical   28 of 28 items passed, 371 s
   PASS  slack        57 of 57 items passed, 373 s
   PASS  clocks       24 of 24 items passed, 591 s
   figures: wire_length_um=6.2071e+06 period_ns=8.51 setup_slack_ns=0.056839 hold_slack_ns=0.009332 cells_added_or_moved=247
   SIGNOFF FAIL crossbeam_stab_splice (not signed off): 7 passed; failed: goals; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs, corners, sdc, constrained, exceptions, rebuilt, levels, faults, record

Routing passed too (0 violations, 0 opens of 98,190 nets). Goals failed on the
three figures that only the checks left out measure (the bench's two and the
die area); its own goal passed, 247 cells added or moved against 300 (the
ECO's 244 and 3 from the round; which of the round's 4 diodes, delay cell and
resized gate the sign-off counts was not broken down). The [frozen] exceptions of
``signoff/crossbeam_stab_splice.toml`` match this ECO's 119 removed cells and
5 new flops exactly, so they were not renewed. The splice layout's slack,
antenna and electrical limits pass where the base's layout, which it inherits,
missed hold and antenna: the round's delay cell and diodes mended both. The
whole sign-off of the splice revision (bench, mutants, equivalence, gate-level
simulation, DRC, LVS and the rest) was not run on route 6; its last whole run
is route 5's (``runs/splice_layout.rst``).

The project's own checks on the splice layout (``make check-floorplan-final``,
``make clock-check`` and ``make own-checks`` with ``VARIANT=splice``, 20:22 to
20:41): the floorplan check, the scan shift (``CHECK PASS 8 chains, 10393
flops, 2700 shift cycles``), the four-state simulation of the patched
synthesised and final netlists and the TopMetal2 check passed. The clock check
failed at typical and fast in every mode on phase bank 1's clock pin (-0.028 ns
at typical, -0.048 ns at fast in func; +0.021 ns at slow), as on the
base, whose tree the splice revision keeps. The issue loop on the splice layout
is in ``runs/issue_loop.rst``.


Tree stage, a second move of the SRAM buffers after their leaf
--------------------------------------------------------------
Phase bank 1's late clock is the cause of both the clock check's miss and the
hold miss above, and of the estimate's error: at the tree stage, with the
fitted layer RC, the bank led its registers by 0.226 ns at slow, 0.122 ns at
typical and 0.072 ns at fast, and routed it led by 0.030 ns, -0.019 ns and
-0.040 ns. Over the 24 SRAM clock pins the routed lead differed from the tree
stage's estimate by -0.070 to +0.210 ns at slow, the largest for the banks
whose buffer sits far from its branch (tile bank 4 +0.210, phase bank 1
+0.196).

The tree stage aims each bank 0.4 ns early at slow and judged phase bank 1
before its leaf buffer was added. A second move after the leaf step now takes
each bank that leads by less than 0.3 ns with its leaf to the branch that
meets the target with the excess measured with the leaf in place, as the first
move does (``flow/cts_post.tcl``). It was run from route 6's placed database
(kept by its key) through the tree, global and detailed routing and the final
report, on eight threads in a worktree of its own beside the release run::

   [INFO FLW-0968] u_phase_bank_1.u_macro led by 0.199 ns with its leaf, 0.272 ns over the estimate, buffer moved to clknet_3_1_0_cross_power_clk
   [INFO FLW-0968] u_line_bank_0.u_macro led by 0.294 ns with its leaf, 0.203 ns over the estimate, buffer moved to clknet_2_1_0_u_line_bank_0.clk
   [INFO FLW-0968] u_line_bank_1.u_macro led by 0.295 ns with its leaf, 0.214 ns over the estimate, buffer moved to clknet_2_1_0_u_line_bank_0.clk
   [INFO FLW-0969] u_phase_bank_1.u_macro clock leads the registers by 0.328 ns at slow, after the second move

Global routing ended without overflow (setup -0.269 ns after its repair, route
6 -0.164 ns; 55 hold buffers), and detailed routing at 0 violations with no
antenna net. ``make clock-check VARIANT=base`` on the routed layout (its final
report's own extraction, as for the repaired layouts) passed in every mode and
corner. Phase bank 1 now leads by 0.403, 0.258 and 0.182 ns at slow, typical
and fast; the least lead of any SRAM is tile bank 4's 0.055 ns at fast; the
worst clock-pin slew is 0.041 ns at typical.

The repair stage of 976a7bf then started on that layout, and its first round
timed the sign-off's extraction of it::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.103 ns on 0 endpoints (TNS 0.000 ns), hold -0.124 ns on 4 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold -0.164 ns on 12 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 12 pins over the slew limit, 5 over the capacitance limit

Setup is 38 ps better than route 6's at the same point (+0.065 ns). The hold
misses at fast are the ``s_ana_tlast`` input register (-0.164 ns, a port
budget) and write pins of phase bank 0 and tiles 4 and 6 (-0.078 to -0.030 ns),
the kind of miss that route 6's rounds mended; phase bank 1 is not among them.
The rounds had not finished when this record was written, and that layout
has had no sign-off; the next ``make signoff`` rebuilds from the tree stage
with the repair stage of 3d219af.
