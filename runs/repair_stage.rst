Post-route repair stage: rounds on the sign-off's extraction
============================================================
The base's last stage, called the ECO until now, repaired the routed layout but
timed every net that it changed by wire load (EST-0027). Its own figures passed
paths that the sign-off then failed: route 4d's layout after that stage signed
off at setup -0.218 ns (2 endpoints, func, slow), hold -0.073 ns (3 endpoints,
fast) and 21 slew and 31 capacitance misses at slow. The stage is now the
post-route repair (``make repair``, variant ``repair``, ``flow/repair.tcl``),
and "ECO" names only the splice revision.

The stage works in rounds (``REPAIR_ROUNDS``, two by default). A round

- has the sign-off extract its input: ``signoff run signoff/crossbeam_stab.toml
  --only parasitics -D layout=repair -D database=5_repair_N``, with ``results``
  pointing at the build tree. The check writes ``parasitics/slow_1p08V_125C.spef``,
  ``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef`` with the corner scaling
  already in ``*C_UNIT`` (1.12 and 0.88 pF), and needs no other check. It also
  times every mode and corner, so its ``timing/`` folder holds the sign-off's own
  setup, hold, slew and capacitance reports of the round's input;
- reads those files with ``read_spef -corner`` for slow and fast, and reads the
  func-mode SDC again so that the port budgets count from this layout's arrivals
  (``flow/repair_check.tcl``);
- repairs the design rules, then setup, both in func mode, then hold with a
  margin of 0.03 ns on the flow's own SDC, where scan_en is free and the shift
  paths are timed too;
- legalises new and resized cells with every other cell LOCKED, destroys the
  wires of each net that gained or lost a pin or has a new, resized or moved
  cell, and routes those nets inside guides from a global route of the whole
  block in a copy without wires (``flow/repair_guides.tcl``);
- repairs antennas (two rounds at most), places fill, fills the Metal5 notches
  if the grid has none filled yet, and writes ``5_repair_N.odb`` for the next
  round.

After the last round the final report and the GDS are written, and ``make
repair-check`` has the sign-off extract the result and times it in the same way.

Timing on the sign-off's parasitics
-----------------------------------
A net that the repair changes loses its extracted parasitics. The stage now
sets the resizer's parasitics source to the placement estimate after the
extraction is read (``est::set_parasitics_src placement``), so only changed nets
are estimated, on their Steiner trees, with the fitted layer RC of
``flow/set_rc.tcl`` scaled per corner (``set_wire_rc -corner -layers``). No
global route runs in the repair session: after one, rebuffering looked for
stale routes (RSZ-0074, RSZ-0075). Naming the layers also gave the estimate
its via resistance; a scratch session without them had crashed in
``computeAverageCutResistance``.

The flow's own SDC leaves scan_en free at the clk period. On route 4d's repaired
layout it showed setup at -0.904 ns on the scan enable tree, which no sign-off
mode times (shift and capture run at 40 ns, and func holds scan_en at 0). The
stage therefore judges and repairs setup in func mode. With the SDC read again in
func mode on the sign-off's extraction, its opening figures equalled the
sign-off's to the picosecond:

::

   [INFO FLW-0973] 5_repair_0, slow: setup -0.218 ns on 2 endpoints (TNS -0.349 ns), hold 0.041 ns on 0 endpoints
   [INFO FLW-0973] 5_repair_0, fast: setup 3.401 ns on 0 endpoints (TNS 0.000 ns), hold -0.073 ns on 3 endpoints
   [INFO FLW-0974] 5_repair_0, slow: 21 pins over the slew limit, 31 over the capacitance limit
   [INFO FLW-0974] 5_repair_0, fast: 1 pins over the slew limit, 2 over the capacitance limit

The sign-off's ``--only parasitics`` run of the same database gave -0.2178 ns
(setup, func, slow), -0.0728 ns (hold, fast) and 21 and 31 pins at slow. It ran
621 s on three cores, and its extraction took about a minute of that.

