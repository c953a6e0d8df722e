Route 8: make signoff of 2fcb672, not signed off
================================================

Route 8 carried two mends of ``cbs_smoother`` (commit b151ae2) into a new
layout of both revisions: the correction is m - p, and the six coefficients
are taken into a register at the step's start (108 flops). Its
``make signoff`` did not sign off. The base printed ``SIGNOFF PASS``; the
splice revision failed the sign-off's ``frozen`` check, because the
configuration's frozen exceptions still named route 5's swept gates; and the
own clock check failed on both layouts, because phase bank 2's clock came
late. Both faults are mended in the flow for the next run (below).

The layout ran first as ``make layout NUM_CORES=8`` in the working checkout
from 19:42 UTC on 2026-12-28, into an empty build folder on a new machine.
Synthesis ran three times in it, since ``design.json`` changed twice while the
placement ran (a bench run added and then folded into the ``full_scale``
run). Each time its netlist came out byte for byte the same, so placement was
kept by its key. ``make signoff NUM_CORES=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record`` then ran in a fresh clone of 2fcb672 whose ``build``
link points at that same folder, with the specification's lock beside it.
Every layout stage of the base had run on inputs equal in content to 2fcb672,
so ``flow/stage.py`` kept them all::

   stage base_gds: inputs and outputs unchanged since 2026-12-28 21:22:25 UTC, kept
   stage repair_check: inputs and outputs unchanged since 2026-12-28 22:25:11 UTC, kept

and the run began with the splice revision and the base's sign-off at 22:25.
The splice revision's synthesis had also run in the working folder before
(20:24) and was kept. ``make signoff`` ended at 00:18 UTC on 2026-12-29 with
exit status 2.

Stages
------
Each stage's end is its stamp in ``build/flow/stamps``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - Synthesis and placement
     - 19:51:11
     - 9 min
   * - Clock tree
     - 19:59:50
     - 9 min
   * - Global route and its repair
     - 20:37:37
     - 38 min
   * - Detailed route
     - 21:17:29
     - 40 min
   * - Final report and GDS
     - 21:22:25
     - 5 min
   * - Repair round 1 (with the extraction of round 0)
     - 21:52:24
     - 30 min
   * - Repair round 2
     - 22:16:23
     - 24 min
   * - Repair final report, GDS and check
     - 22:25:11
     - 9 min

Base layout
-----------
Global routing ended with no overflow on any layer (Metal2 51.47%, Metal3
39.84%, Metal4 27.75% and Metal5 15.19% used; release 1.1: 51.86%, 39.96%,
26.82% and 14.79%). Its timing repair ended at -0.232 ns setup on 26
endpoints of the global routes' estimate and inserted 39 hold buffers.
Detailed routing went from 29,263 violations to 0 in eight passes, and two
antenna rounds (2 nets) took it to 0 again.

Post-route repair
-----------------
Round 1 timed the sign-off's extraction of the routed layout::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.925 ns on 5 endpoints (TNS -2.216 ns), hold -0.074 ns on 1 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.598 ns on 0 endpoints (TNS 0.000 ns), hold -0.030 ns on 26 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 10 pins over the slew limit, 3 over the capacitance limit

All five setup misses start at ``u_cross_power.active_copy[5]`` and end at
``u_cross_power.previous_lane[15..23]/D`` (-0.925 ns at ``previous_lane[19]``).
On the extraction a ``sg13g2_a21oi_2`` on that path drives 440 fF with a
2.84 ns slew into the fanout buffers ``fanout10111`` and ``fanout10112``,
2.04 ns of delay, which the global routes' estimate did not show. The round's
design-rule repair put a buffer ahead of both fanout inputs (``FLW-0976`` on
``fanout10111/A`` and ``fanout10112/A``), and with them the next extraction
gives the path +0.077 ns. The recovery paths of the ``clk`` reset tree had
+1.019 ns at round 0. The round also buffered 8 scan ports with 2 port
diodes, put a delay cell ahead of each of the 26 endpoints that missed hold
on the extraction, resized one gate for the one setup miss its own estimate showed, and
inserted 33 hold buffers: 114 cells new, resized or moved, and 222 nets routed
again. Round 2 timed round 1's output on its extraction::

   [INFO FLW-0973] 5_repair_1, slow: setup 0.077 ns on 0 endpoints (TNS 0.000 ns), hold 0.021 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_1, fast: setup 3.598 ns on 0 endpoints (TNS 0.000 ns), hold 0.010 ns on 0 endpoints
   [INFO FLW-0974] 5_repair_1, slow: 0 pins over the slew limit, 1 over the capacitance limit

