Issue loop
==========

The loop runs from the head and after butterflies through the hazard compare
into the stall registers, and from the stall copies back to the issue counter
and the tile banks' read enables. We record its worst slack at the slow corner
for every round, on the placed block with ideal clocks until a clock tree
exists.

.. list-table::
   :header-rows: 1

   * - Round
     - Compare into the stall registers
     - Stall to the issue counter
     - Stall copies to the read enables
   * - Placement 1, first RTL of the loop
     - +2.45 ns, ``after_points[2]`` to ``u_hazard.stall_copy[1]``, 15 cells
     - +3.02 ns, ``u_hazard.stall`` to ``index[10]``, 22 cells
     - +6.94 ns, ``u_hazard.stall_copy[0]`` to ``tile_a_ren[0]``, 4 cells

The loop is not the limit at this stage. The long paths of the placed block are
in the cross-power unit and the smoother (placement 1).