Design rules
------------
``repair_design`` finds a miss on the extraction but sizes its repair on the
Steiner tree, which does not see the detours round the SRAMs. T4's
``B_ADDR[2]`` is fed by a ``buf_4`` 290 um away that sees 282 fF of wire, and the
tree gives the net about a fifth of that. In a scratch session on route 4d's
repaired layout, ``repair_design`` took the misses at slow only from 21 and 31 to
18 and 26. The stage then repairs each net that still misses again with
``rsz::repair_net_cmd`` against limits 20% and then 40% tighter (11 and 10, then
10 and 1 in that session), and gives each pin that still misses a ``buf_4`` of its
own: beside a slow load pin, or after an overloaded driver.

The estimate is good on average and poor for long nets. Over a sample of 4,714
signal nets of the first round's output, extracted over estimated wire
capacitance has a median of 0.97 and a 90th percentile of 1.31, but for the 120
nets over 100 fF a median of 1.20, a 90th percentile of 2.40 and a 99th of 4.22.
The design-rule and setup repairs therefore buffer with ``buf_4`` and up
(``buf_1`` and ``buf_2`` are dont_use until hold repair), after the first version
below left a new ``buf_1`` driving 340 fF. ``repair_design`` also runs with a
margin of 5% on slew and capacitance, after the second version left three pins
just over 300 fF.

The stage counts the pins over a limit itself, from the worst 10,000 pins of each
check and corner. ``report_check_types -violators`` had left out pins over by less
than its rounding: the second version's check read 0 capacitance misses where the
sign-off found 300.9 fF at ``u_cross_power.u_perforation_phase.phase_im[7]``'s
output, and the full list shows three pins over (300.92, 300.50 and 300.35 fF).
The count stops with an error when it reads no pin (seen with the pattern broken)
or when every listed pin misses (seen with 3 pins listed on that layout).

Routing
-------
The changed nets are routed inside guides from a global route of the whole block
in a copy without wires, as the stage's second version did. An incremental
global route (``global_route -start_incremental``) was not tried again: on the
routed database the global router has no route for a net that keeps its wires
(RSZ-0074 on route 3), and there its ``-end_incremental`` spent over an hour in
rip-up passes on 1,572 changed nets before it was stopped. The copy's global
route takes about a minute with no overflow (28% usage).

``flow/m5_notch.tcl`` does not see its own patches. In the first round on route
4d's repaired layout, whose grid had been filled twice, it added its 4,826
patches again, each on top of an existing one. The stage now counts the grid's
Metal5 shapes under 0.21 um first and runs the fill only if there are none: the
count was 7,239 on route 4d's repaired layout and 0 on route 4d's base layout,
read in a scratch session each.

First version on route 4d's repaired layout
-------------------------------------------
Two rounds of the stage before the ``buf_4`` floor, run by hand in
``/var/cache/crossbeam_stab/repair_dev`` on a copy of the repository's files,
with four threads (round 1 01:04 to 02:09, round 2 02:37 to 03:43). Each
round's output went through ``signoff run --only`` with the sign-off's own
figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Input
     - Round 1, estimate
     - Round 1, sign-off
     - Round 2, estimate
     - Round 2, sign-off
   * - setup, func, slow
     - -0.218 ns, 2 endpoints
     - +0.012 ns
     - -0.131 ns, 2 endpoints
     - +0.017 ns
     - -1.300 ns, 2 endpoints
   * - hold, fast
     - -0.073 ns, 3 endpoints
     - +0.030 ns
     - +0.012 ns
     - +0.030 ns
     - +0.012 ns
   * - slew and capacitance misses, slow
     - 21, 31
     - 0, 0
     - 8, 7
     - 0, 0
     - 2, 1
   * - cells new, resized or moved; nets routed again
     -
     - 60; 171
     -
     - 15; 45
     -

