Hand-off views
==============

We built the hand-off views of route 4d's repaired layout with the reworked
``make views`` and checked each of them. The layout is the one that went through
the full sign-off (``runs/signoff.csv``). Its stage was still called ``eco`` when
it was built, so the run linked that results folder as the ``repair`` variant of
a scratch work area:

::

   make -j3 views VARIANT=repair WORK_HOME=<scratch> VIEWS=<scratch>/final/repair

From an empty views folder this took 4 min 39 s, and every check passed. A second
``make views`` runs only the checks. The GDS and the database are byte copies of
the files that sign-off read (same SHA-256).

What the first target got wrong
-------------------------------

The first ``make views`` wrote its views from the database in one OpenROAD session
per corner, and copied the rest from the flow's results and the constraints
folder. We ran its commands for the abstract and the timing model on this layout
and read the copied files against it, which showed these faults:

- ``write_abstract_lef -bloat_occupied_layers`` wrote the bounding box as an
  obstruction on every layer. The die's notch obstruction counts as a shape, so
  TopMetal2 and the notch were blocked too, and nothing in the abstract showed the
  L. We now write the plain abstract, keep its pins and replace its obstructions
  with the L on the overlap layer and on every layer that holds the block's own
  shapes (Metal1 to TopMetal1).
- A timing model linked from the database has ``VDD`` and ``VSS`` as signal inputs,
  which no netlist of the block has. The models are now written in OpenSTA from
  the hand-off netlist.
- Every corner read the one nominal SPEF. Each corner now reads its own, scaled as
  sign-off scales it.
- The flow's ``6_final.v`` leaves out the antenna diodes that the extraction
  connects. With it, ``read_spef`` gave 10,611 warnings
  (``instance ANTENNA_284:A not found``) and 92 drivers were left partly without
  parasitics. The views write their own netlist from the database with the diodes
  (1,739) and without the fillers.
- The SDC was a copy of the committed constraints, which source the sign-off's
  helper from ``/opt`` and compute their reference registers at run time. Each
  mode's SDC is now written by ``write_sdc`` from a session with all three corners
  loaded, so that its reference register is the one nearest the mean arrival at
  every corner, and ``set_units`` is added because ``write_sdc`` leaves the units
  unstated.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - First target
     - Now
   * - LEF
     - bounding box obstructed on all 11 layers, TopMetal2 and the notch included
     - L on the overlap layer, L on Metal1 to TopMetal1, notch and TopMetal2 free
   * - Liberty
     - 244 pins, ``VDD`` and ``VSS`` as inputs, nominal parasitics at every corner
     - 242 pins as in the netlist, each corner's own SPEF
   * - netlist and SPEF
     - 92 drivers partly unannotated, 10,611 read warnings
     - every loaded driver annotated, no warning
   * - SDC
     - ``func`` only, sources ``/opt/signoff/sdc.tcl``
     - ``func``, ``shift``, ``capture``, plain SDC

Timing through the views
------------------------

We timed the hand-off netlist with each corner's SPEF and the ``func`` SDC in
OpenSTA, as a chip team would. The slack matches sign-off's:

.. list-table::
   :header-rows: 1

   * - func mode
     - Views
     - Sign-off
   * - setup, slow
     - -0.2178 ns
     - -0.2178 ns
   * - hold, slow
     - 0.0413 ns
     - 0.0413 ns
   * - setup, typical
     - 3.1037 ns
     - 3.1024 ns
   * - hold, typical
     - 0.0372 ns
     - 0.0372 ns
   * - setup, fast
     - 3.4008 ns
     - 3.4018 ns
   * - hold, fast
     - -0.0728 ns
     - -0.0728 ns

The worst typical setup path ends at ``m_warp_tlast``, a port, so it counts from
the reference register of ``clk``. Sign-off picks that register at each corner
alone (``u_warp.u_horizontal.constant[0][53]$_DFF_P_`` at typical), while the views use one
register for all corners (``u_warp.right_pixels[58]$_DFFE_PP_``), which accounts for the
1 ps. We did not time the shift and capture SDCs this way then (release 1.1's views
were, below).

We also wrote a fast view in one session with all three corners loaded. Its
clock-to-output at ``m_corr_tvalid`` was 5.259 ns at the smallest load, against
2.169 ns from a session of its own and 5.247 ns at the slow corner. The clock
pins' insertion delays were right (1.131 to 1.649 ns for ``clk``). The views
therefore keep one corner a session.

Checks
------

