Release 1.0: make signoff of a983339 into an empty build folder
===============================================================
Release 1.0 is ``make signoff NUM_CORES=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of a983339, started at 09:33:40 UTC
on 2026-12-27 with its ``build`` link on an empty folder. No stage was kept
from an earlier run: every stage of both revisions ran in this run, and the
run was not stopped. Beside it the machine (15 cores, 47 GB) carried the z3
equivalence runs of ``doc/verification.rst`` ("Not covered"), at one thread
each: four from the start, two from 10:22, four from 11:27 to 11:39 and two
from then on. Each sign-off's ``--release`` run followed on the same build
folder, each with its own ``--out``. The commits after a983339 add this record
and change documents and the engines of formal checks under ``tests/formal/``,
which neither the flow nor the sign-off reads.

Every stage's inputs, the tool versions and the thread count are route 7's
(``runs/route_7.rst``); the commits between change the bench, the formal
checks and the documents, none of them an input of a flow stage. The layouts
came out the same: each repair round and the splice ECO print route 7's
figures, and the sign-offs' recorded figures equal route 7's in every digit
(``runs/signoff.csv`` is unchanged by this run's ``--record``).

Stages
------
Each stage's end is its stamp in ``build/flow/stamps``; its time is the span
from the stage before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - Synthesis
     - 09:35:42
     - 2 min
   * - Floorplan and placement
     - 09:41:55
     - 6 min
   * - Clock tree
     - 09:46:56
     - 5 min
   * - Global route and its repair
     - 10:16:47
     - 30 min
   * - Detailed route
     - 10:46:23
     - 30 min
   * - Final report
     - 10:50:55
     - 5 min
   * - GDS
     - 10:51:13
     - 18 s
   * - Repair round 1 (with the extraction of round 0)
     - 11:22:54
     - 32 min
   * - Repair round 2
     - 11:43:29
     - 21 min
   * - Repair final report and GDS
     - 11:48:54
     - 5 min
   * - Repair check
     - 11:54:25
     - 6 min
   * - Splice synthesis
     - 11:56:54
     - 2 min
   * - Splice ECO
     - 12:22:27
     - 26 min
   * - Splice repair round
     - 12:38:10
     - 16 min
   * - Splice final report and GDS
     - 12:43:10
     - 5 min
   * - Splice check
     - 12:48:07
     - 5 min
   * - Base sign-off (beside the splice stages)
     - 12:53
     - 59 min, from 11:54
   * - Splice sign-off
     - 13:42
     - 54 min, from 12:48
   * - Own checks of both layouts
     - 14:03
     - 21 min, from 13:42

``make signoff`` ended at 14:03:31 with status 0, 4 h 30 min after it began;
the base's layout took 2 h 21 min of that, and the splice revision's 54 min.

Base layout
-----------
Global routing ended with no overflow on any layer (Metal2 51.9%, Metal3
40.0%, Metal4 26.8% and Metal5 14.8% used). Its timing repair ended at -0.269
ns setup on 11 endpoints of the global routes' estimate (the routed layout's
extraction gives +0.103 ns, below) and inserted 55 hold buffers. Detailed
routing went from 28,659 violations to 0 in twelve passes; the antenna repair
(24 nets found by the global router) took four more passes to 0, and the
antenna check found no net. The clock tree stage put every SRAM clock ahead of
its registers (least lead 0.306 ns at slow on its estimate, line bank 2), and
16 buffers at the ``axil_clk`` root brought its mean register arrival to
within 0.021 ns of ``clk``'s.

Post-route repair
-----------------
Round 1 timed the sign-off's extraction of the routed layout::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.103 ns on 0 endpoints (TNS 0.000 ns), hold -0.124 ns on 4 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold -0.164 ns on 12 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 12 pins over the slew limit, 5 over the capacitance limit
   [INFO FLW-0980] round 1: 81 cells new, resized or moved, 172 nets to route again

It buffered 5 scan ports, put a diode beside the output port buffer of
``scan_out[5]``, put a delay cell ahead of each of the 12 endpoints that missed
hold, repaired 5 nets again at 20% margin and 2 at 40%, and buffered 5 pins
that were still over the slew limit on its own estimate. Round 2 timed round
1's output and changed nothing::

   [INFO FLW-0973] 5_repair_1, slow: setup 0.106 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1, fast: setup 3.478 ns on 0 endpoints (TNS 0.000 ns), hold 0.027 ns on 0 endpoints
   [INFO FLW-0980] round 2: 0 cells new, resized or moved, 0 nets to route again

The stage's check on the final database, on the sign-off's extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.100 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.029 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

As in route 7, the resizer's hold repair of round 2 read figures that are not
the extraction's: the round's estimate printed -0.139 ns at fast on one
endpoint where the extraction gives +0.027 ns (``RSZ-0064``), and the round
added nothing, so its output is round 1's layout.

.. image:: release_1_0_layout.png
   :alt: The base's repaired layout, routed

``runs/release_1_0_layout.png`` is ``make routed-pictures VARIANT=repair`` on
this run's final database (the overflow picture of that target needs the base
variant's global-route database and was not made for the repair variant).

