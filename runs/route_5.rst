Route 5: leaf buffers for stranded clock sinks, chains clear of the synchronisers
===================================================================================
Route 5 reran the base from the floorplan with the frozen RTL of f068e39 and the
synthesis of route 4 (the same netlist, macros, pins and grid). It takes up the
classes of misses that route 4d's full sign-off left, each where it arises:

- Scan (``flow/scan_stitch.tcl``): both reset synchronisers' first stages go
  back to plain flops (``sg13g2_dfrbpq_1``) and join no chain. Route 4d's
  chain 0 began at ``u_axil_reset_sync.stage_1``, and chain 3 passed through
  ``u_clk_reset_sync.stage_1``.
- Clock-pin slew (``flow/clock_leaves.tcl``, sourced from the tree stage): a
  register, latch, clock gate or macro clock pin that hangs on a trunk net, or
  lies more than 100 um from its driver, moves behind a leaf buffer of its own
  (``sg13g2_buf_16``, the tree's own leaf cell) placed beside it. Clock gates
  move only when far, because each heads a subtree of its own.
- Electrical limits (``flow/grt_pre.tcl``): the repair on the global routes
  aims 25% inside the slew and capacitance limits (``CAP_MARGIN``,
  ``SLEW_MARGIN``). Route 4d's repair there had passed every net, and its
  extracted layout still had 31 nets over 300 fF, the worst 31% over.
- Setup, hold and what is left of the electrical misses: the post-route repair
  stage (``make repair``, ``runs/repair_stage.rst``), which times each round on
  the sign-off's own extraction of its input.

The flow hooks are those of 2797b83, the repair stage that of 3672eee. The run
went in a worktree of its own on eight threads, beside other work (load 10 to
16 on 15 cores).

Placement and scan chains
-------------------------

::

   [INFO FLW-0947] synchroniser first stages outside the chains:
       u_axil_reset_sync.stage_1$_DFF_PN0_, u_clk_reset_sync.stage_1$_DFF_PN0_
   [INFO FLW-0945] 10388 scan flops in 8 chains, 1 lockup latches
   scan chains [1299, 1298, 1299, 1298, 1299, 1298, 1299, 1298], 10388 scan flops, 4 synchroniser flops
   FLOORPLAN CHECK PASS
   slow setup_wns -0.505 setup_tns -9.044

Chain 0 now begins at ``u_axil.araddr_q[9]``. The floorplan check fails a
first stage that is a scan flop or lies in a chain, and failed route 4d's
placement on exactly those two flops (``runs/flow_checks.rst``). Placement
setup is -0.505 ns against the -0.43 ns target (route 4c: -0.464 ns); the
placer's result moves with the netlist's extra plain flops, and the tree stage
took it back.

Clock trees
-----------

::

   [INFO FLW-0972] 154 clock sinks moved behind 149 new leaf buffers
   clock pins 10421, worst slew 0.151 ns at u_line_bank_1.u_macro/A_CLK   (slow, estimated wires)
   tns max -2.49   wns max -0.21   worst slack min 0.10
   [INFO RSZ-0032] Inserted 957 hold buffers.

The moved sinks are mostly registers on the level-6 trunk nets
(``clknet_6_*``, four or five branch buffers and one or two registers each),
the six clock gates, and ``scan_lockup_0``. On route 4d's tree the same step
took the worst estimated clock-pin slew at typical from 0.185 ns
(``u_transform_clock_gate``) and 0.176 ns (``m_warp_tvalid``) to 0.046 ns.

The step first stopped the tree stage twice: on EST-0104 (the dummy loads that
the stage removes had left the resizer's parasitics behind the netlist, so they
are estimated again first) and on a variable that the hook's procedures share
(the hook runs inside a procedure). A first version built the buffers with odb
calls, which left the timing graph stale (the new buffer showed 0 delay), so
``insert_buffer`` builds them now.

Global routing
--------------

No overflow after 13 extra passes. The repair on the global routes, with its
25% margins, took 25 minutes:

::

   repair_design -verbose -cap_margin 25 -slew_margin 25
   [INFO RSZ-0036] Found 445 capacitance violations.
   [INFO RSZ-0039] Resized 434 instances.
   [INFO RSZ-0038] Inserted 1358 buffers in 878 nets.
   setup repair: WNS -1.966 ns, 672 endpoints  ->  -0.243 ns, 10 endpoints
   [INFO RSZ-0032] Inserted 35 hold buffers.

Route 4d's repair there inserted 903 buffers in 721 nets and left -0.410 ns on
35 endpoints.

Detailed routing and GDS
------------------------

Detailed routing went from 27,962 violations after the first pass to 0 at the
eighth, and two antenna rounds (29 nets, then 1) each ended at 0. The stage ran
from 01:52 to 03:19, final report and GDS to 03:31.

Extracted, before the repair stage
----------------------------------

The repair stage's first figures are timed on the sign-off's own extraction of
the routed layout:

::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.014 ns on 0 endpoints (TNS 0.000 ns), hold -0.043 ns on 3 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.446 ns on 0 endpoints (TNS 0.000 ns), hold -0.075 ns on 14 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 13 pins over the slew limit, 9 over the capacitance limit
   [INFO FLW-0974] 5_repair_0, fast: 0 pins over the slew limit, 2 over the capacitance limit

.. list-table::
   :header-rows: 1

   * - Routed base, extracted
     - Route 4d
     - Route 5
   * - Setup, slow, func
     - -0.39 ns (the ECO stage's first report)
     - +0.014 ns
   * - Hold, fast
     - not read before the ECO
     - -0.075 ns, 14 endpoints
   * - Slew and capacitance misses, slow
     - not read before the ECO
     - 13 and 9
   * - Clock pins over 150 ps at typical
     - 8 after the ECO, worst 0.361 ns (``scan_lockup_0``)
     - 1, 0.301 ns (``u_phase_bank_1.u_macro/A_CLK``)

Route 4d's setup miss, the butterfly's ``second_result[25]`` into
``u_transform.exponent[4]``, was a sizing fault: an ``sg13g2_inv_1`` drove
185 fF (1.16 ns of slew) and two ``sg13g2_buf_1`` fanout buffers drove 91 and
283 fF (1.79 ns), ahead of a ``nand4_1``. The path passes on route 5's
extracted layout before any post-route repair.

The one clock pin left over 150 ps is an SRAM clock pin. The tree stage hangs
each bank's clock pins behind a buffer of their own, and where no branch within
500 um was early enough it moves that buffer halfway to a branch up to
1,200 um away (``FLW-0968``), which left a long net between the buffer and the
pin of phase bank 1. The tree stage now runs the leaf step again after the
SRAM buffers (47159d8): on route 5's tree it puts leaf buffers at
``u_phase_bank_1``, ``u_line_bank_1`` and ``u_line_bank_0``. Route 5 was built
before that change, so the miss stays on its layout.

Post-route repair, one round
----------------------------

``make repair REPAIR_ROUNDS=1`` (03:33 to 04:52, most of it in detailed routing
and three antenna rounds on a loaded machine):

::

   [INFO FLW-0986] 8 ports buffered
   [INFO FLW-0975] 8 nets repaired again with a margin of 20%
   [INFO FLW-0975] 5 nets repaired again with a margin of 40%
   [INFO FLW-0973] 5_repair_1_estimate, slow: setup 0.014 ns on 0 endpoints (TNS 0.000 ns), hold 0.053 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1_estimate, fast: setup 3.446 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
   [INFO FLW-0974] 5_repair_1_estimate, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0980] round 1: 80 cells new, resized or moved, 174 nets to route again
   [INFO ANT-0002] Found 0 net violations.

After the GDS, ``make repair-check`` timed the sign-off's extraction of the
result in the stage's own session:

::

   [INFO FLW-0973] 6_final, slow: setup -0.105 ns on 2 endpoints (TNS -0.136 ns), hold 0.046 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.450 ns on 0 endpoints (TNS 0.000 ns), hold 0.007 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 1 pins over the slew limit, 1 over the capacitance limit

.. list-table::
   :header-rows: 1

   * - Worst slack
     - The stage, after its round (estimate for changed nets)
     - The stage on the sign-off's extraction (``repair-check``)
     - Sign-off ``--only``
   * - Setup, slow
     - +0.014 ns
     - -0.105 ns
     - -0.105 ns (TNS -0.136 ns)
   * - Hold, all corners
     - +0.030 ns (fast)
     - +0.007 ns (fast)
     - +0.007 ns
   * - Slew and capacitance pins over, slow
     - 0 and 0
     - 1 and 1
     - 1 and 1

On the same extraction the stage and sign-off agree to the picosecond. The
stage's figure after its own round is 119 ps off for setup, because the nets
that it reroutes are timed on an estimate until the next round extracts them,
so a round's last figures are its next round's first.

Sign-off on the repaired layout
-------------------------------

We ran ``signoff run signoff/crossbeam_stab.toml --only
timing,placement,macros,grid,routing,antenna,structure,crossings,size
-D database=5_repair_1`` on the round's database, which the stage then copies
to ``6_1_fill.odb`` and reports as ``6_final``. This is not the full sign-off:
the bench, gate-level simulation, coverage, mutants, equivalence, power, IR
drop, DRC and LVS were not run on route 5.

::

   PASS  size, placement, structure, crossings, antenna, grid, macros, parasitics,
         corners, exceptions, constrained, sdc
   FAIL  clocks       24 of 25 items passed
         fail pending/*: nothing fails under the pending row crossbeam_stab:clocks: remove the row
   OPEN  slack        56 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.10458 ns (at least 0),
         u_warp.u_vertical.fraction_total[17]$_DFF_P_/Q to u_warp.u_vertical.result[16]$_DFF_P_/D;
         2 of 21922 endpoints miss, by 0.1363 ns in all
   OPEN  electrical   22 of 28 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tile_bank_4.u_macro/B_DIN[30] 0.6435 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout20336/X 327.6 fF (at most 300)

Every clock-pin item passes in every mode and corner (worst 46.3 ps at
typical, ``u_cross_power.previous[179]``, over 10,391 register pins; insertion
3.33 ns, skew 0.753 ns, port skew 0.358 ns), so the open row for clock-pin
slew is removed. Sign-off's item counts register and latch clock pins. The
project's clock check also counts the SRAMs' clock pins, and on this layout it
still fails at typical on ``u_phase_bank_1.u_macro/A_CLK`` (see "Own checks"). ``crossings`` passes with the chains clear of the
synchronisers. Hold passes at every corner.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Route 4d's ECO layout (full sign-off)
     - Route 5, repaired (this run)
   * - Setup, slow, func
     - -0.218 ns, 2 endpoints
     - -0.105 ns, 2 endpoints
   * - Hold, fast
     - -0.073 ns, 3 endpoints
     - passes
   * - Slew and capacitance misses, slow
     - 21 and 31
     - 1 and 1
   * - Clock pins over 150 ps at typical
     - 8, worst 361.4 ps
     - none

The new setup miss ends in the warp's vertical filter. Its last gate, an
``sg13g2_xnor2_1``, drives 128 fF at 1.65 ns of slew into ``result[16]``
(1.28 ns of delay); the same layout before the round passed setup by 0.014 ns
on the same extraction, so the round's own rerouting or moves opened it while
the stage timed those nets on its estimate. The next round times them on the
extraction, which is what the stage's second round is for. It did not fit in
this session.

Own checks on the repaired layout
---------------------------------

::

   scan chains [1299, 1298, 1299, 1298, 1299, 1298, 1299, 1298], 10388 scan flops, 4 synchroniser flops,
       synchroniser first stages u_axil_reset_sync.stage_1$_DFF_PN0_, u_clk_reset_sync.stage_1$_DFF_PN0_
   FLOORPLAN CHECK PASS                  (placed 62.0% over the L)
   CHECK PASS 8 chains, 10388 flops, 2698 shift cycles
   CHECK PASS 10 control outputs known in every cycle after reset      (synthesised and final netlists)
   CHECK PASS 6_final.gds: 0 TopMetal2 shapes, no TM2.bR marker
   clock check, func, shift and capture: slow and fast pass, typical fails
   CLOCK CHECK FAIL: clock-pin slew 0.301 ns over 0.150 ns
   clock pins 10421, worst slew 0.301 ns at u_phase_bank_1.u_macro/A_CLK   (typical)
   axil_clk mean register arrival 0.014 ns before clk's                   (typical)

The clock check reads the flow's own extraction and counts the SRAMs' clock
pins, which sign-off's clock-pin item leaves out. Its only miss is the phase
bank pin named above, whose cause and fix (47159d8, not in this layout) are
described under "Extracted, before the repair stage". No SRAM clock pin
arrives after its tree's registers, and no leaf is over its fanout limit.

The issue loop (``make issue-loop VARIANT=repair``): compare +2.832 ns,
counter +4.294 ns, read enables +6.988 ns (``runs/issue_loop.rst``).

Not run on route 5
------------------

The bench and gate-level simulation on the final netlist, coverage and
mutants (unchanged RTL and bench since 898083c), equivalence of the final
netlist with the synthesis and the RTL, power, IR drop, DRC and LVS, and the
``record`` check. A second round of the repair stage and the full sign-off with
``--record`` are the next runs.