Round 1's estimate of the butterfly path into ``u_transform.exponent[4]`` was
0.14 ns too kind: a ``buf_2`` that ``repair_design`` had added to split
``fanout19708``'s loads drove 321 fF at the sign-off. Round 2 then split
``fanout13832``'s net with a ``buf_1`` (``fanout19805``), which the sign-off found
driving 13 pins and 340 fF over 640 um, and ``u_cross_power.word_mirror[23]``
missed by 1.300 ns. The resizer counted that net's five antenna diodes as
fanout, where the sign-off does not, so the split was not needed. The ``buf_4``
floor came from this run.

Second version: make repair on route 4d's repaired layout
---------------------------------------------------------
``make repair WORK_HOME=/var/cache/crossbeam_stab/repair_dev/clean/flow
NUM_CORES=4 SIGNOFF_THREADS=4`` from a copy of the repository's files, with the
``buf_4`` floor but without the 5% margin and with the ``-violators`` count. The
base variant's results folder held route 4d's repaired layout (its database, SDC,
GDS and synthesis netlist, linked). The run ended with ``exit 0`` after 2 h 17 min
(04:06 to 06:23).

.. list-table::
   :header-rows: 1

   * - Figure
     - Input, stage
     - Input, sign-off
     - Round 1, estimate
     - Round 1, stage on its extraction
     - Round 2, estimate
     - Result, stage on its extraction
     - Result, sign-off
   * - setup, func, slow
     - -0.218 ns, 2 endpoints
     - -0.2178 ns
     - +0.012 ns
     - +0.011 ns
     - +0.011 ns
     - +0.009 ns
     - +0.0093 ns
   * - hold, fast
     - -0.073 ns, 3 endpoints
     - -0.0728 ns
     - +0.030 ns
     - +0.029 ns
     - +0.030 ns
     - +0.028 ns
     - +0.0281 ns
   * - hold, slow
     - +0.041 ns
     - +0.0413 ns
     - +0.041 ns
     - +0.037 ns
     - +0.037 ns
     - +0.025 ns
     - +0.0254 ns
   * - slew and capacitance misses, slow
     - 21, 31
     - 21, 31
     - 0, 0
     - 4, 5
     - 0, 0
     - 0, 0 (counted with ``-violators``)
     - 0, 1
   * - cells new, resized or moved; nets routed again
     -
     -
     - 59; 168
     -
     - 9; 29
     -
     -

The sign-off columns are the timing reports that the ``--only parasitics`` runs
of the stage left in ``repair_extraction/`` (hold is the worst of the three
modes), and for the result also ``signoff run --only
placement,routing,antenna,parasitics,corners,slack,clocks,electrical -j 5``
(06:27 to 06:43). The stage's estimate of its own round came within 2 ps of the
extraction on setup and fast hold, and 12 ps on slow hold in round 2.

Round 1 in the tool's words:

::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0036] Found 33 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 48 nets.
   [INFO FLW-0975] 37 nets repaired again with a margin of 20%
   [INFO FLW-0975] 21 nets repaired again with a margin of 40%
   [INFO FLW-0976] max_slew at slow on u_tile_bank_4.u_macro/B_ADDR[2]: buffer repair_1_limit_0
   ... (nine more SRAM address and data pins of T1 and T4)
   [INFO FLW-0976] max_capacitance at slow on tile_b_rdata[107]: buffer repair_1_limit_10
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   [INFO FLW-0980] round 1: 59 cells new, resized or moved, 168 nets to route again
   [INFO GRT-0303] Global routing runtime = 00:00:43
   [INFO DRT-0199]   Number of violations = 2225.   (then 273, 223, 1, 0)
   [INFO ANT-0002] Found 4 net violations.
   [INFO DRT-0199]   Number of violations = 407.    (then 40, 17, 0)
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0977] 7239 Metal5 notch patches already in the grid, none added

