Release 1.1: make signoff of d522ba1 into an empty build folder
===============================================================
Release 1.1 is ``make signoff NUM_CORES=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of d522ba1, started at 03:05:51 UTC
on 2026-12-28 with its ``build`` link on an empty folder. No stage was kept
from an earlier run: every stage of both revisions ran in this run, and the
run was not stopped. Beside it the machine (15 cores, 47 GB) carried only
up to three single-thread OpenSTA and OpenROAD sessions of ``make views`` and
``make views-timing`` on the working folder's layout, for 8 minutes from
03:07, and from 06:39 the base's release run below. Each sign-off's ``--release`` run
followed on the same build folder, each with its own ``--out``. The commits
after d522ba1 add ``make views-timing`` (``flow/views_slack.tcl``), which
neither ``make signoff`` nor the sign-off reads, this record and documents.

d522ba1 differs from release 1.0's commit (a983339) in the bench's model of
the tile banks' SRAM (``tb/tile_macro_model.sv``, named as that macro's
``model`` in both sign-off configurations), a unit test, the specification
and other documents, and records. No RTL, constraint or flow script changed,
and the layouts came out the same: each repair round and the splice ECO print
release 1.0's figures, and both sign-offs' recorded figures equal release
1.0's in every digit (``runs/signoff.csv`` is unchanged by this run's
``--record``). The final DEF and netlist of the base are byte for byte those
of the layout that was built in the working folder before this run as a check
of the model (``runs/mutants.rst``).

