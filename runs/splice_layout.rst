Splice layout: functional ECO on route 4d's ECO layout
======================================================
The splice revision is built as a functional ECO on the base's final routed database
(``make splice``). The base's own final database, from route 5, was not available yet, so
the runs below start from route 4d's ECO layout, which stands in for it, with the base
synthesis and scan chain report of the same build. Floorplan, macros, grid and clock tree
are not touched.

How the ECO works
-----------------
- ``make splice-synth`` synthesises the patched RTL with the flow's own ``config.mk`` in
  the variant ``splice_synth``. Only ``VERILOG_FILES`` differs, taken from the design file
  that ``make splice-sources`` writes.
- ``flow/splice_cones.py`` compares every register, macro input and output port of the
  base's and the patched synthesised netlists. Cones are hashed by structure and
  simulated on 4,096 random patterns, with registers and ports as the inputs. A cone that
  differs in structure but not in value is taken as unchanged only if ABC proves it
  (``&fraig`` on a miter). Registers that synthesis leaves unnamed go by their output net,
  and a register that synthesis kept in place of an equal one is matched by proof.
- The changed cones are copied into the database from the patched netlist. Every net of
  the cone that the base netlist has, by structure or by a proved equal value, is taken
  from the layout (the output of the same gate, register or port) instead of being copied.
  Gates, buffers and ties left without a load are swept.
- New cells start at the mean of the cells they meet and are legalised with every other
  cell LOCKED. Loads on existing nets take the nearest buffered copy of the net with a free
  slot, and nets over the fanout limit of 8 get buffers for their new loads.
- A new register joins the nearest leaf of its own tree with fewer than 8 sinks and moves
  halfway to that leaf. It goes into a scan chain between two neighbours of its own clock
  and edge, in a chain of the shortest length, so no lockup latch is added. The chains are
  traced through the database and checked against the base's chain report first.
- The touched nets lose their wires and are routed again inside guides from a global
  route of the whole block (``flow/repair_guides.tcl``, as in the repair stage), with up to
  two rounds of antenna repair. Fill, ``global_connect``, the Metal5 notch fill on a grid
  that has no patches yet, the final report and the GDS follow. The script stops before routing if more than 300 cells are
  added or moved.

Runs
----
Run 1 used the first splice patch (50048a8). Runs 2 to 4 used the second (19749ef),
which also zeroes the frame after a skipped splice, leaves the picture out of the peak and
adds ``STATUS.ZEROED``. The script changed between the runs after what each sign-off
found: run 2 was the first with fanout buffers and nearest copies with a free slot, and
run 3 the first that starts the last gate of a cone at its register. Run 4 repeated run 2
with the script as committed, apart from the notch fill step below. All ran on four
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - New registers
     - 3
     - 5
     - 5
     - 5
   * - Registers with a changed next state
     - 37
     - 39
     - 39
     - 39
   * - Register inputs restructured by synthesis, proved unchanged
     - 5,553 of 5,554
     - 5,412 of 5,414
     - 5,412 of 5,414
     - 5,412 of 5,414
   * - Gates copied
     - 140
     - 232
     - 232
     - 232
   * - Cells added, of them fanout buffers
     - 144, none
     - 244, 5
     - 244, 5
     - 244, 5
   * - Cells moved
     - 0
     - 0
     - 0
     - 0
   * - Cells swept
     - 80
     - 119
     - 119
     - 119
   * - Nets routed again (script), rerouted (sign-off)
     - 390, 624
     - 634, 948
     - 634, 987
     - 634, 948
   * - Antenna diodes added by repair
     - 3
     - none
     - 4
     - none
   * - Detailed route violations at the end
     - 0
     - 0
     - 0
     - 0
   * - Run time of ``make splice-layout``
     - 71 min, 25 of them for the antenna round
     - 50 min
     - 64 min, with one antenna round
     - 32 min for the script, 10 min for the report and GDS

The registers that the second patch changes, as the script found them:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Change
   * - ``splice_284790_`` (``CTRL.SPLICE_ZERO``)
     - axil_clk
     - new
   * - ``u_sequencer.frame_splice_zero``, ``u_sequencer.splice_skipped``,
       ``u_cross_power.picture_clear``, ``u_status.status_zeroed``
     - clk
     - new
   * - ``u_cross_power.u_picture_product.product_re[0:14]`` and ``product_im[0:14]``
     - clk
     - next state
   * - ``u_smoother.operand_source[0:5]``
     - clk
     - next state
   * - ``u_axil.s_axil_rdata[1]`` and ``[4]``
     - axil_clk
     - next state
   * - ``u_peak.counts[1]``
     - clk
     - next state

