Splice revision bench
=====================

We ran the splice revision's function checks on the patches of commit 19749ef
(``eco/rtl.patch``, ``eco/tests.patch``, ``eco/unit_tests.patch``), applied by
``make splice-sources`` to a copy of the frozen RTL (f068e39), of ``tb/`` and
of ``model/`` under ``build/splice``. The copy of ``tb/`` was taken from the
working tree, which at the time also held another change to four bench files
that was not yet committed. The revision's behaviour is given in the
specification, section "Splice revision".

The first version of the patch (commit c5ccaed) latched only the splice bit of
the accepted frame and had no ``STATUS.ZEROED``. The review of the changed
sections (rows E1 to E8 of the design review) showed that a skipped splice
frame start was lost and that the picture residue of a zeroed frame could
count at a low ``PEAK_THRESHOLD``. The second version carries a skipped splice
to the next accepted frame, holds the picture count of a zeroed frame at 0 in
the peak unit and adds ``STATUS.ZEROED``. The figures below are those of the
second version unless a row names the first.

Bench
-----

``make splice-bench`` runs ``signoff run eco/splice_bench.toml --only
design,bench``. The configuration reads ``build/splice/design.json``, which
``eco/splice_design.py`` writes from ``design.json`` with the splice copy's
paths and the five splice runs added to the seven base runs. We ran it with
``-j 2``.

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 88 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=51592

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Result
     - Run time (s)
   * - ``workload``
     - 4
     - pass
     - 10.6
   * - ``resets``, seeds 1 and 2
     - 13
     - pass
     - 10.1, 7.9
   * - ``axil``
     - 5
     - pass
     - 2.2
   * - ``frames``, cases ``frames``, ``full_scale``, ``boxes``
     - 8, 2, 4
     - pass
     - 4.5, 4.6, 3.1
   * - ``splice``, case ``splice_set``
     - 5
     - pass
     - 1.8
   * - ``splice``, case ``splice_clear``
     - 5
     - pass
     - 2.2
   * - ``splice``, case ``splice_mid``
     - 8
     - pass
     - 3.1
   * - ``splice``, case ``splice_reset``
     - 9
     - pass
     - 3.6
   * - ``splice``, case ``splice_back_to_back``
     - 8
     - pass
     - 2.9

Every correction of the splice runs came 51,592 cycles after its frame's last
region pixel, zeroed or not. ``splice_mid`` performed its two writes in
mid-frame 38,702 cycles after the last region pixel, and its timed writes as
planned:

::

   frame 5: start sampled at clk edge 302896, CTRL written with 0x00000003 at clk edge 302897
   frame 6: start sampled at clk edge 363461, CTRL written with 0x00000001 at clk edge 363461
   frame 7: start sampled at clk edge 424021, CTRL written with 0x00000003 at clk edge 424021

``make splice-sources`` also regenerated all 18 base case files with the
patched model, and every one equals the committed file.

We repeated the bench on a clean export of main at a0bf8b2 (``git archive``),
without the uncommitted bench change. ``git apply --check`` passes for all
three patches there, and ``make splice-sources`` followed by the same sign-off
run gave 14 of 14 design items and 16 of 16 bench items, the runs taking 42 s
in all.

Two runs failed on the first try of the first version. The ``axil`` run wrote
0xFFFFFFFE to ``CTRL`` and expected the reserved bit 1 to read 0, which the
splice revision changes, so ``tests.patch`` now expects 0x2 there. The
``splice_reset`` run failed with "AXI4-Lite readies left their alternate-cycle
rhythm" after its ``rst_n`` pulse. The pulse started 0.375 of a period into a
cycle that begins between two ``axil_clk`` edges and ended before the bench's
AXI4-Lite monitor, which restarts its ready rhythm only at its own sample
points, saw the readies stall. The readies stayed within the interface
document's rule. The splice run now starts its pulse in a cycle that begins on
an ``axil_clk`` edge. The base ``resets`` run draws the same phases at random
and passes with seeds 1 and 2, so the monitor's limit stays in the base bench.

The bench fails on a bad input
------------------------------

``make splice-bench-base-rtl`` runs the patched bench on the base RTL and
succeeds only if the sign-off fails. It did:

::

   FAIL  bench        11 of 16 items passed, 156 s
   SIGNOFF FAIL crossbeam_stab_splice_bench (not signed off)

.. list-table::
   :header-rows: 1

   * - Run on the base RTL
     - Errors
     - First error that is not the ``CTRL`` read-back
   * - ``axil``
     - 2
     - none (``CTRL`` reads 0x0, expected 0x2)
   * - ``splice_set``
     - 18
     - ``m_corr_tdata`` of frame 2 is 0xfffffffe, expected 0x00000000
   * - ``splice_clear``
     - 0
     - passes, as the base revision must
   * - ``splice_mid``
     - 29
     - ``m_corr_tdata`` of frame 3 is 0x0001ffff, expected 0x00000000
   * - ``splice_reset``
     - 31
     - ``STATUS`` is 0x0000000e, expected 0x0000001e (frame 0)
   * - ``splice_back_to_back``
     - 34
     - ``m_corr_tdata`` of frame 2 is 0x0001fffb, expected 0x00000000
   * - the seven base runs but ``axil``
     - 0
     - pass

