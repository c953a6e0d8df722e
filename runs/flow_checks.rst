Flow checks seen to fail
========================

Each check that the flow and ``flow/check_floorplan.py`` make was run once on a
bad input, taken from the database of the first placement.

Floorplan check
---------------

We turned T0 to MX, moved T6 30 um up into its channel, and gave the check a copy
of the settings with ``MAX_ROUTING_LAYER = TopMetal1``. It exited with 1:

::

   FAIL MAX_ROUTING_LAYER is TopMetal1, not Metal5
   FAIL u_tile_bank_0.u_macro is not fixed (PLACED)
   FAIL u_tile_bank_0.u_macro blocks the pin channel of u_tile_bank_1.u_macro
   FAIL u_tile_bank_6.u_macro is not fixed (PLACED)
   FAIL u_tile_bank_7.u_macro blocks the pin channel of u_tile_bank_6.u_macro
   FAIL u_tile_bank_6.u_macro blocks the pin channel of u_tile_bank_7.u_macro
   FAIL u_tile_bank_0.u_macro overlaps u_tile_bank_1.u_macro
   FLOORPLAN CHECK FAIL (7)

Nothing is routed at placement, so we also gave ``irq`` a 200 um wire on TopMetal1
in a copy of the database. The check exited with 1 on
``FAIL net irq is routed on TopMetal1``.

On the placement of the development netlist, whose pins still sat half outside
the die, it failed every pin for its edge and for lying in the notch, and the
utilisation for being 49.5%.

Listed misses
-------------

The RTL of b1447ae starts at 54.4% on the L (``make check-floorplan`` on route
10's placement, 31 December 2026), over the 53% target, and the specification's
die-area limit keeps the L at its 3,024 x 2,326 um box, so the check names the
utilisation as a listed miss (``--listed utilisation``, set in the Makefile).
All three runs read route 10's ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``--listed utilisation``, the synthesised database of b1447ae
     - ``MISS (listed: utilisation) starting utilisation 54.4% is not 53%``,
       ``FLOORPLAN CHECK PASS WITH LISTED MISSES (utilisation)``, exit 0
   * - no miss listed (``FLOORPLAN_LISTED=``), the same database
     - ``FAIL starting utilisation 54.4% is not 53%``, exit 1
   * - ``--listed utilisation``, a copy of the synthesised database with
       80,001 um2 of ``sg13g2_nand2_1`` removed (``tests/flow/shrink_synth.py``)
     - ``starting utilisation 53.0%``, then ``FAIL utilisation is listed as a
       miss but is met: take it off the list``, exit 1

Flow
----

.. list-table::
   :header-rows: 1

   * - Bad input
     - What stopped the flow
   * - an outline of 2,700 x 2,100 um
     - ``[ERROR FLW-0911] illegal macro placement: north arm east end is 67.55
       um, less than 80.0; P1 to L0 is 35.84 um, less than 80.0``
   * - an outline of 2,600 x 2,100 um
     - ``[ERROR MPL-0041] Couldn't place u_line_bank_2.u_macro. Found overlap
       with other macros: u_tile_bank_4.u_macro.``
   * - ``VDDARRAY!`` of T5 disconnected after the grid
     - ``[ERROR FLW-0930] 1 supply pins on no net: u_tile_bank_5.u_macro/VDDARRAY!``
   * - the placed SDC without ``irq``'s output delay
     - ``[ERROR FLW-0951] constraints incomplete: There is 1 output port missing
       set_output_delay.; There is 1 unconstrained endpoint.``
   * - ``constraints/func.sdc`` on a netlist without ``test_mode``
     - ``Error: func.sdc, 2 constraint names no port: test_mode``

The 2,700 x 2,100 um outline first passed, which showed that an edit had dropped
the loop over the gap checks from ``flow/macro_place.tcl``. With the loop back it
failed as above, and the real outline still passes.

An unconstrained output was also not caught at first. OpenSTA counts an output
without ``set_output_delay`` as missing a delay rather than as an unconstrained
endpoint, so the flow now stops on both.

Clock check
-----------

``flow/clock_check.tcl`` (``make clock-check``) fails on a leaf over its fanout
limit, on an SRAM clock pin that arrives after its tree's mean register arrival,
and on ``axil_clk`` more than 0.15 ns off ``clk``'s mean. On the tree of route 1
(``4_cts.odb`` of 150ad83, func mode, slow corner) it exited with 1:

::

   u_tile_bank_4.u_macro        A_CLK  default    3.471   -0.257  LATE
   CLOCK CHECK FAIL: 11 SRAM clock pins later than their tree's registers

The leaf fanout part failed on the first tree of route 1 (``OVER
clknet_leaf_17_axil_clk drives 8 sinks, splice area``).

The clock-pin slew limit (150 ps at typical) was added later. On route 4d's ECO
layout with its extraction (func mode, typical corner) the check exited with 1,
on the pin and figure that sign-off's ``clocks`` reported for the same layout:

::

   clock pins 10423, worst slew 0.361 ns at scan_lockup_0/GATE_N
   CLOCK CHECK FAIL: clock-pin slew 0.361 ns over 0.150 ns

Scan chains and synchronisers
-----------------------------

The floorplan check also fails a synchroniser's first stage that is a scan flop
or lies in a chain. On route 4d's placement (``3_place.odb``), stitched before
the first stages were kept out, it exited with 1:

::

   FAIL synchroniser first stage u_clk_reset_sync.stage_1$_DFF_PN0_ is a scan flop
   FAIL synchroniser first stage u_axil_reset_sync.stage_1$_DFF_PN0_ is a scan flop
   FAIL chain 0 passes through the synchroniser first stage u_axil_reset_sync.stage_1$_DFF_PN0_
   FAIL chain 3 passes through the synchroniser first stage u_clk_reset_sync.stage_1$_DFF_PN0_
   FLOORPLAN CHECK FAIL (4)

Port trace comparison
---------------------

``tests/trace/compare_ports.sh`` was run against a scratch copy of the warp that
drives ``m_warp_tdata`` to zero between valid beats, a change that no bench run
checks. Every run passed and the script exited with 1:

::

   PORT TRACES DIFFER
   < .test_workload PORT_TRACE cycle 20000 digest d8073ecb540fa09a
   > .test_workload PORT_TRACE cycle 20000 digest af54f6cbf193ca3c

A copy with bit 0 of ``m_warp_tdata`` inverted made four runs fail, and the
script exited with 1 on ``A RUN DID NOT PASS``.

Stage keys
----------

``tests/flow/stage_test.sh`` runs ``flow/stage.py`` on a one-line stage and
passes nine cases: a stage is kept when only its input's date changes, and runs
again when its input's content or its recorded output changes, after a failed
run, and never stamps a run that left its output missing. We ran it against a
scratch copy of ``flow/stage.py`` whose file hash always returned the same
value. It exited with 1:

::

   FAIL new content: wanted '^ran$', got:
   stage copy: inputs and outputs unchanged since 2026-12-26 08:58:10 UTC, kept
   FAIL changed output: wanted '^ran$', got:
   FAIL failed command: wanted 'failed with status 1', got:
   FAIL no stamp after a failure: wanted '^ran$', got:
   stage keys: 4 cases fail