The restructured inputs that were not proved unchanged are real changes that the random
patterns missed. In run 1 that is ``u_axil.s_axil_rdata[1]``, which differs only when
``CTRL`` is read with ``SPLICE_ZERO`` set, and in runs 2 and 3 also ``u_peak.counts[1]``.
With the second patch, synthesis kept ``u_warp.u_vertical.cubic[18]`` where the base has
the equal ``cubic[19]``. Before the script matched such pairs, the warp's cones that read
the register were taken as changed, and 472 gates were to be copied.

Clock leaves and scan chains in run 2, from the script's log::

   [INFO FLW-1008] splice_284790_ on clknet_leaf_48_axil_clk, 6 sinks, 29.5 um from its sinks
   [INFO FLW-1008] u_cross_power.picture_clear$_DFFE_PN1P_ on clknet_leaf_129_cross_power_clk, 4 sinks, 228.5 um from its sinks
   [INFO FLW-1008] u_sequencer.frame_splice_zero$_DFFE_PN0P_ on clknet_leaf_31_clk_regs, 5 sinks, 51.6 um from its sinks
   [INFO FLW-1008] u_sequencer.splice_skipped$_DFFE_PN0P_ on clknet_leaf_35_clk_regs, 5 sinks, 171.2 um from its sinks
   [INFO FLW-1008] u_status.status_zeroed$_SDFFE_PN0P_ on clknet_leaf_23_clk_regs, 5 sinks, 21.2 um from its sinks
   [INFO FLW-1013] u_cross_power.picture_clear$_DFFE_PN1P_ in chain 2 between ... and u_sequencer.cross_power_start$_DFF_PN0_, 346.0 um longer
   [INFO FLW-1013] u_sequencer.frame_splice_zero$_DFFE_PN0P_ in chain 6 between u_peak.mean_y\[18\]$_DFFE_PN0P_ and u_peak.mean_x\[15\]$_DFFE_PN0P_, 431.3 um longer

The chains go from 1,299, 1,299, 1,298, 1,299, 1,299, 1,299, 1,298 and 1,299 flops to
1,300, 1,299, 1,299, 1,299, 1,299, 1,300, 1,300 and 1,299. The unnamed
``CTRL.SPLICE_ZERO`` register (``_284790_`` in the patched netlist) takes the prefix
``splice`` because the layout already has a cell of that name. The two clk registers with
long scan detours are the ones that had to go into chains 2 and 6, the shortest, whose
nearest same-domain pairs are far from them. ``picture_clear`` found no leaf of the gated
cross-power tree with a free slot within 228 um.

