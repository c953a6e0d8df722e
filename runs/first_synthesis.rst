First synthesis
===============

We synthesised the whole RTL tree flat, as the flow does (Yosys with read_slang,
ABC's area script, slow Liberty), once for each value of ``BUTTERFLIES``. The
tree was the working copy on top of commit fc4b8f3, in which the transform,
butterfly, twiddle and hazard files were not yet committed, so the counts are a
first measure and will move with the RTL.

Counts leave out ABC's buffers and the two tie cells, because the floorplan step
removes the buffers (``REMOVE_ABC_BUFFERS``) and repair adds its own.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLIES``
     - Logic cells
     - Logic area (mm2)
     - Flip-flops
     - ABC buffers
     - Yosys run time
   * - 1
     - 69,988
     - 1.026
     - 9,182
     - 75,679 (0.758 mm2)
     - 3 min 48 s
   * - 2
     - 84,754
     - 1.204
     - 10,271
     - 91,185 (0.662 mm2)
     - 5 min 10 s

Both are far above the planned 32,000 cells. ``BUTTERFLIES = 1`` is the nearer,
by 38,000 cells against 52,800, and the first floorplan is sized for it.

Where the cells are
-------------------

To see which units carry the excess we synthesised the same tree once more with
its hierarchy kept (default ABC script, typical Liberty, no buffering). Its total,
61,946 cells and 1.03 mm2, is close to the flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (mm2)
     - Plan (cells)
   * - ``cbs_cross_power`` (two CORDIC phase units, two complex products)
     - 20,316
     - 0.319
     - 8,000
   * - ``cbs_transform`` with one ``cbs_butterfly`` (8,184)
     - 11,794
     - 0.183
     - 6,000
   * - ``cbs_warp`` (two filters of about 3,900 each)
     - 9,884
     - 0.144
     - 5,500
   * - ``cbs_peak`` with its two dividers
     - 4,812
     - 0.070
     - 2,000
   * - ``cbs_capture``
     - 4,465
     - 0.076
     - 2,500
   * - ``cbs_smoother``
     - 3,177
     - 0.045
     - 2,500
   * - top, bank wrappers, ``cbs_axil``, ``cbs_status``, ``cbs_sequencer``
     - 7,486
     - 0.194
     - 5,000

The cross-power unit alone is two and a half times its plan, and the butterfly
is three times its plan.

Floorplan from the count
------------------------

Macros take 1.903 mm2 and the logic 1.026 mm2. At 53% the L's core must hold
5.53 mm2. With a 1.3:1 box, the notch at 40% x 45% and a 10 um margin, that gives
a box of 2,990 x 2,300 um and a notch of 1,196 x 1,035 um, against the plan's
2,790 x 2,150 um.
