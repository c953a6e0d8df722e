Route 9: the base layout of the mean pass
=========================================

``make layout NUM_CORES=8`` of commit 413ee77 (capture mean pass, no spectrum
floor, reset ``PEAK_THRESHOLD`` 8,388,608) with the clock tree fix of commit
ca763bd, in the working folder, on 2026-12-29. Figures are copied from the
run's log (``FLW-0973`` and ``FLW-0974`` lines of the repair stage and its
check, the global and detailed router's summaries) and from
``reports/.../repair/6_final_setup_slow.rpt``. The splice revision and the
sign-offs have not run on this layout; this is not a release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - synthesis
     - 21:25
     - 159,729 cells, 77,006 of them logic (buffers and ties aside)
   * - floorplan and placement
     - 21:31
     - 47% utilisation of the L's core
   * - clock tree
     - 21:56
     - first attempt stopped on EST-0104 (below); every SRAM clock leads its
       registers by 0.355 ns or more at slow after two move passes; 13
       buffers at the ``axil_clk`` root; WNS -0.26 ns, TNS -2.13 ns
       (estimated, a reset-synchroniser path)
   * - global route
     - 22:26
     - no overflow on the first pass (Metal2 54.1%, Metal3 39.8%, Metal4
       27.0%, Metal5 13.1%); 4 hold buffers
   * - detailed route, final, GDS
     - 23:10
     - 0 violations after the router's last iteration
   * - repair rounds 1 and 2, final, check
     - 00:14
     - see below

The first attempt (``make layout`` of 413ee77 alone) stopped in the clock
tree stage with ``EST-0104 inconsistent parasitics state`` at the first
``axil_clk`` balance buffer. The SRAM buffer move loop had, in its last pass,
disconnected a buffer and reconnected it to its old net, since no better
branch was found, and left the loop without estimating the parasitics again.
Commit ca763bd estimates them after the loop; synthesis and placement were
kept by their content keys.

Repair rounds
-------------

::

    5_repair_0, slow: setup -0.988 ns on 21 endpoints (TNS -4.034 ns), hold -0.109 ns on 9 endpoints
    5_repair_0, fast: setup 3.382 ns on 0 endpoints (TNS 0.000 ns), hold -0.044 ns on 17 endpoints
    5_repair_1_estimate, slow: setup 0.023 ns on 0 endpoints (TNS 0.000 ns), hold 0.089 ns on 0 endpoints
    5_repair_1, slow: setup -0.550 ns on 3 endpoints (TNS -0.720 ns), hold 0.093 ns on 0 endpoints
    5_repair_1, fast: setup 3.380 ns on 0 endpoints (TNS 0.000 ns), hold 0.028 ns on 0 endpoints
    5_repair_2_estimate, slow: setup 0.023 ns on 0 endpoints (TNS 0.000 ns), hold 0.093 ns on 0 endpoints
    6_final, slow: setup -0.471 ns on 2 endpoints (TNS -0.487 ns), hold 0.092 ns on 0 endpoints
    6_final, fast: setup 3.381 ns on 0 endpoints (TNS 0.000 ns), hold 0.030 ns on 0 endpoints
    6_final, slow: 0 pins over the slew limit, 0 over the capacitance limit
    6_final, fast: 0 pins over the slew limit, 0 over the capacitance limit

The repair stage's first round put 15 delay cells ahead of the hold misses of
its extraction and buffered 8 scan ports, and every hold miss was mended.
Setup is not met: the check on the sign-off's extraction of the result
leaves 2 endpoints at slow, worst -0.471 ns, while each round's own estimate
read +0.023 ns. The worst path runs from
``u_cross_power.hold_valid_copy[0]`` through ``fanout9866`` (a
``sg13g2_buf_2`` with 0.389 pF) to ``_209091_``, an ``sg13g2_a22oi_1``
driving 0.153 pF with a 2.02 ns slew, and ``_209097_``, an ``sg13g2_nand3_1``
driving 0.107 pF, into ``u_cross_power.current_lane[1]``. The lane select of
the cross-power unit was the worst endpoint family at global route in the
layout of 922dd2e too. The round's estimate does not see the load of these
two weak gates' routed wires, which is the repair stage's known limit (README,
"Building and signing off"). The next step is a scripted ECO on this routed
database that sizes up or buffers these two drivers, then the splice revision
and the sign-off.