``make views`` ends with the checks below. Each was run once on a bad input and
exited with 1.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Result on route 4d
     - Bad input and what it reported
   * - Liberty in OpenSTA, ports and directions against the netlist
     - 242 pins against 242 ports at each corner
     - the view linked from the database:
       ``FAIL Liberty: pin VDD (input) is not a port of the netlist``.
       A copy with ``irq`` turned into an input and ``m_corr_tready`` removed:
       three FAIL lines. A copy cut in half:
       ``Error: 164 ... syntax error``
   * - Liberty corners, every delay slower at slow than at typical than at fast
     - 216 delay tables
     - the fast view from a session with three corners: 208 of 216 tables
       out of order
   * - SPEF in OpenSTA against the netlist
     - 1,144 drivers unannotated, all without a load (1,137 clock-tree dummy
       loads and the 7 unread inputs)
     - the flow's ``6_final.v``: 10,611 warnings and 92 partly annotated
       drivers. The typical SPEF without the net of ``_191148_/Y``:
       ``FAIL SPEF: unannotated driver _191148_/Y with 1 loads``
   * - SDC, plain, then read by OpenSTA against the netlist
     - all three modes, clocks ``axil_clk`` and ``clk``
     - ``constraints/func.sdc``: ``not plain SDC: invalid command name "set"``.
       A reference register renamed: ``pin ... not found``. ``set_units`` in fF:
       ``capacitance scale 1e-15 does not match library scale 1e-12``. A driving
       cell from a library path: ``absolute path /opt/orfs/...``
   * - LEF against the database, outline, obstructions and every pin
     - 244 pins, outline the die's six points, no obstruction outside the L
     - the plain abstract: 193 FAIL lines (no outline, the notch obstructed on 11
       layers). The bloated abstract: 13. A copy with ``irq`` removed and
       ``s_ana_tdata[0]`` moved by one pitch:
       ``FAIL pin irq is missing`` and a shape difference

The SPEF check reads the unannotated drivers from OpenSTA's annotation report and
fails on any of them that has a load. The SDC check runs the file in a Tcl
interpreter that knows only SDC commands and object queries, and fails on any
absolute path among the arguments. It does not judge whether the constraints are
complete, which sign-off does on the committed SDC.

Route 7's layouts
-----------------

``make -j3 views VARIANT=repair`` and ``make -j3 views VARIANT=splice`` (the two
steps of ``make handoff``) ran in route 7's clone on the layouts that its two
sign-offs read, from an empty views folder, in 12 min 35 s together, beside the
project's own checks and a CI trial. Every check passed for both revisions (``VIEW CHECK PASS`` for the
three SPEF and Liberty corners, the three SDC modes, the corners' agreement
and the LEF), and each ``crossbeam_stab.gds`` has the SHA-256 of the
``6_final.gds`` that its sign-off read. The views stay in that clone's
``build/views/`` and are not committed.

Release 1.0's layouts
---------------------

``make -j3 views VARIANT=repair`` and ``make -j3 views VARIANT=splice`` ran in
release 1.0's clone on the layouts that its sign-offs read, from an empty
views folder, in 5 min 49 s together. Every check passed for both revisions,
and each ``crossbeam_stab.gds`` has the SHA-256 of the ``6_final.gds`` that
its sign-off read (``runs/release_1_0.rst``, "Hand-off views").

Release 1.1's layouts
---------------------

``make -j3 views`` of both revisions ran in release 1.1's clone on the
layouts that its sign-offs read, from an empty views folder, in 8 min 1 s
together, and every check passed for both. Each view GDS has the SHA-256 of
the ``6_final.gds`` that its sign-off read, and each view SPEF equals the
sign-off's parasitics of its corner apart from the date line. ``make
views-timing`` (``flow/views_slack.tcl``), written after that release's
commit, then timed the views of both revisions in all three modes at all
three corners, one OpenSTA session per pair, and gave the sign-off's slack
within 0.05 ps except where the reference register differs (up to 1.1 ps,
at ``m_warp_tlast``); the table is in ``runs/release_1_1.rst``, "Hand-off
views". The shift and capture SDCs are now timed this way as well.

Before its use, ``views-timing`` was run once on a copy of the working
folder's base views whose func SDC named a reference register that does not exist
(``u_axil.w_data_held[99]``); the session printed ``FAIL SDC: Error 130 ...
pin not found`` and ``VIEW TIMING FAIL (2)`` and exited with 1.

Not checked
-----------

- Route 4d's views were read through a scratch work area; route 7's were made
  in the run's own build folder.
- The abstract was not placed in a chip, and we did not try whether the chip's
  tools honour the outline on the overlap layer.
- The Liberty arcs were checked for their ports and their order across corners,
  not against flat timing of a chip.
- The GDS was not checked beyond its identity with the file that sign-off read.
