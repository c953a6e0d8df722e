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

Not run on route 11
-------------------

The splice revision (``make splice`` and ``make frozen-except``), both
revisions' sign-off, and the own checks other than the clock check (the
floorplan check of the final database, the scan shift, the four-state
simulations and the TopMetal2 rule) have not run on this layout. Its stages
are content-keyed, so a later ``make signoff`` on the same build folder goes on
from them.

The layout picture is ``runs/route_11_layout.png`` (``make routed-pictures
VARIANT=repair``, the repaired base).