Sign-off of the base
--------------------
``signoff run signoff/crossbeam_stab.toml -j 8 --record``, started by ``make
signoff`` at 11:54 beside the splice stages::

   SIGNOFF OPEN crossbeam_stab (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.6011e+06 wire_length_um=6.1766e+06 power_mw=68.435 period_ns=8.51 setup_slack_ns=0.099718 hold_slack_ns=0.029368 timed_endpoints=79505 exceptions=10 excepted_endpoints=19596 max_delays_ns=8.51

The checks' own lines:

- slack: setup +0.100 ns at slow, hold +0.029 ns at fast; the worst paths are
  in the table below.
- electrical: no pin over a limit; worst slew at slow phase bank 2's
  ``A_DIN[34]``, 0.553 ns (at most 0.595), worst capacitance phase bank 2's
  ``A_DOUT[32]``, 57.2 fF (at most 64), fanout at most 8.
- antenna: ``0 nets break an antenna rule``.
- clocks: clock-pin slew 41.4 ps at typical over 10,391 pins (at most 150);
  port skew at slow 0.369 ns for ``clk`` (``ana_tlast``'s register, at most
  0.5) and 0.032 ns for ``axil_clk``.
- DRC: 862 KLayout rules, no marker (3,483 s, the longest check); the GDS holds
  every shape and cell of the database; density was not checked.
- LVS: no fault; the SRAMs are the kit's black boxes, with 0 faults at their
  edges.
- IR drop: 0.072% on VSS and 0.082% on VDD (static, ideal supplies at the 60
  TopMetal1 pin shapes of each rail).
- routing: 0 violations, 0 shorts, 0 opens of 98,072 signal nets, nothing
  above Metal5.
- power: 68.43 mW on the workload run at typical (func), 100% of 311,182 pins
  annotated.
- size: 73,773 cells (at most 111,000; 148,000 planned), buffers and ties
  aside.
- gatesim: 14 of 14 items, the ``frames`` run with its broken-strip frame
  among them, from every start state.
- coverage 99.33% of lines (2,362 of 2,378) and 98.38% of branches (852 of
  866); bench (11 runs), equiv, rtl, structure, crossings, grid, macros,
  corners, parasitics, exceptions, constrained, sdc, placement, design, lock
  and goals pass.
- mutants, open: 25 of 30 (bar 26) and 18 of 20 in control, with one mutant
  proved equivalent; the survivors are 4, 7, 18, 19 and 20, and 90 and 106 of
  the control mutants, as in ``runs/mutants.rst``.

Worst paths by mode and corner
------------------------------
From the base's sign-off, register-to-register setup and hold in ns, with the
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
     - ``axil_rst_n`` to ``_284631_/D``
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
removal +0.866 ns at func fast, output setup +2.721 ns (``m_warp_tlast``, func
slow) and output hold +0.152 ns (``s_axil_rdata[7]``, func fast), pulse width
+3.854 ns at an SRAM clock pin. The splice revision's sign-off reports the same paths: setup +0.101 ns at
func slow, +3.343 ns at typical and +4.078 ns at fast; hold +0.063, +0.054 and
+0.030 ns; shift and capture setup +3.537, +5.579 and +6.691 ns.

Splice revision
---------------
``make splice`` ran on the base's final layout from 11:54. The ECO
(``flow/splice.tcl``)::

   [INFO FLW-1004] 239 cells added, 39 inputs rewired, 119 cells swept
   [INFO FLW-1021] 5 buffers for the fanout limit
   [INFO FLW-1015] 244 cells added, 0 moved, 119 removed, 634 nets to route

Its five new flops hang on existing clock leaves and sit in existing chains,
two of them with long detours (874.9 um in chain 7 and 1,537 um in chain 1,
as in route 7). The repair round timed the extraction of the ECO's layout::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.046 ns on 1 endpoints (TNS -0.046 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0980] round 1: 1 cells new, resized or moved, 3 nets to route again

and the check on the final database::

   [INFO FLW-0973] 6_final, slow: setup 0.101 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

``signoff run signoff/crossbeam_stab_splice.toml -j 8 --record``, started by
``make signoff`` at 12:48 when the splice check ended, beside the base's
sign-off and then its release run::

   SIGNOFF OPEN crossbeam_stab_splice (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.6025e+06 wire_length_um=6.2111e+06 power_mw=68.474 period_ns=8.51 setup_slack_ns=0.10118 hold_slack_ns=0.030445 timed_endpoints=79544 exceptions=10 excepted_endpoints=19616 max_delays_ns=8.51 cells_added_or_moved=244

- frozen: ports, pins, pin order, outline, placement and clock tree show 0
  changes against the base's final database, and every ``frozen.except`` name
  matches a change.
- equiv: 98 of 98 outputs and 10,397 of 10,397 registers' next states, with
  their clocks and resets, proved equal to the resynthesised patched RTL's
  netlist.
- bench: 16 items, the 12 runs with the five splice runs among them; coverage
  99.33% of lines (2,375 of 2,391) and 98.39% of branches (853 of 867).
- gatesim passes, the broken-strip frame of the ``frames`` run among its runs.
- slack: setup +0.101 ns (func, slow), hold +0.030 ns (fast) and +0.063 ns
  (slow); electrical (the base's worst pins), antenna (0 nets), clocks (41.4
  ps over 10,396 pins), routing (0 violations, 0 opens of 98,197 nets), DRC
  (862 rules, no marker), LVS (294,992 instances, 99,346 nets and 244 ports
  compared, no fault), IR drop (0.072% and 0.082%), power 68.47 mW, size
  73,775 cells and the goals (244 cells added or moved, at most 300) pass.
- mutants, open: 25 of 30 (bar 26) and 17 of 20 in control; the survivors are
  the base's 4, 7, 18, 19 and 20.

``runs/signoff.csv`` holds both sign-offs' figures; they equal route 7's, so
the file is unchanged by this run.

Own checks of both layouts
--------------------------
``make own-checks-both``, the last step of ``make signoff`` (13:42 to 14:03),
on each revision's final layout:

- floorplan check on the final database: ``FLOORPLAN CHECK PASS`` for both.
- clock check with the final extraction in all nine mode and corner sessions
  of each revision: 18 ``CLOCK CHECK PASS``. The least lead of an SRAM clock
  pin over its registers is tile bank 4's, 0.207, 0.105 and 0.054 ns at slow,
  typical and fast, in both; the worst clock-pin slew is 0.057 ns at slow and
  0.041 ns at typical, over 10,421 clock pins in the base and 10,426 in the
  splice revision.
- scan shift: ``CHECK PASS 8 chains, 10388 flops, 2698 shift cycles`` (base)
  and ``CHECK PASS 8 chains, 10393 flops, 2700 shift cycles`` (splice).
- four-state simulation after reset of the synthesised and the final
  netlists of each: four ``CHECK PASS 10 control outputs known in every cycle
  after reset``.
- TopMetal2: ``CHECK PASS 6_final.gds: 0 TopMetal2 shapes, no TM2.bR marker``
  for both.

Issue loop
----------
``make issue-loop`` on each final layout with its extraction (at slow), also
in ``runs/issue_loop.rst``:

.. code-block:: text

   base    compare  2.896 ns  u_transform.after_points[17] to u_transform.u_hazard.stall_copy[2]/D
           counter  4.293 ns  u_transform.u_hazard.stall to u_transform.index[10]/D
           enables  7.085 ns  u_transform.u_hazard.stall_copy[2] to u_transform.tile_a_ren[6]/D
   splice  compare  2.896 ns  as in the base
           counter  4.293 ns  as in the base
           enables  7.086 ns  as in the base

Hand-off views
--------------
``make -j3 views VARIANT=repair`` and ``make -j3 views VARIANT=splice`` (the
two steps of ``make handoff``) ran in the same clone after ``make signoff``
ended, from an empty views folder, in 5 min 49 s together (14:04 to 14:10,
beside the splice revision's release run). Every check passed for both
revisions: 16 ``VIEW CHECK PASS``, for the SPEF and Liberty of the three
corners, the SDC of the three modes, the corners' agreement and the abstract
LEF. Each ``crossbeam_stab.gds`` has the SHA-256 of the ``6_final.gds`` that
its sign-off read. The views stay in the clone's ``build/views/`` and are not
committed.

Release runs
------------
``signoff run signoff/crossbeam_stab.toml --release -j 8 --out
build/signoff/release_base`` (12:53 to 13:19, beside the splice sign-off) and
``signoff run signoff/crossbeam_stab_splice.toml --release -j 8 --out
build/signoff/release_splice`` (13:43 to 14:09, beside the own checks), in the
same clone on the same build folder. Each printed::

   FAIL  mutants      1 of 2 items passed, 1517 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL crossbeam_stab (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 1514 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL crossbeam_stab_splice (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

and exited with status 1. Under the release bars the open row no longer
excuses the mutant check, which is the only failure; ``record`` now compares
each figure with ``runs/signoff.csv`` and passes (17 and 18 items), and every
other check passes as in the sign-offs above, with the same figures.

Not checked, and left as it was
-------------------------------
- The mutant bar: 25 of 30 in both revisions after three attempts
  (``runs/mutants.rst``), the one open row of each sign-off and the one
  failure of each release run.
- The resizer's hold repair still reads other figures than the extraction's
  (round 2 above). Which nets it estimates again was not traced; the round's
  delay-cell step and the check on the next extraction stand in.
- The stage and check times were taken with the z3 runs beside them (above).
  DRC took 3,483 s in the base's sign-off, beside the splice stages and the
  splice sign-off, and 1,445 s in its release run.
- The congestion picture of ``make routed-pictures`` needs the base
  variant's global-route database; for the repair variant it stopped with
  ``ORD-0007`` after the layout picture was written, and was not made.
- DRC does not check density, and LVS and DRC take the SRAMs as the kit's
  black boxes.
