Route 3: the frozen RTL on the resized L, to GDS and sign-off
=============================================================

This is the first full pass of the frozen RTL (f068e39). It ran from a clean
worktree on eight threads with the flow of 3e5eddc: synthesis and placement
with the flow of 5784b9a, which is the same for those stages, and the clock
trees onwards with 3e5eddc. A first try of the same RTL on the old outline
(2,990 x 2,300 um) was stopped after placement, because the floorplan check
failed on it:

::

   core over the L 5528023 um2, starting utilisation 54.2%, placed 59.1%
   FAIL starting utilisation 54.2% is not 53%

The copies that the timing restructures added (about 1,400 cells over the RTL of
placement 2) had taken the outline past 53%. The outline was grown to
3,024 x 2,326 um with the same 40% x 45% notch, and macros, pins and the grid
followed it through their scripts.

Placement
---------

::

   core over the L 5652447 um2, starting utilisation 53.0%, placed 58.1%
   scan chains [1299, 1299, 1298, 1299, 1299, 1299, 1298, 1299], 10390 scan flops, 4 synchroniser flops
   FLOORPLAN CHECK PASS

Synthesis gave 153,321 cells with ABC's buffers (3.74 mm2 with the macros). The
placement repair took setup at the slow corner from -1.646 ns (94 endpoints) to
-0.338 ns, inside the stage's target of -0.43 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - Placement 2 (4699edc)
     - Route 2 (73386af)
     - Route 3 (f068e39)
   * - Setup WNS (ns)
     - -3.332
     - -0.708
     - -0.338
   * - Setup TNS (ns)
     - -3,346.1
     - -12.4
     - -10.1
   * - Hold WNS, fast corner (ns)
     - -0.290
     - -0.285
     - -0.290

The worst paths after placement were the read data of T6 and T7 (-0.34 and
-0.30 ns with ideal clocks, which the early SRAM clock branch takes back), a
cross-power lane select into the picture product (-0.31 ns), the reset release
into the warp's line bank registers (-0.21 ns) and the capture's box start into
its accumulator (-0.17 ns).

Clock trees
-----------

On the resized outline the first choice of SRAM clock branch left T4 and T7
late (-0.31 and -0.11 ns) and T6 and P1 short (0.11 ns), because no branch
within 500 um of them was early enough. ``flow/cts_post.tcl`` now measures each
bank once its buffer is placed and moves a bank that leads by less than 0.3 ns
to a branch up to 1,200 um away, with the buffer halfway. Every bank then
leads its tree's registers at the slow corner:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lead at the slow corner (ns)
   * - T0 to T3
     - 0.334, 0.335, 0.316, 0.351
   * - T4 to T7
     - 0.273, 0.395, 0.257, 0.415
   * - P0 to P2
     - 0.319, 0.327, 0.318
   * - L0 to L4
     - 0.362, 0.442, 0.333, 0.347, 0.346

Every leaf drives at most 7 sinks. ``axil_clk`` took 17 ``sg13g2_buf_4`` at its
root and arrives 0.142 ns after ``clk``'s mean at the slow corner. After the
tree, repair left setup at -0.21 ns (TNS -2.0 ns) and hold at +0.10 ns with
2,067 hold buffers. The worst clock-pin slew with estimated wires is 0.628 ns,
at ``u_tile_bank_4.b_mask_q[15]``.