Sign-off
--------
Each run was checked with
``signoff run signoff/crossbeam_stab_splice.toml --only frozen,equiv,placement,routing,antenna,parasitics,slack,clocks,electrical -j 4``
(runs 2 and 3 with ``goals`` too), with ``results``, ``start`` (route 4d's ECO layout) and
``sources`` set to the scratch build by ``-D``. The start layout's own misses are those of
its full sign-off: setup -0.218 ns on 2 endpoints, hold -0.073 ns on 3, 21 slew and 31
capacitance misses and 8 clock pins over 150 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1 (28 min)
     - Run 2 (21 min)
     - Run 3 (32 min, with bench and gatesim)
     - Run 4
   * - frozen
     - pass
     - pass
     - pass
     - pass
   * - equiv
     - pass, 10,395 registers
     - pass, 10,397 registers, 4,118 macro inputs, 98 outputs
     - pass, as run 2
     - pass, as run 2
   * - placement, routing, antenna, parasitics
     - pass
     - pass
     - pass
     - pass
   * - slack
     - the start layout's misses only: setup -0.220 ns on 2 endpoints, the worst at
       ``u_transform.exponent[4]``, hold -0.072 ns on 3
     - setup -0.218 ns on 3 endpoints: the start layout's 2 and
       ``u_picture_product.product_re[14]`` at -0.213 ns; hold as the start
     - setup -1.293 ns on 6 endpoints, worst ``product_re[14]``; hold -0.070 ns on the
       start layout's 3
     - as run 2, to the picosecond
   * - clocks
     - 7 clock pins over 150 ps at typical, worst ``scan_lockup_0/GATE_N`` at 361.4 ps
     - the same
     - 8 clock pins over 150 ps, worst ``scan_lockup_0/GATE_N`` at 361.4 ps
     - as run 2
   * - electrical
     - the start layout's 21 slew and 31 capacitance misses, and 14 pins over the fanout
       limit (``splice_42/Y`` 17, ``picture_clear/Q`` 16)
     - the start layout's misses only, no pin over the fanout limit
     - the start layout's 21 slew misses and 32 capacitance misses (one more), no pin
       over the fanout limit
     - as run 2
   * - bench, gatesim
     - not run
     - not run
     - pass: the 12 runs of the splice revision's bench on the RTL, and on the patched
       synthesised and final netlists from three random starts and from all ones
     - not run
   * - goals (cells added or moved, at most 300)
     - not run
     - 244; the bench figures stand as errors, as the bench was not run
     - 244; the bench figures 951 pixels per 1,000 cycles and 51,592 cycles pass
     - as run 2

Equivalence is proved with ``scan_en`` and ``test_mode`` at 0, and the scan outputs are
not compared. The fanout misses of run 1 came from copying cones whose buffers synthesis
had left to the flow. In run 2 the new miss at ``product_re[14]`` ends in the copied
``splice_162`` (sg13g2_nor2_1), which the clear of the picture product had pulled 150 um
from the register. Its output wire took 0.78 ns::

   1   33.5596    0.3568    0.3722   10.3393 v _258464_/Y (sg13g2_xnor2_1)
   1   58.7847    0.7699    0.7779   11.1172 ^ splice_162/Y (sg13g2_nor2_1)
                  0.7701    0.0110   11.1282 ^ u_cross_power.u_picture_product.product_re[14]$_SDFF_PP0_/D

Run 3 started the last gate of each cone at its register. A placement-only pass put every
such gate within 12.5 um of its register (157 um on average before), but the sign-off found
the timing worse: the wires had moved onto the inputs of those gates, which are nets of the
picture product's carry chain, so every stage of the chain drove more load. The worst path
now reads (slow corner)::

   2   41.6211    0.5587    0.5627    7.5768 ^ _258234_/Y (sg13g2_a21oi_1)
   2   46.9731    0.6264    0.6270    8.5666 ^ _258271_/Y (sg13g2_a21oi_1)
   3   55.4118    0.7331    0.6536    9.4898 ^ _258313_/Y (sg13g2_a21oi_1)
   2   50.2579    0.6671    0.6090   10.3119 ^ _258395_/Y (sg13g2_a21oi_1)
   1   57.7112    0.7713    0.6443   12.1373 ^ _258464_/Y (sg13g2_xnor2_1)
   1    4.6652    0.1509    0.2077   12.3449 v splice_162/Y (sg13g2_nor2_1)

where run 2 had 14 to 31 fF on the same nets. The change was taken out again, so the
committed script places as in run 2. Run 4 confirms it: its change report and its clock
leaf and scan chain lines are those of run 2, and so are its sign-off figures. Its make
stopped after the script had written ``6_1_fill.odb`` and ``6_1_fill.sdc``, because the
script file was edited while it ran, and the report and GDS were made by hand with the
same ORFS targets (``do-6_report do-gds``) on the variant. Run 3's netlist differs from
run 4's only at 16 inputs of new gates, which take another buffered copy of the same
signal (a fanout buffer of two new nets, or a copy of an existing net chosen by place).
The bench and gate-level simulation of run 3 therefore cover run 4's function, though they
were not run on it.

Neither placement keeps a cone's new gates near both the carry chain and the register,
and the ECO resizes nothing, so the miss at ``product_re[14]`` (-0.213 ns, within 0.005 ns
of the start layout's worst) is open.

The project's own checks were run on the layouts of runs 2 and 3. ``tests/scan/scan_shift.py``
shifted every chain of both (``CHECK PASS 8 chains, 10395 flops, 2700 shift cycles``). For
run 2 its chain report had the lockup line rewritten in the base's format, which the script
writes since run 3. ``tests/fourstate/fourstate.py`` on run 3's final netlist found every
control output known after reset (``CHECK PASS 10 control outputs``).

Route 5's repaired layout
-------------------------
Route 5's repaired layout (one round of the repair stage) appeared while this record was
written. The script ran on it unchanged as far as legalisation, with route 5's own base
netlist and chain report, and stopped there by hand. It found the same 39 changed
registers, added 244 cells, moved none and swept 119. The swept cells are those of runs 2
to 4 but for one repair buffer (``fanout13915`` in place of ``fanout13914``), which
``[frozen] except`` must follow for a run on route 5. The chains there have other
lengths, and the shortest ones hold same-domain pairs only far from two of the new
registers::

   [INFO FLW-1013] u_sequencer.splice_skipped$_DFFE_PN0P_ in chain 7 between u_capture.u_pic.column_before_first\[6\]$_DFFE_PN1P_ and u_capture.u_pic.column_before_first\[5\]$_DFFE_PN1P_, 874.9 um longer
   [INFO FLW-1013] u_status.status_zeroed$_SDFFE_PN0P_ in chain 1 between u_cross_power.u_perforation_product.re_im_high\[12\]$_DFF_P_ and u_cross_power.u_perforation_product.re_im_low\[17\]$_DFF_P_, 1537.1 um longer

Scan wires of 0.9 and 1.5 mm from a flop's Q pin may break the capacitance limit, and the
script buffers no scan connection. Routing, sign-off and the scan shift were not run on
route 5.

make splice on route 5's repaired layout
----------------------------------------
``make splice`` then ran as a whole on route 5's repaired layout (one round of
the base's repair stage) with the committed flow of 52317f2, in a worktree of
its own on four threads: the patched sources, synthesis, the ECO, and one round
of the post-route repair on the splice variant, timed on the sign-off's
extraction of the ECO's layout, followed by the repair stage's check of the
result. It took 2 h 42 min (ECO 91 min, repair round 44 min, final report and
GDS 11 min, check 11 min).

The ECO did what it did in the partial run above: 244 cells added, none moved,
119 swept, 634 nets routed, and detailed routing, three antenna rounds (4 nets,
then 1, then none) and the fill left 0 violations. The eight chains came out at
1,300 and seven times 1,299 flops.

Timed on the sign-off's extraction, the ECO's layout missed setup at the new
gate ahead of ``product_re[14]``, as in runs 2 and 4, and kept route 5's miss in
the warp::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.315 ns on 3 endpoints (TNS -0.450 ns), hold 0.042 ns on 0 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 1 pins over the slew limit, 1 over the capacitance limit

   0.033    0.371    0.372   10.483 v _258464_/Y (sg13g2_xnor2_1)
   0.064    0.835    0.833   11.317 ^ splice_162/Y (sg13g2_nor2_1)
            0.835    0.011   11.328 ^ u_cross_power.u_picture_product.product_re[14]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)

The repair round resized two gates (``splice_162`` among them), swapped the pins
of one and buffered T4's ``B_DIN[30]`` and one overloaded net, 4 cells in all,
and routed 11 nets again. The repair stage's check of the result, on the
sign-off's extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.010 ns on 0 endpoints (TNS 0.000 ns), hold 0.048 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.447 ns on 0 endpoints (TNS 0.000 ns), hold 0.007 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The full sign-off of that layout (``signoff run
signoff/crossbeam_stab_splice.toml -j 4``, 11:46 to 13:56, with the frozen
exceptions that f0e994e commits) ended::

   SIGNOFF FAIL crossbeam_stab_splice (not signed off): 29 passed; failed: mutants, record; not applicable: rebuilt, levels, faults
   figures: ... synth_cells=1.533e+05 die_area_um2=7.0338e+06 cell_area_um2=1.6031e+06 power_mw=68.489 period_ns=8.51
            setup_slack_ns=0.010038 hold_slack_ns=0.007327 cells_added_or_moved=246

