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
   * - Unit synthesis, B = 1, no wires
     - +5.46 ns, ``after_points[23]`` to ``u_hazard.stall_copy[0]``, 13 cells
     - +6.38 ns, ``u_hazard.stall`` to ``index[8]``, 15 cells
     - +7.60 ns, ``u_hazard.stall_copy[0]`` to ``tile_a_ren[0]``
   * - Unit synthesis, B = 2, no wires
     - +5.06 ns, into ``u_hazard.stall_copy[2]``
     - +6.10 ns, ``u_hazard.stall`` to ``active``
     - +7.60 ns, ``u_hazard.stall_copy[0]`` to ``tile_a_ren[0]``
   * - Placement 1, first RTL of the loop
     - +2.45 ns, ``after_points[2]`` to ``u_hazard.stall_copy[1]``, 15 cells
     - +3.02 ns, ``u_hazard.stall`` to ``index[10]``, 22 cells
     - +6.94 ns, ``u_hazard.stall_copy[0]`` to ``tile_a_ren[0]``, 4 cells
   * - Route 1, after the clock tree, estimated wires
     - +2.27 ns, ``after_points[2]`` to ``u_hazard.stall_copy[0]``
     - +2.82 ns, ``u_hazard.stall`` to ``index[10]``
     - +6.71 ns, ``u_hazard.stall_copy[0]`` to ``tile_a_ren[0]``
   * - Route 2, after the clock tree, estimated wires
     - +2.86 ns, ``after_points[17]`` to ``u_hazard.stall_copy[1]``
     - +3.79 ns, ``u_hazard.stall`` to ``index[9]``
     - +7.18 ns, ``u_hazard.stall_copy[0]`` to ``tile_a_ren[1]``
   * - Route 3, routed and extracted
     - +2.55 ns, ``after_points[18]`` to ``u_hazard.stall_copy[2]``
     - +4.17 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.29 ns, ``u_hazard.stall_copy[1]`` to ``tile_a_ren[5]``
   * - Route 4c, routed and extracted (``make issue-loop``)
     - +2.89 ns, ``after_points[2]`` to ``u_hazard.stall_copy[2]``
     - +4.47 ns, ``u_hazard.stall`` to ``index[10]``
     - +6.98 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Route 4d, ECO layout, routed and extracted (``make issue-loop VARIANT=eco``)
     - +2.83 ns, ``after_points[18]`` to ``u_hazard.stall_copy[2]``
     - +4.45 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.09 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Route 5, after one round of the repair stage, routed and extracted
       (``make issue-loop VARIANT=repair``)
     - +2.83 ns, ``head_points[17]`` to ``u_hazard.stall_copy[1]``
     - +4.29 ns, ``u_hazard.stall`` to ``index[10]``
     - +6.99 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Splice revision on route 5's repaired layout, after its ECO and one
       repair round, routed and extracted (``make issue-loop VARIANT=splice``)
     - +2.83 ns, ``head_points[17]`` to ``u_hazard.stall_copy[1]``
     - +4.31 ns, ``u_hazard.stall`` to ``index[10]``
     - +6.99 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Route 6, first attempt of the repair stage (two rounds), routed and
       extracted (``make issue-loop VARIANT=repair``)
     - +2.91 ns, ``after_points[2]`` to ``u_hazard.stall_copy[2]``
     - +4.38 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.10 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Route 6, second attempt of the repair stage (two rounds), the layout
       that the base's sign-off read (``make issue-loop VARIANT=repair``, its
       final report's extraction)
     - +2.91 ns, ``after_points[2]`` to ``u_hazard.stall_copy[2]``
     - +4.38 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.10 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Splice revision on route 6's repaired layout, after its repair round
       with the stage of 3d219af (``make issue-loop VARIANT=splice``)
     - +2.91 ns, ``after_points[2]`` to ``u_hazard.stall_copy[2]``
     - +4.39 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.10 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Route 7, the base's repaired layout that its sign-off read
       (``make issue-loop VARIANT=repair``, the final report's extraction)
     - +2.90 ns, ``after_points[17]`` to ``u_hazard.stall_copy[2]``
     - +4.29 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.09 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Route 7, splice revision after its repair round
       (``make issue-loop VARIANT=splice``)
     - +2.90 ns, ``after_points[17]`` to ``u_hazard.stall_copy[2]``
     - +4.29 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.09 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Release 1.0, the base's repaired layout that its sign-off read
       (``make issue-loop VARIANT=repair``, the final report's extraction)
     - +2.90 ns, ``after_points[17]`` to ``u_hazard.stall_copy[2]``
     - +4.29 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.09 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``
   * - Release 1.0, splice revision after its repair round
       (``make issue-loop VARIANT=splice``)
     - +2.90 ns, ``after_points[17]`` to ``u_hazard.stall_copy[2]``
     - +4.29 ns, ``u_hazard.stall`` to ``index[10]``
     - +7.09 ns, ``u_hazard.stall_copy[2]`` to ``tile_a_ren[6]``

The loop was not the limit in any round. At placement 1 the long paths were in
the cross-power unit and the smoother. On release 1.0's layouts the loop keeps
2.90 ns, while the block's worst setup path (+0.100 ns at slow) runs from the
sequencer into the cross-power unit (``runs/release_1_0.rst``, "Worst paths by
mode and corner").

Unit synthesis
--------------

Before the block was placed we synthesised ``cbs_transform`` alone with the
flow's synthesis step (ABC's area script, slow Liberty, target 8,510 ps) for
both values of ``BUTTERFLIES``, and timed the netlist in OpenROAD with ideal
clocks and no wire load. The unit's constraint had the 8.51 ns clock with
0.255 ns of uncertainty, 1.0 ns of input delay on ``tile_a_rdata`` and 2.0 ns of
output delay on the tile requests. The RTL was commit 150ad83. The compare path
with one butterfly, as reported:

.. code-block:: text

   Startpoint: after_points[23]$_DFFE_PN0N_
   Endpoint: u_hazard.stall_copy[0]$_DFF_PN0_
       0.24    0.24 ^ after_points[23]$_DFFE_PN0N_/Q (sg13g2_dfrbpq_1)
       0.34    0.74 ^ _22309_/X (sg13g2_buf_1)
       0.19    1.34 v _23060_/X (sg13g2_xor2_1)
       0.23    1.57 ^ _23063_/Y (sg13g2_nor4_1)
       0.19    2.22 v _23129_/Y (sg13g2_nand3b_1)
       0.11    2.58 ^ _23227_/Y (sg13g2_a21oi_1)
                 5.46   slack (MET)

Only the final choice between the new compare and the shifted hit vector
depends on the stall register, so the loop through the stall register is a
few gates long. The worst paths of the unit were in the butterfly, +3.89 ns in
the first multiplier stage with one butterfly and +2.84 ns in the pre-add with
two. Placement 1 lost about 3 ns on the compare and the counter paths to wire
delay, which is what the floorplan has to hold.

The unit counted 14,013 cells without ABC's buffers for B = 1 (1,528
flip-flops) and 28,957 for B = 2 (2,504 flip-flops). Hold, the top's owner
multiplexers and the ``DOUT`` paths of the far banks were not part of this
round.