The clone stood in a folder without a specification lock beside it, so both
sign-offs of ``make signoff`` printed ``N/A lock there is no ../shared/lock,
so nothing was compared`` where release 1.0's passed it. The lock was put
beside the clone before the release runs, and both release runs compared it
(``PASS lock 2 of 2 items passed``).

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
     - 03:07:52
     - 2 min
   * - Floorplan and placement
     - 03:14:33
     - 7 min
   * - Clock tree
     - 03:20:35
     - 6 min
   * - Global route and its repair
     - 03:45:04
     - 24 min
   * - Detailed route
     - 04:19:53
     - 35 min
   * - Final report
     - 04:25:44
     - 6 min
   * - GDS
     - 04:26:10
     - 26 s
   * - Repair round 1 (with the extraction of round 0)
     - 05:02:31
     - 36 min
   * - Repair round 2
     - 05:26:11
     - 24 min
   * - Repair final report and GDS
     - 05:31:03
     - 5 min
   * - Repair check
     - 05:36:39
     - 6 min
   * - Splice synthesis
     - 05:39:11
     - 3 min
   * - Splice ECO
     - 05:57:27
     - 18 min
   * - Splice repair round
     - 06:17:57
     - 21 min
   * - Splice final report and GDS
     - 06:24:01
     - 6 min
   * - Splice check
     - 06:30:04
     - 6 min
   * - Base sign-off (beside the splice stages)
     - 06:35
     - 58 min, from 05:37
   * - Splice sign-off (beside the base's release run to 07:11)
     - 07:43
     - 73 min, from 06:30
   * - Own checks of both layouts
     - 08:10
     - 27 min, from 07:43

``make signoff`` ended at 08:10:13 with status 0, 5 h 4 min after it began
(release 1.0's took 4 h 30 min); the base's layout took 2 h 31 min of that,
the splice revision's 54 min beside the base's sign-off (58 min), the splice
revision's sign-off 73 min beside the base's release run, and the own checks
of both layouts 27 min beside the views and the splice revision's release
run.

Base layout
-----------
As in release 1.0: global routing ended with no overflow on any layer
(Metal2 51.86%, Metal3 39.96%, Metal4 26.82% and Metal5 14.79% used), and the
clock tree put every SRAM clock behind a buffer of its own, 0.010 to 0.230 ns
from its target lead.

Post-route repair
-----------------
Round 1 timed the sign-off's extraction of the routed layout::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.103 ns on 0 endpoints (TNS 0.000 ns), hold -0.124 ns on 4 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold -0.164 ns on 12 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 12 pins over the slew limit, 5 over the capacitance limit
   [INFO FLW-0980] round 1: 81 cells new, resized or moved, 172 nets to route again

Round 2 timed round 1's output and changed nothing::

   [INFO FLW-0973] 5_repair_1, slow: setup 0.106 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1, fast: setup 3.478 ns on 0 endpoints (TNS 0.000 ns), hold 0.027 ns on 0 endpoints
   [INFO FLW-0980] round 2: 0 cells new, resized or moved, 0 nets to route again

The stage's check on the final database, on the sign-off's extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.100 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.029 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

Round 2's estimate again printed a hold miss that the extraction does not
have (-0.139 ns at fast on one endpoint, ``RSZ-0064``), as in release 1.0.

.. image:: release_1_1_layout.png
   :alt: The base's repaired layout, routed

``runs/release_1_1_layout.png`` is ``make routed-pictures VARIANT=repair`` on
this run's final database; the target printed that it leaves out the
congestion picture, which needs a global-route database that the repair
variant does not have.

Sign-off of the base
--------------------
``signoff run signoff/crossbeam_stab.toml -j 8 --record``, started by ``make
signoff`` at 05:36 beside the splice stages::

   SIGNOFF PASS crossbeam_stab: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.6011e+06 wire_length_um=6.1766e+06 power_mw=68.435 period_ns=8.51 setup_slack_ns=0.099718 hold_slack_ns=0.029368 timed_endpoints=79505 exceptions=10 excepted_endpoints=19596 max_delays_ns=8.51

The checks' own lines, from the run's ``report.json``:

- mutants: ``86.667 % (at least 85), 26 of 30 caught (1 others proved
  equivalent)`` and in control ``90 % (at least 70), 18 of 20 caught``; the
  survivors are 4, 7, 18 and 20, and 90 and 106 of the control mutants, as in
  ``runs/mutants.rst``.
- slack: setup +0.100 ns at slow, hold +0.029 ns at fast; the worst paths are
  in the table below.
- electrical: no pin over a limit; worst slew at slow phase bank 2's
  ``A_DIN[34]``, 0.553 ns (at most 0.5952), worst capacitance phase bank 2's
  ``A_DOUT[32]``, 57.23 fF (at most 64), fanout at most 8.
- antenna: ``0 nets break an antenna rule``.
- clocks: clock-pin slew 41.423 ps at typical over 10,391 pins (at most 150);
  port skew at slow 0.369 ns for ``clk`` (``ana_tlast``'s register, at most
  0.5) and 0.032 ns for ``axil_clk``; mean register arrival at slow 3.279 ns
  for ``clk`` and 3.334 ns for ``axil_clk``.
- DRC: 862 KLayout rules, no marker (3,490 s, the longest check); the GDS holds
  every shape and cell of the database; density was not checked.
- LVS: 294,907 instances, 99,221 nets and 244 ports compared, no fault; the
  SRAMs are the kit's black boxes, with 0 faults at their edges.
- IR drop: 0.072% on VSS and 0.082% on VDD (static, ideal supplies at the 60
  TopMetal1 pin shapes of each rail).
- routing: 0 violations, 0 shorts, 0 opens of 98,072 signal nets, nothing
  above Metal5.
- power: 68.43 mW on the workload run at typical (func), 100% of 311,182 pins
  annotated.
- size: 73,773 cells (at most 111,000; 148,000 planned), buffers and ties
  aside.
- gatesim: 14 of 14 items, each from seed1, seed2, seed3 and all ones, the
  ``frames`` run with its broken-strip frame among them.
- coverage 99.33% of lines (2,362 of 2,378) and 98.38% of branches (852 of
  866); bench (11 runs), equiv, rtl, structure, crossings, grid, macros,
  corners, parasitics, exceptions, constrained, sdc, placement, design and
  goals pass.

Worst paths by mode and corner
------------------------------
From the base's sign-off, register-to-register setup and hold in ns, with the
path's ends; every figure and path is release 1.0's:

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
(``u_clk_reset_sync.stage_2`` to ``u_transform.tile_b_wdata[78]/RESET_B``) and
+1.538 ns in shift and capture at slow (``rst_n`` to
``u_capture.tile_b_wen[3]/RESET_B``), removal +0.866 ns at func fast, output
setup +2.721 ns (``m_warp_tlast``, func slow) and output hold +0.152 ns
(``s_axil_rdata[7]``, func fast), pulse width +3.854 ns at an SRAM clock pin.
The splice revision's sign-off reports the same paths: setup +0.101 ns at
func slow, +3.343 ns at typical and +4.078 ns at fast; hold +0.063, +0.054 and
+0.030 ns; shift and capture setup +3.537, +5.579 and +6.691 ns, as in
release 1.0.

Splice revision
---------------
``make splice`` ran on the base's final layout from 05:36. The ECO
(``flow/splice.tcl``)::

   [INFO FLW-1004] 239 cells added, 39 inputs rewired, 119 cells swept
   [INFO FLW-1021] 5 buffers for the fanout limit
   [INFO FLW-1015] 244 cells added, 0 moved, 119 removed, 634 nets to route

Its five new flops hang on existing clock leaves and sit in existing chains,
two of them with long detours (874.9 um in chain 7 and 1,537 um in chain 1,
as in release 1.0). The repair round timed the extraction of the ECO's
layout::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.046 ns on 1 endpoints (TNS -0.046 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0980] round 1: 1 cells new, resized or moved, 3 nets to route again

and the check on the final database::

   [INFO FLW-0973] 6_final, slow: setup 0.101 ns on 0 endpoints (TNS 0.000 ns), hold 0.063 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.477 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

``signoff run signoff/crossbeam_stab_splice.toml -j 8 --record``, started by
``make signoff`` at 06:30 when the splice check ended, beside the base's
release run from 06:39 to 07:11::

   SIGNOFF PASS crossbeam_stab_splice: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592 synth_cells=1.533e+05 die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.6025e+06 wire_length_um=6.2111e+06 power_mw=68.474 period_ns=8.51 setup_slack_ns=0.10118 hold_slack_ns=0.030445 timed_endpoints=79544 exceptions=10 excepted_endpoints=19616 max_delays_ns=8.51 cells_added_or_moved=244

- mutants: ``86.667 % (at least 85), 26 of 30 caught (1 others proved
  equivalent)`` and in control ``85 % (at least 70), 17 of 20 caught``; the
  survivors are the base's 4, 7, 18 and 20, and 90, 95 and 106 of the control
  mutants.
- frozen: ports, pins, pin order, outline, placement and clock tree show 0
  changes against the base's final database (244 cells added, 119 removed,
  none resized or moved), and every ``frozen.except`` name matches a change.
- equiv: 98 of 98 outputs and 10,397 of 10,397 registers' next states, with
  their clocks and resets, proved equal to the resynthesised patched RTL's
  netlist.
- bench: 16 items, the 12 runs with the five splice runs among them; coverage
  99.33% of lines (2,375 of 2,391) and 98.39% of branches (853 of 867).
- gatesim: 24 of 24 items, each from all four start states.
- slack: setup +0.101 ns (func, slow), hold +0.030 ns (fast) and +0.063 ns
  (slow); electrical (the base's worst pins), antenna (0 nets), clocks (41.4
  ps over 10,396 pins), routing (0 violations, 0 opens of 98,197 nets), DRC
  (862 rules, no marker, 4,362 s beside the base's release run), LVS (294,992
  instances, 99,346 nets and 244 ports compared, no fault), IR drop (0.072%
  and 0.082%), power 68.47 mW, size 73,775 cells and the goals (244 cells
  added or moved, at most 300) pass.

``runs/signoff.csv`` holds both sign-offs' figures; they equal release 1.0's,
so the file is unchanged by this run.

Own checks of both layouts
--------------------------
``make own-checks-both``, the last step of ``make signoff`` (07:43 to 08:10),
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
``make issue-loop VARIANT=repair`` and ``VARIANT=splice`` on each final layout
with its extraction (at slow), in the clone after ``make signoff`` ended (1
min for both):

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
two steps of ``make handoff``, as at d522ba1) ran in the same clone once both
layouts existed, from an empty views folder, in 8 min 1 s together (07:34:53
to 07:42:54, beside the splice revision's sign-off and then the own checks).
Every check passed for both revisions: 16 ``VIEW CHECK PASS``, for the SPEF
and Liberty of the three corners, the SDC of the three modes, the corners'
agreement and the abstract LEF. Each ``crossbeam_stab.gds`` has the SHA-256 of
the ``6_final.gds`` that its sign-off read, and each view SPEF equals the
sign-off's parasitics of its corner apart from the ``*DATE`` line (``diff``
of the two with that line left out prints nothing, for the three corners of
both revisions).