Every check of the layout passed: slack (57 items), electrical, clocks,
corners, parasitics, frozen (7 items), equiv and rtl (with ``scan_en`` and
``test_mode`` at 0), gatesim (24 items), placement, macros, grid, routing,
antenna, crossings, structure, size, power, IR (static, supplies ideal at the
TopMetal1 pins), DRC (the SRAMs as the kit's black boxes, density not checked),
LVS (the same black boxes), and the goal of at most 300 cells added or moved
(246: the ECO's 244 and the round's two buffers, resized cells not counted).
Two items failed:

- ``mutants``: 25 of 30 caught on the patched RTL, against 26. The survivors
  are those of the base (4, 7, 18, 19 and 20, at the same RTL lines), and
  their analysis in ``runs/mutants.rst`` holds for the splice revision, whose
  patch does not touch those units. The control draw caught 17 of 20
  (survivors 90, 95 and 106). The splice configuration has an open row for it
  since this run.
- ``record``: ``runs/signoff.csv`` has no row for ``crossbeam_stab_splice``,
  which a run with ``--record`` writes.

The project's own checks on the same layout (``make check-floorplan-final``,
``clock-check`` and ``own-checks`` with ``VARIANT=splice``):

::

   FLOORPLAN CHECK PASS
   CHECK PASS 8 chains, 10393 flops, 2700 shift cycles
   CHECK PASS 10 control outputs known in every cycle after reset     (synthesised and final netlists)
   CHECK PASS 6_final.gds: 0 TopMetal2 shapes, no TM2.bR marker
   CLOCK CHECK FAIL: clock-pin slew 0.301 ns over 0.150 ns             (typical, every mode; slow and fast pass)

