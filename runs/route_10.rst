Route 10: the base layout of the volume rule
============================================

``make layout NUM_CORES=8`` of commit 35e36d4 (the RTL of b1447ae: the peak
unit's volume reads and counting rule, the capture without its zero pass), in
the working folder, started at 19:38 UTC on 2026-12-30. Figures are copied
from the run's log (the ``FLW-0973``, ``FLW-0974`` and ``FLW-0980`` lines of
the repair stage and its check, the global and detailed router's summaries).
The splice revision and the sign-offs have not run on this layout; this is
not a release.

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

Not run
-------

The splice revision's ECO on this layout (``make splice``), the sign-off of
either revision, the project's own checks on the final databases and the
layout picture. The setup margin of +0.005 ns is the project's repair check
on the sign-off command's extraction, not the sign-off's ``slack`` check.