``make -j3 views-timing`` (``flow/views_slack.tcl``, added after d522ba1 and
run from the working checkout with ``VIEWS`` and ``WORK_HOME`` pointed at the
clone's views and layouts) then timed each view netlist with each corner's
SPEF and each mode's SDC in OpenSTA, one session per pair, in 3 min 1 s for
both revisions (07:43:00 to 07:46:01). The worst late check (setup, or
recovery) and early check (hold, or removal) against the sign-off's slack of
the same mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Base views
     - Base sign-off
     - Splice views
     - Splice sign-off
   * - func, slow, setup
     - 0.0997
     - 0.099718
     - 0.1012
     - 0.101184
   * - func, slow, hold
     - 0.0626
     - 0.0626
     - 0.0626
     - 0.062612
   * - func, typical, setup
     - 3.2116
     - 3.211063
     - 3.2105
     - 3.211569
   * - func, typical, hold
     - 0.0537
     - 0.053651
     - 0.0537
     - 0.053658
   * - func, fast, setup
     - 3.4759
     - 3.476774
     - 3.4781
     - 3.47708
   * - func, fast, hold
     - 0.0294
     - 0.029368
     - 0.0304
     - 0.030445
   * - shift and capture, slow, setup
     - 1.5375
     - 1.537463
     - 1.5521
     - 1.55213
   * - shift and capture, typical, setup
     - 4.4398
     - 4.439785
     - 4.4407
     - 4.440674
   * - shift and capture, fast, setup
     - 6.0509
     - 6.050907
     - 6.0514
     - 6.051351

Shift and capture hold lie within 0.1 ps of func hold in both. The views
and the sign-off agree within 0.05 ps everywhere except func setup at
typical and fast, where they differ by 0.5 and 0.9 ps (base) and 1.1 and 1.0
ps (splice). Those four are the output path to ``m_warp_tlast``, which counts
from ``clk``'s reference register: the views' SDC names one register for all
corners, while sign-off picks it at each corner alone (``doc/integration.rst``,
"Hand-off views"). The late
check at slow in shift and capture is the recovery of ``rst_n`` into
``u_capture.tile_b_wen[3]``.

Release runs
------------
``signoff run signoff/crossbeam_stab.toml --release -j 8 --out
build/signoff/release_base`` (06:39 to 07:11, beside the splice sign-off) and
``signoff run signoff/crossbeam_stab_splice.toml --release -j 8 --out
build/signoff/release_splice`` (07:50 to 08:26, beside the own checks, the
views and the issue loop), in the same clone on the same build folder, with
the specification's lock beside the clone. They printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1780 s
   PASS  mutants      2 of 2 items passed, 1898 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crossbeam_stab: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 512 s
   PASS  drc          3 of 3 items passed, 1785 s
   PASS  mutants      2 of 2 items passed, 2139 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crossbeam_stab_splice: 31 passed; not applicable: rebuilt, levels, faults

and exited with status 0. Every check passed under the release bars, with the
figures of the sign-offs above; ``record`` compared each figure with
``runs/signoff.csv``. Both revisions of release 1.1 are signed off.

Against release 1.0
-------------------
.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (a983339)
     - Release 1.1 (d522ba1)
   * - Base sign-off
     - ``SIGNOFF OPEN``, 28 passed, open: mutants
     - ``SIGNOFF PASS``, 28 passed (lock not compared, above)
   * - Splice sign-off
     - ``SIGNOFF OPEN``, 29 passed, open: mutants
     - ``SIGNOFF PASS``, 29 passed (lock not compared)
   * - Base release run
     - ``SIGNOFF FAIL``, 29 passed, failed: mutants; status 1
     - ``SIGNOFF PASS``, 30 passed; status 0
   * - Splice release run
     - ``SIGNOFF FAIL``, 30 passed, failed: mutants; status 1
     - ``SIGNOFF PASS``, 31 passed; status 0
   * - Mutants caught, base
     - 25 of 30 (bar 26), 18 of 20 in control
     - 26 of 30, 18 of 20 in control
   * - Mutants caught, splice
     - 25 of 30, 17 of 20 in control
     - 26 of 30, 17 of 20 in control
   * - Survivors
     - 4, 7, 18, 19, 20; control 90, 106 (and 95 in splice)
     - 4, 7, 18, 20; control 90, 106 (and 95 in splice)
   * - ``signoff/pending``
     - the mutant rows of both configurations
     - empty
   * - Setup, hold (base; splice)
     - +0.100, +0.029 ns; +0.101, +0.030 ns
     - the same
   * - Power, cells, wire length, area
     - 68.43 mW, 73,773 cells, 6.1766 m, 7.0338 mm2 (base)
     - the same (``runs/signoff.csv`` unchanged)
   * - DRC, LVS, antenna, routing, IR drop, gatesim
     - pass, both revisions
     - pass, both revisions
   * - Own checks and issue loop
     - pass; loop 2.896, 4.293, 7.085 ns (base)
     - the same
   * - Hand-off views
     - 16 ``VIEW CHECK PASS``, not timed
     - 16 ``VIEW CHECK PASS``, timed by ``make views-timing`` (table above)
   * - ``make signoff`` time
     - 4 h 30 min
     - 5 h 4 min (more of the sign-offs ran beside each other)

Not checked, and left as it was
-------------------------------
- The make signoff run's two sign-offs compared no specification lock (above);
  the release runs did.
- The resizer's hold repair still reads other figures than the extraction's
  (round 2 above). Which nets it estimates again was not traced; the round's
  delay-cell step and the check on the next extraction stand in.
- The mutant survivors 4, 7, 18 and 20 (and 90, 106, with 95 in the splice
  revision, of the control mutants) keep the analysis of ``runs/mutants.rst``;
  no proof covers 18 or 106.
- DRC does not check density, and LVS and DRC take the SRAMs as the kit's
  black boxes.
