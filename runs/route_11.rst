Route 11: the base layout with the SRAM clocks routed round the macros
=====================================================================

``make layout NUM_CORES=8`` of commit 2b3ca01 (the RTL of b1447ae, as in route
10; the tree stage's SRAM section rebuilt), in the working folder, on 1 January
2027. Synthesis and placement were kept from an earlier run of the same inputs
(``flow/stage.py``), so the run starts at the clock tree. Figures are copied
from the run's log (``FLW-0962``, ``FLW-0968`` and ``FLW-0969`` of the tree
stage, the routers' summaries, the repair stage's ``FLW-0973``, ``FLW-0974``
and ``FLW-0980``) and from the reports named below. This is not a release.

Why the tree stage changed
--------------------------

Route 10 failed the own clock check twice (``runs/route_10.rst``): first
three SRAM clock pins read up to 0.359 ns of slew at typical, and then, with
a leaf buffer put beside them after routing, phase bank 2's and tile bank 4's
pins came 0.028 and 0.009 ns after their registers at fast. The cause was
measured on route 10's base (``6_final.odb`` with the flow's extraction, func
mode, typical):

- Tile bank 4's buffer stood at (1,307, 781) above tile bank 5, and its clock
  pins at y 283 on the bottom edge of tile bank 4: the router went round both
  macros, and the net carried 0.253 pF of wire where the estimate had about
  500 um (0.09 pF). Phase bank 2's net (0.236 pF) and phase bank 0's crossed
  phase bank 2 in the same way.
