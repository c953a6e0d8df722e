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
second version of the RTL patch unless a row names the first.

The third version of the test patch (commit 1d5d29d) adds frames for the parts
of rows E1 and E3 that had no run. The sign-off allows a bench twelve runs,
and the seven base runs and the five splice runs take all of them, so the new
frames extend four of the splice cases instead of adding runs. The RTL patch
and the unit-test patch did not change. The bench and the base-RTL run below
are those of the third version. The unit benches, the port traces and the
size were not run again.

Bench
-----

``make splice-bench`` runs ``signoff run eco/splice_bench.toml --only
design,bench``. The configuration reads ``build/splice/design.json``, which
``eco/splice_design.py`` writes from ``design.json`` with the splice copy's
paths and the five splice runs added to the seven base runs. We ran it with
``-j 3`` on an export of main at 1d5d29d (``git archive``).

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 50 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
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
     - 6.8
   * - ``resets``, seeds 1 and 2
     - 13
     - pass
     - 6.8, 7.1
   * - ``axil``
     - 5
     - pass
     - 1.8
   * - ``frames``, cases ``frames``, ``full_scale``, ``boxes``
     - 8, 2, 4
     - pass
     - 4.9, 3.7, 2.7
   * - ``splice``, case ``splice_set``
     - 10
     - pass
     - 3.3
   * - ``splice``, case ``splice_clear``
     - 10
     - pass
     - 3.4
   * - ``splice``, case ``splice_mid``
     - 8
     - pass
     - 3.0
   * - ``splice``, case ``splice_reset``
     - 12
     - pass
     - 3.8
   * - ``splice``, case ``splice_back_to_back``
     - 11
     - pass
     - 3.5

Every correction of the splice runs came 51,592 cycles after its frame's last
region pixel, zeroed or not, except that of ``splice_back_to_back`` frame 8,
which no region pixel ends. The bench counts its latency from the edge that
samples the splice frame start ending it (``clk`` edge 489,984), and
``LATENCY`` read the same 51,789 cycles. The 197 cycles over the usual figure
are close to the 200 cycles in which the capture clears the 25 box rows left
unfinished, eight cycles a row. The remaining 3 cycles were not traced.
``splice_mid`` performed its two writes in mid-frame 38,702 cycles after the
last region pixel, and its timed writes as planned:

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

Frames for rows E1 and E3
-------------------------

Every added frame is checked as the earlier ones are, on ``m_corr`` and on
the result registers against the patched model.

.. list-table::
   :header-rows: 1

   * - Case, frames
     - Stimulus
     - Result
   * - ``splice_back_to_back``, 8 to 10
     - Frame 8 stops after 40 of its 66 lines, inside both regions, and a
       lone splice frame start on the next beat ends it. Frame 9 has the
       splice bit at 0.
     - Frame 8 gives its correction with ``FRAME_COUNT.SKIPPED`` one higher
       and ``IRQ_STATUS.OVERRUN`` set. Frame 9 is zeroed (``STATUS``
       0x00000018, ``m_corr_tuser`` 0).
   * - ``splice_reset``, 9 to 11
     - A lone splice frame start is skipped during frame 9, then ``rst_n``
       alone is pulsed before frame 10 (``clk`` edge 605,747). Frame 10 has
       the splice bit at 0.
     - Frame 10 is not zeroed (``STATUS`` 0x0000000a, no estimate) and frame
       11 is filtered.
   * - ``splice_set`` and ``splice_clear``, 5 to 9
     - Splices at frames 7 and 9 whose picture keeps its texture. At frame 7
       the perforations jump by a further (16, -12) pixels, and at frame 9
       the perforation band shows an unrelated texture, as under tape.
     - ``EXPONENT`` and ``PEAK_HEIGHT`` as in the table below, with the bit
       set and clear.

.. list-table::
   :header-rows: 1

   * - Frame
     - ``EXPONENT``, ``splice_set``
     - ``EXPONENT``, ``splice_clear``
     - ``PEAK_HEIGHT``, ``splice_set``
     - ``PEAK_HEIGHT``, ``splice_clear``
   * - 7
     - 0x00000a0b
     - 0x00000b0b
     - 0x0008225d
     - 0x393b112f
   * - 9
     - 0x0000080b
     - 0x00000b0b
     - 0x001825eb
     - 0x33f904bf

Only ``STATUS.ZEROED`` can show the outcome of frame 10 of ``splice_reset``. A
first frame after ``rst_n`` has no estimate and starts the smoother from
rest, so a zeroed one gives the same correction.

We found the stimulus for row E3 with the model. In the earlier cases both
surfaces peak at about the same height, so zeroing the picture leaves the
largest value of each inverse pass where it was, and the 13 zeroed frames
that the cases held before kept their exponents. A zeroed frame takes a lower
exponent only when its picture surface peaks clearly above its perforations.
We took the first three frames of ``splice_set`` at the reset threshold and moved the picture
of frame 2 by one pixel only. A further perforation jump at frame 2 of
(8, -6) pixels then kept the inverse exponent at 11, (12, -9) gave 10 and
(16, -12) gave 9 with the perforations still counting, and from (20, -15) on
the perforations no longer counted. A perforation band with an unrelated
texture gave 8 against 11 with the bit clear. At the case's threshold of
4,096 the noise of that band still counts, so frame 9 of ``splice_set`` has
an estimate of (327, -505)/64 from the perforations alone and a correction
of 0.