The setup repair started at -2.010 ns on ``u_transform.exponent[4]``: the
design-rule buffers had lengthened the path that was at -0.218 ns, and four
resized cells took it back. Round 2 repaired 6 and then 5 nets with margins,
buffered T1's ``B_DIN[17]``, found no setup miss and added 2 hold buffers for
two endpoints under the 0.03 ns margin (the last at T6's ``B_ADDR[4]``).

Of the nine pins over a limit after round 1, ``_223606_``'s net into T0's
``b_wdata_q[24]`` (2.59 ns against 2.507) and T1's ``B_DIN[17]`` (0.597 ns
against 0.595) had kept their pins, cells and wires, so their slew grew from
changes elsewhere (which ones was not traced), and ``fanout9795``'s net, split by
round 1, still carried 315 fF. The other four were register outputs between
302 and 308 fF. Round 2 cured all nine.

The result passed placement, routing, antenna, parasitics, corners and slack at
the sign-off, with setup at +0.009 ns and hold at +0.025 ns. The slack check
still reads FAIL, only because ``signoff/pending`` holds an open row for slack
under which nothing now fails. Clock-pin slew stays open as before (8 pins, worst
358.2 ps at ``scan_lockup_0``'s ``GATE_N``), since the stage adds no clock
buffers. One pin stayed over its limit at slow:
``u_cross_power.u_perforation_phase.phase_im[7]``'s output at 300.9 fF, a net
from that register to ``_273882_`` 290 um south and to a scan input beside it.
The stage had not seen it (see the count above).

Delay cells as fanout buffers
-----------------------------
With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, ``repair_design`` took
``sg13g2_dlygate4sd3_1`` as its fanout buffer. On route 6 two rounds inserted
20 of them (``fanout*`` cells; the base netlist has none), and one on the clk
reset tree drove 330 fF with 1.98 ns of delay. The round's estimate passed it
(+0.044 ns), and the check of the result on the sign-off's extraction read a
recovery miss of -0.934 ns on 207 endpoints and one capacitance pin
(``runs/route_6.rst``). Route 4d's two rounds of the same stage may have used
the cell too, which was not looked for. Since 673a221 the delay cells are
barred with the two small buffers until hold repair.

With the delay cells barred, route 6's second attempt inserted only
``sg13g2_buf_4`` as fanout buffers (20 of them over two rounds), and its check
read no recovery miss (``runs/route_6.rst``).

Hold on the extraction, port-buffer diodes and the global router
-----------------------------------------------------------------
Route 6's second attempt left one hold miss at fast (-0.021 ns at phase bank 1's
``A_DIN[3]``), which round 2's hold repair started on and then read as mended
(+0.031 ns) without adding a cell; its next extraction found it again. It also
left one antenna net for the sign-off, at the input of a port buffer that round
1 had put 20 um inside ``scan_out[5]``, which the router's ``check_antennas``
passed. The splice revision's round on that layout stopped OpenROAD with signal
11 at its first setup move, in the global router's database callback. Since
130c466 (with 3d219af) a round:

- asks ``grt::have_routes`` before any resizer move; in a session of its own on
  the same database the setup repair then ran (``FLW-0989``);
- puts a diode (``sg13g2_antennanp``, named after the buffer) beside every
  output port buffer that has none (``FLW-0988``);
- puts an ``sg13g2_dlygate4sd1_1`` ahead of every endpoint pin that misses hold
  on the round's extraction at slow or fast, before any other repair
  (``FLW-0992``), so that setup repair and the hold repair's margin see it.

On the splice layout of route 6 the first round with these steps added 4 diodes
and one delay cell, and its setup repair resized one gate.

On route 7 (``runs/route_7.rst``) round 1 put a delay cell ahead of each of the
12 endpoints that missed hold on its extraction (-0.164 to -0.001 ns) and a
diode beside the one output port buffer (``scan_out[5]``); the next
extraction read hold at +0.063 ns (slow) and +0.029 ns (fast) with no pin over
a slew or capacitance limit, and round 2 changed nothing. The stage's check
and the base's sign-off then agreed on setup (+0.100 ns) and hold (+0.029 ns)
to the picosecond, and the sign-off's antenna check found no net.
