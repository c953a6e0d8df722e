Placement 2: the restructured RTL through detailed placement
=============================================================

This run took commit 4699edc from a clean checkout through ``make place``
(``BUTTERFLIES = 1``, six threads, 10 min 40 s from the floorplan on). The
capture, cross-power, smoother, peak and tile bank multiplexers had been
restructured cycle for cycle since placement 1, each proved equal to its
previous version and with identical port traces on every testbench run. The
warp was still the version of placement 1.

Synthesis gave 151,722 cells with ABC's buffers and 3.736 mm2 with the macros,
against 3.69 mm2 at placement 1. The floorplan and macro placement did not
change.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Setup WNS, slow corner (ns)
     - -6.562
     - -3.332
   * - Setup TNS, slow corner (ns)
     - -4,756.6
     - -3,346.1
   * - Hold WNS, fast corner (ns)
     - -0.286
     - -0.290

The stage target (-0.43 ns) is still missed. The worst path of each group
after the change, from ``timing_placed_slow.rpt``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Start
     - Cause
   * - ``u_capture.u_perf.box_start``
     - -3.33
     - ``ana_tuser[0]`` port register
     - the frame accept net (about 200 sinks) is buffered with a chain of
       eight ``sg13g2_buf_1`` and then fans out again inside the region
   * - ``u_transform...u_butterfly.n_im[14]``
     - -2.76
     - ``u_transform.direction``
     - the direction register fans out to every twiddle conjugation through
       six ``sg13g2_buf_1`` (5.9 ns of buffering), ahead of a 4 ns adder
   * - ``m_corr_tdata``, tile bank ``a_rdata``, cross-power
     - -2.4 to -2.3
     - ``scan_en``
     - the flow's own SDC leaves ``scan_en`` free so that shift paths get hold
       repair, and times it as data at the ``clk`` period. Sign-off holds it
       at 0 in func mode, so these paths do not exist there
   * - ``u_axil`` read data
     - -0.44
     - ``scan_en``
     - as above
   * - recovery on ``u_transform`` and ``u_capture`` registers
     - -0.24
     - ``u_clk_reset_sync.stage_2``
     - reset distribution, buffered with ``sg13g2_buf_1``

``cross-power``, ``smoother`` and ``peak`` no longer appear among the 90
violating paths of the report.

Diagnosis and next fixes
------------------------

The two real misses are high-fanout control registers that the placement
stage buffers with the smallest buffer. Both have RTL fixes of the same kind
as this round: a registered copy of the frame accept decision per region in
the capture, and a registered copy of ``direction`` inside each butterfly.
The repair trial of placement 1 (``repair_timing`` on the placed database)
took -6.56 to -2.47 ns on the old RTL, so the clock-tree stage's repair will
also act on them. The warp's own paths (-3.08 ns at placement 1) were not
visible here because the capture's are worse. None of this was run yet.