``model/splice_cases.py`` stops unless its requirements hold. Frame 8 of
``splice_back_to_back`` must end before its last analysis pixel, frame 10 of ``splice_reset`` must not be
zeroed, and frames 7 and 9 must take another inverse exponent in
``splice_set`` than in ``splice_clear``. Each of these stopped the generator
once in a scratch copy. With all 66 lines in frame 8, the first reported
"frame 8 does not give a frame ended before its last analysis pixel". A
model whose ``rst_n`` kept ``splice_skipped`` gave "frame 10 does not give a
frame after rst_n that is not zeroed". Without the jump and the taped band
the third gave "splice frame 7 keeps its inverse exponent with the bit set".

The bench fails on a bad input
------------------------------

``make splice-bench-base-rtl`` runs the patched bench on the base RTL and
succeeds only if the sign-off fails. It did:

::

   FAIL  bench        11 of 16 items passed, 54 s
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
     - 46
     - ``m_corr_tdata`` of frame 2 is 0xfffffffe, expected 0x00000000
   * - ``splice_clear``
     - 0
     - passes, as the base revision must
   * - ``splice_mid``
     - 29
     - ``m_corr_tdata`` of frame 3 is 0x0001ffff, expected 0x00000000
   * - ``splice_reset``
     - 38
     - ``STATUS`` is 0x0000000e, expected 0x0000001e (frame 0)
   * - ``splice_back_to_back``
     - 48
     - ``m_corr_tdata`` of frame 2 is 0x0001fffb, expected 0x00000000
   * - the seven base runs but ``axil``
     - 0
     - pass

On the base RTL, ``splice_set`` reads ``EXPONENT`` 0x00000b0b at frame 7
where 0x00000a0b is expected, and ``splice_clear`` passes, so the base RTL
gives 0x00000b0b at frames 7 and 9. Frame 10 of ``splice_reset`` passes there,
since the base zeroes no frame.

Four changes to the patched RTL, each in a scratch copy that is not
committed, show the added frames failing. Each was run with all twelve runs
of the bench.

.. list-table::
   :header-rows: 1

   * - Change in the patched RTL
     - Runs that fail
     - First error
   * - ``rst_n`` leaves ``splice_skipped`` set (its line in the reset branch
       of ``cbs_sequencer`` removed)
     - ``splice_reset``, 1 error
     - ``STATUS`` is 0x0000001a, expected 0x0000000a (frame 10)
   * - a splice frame start sets ``splice_skipped`` only outside the capture
       (``phase != PHASE_CAPTURE`` added to its condition)
     - ``splice_back_to_back``, 8 errors, all at frames 9 and 10
     - ``m_corr_tdata`` of frame 9 is 0x0004fffd, expected 0x00000000
   * - ``u_picture_product`` cleared by ``product_clear`` as in the base,
       with the peak unit's hold and the smoother's reload kept
     - ``splice_set``, ``splice_mid``, ``splice_reset``,
       ``splice_back_to_back``, 15 errors
     - ``PEAK_HEIGHT`` on each of the 13 zeroed frames that have a previous
       frame, and ``EXPONENT`` on frames 7 and 9 of ``splice_set``. Nothing
       else fails.
   * - the picture surface of a zeroed frame counts in ``cbs_peak`` (the
       hold of row E2 taken out)
     - ``splice_set``, 4 errors
     - ``ESTIMATE_X`` is 0x000004ff, expected 0x00000500 (frame 7). Both
       estimates of frames 7 and 9 are 1/64 pixel off.

::

   ERROR at clk edge 484475: register 0x088 is 0x00000b0b, expected 0x00000a0b
   ERROR at clk edge 605591: register 0x088 is 0x00000b0b, expected 0x0000080b

The picture residues of frames 7 and 9 of ``splice_set`` (8 at an inverse
exponent of 10 and 24 at 8) reach the threshold of 4,096 and are large enough
to move the estimate, so these frames show the peak unit's hold at the top
level, which frame 2 did not.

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

- Coverage, mutants and gate-level simulation of the splice revision were not
  run for this record, which ran only ``design`` and ``bench``.
  ``runs/mutants.rst`` later ran coverage and mutants on the splice
  configuration, and release 1.0's sign-off passed its gatesim
  (``runs/release_1_0.rst``, "Splice revision").
- A formal check that the splice revision equals the base while no frame is
  zeroed. The port traces above are the evidence.
- Timing of the new paths, scan stitching of the new flip-flops and the ECO on
  the routed database, which the ECO script and the revision's own sign-off
  configuration cover.
- The interface document gives ``LATENCY`` from the last pixel of a region
  only. For a frame that a frame start ends, the bench counts from that start,
  which the RTL matches, but the document does not state it.
- A frame start with the splice bit that ends a frame while ``CTRL.ENABLE``
  is 0, which counts nowhere and must set nothing. No splice run sends one.
- The runs take 51 s together, over the 40 s that the sign-off asks for to
  keep gate-level simulation and mutants short.