Two changed RTL versions were also run in scratch builds, which are not
committed. The first version's RTL under the second version's bench fails
``splice_back_to_back`` at frame 6, the frame after the skipped splice
(``m_corr_tdata`` 0x0001fffd, expected 0), and every zeroed frame on
``STATUS.ZEROED``. Its ``splice_set`` fails only on ``STATUS.ZEROED``, because
with 1 x 1 boxes the residue moves the estimate by less than 1/64 pixel. The
peak unit bench covers the picture count of a zeroed frame instead. A copy of
the first version that latched ``CTRL.SPLICE_ZERO`` one ``clk`` edge late
failed ``splice_mid`` (first version's bench) at frames 6 and 7, the writes at
the frame start edge:

::

   ERROR at clk edge 423890: m_corr_tdata of frame 6 is 0x00000000, expected 0xffff0001
   ERROR at clk edge 484452: m_corr_tdata of frame 7 is 0xfffe0000, expected 0x00000000

Base behaviour
--------------

The base bench passes on the base revision:
``signoff run signoff/crossbeam_stab.toml --only bench -j 2`` gave 11 of 11
items, runs 43 s in all, with ``FIGURE warp_pixels_per_kcycle 951`` and
``FIGURE correction_latency_cycles 51592``.

``tests/trace/compare_ports.sh`` compared the port traces of the base RTL and
the patched RTL on the seven base runs with the base bench, in a scratch copy
of the repository with its build limited to one thread. The digests of the
output ports, every 20,000 cycles and at the end, are identical in six runs
(``workload``, ``resets`` with both seeds and the three ``frames`` runs). The
``axil`` run differs from its first digest on, and it fails on the patched RTL
with only its two reads of ``CTRL`` after writing 0xFFFFFFFE (0x2 where the
base bench expects 0x0). That is the read-back of bit 1, the one difference
that the specification allows while no frame is zeroed. The script itself
stops at the failing run, so the digests were compared by hand.

Unit benches
------------

``make splice-unit`` ran the changed units' benches on the patched copy.

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
   * - cross-power, cases ``random``, ``edges``, ``reset``, ``splice``
     - pass, 2,075 cycles a pass, ``broken`` fails as it must
   * - peak, 31 cases with 2 and 4 lanes
     - pass, longest step 73 cycles, broken expectation caught
   * - smoother, 254 steps
     - pass, longest step 117 cycles, broken expectation caught
   * - control, ``tb_registers``, ``tb_sequencer``, ``tb_top``
     - 0 wrong, among them ``splice_zero_output``, ``splice_zero`` and
       ``splice_hold`` failing as they must when inverted

Size
----

The requirements allow the change to add or move at most 300 cells. We
synthesised the base and the splice RTL in three ways.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Base
     - Splice
     - Difference
   * - ``make splice-size``, Yosys gates before ABC, hierarchy kept
     - 85,632
     - 85,651
     - +19, of which 5 flip-flops
   * - ``make splice-size``, kit cells mapped for area, hierarchy kept
     - 65,742
     - 65,741
     - -1, of which +5 flip-flops
   * - the flow's synthesis, flat, in our own work folder
     - 153,321
     - 153,315
     - -6, of which +5 flip-flops

The gate count moves only in the changed modules:

::

   module                                               base   splice  cells  flops
   crossbeam_stab.u_axil                                2217     2222     +5     +1
   crossbeam_stab.u_cross_power                         6139     6141     +2     +1
   crossbeam_stab.u_peak                                5910     5912     +2     +0
   crossbeam_stab.u_sequencer                            401      408     +7     +2
   crossbeam_stab.u_smoother                            5273     5275     +2     +0
   crossbeam_stab.u_status                               284      285     +1     +1
   all modules                                         85632    85651    +19     +5

Mapped to the kit's cells, modules whose RTL did not change move as well, by
up to 25 cells (the picture CORDIC +25, the perforation CORDIC -13, the warp
+4, the butterfly +3), because ABC's result depends on the order in which Yosys
numbers the whole design. The changed modules move by -26 to +13 cells there,
so the mapped figure bounds the change only to within that noise.

The flow's synthesis is timed and flat, and ABC's buffering and restructuring
move by hundreds of cells for any change. The first version gave +543 cells
there (buffers +267), and the second version, which is larger, gave -6. Those
differences are not what the change adds, because the ECO edits the frozen
netlist and does not synthesise it again. Kept hierarchy also hides the
constant that the base ties to bit 4 of the status word in the slave's read
multiplexer, which costs the flat design a gate or two more.

Not checked
-----------

- Coverage, mutants and gate-level simulation of the splice revision. Only
  ``design`` and ``bench`` of the sign-off were run on it.
- A formal check that the splice revision equals the base while no frame is
  zeroed. The port traces above are the evidence.
- Timing of the new paths, scan stitching of the new flip-flops and the ECO on
  the routed database, which the ECO script and the revision's own sign-off
  configuration cover.
- A frame start with the splice bit that ends a frame before its last
  analysis pixel. It sets the same register as any skipped splice, but no run
  sends one.
- The runs take 57 s together, over the 40 s that the sign-off asks for to
  keep gate-level simulation and mutants short.