and repaired the one net over its capacitance limit (5 cells, 9 nets routed
again). The stage's check on the final database, on the sign-off's
extraction::

   [INFO FLW-0973] 6_final, slow: setup 0.079 ns on 0 endpoints (TNS 0.000 ns), hold 0.020 ns on 0 endpoints
   [INFO FLW-0973] 6_final, fast: setup 3.595 ns on 0 endpoints (TNS 0.000 ns), hold 0.012 ns on 0 endpoints
   [INFO FLW-0974] 6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO FLW-0974] 6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The worst setup path of the check is still ``u_cross_power.active_copy[5]``
to ``u_cross_power.previous_lane[23]/D`` (+0.079 ns), and the recovery paths
have +1.002 ns. The hold margins are thinner than release 1.1's (+0.029 ns at
fast there). Neither round printed
the resizer's hold-estimate mismatch (``RSZ-0064``) this time.

.. image:: route_8_layout.png
   :alt: The base's repaired layout, routed

``runs/route_8_layout.png`` is ``make routed-pictures VARIANT=repair`` on
this layout's final database; the target printed that it leaves out the
congestion picture, which needs a global-route database that the repair
variant does not have.

Sign-off
--------
Verdict lines of ``build/signoff_logs/`` in the clone::

   SIGNOFF PASS crossbeam_stab: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  frozen       4 of 7 items passed, 362 s
   SIGNOFF FAIL crossbeam_stab_splice (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The base's figures: setup +0.079 ns, hold +0.012 ns, 67.9 mW, 154,070
``synth_cells``, mutants 2 of 2 items, DRC in 3,105 s. The splice revision's
ECO's change report lists 217 cells added, 125 removed and 39 inputs
rewired, and after
its repair round ``cells_added_or_moved`` was 220 against the bar of 300,
setup +0.079 ns and hold +0.012 ns; every check but ``frozen`` passed. The
``frozen`` check's failing items::

   fail placement: 125 changes: _194236_ (removed), _194238_ (removed), _194254_ (removed), _194269_ (removed), _194273_ (removed) and 120 more
   fail clock_tree: 1 changes: _285888_ (added)
   fail listed: 120 frozen.except names that match no change: splice_284790_, _191211_, _191213_, _191228_, _191245_ and 115 more

The list in ``signoff/crossbeam_stab_splice.toml`` was written by hand from
route 5's ECO report, and its comment asked for it to be taken again whenever
the start database changes; that was not done. ``flow/frozen_except.py`` now
writes it from the ECO's ``splice_changes.rpt``. On this route's splice
layout the list it wrote passed the check (7 of 7 items, 125 placement and 5
clock-tree exceptions; ``signoff run ... --only frozen``, not a record).

Own checks (``make own-checks-both``): the floorplan check, scan shift (8
chains, 10,496 flops on the base, 10,501 on the splice revision), four-state
and TopMetal2 checks passed on both layouts. The clock check failed in six of
its nine sessions on each, all on one pin::

   u_phase_bank_2.u_macro       A_CLK  default    2.022   -0.016  LATE      (func, typical)
   u_phase_bank_2.u_macro       A_CLK  default    1.473   -0.055  LATE      (func, fast)

At slow it led by 0.069 ns. The clock-tree stage had estimated a lead of
0.308 ns at slow for it, just over the 0.3 ns below which a bank's buffer
moved again; its buffer hung on a branch 506 um away. The clock-tree stage
now moves a bank's buffer again below 0.38 ns, in up to three passes (commit
5907545).
