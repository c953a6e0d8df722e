Route 10: the base layout of the volume rule
============================================

``make layout NUM_CORES=8`` of commit 35e36d4 (the RTL of b1447ae: the peak
unit's volume reads and counting rule, the capture without its zero pass), in
the working folder, started at 19:38 UTC on 2026-12-30. Figures are copied
from the run's log (the ``FLW-0973``, ``FLW-0974`` and ``FLW-0980`` lines of
the repair stage and its check, the global and detailed router's summaries).
The sections from "Sign-off of the base" on were run on 31 December 2026: the
base's sign-off, the own checks, the clock-leaf ECO with a third round, and
the splice revision with its rounds. Neither revision of the current flow has
finished a sign-off; this is not a release. The layout picture is the base
with its clock leaves (``runs/route_10_leaves_layout.png``, ``make
routed-pictures VARIANT=repair``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Log written (UTC)
     - Result
   * - synthesis
     - 19:42
     - 165,327 cells, 79,764 of them logic (buffers and ties aside)
   * - floorplan and placement
     - 19:55
     - effective utilisation 0.556
   * - clock tree
     - 20:10
     - every SRAM clock leads its registers after the move passes (line
       banks 3 and 4 by 0.425 and 0.540 ns at slow); 14 buffers at the
       ``axil_clk`` root; WNS -0.20 ns, TNS -1.14 ns (estimated)
   * - global route
     - 21:07
     - no overflow (Metal2 54.7%, Metal3 40.8%, Metal4 28.1%, Metal5
       13.6%); after its repair WNS -0.246 ns on 21 endpoints, TNS -2.13 ns
       (estimated on the global routes)
   * - detailed route, final, GDS
     - 23:03
     - 0 violations after the router's last iteration
   * - repair rounds 1 and 2, final, check
     - 01:01
     - see below

At global route the misses were spread over the datapaths: the peak's
weight multiplier (``u_peak.product[25]``, -0.246 ns), the first
butterfly's adder (-0.228 ns), the cross-power unit's CORDIC and products
(-0.19 ns), the warp's vertical filter (-0.14 ns), and two of the new limit
registers (``u_peak.joint_limit[19]`` -0.082 ns, ``u_peak.volume_limit[25]``
-0.015 ns). The lane select of the cross-power unit, route 9's worst
endpoint, was not among them.

Repair rounds
-------------

::

    5_repair_0, slow: setup -0.087 ns on 1 endpoints (TNS -0.087 ns), hold -0.016 ns on 1 endpoints
    5_repair_0, fast: setup 3.397 ns on 0 endpoints (TNS 0.000 ns), hold -0.041 ns on 16 endpoints
    5_repair_0, slow: 7 pins over the slew limit, 0 over the capacitance limit
    5_repair_1_estimate, slow: setup 0.050 ns on 0 endpoints (TNS 0.000 ns), hold 0.056 ns on 0 endpoints
    5_repair_1, slow: setup 0.007 ns on 0 endpoints (TNS 0.000 ns), hold 0.052 ns on 0 endpoints
    5_repair_1, fast: setup 3.396 ns on 0 endpoints (TNS 0.000 ns), hold 0.026 ns on 0 endpoints
    5_repair_2_estimate, slow: setup 0.007 ns on 0 endpoints (TNS 0.000 ns), hold 0.052 ns on 0 endpoints
    6_final, slow: setup 0.005 ns on 0 endpoints (TNS 0.000 ns), hold 0.052 ns on 0 endpoints
    6_final, fast: setup 3.396 ns on 0 endpoints (TNS 0.000 ns), hold 0.031 ns on 0 endpoints
    6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
    6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

Round 1 put 16 delay cells ahead of the hold misses of its extraction,
buffered 8 scan ports and changed 97 cells in all (180 nets routed again);
round 2 changed 3 cells. On the sign-off's extraction of the result the
repair check finds setup met at slow by +0.005 ns and hold by +0.052 ns
(slow) and +0.031 ns (fast), with no pin over a slew or capacitance limit.
The scripted ECO of route 9's lane-select drivers is therefore not needed on
this layout; route 9 had no such script committed.

Sign-off of the base, 31 December 2026
--------------------------------------

``make signoff-base SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` on this repair
variant, in the working folder, from 01:43 to 03:35 UTC (the splice revision
was built beside it, and DRC alone took 6,716 s):

::

   SIGNOFF PASS crossbeam_stab: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=55744 synth_cells=1.6531e+05
     die_area_um2=7.0338e+06 core_area_um2=6.9149e+06 cell_area_um2=1.703e+06 wire_length_um=6.4664e+06
     power_mw=69.562 period_ns=8.51 setup_slack_ns=0.005453 hold_slack_ns=0.030905 timed_endpoints=85191
     exceptions=10 excepted_endpoints=22120 max_delays_ns=8.51

The sign-off's setup and hold equal the repair check's (+0.005 and +0.031 ns).
Its ``runs/signoff.csv`` rows are this layout's, and they are superseded by the
clock-leaf layout below once that is signed off.

Own checks
----------

``make check-floorplan-final VARIANT=repair`` passed with the listed
utilisation miss (``MISS (listed: utilisation) starting utilisation 54.4% is
not 53%``). ``make clock-check CLOCK_STAGE=6_final VARIANT=repair`` failed at
the typical corner in func and shift mode:

::

   CLOCK CHECK FAIL: clock-pin slew 0.359 ns over 0.150 ns

The check prints the worst pin only. Every clock sink over 120 ps at typical
(func mode, the flow's extraction) was then listed in a session of its own;
the register and macro clock pins over the specification's 150 ps were three
SRAM clock pins: tile bank 4's ``B_CLK`` and ``A_CLK`` (0.359 and 0.358 ns),
phase bank 2's ``A_CLK`` (0.291 ns) and phase bank 0's (0.239 ns). At slow,
tile bank 4's pin read 0.424 ns.

Diagnosis. The tree stage (``flow/cts_post.tcl``) gives each bank a buffer
at its clock pins, adds leaf buffers where sinks lie far from their driver,
and then runs up to three move passes that take a bank's buffer halfway to an
earlier branch. A bank that had a leaf keeps it beside its pins; a bank that
had none is left with the long wire on its pins. Tile bank 4's buffer moved
twice (``FLW-0968``, passes 1 and 2), and on the routed layout it sits 505 to
521 um from the pins. The tree stage's figures are estimates without that
wire's slew, so the miss first shows on the final layout. Phase banks 0 and 2
moved in passes 1 and 2 as well.

Clock-leaf ECO and a third repair round
---------------------------------------

The fix is a scripted stage on the routed database (``flow/clock_leaf_eco.tcl``,
with the ECO routing of ``flow/eco_route.tcl``), which puts an
``sg13g2_buf_8`` 10 um outside each of the three macros' pin edges, behind
which the clock pins then hang alone. The tree stage itself is not changed
here, since that would rebuild the layout from the clock tree; the cause is
left for the next layout (see "Open" below). Run with ``make repair``:

::

   [INFO FLW-0993] u_tile_bank_4.u_macro: 2 clock pins behind u_tile_bank_4_clock_leaf21341 on u_tile_bank_4_clock_leaf_net21336
   [INFO FLW-0993] u_phase_bank_0.u_macro: 1 clock pins behind u_phase_bank_0_clock_leaf21342 on u_phase_bank_0_clock_leaf_net21337
   [INFO FLW-0993] u_phase_bank_2.u_macro: 1 clock pins behind u_phase_bank_2_clock_leaf21343 on u_phase_bank_2_clock_leaf_net21338
   [INFO FLW-0980] 5_repair_leaves: 3 cells new, resized or moved, 6 nets to route again

The first attempt stopped on ``invalid command name "NULL"``: insert_buffer
appends a number to the net name given, so the script now reads the new net
from the macro's pin. With the leaves as the last step, the repair check read:

::

   6_final, slow: setup -0.007 ns on 1 endpoints (TNS -0.007 ns), hold -0.164 ns on 39 endpoints
   6_final, fast: setup 3.394 ns on 0 endpoints (TNS 0.000 ns), hold -0.082 ns on 52 endpoints

The leaves made the three banks' clocks later, and the worst misses are hold
at their data inputs, whose hold time is large (phase bank 2's ``A_DIN[32]``:
0.374 ns of library hold at fast, clock 1.443 ns against 1.342 ns at the
launching register, -0.082 ns). The leaves therefore now follow round 2, and
a third round repairs on their extraction (``REPAIR_ROUNDS`` 3 with an ECO
between rounds, ``ROUND_ECO_ROUND`` 2). Round 3 inserted 39 hold buffers and
changed 94 cells in all (188 nets routed again). The repair check on the
sign-off's extraction of the result:

::

   6_final, slow: setup 0.146 ns on 0 endpoints (TNS 0.000 ns), hold 0.049 ns on 0 endpoints
   6_final, fast: setup 3.394 ns on 0 endpoints (TNS 0.000 ns), hold 0.022 ns on 0 endpoints
   6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The own clock check on this layout (``make clock-check CLOCK_STAGE=6_final
VARIANT=repair``) no longer finds a slew over the limit (worst clock-pin slew
0.073 ns at fast, at line bank 2), but fails at the fast corner in every mode:

::

   CLOCK CHECK FAIL: 3 SRAM clock pins later than their tree's registers

.. list-table::
   :header-rows: 1

   * - Pin, func mode
     - Lead at slow, typical, fast (ns), before the leaves
     - Lead at slow, typical, fast (ns), with the leaves
   * - tile bank 4 ``A_CLK``, ``B_CLK``
     - 0.346, 0.210, 0.135
     - 0.093, 0.023, -0.009
   * - phase bank 2 ``A_CLK``
     - 0.347, 0.212, 0.136
     - 0.071, 0.003, -0.028
   * - phase bank 0 ``A_CLK``
     - 0.372, 0.231, 0.153
     - 0.160, 0.083, 0.043

At fast the pins come 0.144 to 0.163 ns later, far more than the leaf's own
delay with a sharp input. The leaf sits at the far end of the unchanged long
wire, so its input still sees that wire's slow edge, and its delay grows with
it. The specification asks an SRAM clock to come no later than its tree's
registers, so this layout is not handed to the sign-off as it stands. A leaf that splits the long wire was then tried by hand on round 2's
database, outside the flow (the bank's own buffer swapped to
``sg13g2_buf_16`` and the leaf placed midway between it and the pins), and
the own clock check was run at the fast corner on the sign-off's fast
extraction of each database (``flow/clock_check.tcl``, func mode):

.. list-table::
   :header-rows: 1

   * - Database
     - Lead at fast: tile bank 4, phase bank 0, phase bank 2 (ns)
     - Worst clock-pin slew at fast
     - Check
   * - round 2, no leaves
     - 0.143, 0.158, 0.145
     - 0.284 ns, tile bank 4 ``B_CLK``
     - pass (the 150 ps limit applies at typical)
   * - leaves beside the pins (the flow's stage), before round 3
     - 0.008, 0.056, -0.008
     - 0.065 ns, line bank 2
     - fail, 1 pin late
   * - split leaves, buf_16 at the bank
     - 0.016, 0.041, 0.089
     - 0.241 ns, phase bank 2 ``A_CLK``
     - pass at fast; the slew at typical is higher than at fast

So neither form of the ECO meets both rules: a leaf at the pins meets the
slew and loses the lead, and a split leaf keeps the lead and leaves phase
bank 2's pin over 150 ps. The cause is the tree stage, which moves a bank's
buffer towards an earlier branch and lets the long wire end on the pins. The
mend there is to add the leaf after the last move pass and judge the lead
with it in place, which changes the clock tree and so rebuilds the layout
from the tree stage on. That has not run.

Before the clock check had finished, the sign-off's timing and layout groups
ran on this layout with ``--only
parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions,placement,routing``
(``--out build/signoff/base_probe``), which ends ``SIGNOFF PARTIAL`` by
design: all ten checks passed. The rest of the sign-off (DRC, LVS, antenna,
bench, gate-level simulation, mutants and others) did not run on it.

Splice revision
---------------

``make splice NUM_CORES=8`` on the layout before the leaves (the ECO and
round 1 from 01:43 to 03:28 UTC, with ``SPLICE_REPAIR_ROUNDS`` raised to 2 and
then 3 for rounds 2 and 3, done by 04:20 and 05:20): the ECO added 195 cells, moved none and removed 108 (186 added by the
cones, 40 inputs rewired; 533 nets routed). Its frozen exceptions were written
with ``make frozen-except`` (113 exceptions). Setup after the ECO and after
each plain repair round, on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at slow
     - Cells changed by the round
   * - after the ECO (``5_repair_0``)
     - -0.957 ns on 9 endpoints (TNS -3.519 ns)
     - 
   * - round 1 (the repair check of ``SPLICE_REPAIR_ROUNDS`` 1)
     - -0.381 ns on 3 endpoints (TNS -0.555 ns)
     - 7
   * - round 2
     - -0.088 ns on 1 endpoint
     - 2
   * - round 3
     - -0.084 ns on 1 endpoint
     - 0 (2 pin swaps)

Hold stayed at +0.049 ns (slow) and +0.030 ns (fast). The endpoint left is the
cross-power unit's ``u_picture_product.product_re[13]``, fed by the ECO's own
gate ``splice_126`` (``sg13g2_nor3_2``): the ECO places it by its inputs,
430 um from the register, and it drives 0.096 pF with 0.96 ns of slew
(0.87 ns of delay). Each round's estimate of that wire read the path as met
(+0.038 ns after round 2, +0.061 ns after round 3), so plain rounds do not
mend it.

The splice revision therefore gets its own stage between rounds 2 and 3
(``flow/splice_buffers.tcl``): a buffer beside each ECO cell whose loads lie
over 200 um away. Tried by hand on round 2's database of this splice build:

::

   [INFO FLW-0997] 190 nets of the ECO's cells checked, 44 buffered
   [INFO FLW-0980] 5_repair_buffers: 44 cells new, resized or moved, 88 nets to route again

The sign-off's extraction of that database (``signoff run
signoff/crossbeam_stab_splice.toml --only parasitics`` with ``database`` set to
``5_repair_buffers``), timed by ``flow/repair_check.tcl`` as the repair check
times a final layout:

::

   5_repair_buffers, slow: setup 0.113 ns on 0 endpoints (TNS 0.000 ns), hold 0.049 ns on 0 endpoints
   5_repair_buffers, fast: setup 3.397 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
   5_repair_buffers, slow: 0 pins over the slew limit, 0 over the capacitance limit
   5_repair_buffers, fast: 0 pins over the slew limit, 0 over the capacitance limit

So the buffers mend the last miss on the extraction itself. This was a trial
on the base before the leaves, outside the stage; in ``make splice`` the third
round follows the stage, and the splice revision is rebuilt on the base's
final layout, neither of which has run. With the ECO's 195 cells, the rounds'
9 and these 44, the splice revision would change about 248 cells, against the
specification's bar of 300.

Open
----

- Both revisions' sign-off on the clock-leaf layout, from ``make signoff``:
  the base's sign-off, the splice revision rebuilt on the new base (its ECO,
  three rounds with the long-net stage, the check), the splice revision's
  sign-off and the own checks of both. None of these has run on the current
  flow.
- The tree stage's move passes (``flow/cts_post.tcl``) still leave a bank
  without a leaf at the end of a long wire. A fix there, adding the leaf
  after the last move and judging the lead with it, changes the clock tree
  and so waits for the next layout from the tree stage on. The clock-leaf
  stage in the flow meets the slew limit and misses the SRAM lead at fast.
- The long-net rule buffers 44 of the ECO's 190 nets, most of which had
  setup to spare; a rule that also reads the slack would add fewer cells.