- Tile bank 5's branch driver stood at (1,236, 533), below the macro whose top
  edge holds its pins. Its lead at fast was 0.193 ns in the tree stage's
  estimate and 0.071 ns routed (the own clock check at fast, func mode, on the
  flow's extraction). On the banks whose wires crossed no macro the routed lead
  at fast was 0.02 ns above to 0.07 ns below the estimate.

So the estimate that chose the branches did not see the wires that the router
built. The tree stage now lets no wire of an SRAM clock cross a macro, and a
bank whose buffer stands far from its pins gets a leaf beside them, with every
lead judged with the leaf in place (``flow/cts_post.tcl``, "SRAM CLOCK
PINS").

Tries of the tree stage
-----------------------

The section was written and run on the kept placement six times; each try is
the stage's log up to its SRAM leads (about ten minutes), and the first five
were stopped there or failed.

.. list-table::
   :header-rows: 1

   * - Try
     - Form
     - Result
   * - 1
     - buffer halfway along a route of one L, leaf inserted in the move pass
     - stopped with EST-0104 at the first leaf (insert_buffer behind netlist
       edits); the leaves now follow an estimate
   * - 2
     - as 1, leaves after the pass
     - tile bank 4 -0.175 ns at slow (no branch joined it by one L), phase
       banks 0 and 2 0.194 and 0.166 ns at slow; three banks short
   * - 3
     - routes may turn once off a macro's corner, 1,200 um reach, 5 passes
     - tile bank 4 0.275 ns at slow and 0.084 ns at fast; four banks short
   * - 4
     - as 3, 1,600 um reach, 8 passes
     - the passes swung: a bank moved farther each time that a move made its
       wire longer and its buffer slower, and tile bank 2 fell to -0.129 ns
       in pass 5; stopped
   * - 5
     - every bank's buffer beside its branch's driver, leaf at the pins, a
       fitted delay judged at slow
     - seven banks led by 0.24 to 0.39 ns at slow and 0.01 to 0.13 ns at
       fast: long wires cost nearly the same at both corners while the
       registers' tree is twice as fast at fast; stopped after pass 3
   * - 6
     - near form first (buffer at the pins on a branch within 500 um by one
       L), far form for a bank that is short (buffer beside a far branch's
       driver, leaf at the pins), chosen on a per-corner fit for 0.25 ns at
       fast
     - every bank leads; kept

Try 6, the stage's own estimates after its passes (``FLW-0969``):

.. list-table::
   :header-rows: 1

   * - Banks
     - Form
     - Lead at slow, fast (ns)
   * - tile banks 1, 2, 3, 6, 7; line banks 0, 2
     - near (30 to 412 um to the branch)
     - 0.387 to 0.471, 0.201 to 0.229
   * - tile banks 0, 4, 5; line banks 1, 3, 4; phase banks 0, 1, 2
     - far (367 to 1,338 um of route to the leaf)
     - 0.511 to 0.850, 0.221 to 0.427

The far form overshoots the aim of 0.4 ns at slow: the phase banks and tile
bank 5 lead by 0.82 to 0.85 ns. The specification takes the lead from the
SRAMs' input paths, which need no setup time at the slow corner ("SRAM
timing"), so the larger lead costs those paths and nothing else; the passes
do not pull a bank back. The tree stage's estimate after its repair read WNS
-0.20 ns and TNS -1.02 ns at slow (route 10: -0.20 and -1.14 ns).

Global route
------------

No overflow (Metal2 54.5%, Metal3 40.8%, Metal4 28.0%, Metal5 13.4%; 8.27 m
of wire). The stage's own repair printed WNS -1.158 ns on 527 endpoints before
it and -0.838 ns after it. Its result (``5_1_grt.odb``, ``route.guide``) was
then timed in sessions of its own on the same guides (``read_guides``,
``estimate_parasitics -global_routing``, the flow's SDC): -0.038 ns (TNS -0.04
ns) with the slow and fast corners loaded together, and +0.235 ns with the slow
corner alone, against +0.508 ns on the placement estimate. So the stage's
printed figure is not what its database reads when timed alone; why the two
differ was not looked into. Route 10's stage had printed -0.246 ns on 21
endpoints.

The own clock check's reporting (``flow/clock_check.tcl`` with the global
routes in place of an extraction, func mode) read every SRAM pin ahead of its
registers: by 0.151 to 0.434 ns at fast (least: tile banks 6 and 7) and 0.216
to 0.613 ns at typical, with the worst clock-pin slew of the block 0.044 ns at
typical.

Detailed route
--------------

The router ended with 0 violations at 12:06 UTC, an hour after it started
(route 10 took 1 h 37 min). The sign-off's extraction of the routed base
(``5_repair_0``, timed by the first repair round):

::

    5_repair_0, slow: setup -0.245 ns on 3 endpoints (TNS -0.561 ns), hold -0.071 ns on 1 endpoints
    5_repair_0, fast: setup 3.390 ns on 0 endpoints (TNS 0.000 ns), hold -0.043 ns on 12 endpoints
    5_repair_0, slow: 4 pins over the slew limit, 1 over the capacitance limit
    5_repair_0, fast: 0 pins over the slew limit, 0 over the capacitance limit

The three setup misses are the cross-power unit's lane select
(``u_cross_power.current_lane[19]`` from ``u_sequencer.cross_power_start``,
-0.245 ns), the same family as route 9's worst endpoint: the path ends in a
string of seven wire buffers (``wire19554`` to ``wire19560``) across the unit.

Own clock check of the routed base, before repair
-------------------------------------------------

``flow/clock_check.tcl`` on ``base/6_final.odb`` with the flow's extraction
(``6_final.spef``), func mode, one session per corner: ``CLOCK CHECK PASS`` at
slow, typical and fast. Every SRAM clock pin leads its registers' mean:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lead at slow (ns)
     - Lead at typical (ns)
     - Lead at fast (ns)
   * - tile banks 0 to 7
     - 0.369 to 0.889
     - 0.241 to 0.594
     - 0.171 to 0.433
   * - phase banks 0 to 2
     - 0.690 to 0.785
     - 0.420 to 0.485
     - 0.278 to 0.326
   * - line banks 0 to 4
     - 0.376 to 0.564
     - 0.255 to 0.362
     - 0.185 to 0.254

The least lead at fast is tile banks 2 and 3's 0.171 ns (near form), against
route 10's -0.028 ns with the leaves; at fast the tree stage's estimate was
0.209 ns for them. The worst clock-pin slew of the block is 0.059 ns at slow
and 0.044 ns at typical (a register of tile bank 4), where route 10 read
0.359 ns at typical on tile bank 4's SRAM pins.

Repair rounds
-------------

::

    5_repair_1_estimate, slow: setup 0.069 ns on 0 endpoints (TNS 0.000 ns), hold 0.033 ns on 0 endpoints
    5_repair_1_estimate, fast: setup 3.390 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
    5_repair_1, slow: setup 0.064 ns on 0 endpoints (TNS 0.000 ns), hold 0.034 ns on 0 endpoints
    5_repair_1, fast: setup 3.391 ns on 0 endpoints (TNS 0.000 ns), hold 0.025 ns on 0 endpoints
    5_repair_1, slow: 0 pins over the slew limit, 0 over the capacitance limit
    5_repair_1, fast: 0 pins over the slew limit, 0 over the capacitance limit
    5_repair_2_estimate, slow: setup 0.023 ns on 0 endpoints (TNS 0.000 ns), hold 0.034 ns on 0 endpoints
    5_repair_2_estimate, fast: setup 3.391 ns on 0 endpoints (TNS 0.000 ns), hold 0.031 ns on 0 endpoints

Round 1 added 96 cells, moved 3 and resized 3 (its change report,
``5_repair_1_changes.rpt``), and routed 178 nets again; round 2 added 4 cells
(8 nets).

The repair check on the sign-off's extraction after round 2:

::

    6_final, slow: setup -0.104 ns on 1 endpoints (TNS -0.104 ns), hold 0.034 ns on 0 endpoints
    6_final, fast: setup 3.391 ns on 0 endpoints (TNS 0.000 ns), hold 0.024 ns on 0 endpoints
    6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
    6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The miss is ``u_cross_power.word_mirror[15]``'s D from
``u_cross_power.return_mirror_a_banks[2]``: the path ends on an
``sg13g2_nand4_1`` whose output reads 0.981 ns of slew, which costs 0.585 ns of
library setup. On round 1's extraction, which round 2 timed, the worst slack
was +0.064 ns, and round 2's own estimate after its 4 cells read +0.023 ns;
what made the path slower in round 2 (its 4 cells, or the rerouting of its 8
nets) was not looked into. The base's repair therefore runs three rounds
(``REPAIR_ROUNDS``).

Round 3 timed round 2's extraction (setup -0.104 ns on 1 endpoint), sized
``fanout14295`` from ``sg13g2_buf_1`` to ``sg13g2_buf_4`` and moved it (its
change report: 0 added, 1 moved, 1 resized, 0 removed; 2 nets routed again).
Its own estimate read hold -0.042 ns at fast on ``u_axil.s_axil_rdata[2]``,
which the extraction of its result does not show. The repair check on the
sign-off's extraction of the result:

::

    6_final, slow: setup 0.067 ns on 0 endpoints (TNS 0.000 ns), hold 0.034 ns on 0 endpoints
    6_final, fast: setup 3.391 ns on 0 endpoints (TNS 0.000 ns), hold 0.031 ns on 0 endpoints
    6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
    6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

Own clock check of the repaired base
------------------------------------

``flow/clock_check.tcl`` on ``repair/6_final.odb`` with its extraction
(``6_final.spef``), in func, shift and capture mode at slow, typical and fast,
one session each (the commands of ``make clock-check CLOCK_STAGE=6_final
VARIANT=repair``, three sessions side by side): ``CLOCK CHECK PASS`` in all
nine. In func mode the least SRAM lead is tile bank 2's: 0.371 ns at slow,
0.243 ns at typical and 0.173 ns at fast. The worst clock-pin slew of the
block is 0.059 ns at slow and 0.044 ns at typical (the specification's limit is
150 ps at typical), and in func mode ``axil_clk``'s mean register arrival is
within 0.065 ns of ``clk``'s at every corner.

Sign-off of the base
--------------------

``make signoff-base SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record`` at commit
1ff4ebf, on the layouts of this record (``make layout NUM_CORES=8`` at that
commit first kept every stage, its inputs unchanged), beside ``make splice``:
``SIGNOFF PASS crossbeam_stab: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, in 2 h 33 min. Its figures are the base's rows of
``runs/signoff.csv`` (commit 687bbba). From its report:

::

    setup/func/slow_1p08V_125C   0.067376 ns  u_cross_power.active$_DFFE_PN0P_/Q to u_cross_power.previous[51]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C    0.030918 ns  u_phase_bank_2.wdata_q[32]$_DFF_P_/Q to u_phase_bank_2.u_macro/A_DIN[32]
    hold/func/slow_1p08V_125C    0.033807 ns  u_phase_bank_2.wdata_q[27]$_DFF_P_/Q to u_phase_bank_2.u_macro/A_DIN[27]
    slew/func/slow_1p08V_125C    0 pins over; worst u_line_bank_1.u_macro/A_DIN[15] 0.5182 ns (at most 0.5952)
    slew/func/typ_1p20V_25C      43.815 ps (at most 150), u_tile_bank_4.b_rdata[13]$_DFF_P_/CLK; 0 of 11023 pins over
    port_skew/func/slow/clk      0.2494 ns (at most 0.5), u_phase_bank_2.rdata[42]$_DFF_P_/CLK
    drop/VDD                     0.1145 % (at most 3);  drop/VSS 0.048917 %
    total power                  69.63 mW on the run test=workload, mode func, corner typ_1p20V_25C
    routing                      0 violations, 0 shorts, 0 of 104817 signal nets open; 6,464,547 um of wire
    drc                          ran 862 KLayout rules, 0 violations (density not checked)
    lvs                          compared 297961 instances, 105912 nets and 244 ports (SRAMs as black boxes)
    coverage                     lines 99.365 %, branches 98.617 %
    mutants                      26 of 30 caught; control 18 of 20 (survivors 5, 8, 19, 21; control 90, 111)
    size                         79715 cells (at most 1.11e+05), buffers and ties aside
    placement                    1,699,472 um2 of cells; cells and macros 52.1 % of the core box

Own checks of the repaired base
-------------------------------

``make check-floorplan-final VARIANT=repair`` and ``make own-checks
VARIANT=repair`` at commit 1ff4ebf:

::

    MISS (listed: utilisation) starting utilisation 54.4% is not 53%
    FLOORPLAN CHECK PASS WITH LISTED MISSES (utilisation)
    CHECK PASS 8 chains, 11020 flops, 2856 shift cycles
    CHECK PASS 10 control outputs known in every cycle after reset     (synthesised netlist)
    CHECK PASS 10 control outputs known in every cycle after reset     (final netlist)
    CHECK PASS 6_final.gds: 0 TopMetal2 shapes, no TM2.bR marker

With the own clock check above, every own check passes on the repaired base,
the utilisation its listed miss.

The splice revision on route 11
-------------------------------

``make splice NUM_CORES=8`` at commit 1ff4ebf on the repaired base
(``repair/6_final.odb``), 15:04 to 18:27 UTC; synthesis of the patched RTL was
kept from an earlier run of the same inputs. The ECO (``flow/splice.tcl``,
``FLW-1004``, ``FLW-1015``): 186 cells added, 40 inputs rewired and 108 cells
swept; with 9 buffers for the fanout limit, 195 cells added, 0 moved and 108
removed, 533 nets routed. The five new registers joined existing clock leaves
(57 to 317 um from their sinks) and scan chains 0, 1, 3, 5 and 7; two of the
chains grew by 762.3 um (``u_sequencer.splice_skipped``, chain 7) and 1,763.6
um (``u_status.status_zeroed``, chain 1), the scan detours of the splice
revision.

The repair stage's rounds on the splice variant, each on the sign-off's
extraction of its input (``FLW-0973``; no pin over a slew or capacitance
limit in any of them):

::

    5_repair_0, slow: setup -0.752 ns on 5 endpoints (TNS -2.089 ns), hold 0.034 ns on 0 endpoints
    5_repair_1, slow: setup -0.007 ns on 2 endpoints (TNS -0.012 ns), hold 0.034 ns on 0 endpoints
    5_repair_2, slow: setup 0.022 ns on 0 endpoints (TNS 0.000 ns), hold 0.034 ns on 0 endpoints
    5_repair_buffers, slow: setup 0.065 ns on 0 endpoints (TNS 0.000 ns), hold 0.034 ns on 0 endpoints

Round 1 resized 6 cells and moved one of them (its change report: 0 added, 1
moved, 6 resized, 0 removed): ``_279689_``, a base cell of the cross-power
unit sized from ``sg13g2_nor2b_1`` to ``sg13g2_nor2b_2``, the cell on which
route 10's splice sign-off failed ``frozen:placement``. Round 2 changed no cell
and routed 4 nets again. The long-net stage after it
(``flow/splice_buffers.tcl``) checked 190 nets of the ECO's cells and put a
buffer beside the driver of 44 whose loads stand 200 to 948 um away; round 3
then found nothing to change. At fast every extraction read setup +3.393 or
+3.394 ns and hold +0.031 ns. The repair check on the sign-off's extraction of
the final splice layout (ended 18:42 UTC):

::

    6_final, slow: setup 0.065 ns on 0 endpoints (TNS 0.000 ns), hold 0.034 ns on 0 endpoints
    6_final, fast: setup 3.393 ns on 0 endpoints (TNS 0.000 ns), hold 0.031 ns on 0 endpoints
    6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
    6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

``make frozen-except`` then wrote 114 frozen exceptions from the five change
reports into ``signoff/crossbeam_stab_splice.toml`` (commit 4367830): the
list of route 10 and ``_279689_``.

Sign-off of the splice revision
-------------------------------

``make signoff-splice SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` at commit
4367830 with ``signoff/pending`` removed (the commit after it), 18:32 to 20:21
UTC beside the base's release run, the own checks and the hand-off views:
``SIGNOFF PASS crossbeam_stab_splice: 30 passed; not applicable: rebuilt,
levels, faults, record``. Its figures are the splice rows of
``runs/signoff.csv`` (commit dcd1097). From its report:

::

    frozen                       ports, pins, pin_order, outline, placement, clock_tree: 0 changes each;
                                 0 frozen.except names that match no change
                                 cells_added 239, cells_moved 1, cells_resized 2, cells_removed 108, nets_rerouted 908
    goals/cells_added_or_moved   240 (at most 300)
    setup/func/slow_1p08V_125C   0.064596 ns  u_cross_power.active$_DFFE_PN0P_/Q to u_cross_power.previous[51]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C    0.030911 ns  u_phase_bank_2.wdata_q[32]$_DFF_P_/Q to u_phase_bank_2.u_macro/A_DIN[32]
    slew/func/typ_1p20V_25C      43.815 ps (at most 150); 0 of 11028 pins over
    electrical                   0 pins over at every mode and corner (worst u_line_bank_1.u_macro/A_DIN[15] 0.5182 of 0.5952 ns at slow)
    drop/VDD                     0.1145 % (at most 3);  drop/VSS 0.048917 %
    total power                  69.67 mW on the run test=workload, mode func, corner typ_1p20V_25C
    routing                      0 violations, 0 shorts, 0 of 104948 signal nets open; 6,496,868 um of wire
    drc                          ran 862 KLayout rules, 0 violations (density not checked)
    lvs                          compared 298011 instances, 106043 nets and 244 ports (SRAMs as black boxes)
    bench                        16 of 16 items (the five splice cases among them); 114 s of simulation
    coverage                     lines 99.368 %, branches 98.618 %
    mutants                      26 of 30 caught; control 17 of 20 (survivors 5, 8, 19, 21; control 90, 98, 111)
    size                         80101 cells (at most 1.11e+05), buffers and ties aside

The frozen check counts 2 resized base cells (``_279653_`` in place and
``_279689_``, moved) where round 1's change report lists 6 resized cells: the
other four are the ECO's own gates.

Hand-off views of both revisions
--------------------------------

``make handoff`` and ``make views-timing`` for ``VARIANT=repair`` and
``VARIANT=splice`` on these layouts (18:59 to 19:33 UTC): ``VIEW CHECK
PASS`` for every corner, mode and the LEF in both, and the views timed in
OpenSTA give, for the base, setup 0.0674 ns at slow and hold 0.0309 ns at
fast in func mode, and for the splice revision 0.0646 and 0.0309 ns, each with
0 endpoints below 0 in every mode and corner, as the sign-offs read.

Own checks of the splice revision
---------------------------------

``make check-floorplan-final VARIANT=splice``, ``make own-checks
VARIANT=splice`` and ``make clock-check CLOCK_STAGE=6_final VARIANT=splice``
(nine sessions, one after another):

::

    FLOORPLAN CHECK PASS WITH LISTED MISSES (utilisation)
    CHECK PASS 8 chains, 11025 flops, 2858 shift cycles
    CHECK PASS 10 control outputs known in every cycle after reset     (synthesised netlist)
    CHECK PASS 10 control outputs known in every cycle after reset     (final netlist)
    CHECK PASS 6_final.gds: 0 TopMetal2 shapes, no TM2.bR marker
    CLOCK CHECK PASS                                                   (each of the nine)

The ECO added no clock buffer. In func mode the least SRAM lead is tile bank
2's: 0.372 ns at slow (0.371 ns on the base), 0.243 ns at typical and
0.173 ns at fast, as on the base. The worst clock-pin slew is 0.059 ns at slow and 0.044 ns at typical
(tile bank 4's ``b_rdata[13]`` register), over 11,058 clock pins. The own
checks of the splice layout took 19 minutes (18:43 to 19:02 UTC).

Release run of the base
-----------------------

``signoff run signoff/crossbeam_stab.toml --release -j 6 --out
build/signoff_release/crossbeam_stab`` on the same build, at commit 687bbba
(the base's record written), 17:41 to 18:58 UTC beside the splice revision's
stages and sign-off: ``SIGNOFF PASS crossbeam_stab: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``record`` (17 of 17
figures equal to ``runs/signoff.csv``) and ``lock`` (2 of 2) among the
passes.
The splice revision's release run has not been run.

Run times
---------

From the stage logs' elapsed times and the stamps in ``build/flow/stamps``, at
eight threads for the flow: synthesis 3 min, floorplan 2 min, placement 9 min,
clock tree 16 min, global route 44 min, detailed route 64 min, fill, report
and GDS 7 min; repair rounds 1, 2 and 3 52, 32 and 33 min, each with the
sign-off's extraction of its input (from the stamps and the extraction
folders' times), the final report and GDS 6 min and the repair check 8 min:
about 4 h 36 min for the base. The splice revision took 3 h
23 min from the ECO to its final GDS (15:04 to 18:27 UTC; its synthesis, 4
min, was kept) and its check 15 min. The base's sign-off at four threads took
2 h 33 min beside it, the splice revision's 1 h 49 min at eight threads (beside the
base's release run) and the own checks
of one layout about 15 min. A ``make signoff`` from a clean checkout, which
runs these one after another but for the base's sign-off beside the splice
revision, therefore takes about 10 hours at eight threads; none has run on
the present RTL.

Not run on route 11
-------------------

A ``make signoff`` from a clean checkout into an empty build folder; the
splice revision's release run; and the layouts with
``BUTTERFLIES`` = 2.

The layout pictures are ``runs/route_11_layout.png`` (``make routed-pictures
VARIANT=repair``, the repaired base) and ``runs/route_11_splice_layout.png``
(``make routed-pictures VARIANT=splice``).
