Route 6: make signoff from a clean checkout
===========================================
Route 6 is the first ``make signoff`` from a clean clone of 52317f2, into an
empty build folder, on eight threads (``make signoff NUM_CORES=8
SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``). It runs every stage from the RTL:
synthesis, floorplan and placement, the tree, global and detailed routing, two
rounds of the post-route repair, then the splice revision (synthesis, ECO and
one repair round on its own extraction) and the sign-off of both levels. Each
stage goes through ``flow/stage.py``, which keeps a stage while the content of
its inputs is what it last ran on, so the run can go on from its last finished
stage in a later session over the same build folder.

The frozen RTL and the flow hooks are those of route 5 but for the tree stage,
which since 47159d8 runs its leaf step a second time after the SRAM clock
buffers are placed. The machine carried other work beside the run (a second
layout run on four threads and a sign-off on four), a load of 12 to 16 on 15
cores.

Synthesis and placement
-----------------------
Synthesis took three minutes and gave a netlist equal byte for byte to route 5's
(``1_2_yosys.v``, and ``1_synth.odb`` with the same MD5), and the placed
database ``3_place.odb`` also equals route 5's. The run repeats at a fixed
thread count, so route 5's placement figures hold: setup -0.505 ns placed,
chains of 1,298 and 1,299 flops with the synchronisers' first stages outside
them, and the floorplan check passing at 53.0%.

Clock trees
-----------
The first leaf step moved 154 sinks behind 149 leaf buffers, as on route 5.
The SRAM step then hung each bank's clock pins behind a buffer of its own and
moved three of those buffers towards a later branch::

   [INFO FLW-0968] u_phase_bank_1.u_macro led by 0.084 ns, 0.086 ns over the estimate, buffer moved to clknet_3_3_1_cross_power_clk
   [INFO FLW-0968] u_line_bank_0.u_macro led by 0.297 ns, 0.096 ns over the estimate, buffer moved to clknet_2_1_1_u_line_bank_0.clk
   [INFO FLW-0968] u_line_bank_1.u_macro led by 0.191 ns, 0.066 ns over the estimate, buffer moved to clknet_2_1_1_u_line_bank_0.clk
   [INFO FLW-0972] 3 clock sinks moved behind 152 new leaf buffers

The second leaf step gave those three SRAM clock pins a leaf buffer beside them,
which route 5 lacked (its phase bank 1 pin had 0.301 ns of slew at typical).
Its message counts the buffers of both steps, 149 and 3. The SRAM clocks lead
their registers by 0.195 to 0.418 ns at slow, and the tree stage inserted 977
hold buffers (route 5: 957).

Global and detailed routing
---------------------------
Global routing ended without overflow (Metal2 51.6%, Metal3 40.0%). The repair
on the global routes with its 25% margins found 883 slew, 439 capacitance and
32 fanout misses, resized 434 cells and inserted 1,317 buffers in 868 nets.
Setup repair took the worst slack to -0.164 ns on 13 endpoints (route 5:
-0.243 ns on 10) and inserted 19 hold buffers. The stage took 42 minutes.

Detailed routing went from 27,717 violations after the first pass to 0 at the
eighth. A rerun for pin access and one antenna round (1 net) each ended at 0,
and the last antenna check found none. The stage took 68 minutes.

Extracted, before the repair stage
----------------------------------
::

   [INFO FLW-0973] 5_repair_0, slow: setup 0.065 ns on 0 endpoints (TNS 0.000 ns), hold -0.090 ns on 2 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.459 ns on 0 endpoints (TNS 0.000 ns), hold -0.047 ns on 7 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 18 pins over the slew limit, 7 over the capacitance limit
   [INFO FLW-0974] 5_repair_0, fast: 0 pins over the slew limit, 6 over the capacitance limit

The worst hold path at slow ends at T6's write data pins
(``u_tile_bank_6.b_wdata_q[8]`` into the macro, -0.090 ns), where the SRAM's
clock leads. The worst slew pins are ``_201433_/B2`` (3.73 ns against 2.51 ns at slow)
and the output of T2's read-data register ``b_rdata[4]`` with the scan input
that it feeds (3.62 ns).