The clock check fails on route 5's tree, at phase bank 1's clock pin, as it
does on route 5's base layout. The issue loop on the splice layout reads
+2.83, +4.31 and +6.99 ns (``runs/issue_loop.rst``).

Checks on bad input
-------------------
- The chain check was run with a chain report whose chain 3 reads 1,300 flops. The script
  stopped with ``[ERROR FLW-1011] chain 3 has 1299 flops, its report 1300``.
- ``flow/splice_cones.py`` comparing the base netlist with itself finds no change and
  writes an empty plan.
- The proof is what catches a change that random patterns miss: ``s_axil_rdata[1]`` and
  ``u_peak.counts[1]`` had equal values on all 4,096 patterns and were not proved equal.

Not checked, and open
---------------------
- These runs started from route 4d's and route 5's layouts, not from the final base.
  The ``[frozen] except`` names in ``signoff/crossbeam_stab_splice.toml`` were taken from
  ``reports/splice_changes.rpt`` of the run on route 5 (this record was written while
  route 6 repeated its repair rounds), and they matched the ECO's changes on release
  1.0's base as well (``runs/release_1_0.rst``, "Splice revision").
- Runs 1 to 4 did not run ``make splice`` as a whole, because it writes ``build/splice``,
  which the splice bench uses too. The run on route 5's repaired layout did, in a worktree
  of its own.
- The ECO itself repairs no timing. New gates keep the drive strength of synthesis, and
  new registers get no hold buffers. The repair round that ``make splice`` runs after it
  takes that up.
- The scan detours of up to 1.5 mm stay, since the chains must stay within one flop of
  each other and the shortest chains hold same-domain pairs only far from two of the new
  registers. Shift mode passes the sign-off's timing and electrical checks with them.
- ``flow/m5_notch.tcl`` filled 4,826 notches again in every run, on a start layout whose
  grid already holds 7,239 patches. It does not see its own patches, so the same
  rectangles were drawn twice, of the same net and over the same area. The script now
  skips the fill on a patched grid, as the repair stage does. In the run on route 5's
  repaired layout it found that grid's 4,826 patches and added none (``FLW-1022``).

Commands
--------
The full ECO on the base's final layout in ``build/``::

   make splice

The runs here, from a scratch build ``W``, with ``R`` and ``B`` the results and reports
folders of route 4d's build and the patched copy made by ``patch -p1 < eco/rtl.patch``::

   make splice-synth WORK_HOME=$W/flow SPLICE_DESIGN=$W/sources/design.json
   make splice-layout WORK_HOME=$W/flow SPLICE_DESIGN=$W/sources/design.json \
     SPLICE_START_ODB=$R/eco/6_final.odb SPLICE_START_SDC=$R/eco/6_1_fill.sdc \
     SPLICE_BASE_NETLIST=$R/base/1_2_yosys.v SPLICE_CHAINS=$B/base/scan_chains.rpt
