Route 4: bank registers at their pins, repair on the global routes
==================================================================
Route 3 lost 7.9 ns of setup between the clock tree and the extracted layout.
Its record names two causes: the flow did not repair after global routing, and
placement had put the tile banks' read registers on the far side of their
macros, where only a detour round the macro reaches the pins (no routing layer
below TopMetal1 crosses a macro from its pin edge to its back edge). Route 4
starts from route 3's floorplan (the frozen RTL of f068e39, the same synthesis
and the same macros, pins and grid) and changes the flow from global placement
on:

- ``flow/bank_bands.tcl`` (before global placement) puts bank registers in rows
  in front of their macro's pin edge, in pin order, and holds them while the
  placer runs; ``flow/global_place_post.tcl`` releases them for legalisation.
- The flow repairs the design rules, setup and hold again on the global routes
  (``SKIP_INCREMENTAL_REPAIR = 0``, setup on half of the failing endpoints).
- The ``axil_clk`` balance chain stops short and adds its last buffers one at a
  time, aiming 0.05 ns early on estimated wires.
- The ECO stage reads the routed layout with its extraction and repairs with the
  resizer; see "ECO stage" below.

Each try ran on eight threads in a worktree of its own.

Route 4a: bank registers and input registers in bands, channels closed
-----------------------------------------------------------------------
All 4,490 cells at the banks' pins (read and write registers, enables, the gates
between them and the pins, and the tie cells of the BIST pins; 44 registers that
synthesis shares between banks were left free) were held in front of the pins,
and the 29 gaps of at most 100 um between macros and core edges were closed to
the placer (763,661 um2) while it ran.

::

   placement: setup at slow -0.073 ns, TNS -1.4 ns (route 3: -0.338, -10.1)
   core over the L 5652447 um2, starting utilisation 53.0%, placed 58.0%
   FLOORPLAN CHECK PASS
   clock tree: setup -0.18 ns, TNS -0.28 ns, hold +0.10 ns, 858 hold buffers
   axil_clk: 9 buffers, 0.079 ns early at slow

Global routing did not converge. After its 50 rip-up passes (36 minutes) it
stopped on GRT-0116 with 1,666 overflowing tracks (Metal2 191, Metal3 355,
Metal4 683, Metal5 437), against none for route 3. The overflow stands over P2
and at the east ends of the elbow channel and of the T1 to T3 channel; the nets
in it are mostly ``phase_wdata`` and ``phase_rdata``. With no logic allowed in
the channels, every net of the registers there has to leave the channel, and the
only ways north out of the elbow channel are its west end and the 80 um gap
between P2 and T4:

.. image:: route_4a_grt_overflow.png

Route 4b: the same bands, channels open
---------------------------------------
::

   placement: setup at slow -0.162 ns, TNS -2.8 ns, placed 58.0%, FLOORPLAN CHECK PASS
   clock tree: setup -0.32 ns, TNS -2.08 ns, hold +0.10 ns, 1,340 hold buffers
   axil_clk: 16 buffers, 0.058 ns early at slow

Global routing was stopped after 25 passes: 3,552 overflowing gcells after the
5th pass, 1,222 after the 20th (route 3: 5,275 and 6). The placer put each
bank's write multiplexer beside its register in the channel, so that every
source bus entered the channel where one registered bus had before. The bands
now hold only the read data registers, which add no net at a channel's exits.

Route 4c: read data registers in bands
--------------------------------------
The bands hold the 864 read data registers (64 for each tile and phase bank, 32
for each line bank); everything else is placed freely, the channels open.

::

   placement: setup at slow -0.464 ns, TNS -8.6 ns, placed 58.0%, FLOORPLAN CHECK PASS
   clock tree: setup -0.25 ns, TNS -7.24 ns, hold +0.08 ns, 986 hold buffers
   axil_clk: 15 buffers, 0.023 ns early at slow

Placement missed its -0.43 ns target by 0.03 ns on the reset release into the
warp's delay registers (recovery, from ``u_clk_reset_sync.stage_2``), which the
tree stage's repair took back. Global routing had 3,371 overflowing gcells
after its 5th rip-up pass and 33 after its 10th (route 3: 5,275 and 96), and
none after its 12th, in 211 s. On the global routes' parasitics, repair then
inserted 419 buffers for slew and capacitance (17 minutes), and took setup at
the slow corner from -1.608 ns (377 endpoints, worst at the warp's vertical
filter result) to -0.128 ns (TNS -0.3 ns, 6 endpoints). Its hold repair, with
the tree's 0.1 ns margin, then took about 20 s for each buffer on 406 endpoints
whose slack lay between 0 and 0.1 ns (TNS against the margin -0.034 ns), and was
stopped after 160 passes. The flow now repairs hold on the global routes only
where it fails; the global route stage was run again from the same tree.
