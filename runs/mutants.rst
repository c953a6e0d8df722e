Mutants and release checks of the base bench
============================================

The sign-off command's mutant check catches 25 of 30 mutants over all modules
on the frozen RTL, one short of its bar of 26. A fourth attempt, the tile
banks' same-address check at the end of this record, catches mutant 19 and
meets the bar in both configurations. We ran it to see the survivors
and what each one changes, looked for a legal input that shows each at a port,
and added the bench checks that the interface document now states for the
release timing, ``PERF_BOX`` fields of 0 and 65 and ``WARP_WIDTH`` 0. The RTL
was not touched. Every run below used ``-j 4`` and the scratch folder
``/var/cache/crossbeam_stab/tests_mutants``.

::

   signoff run signoff/crossbeam_stab.toml --only mutants -j 4 --out .../mutants
   signoff run signoff/crossbeam_stab.toml --only bench,coverage,mutants -j 4 --out .../final

The first ran on commit 953d68a before any change (843 s), the second on
commit 898083c with every change below (bench 126 s, coverage 128 s, mutants
939 s). The coverage and workload figures before the change are those that
the verification document records for commit ea291b2, whose RTL and bench
are those of 953d68a. We ran the ``boxes`` run of 953d68a again in scratch for
its cycle count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Commit 898083c
   * - mutants over all modules
     - 25 of 30 (bar 26)
     - 25 of 30 (bar 26)
   * - mutants in control logic
     - 18 of 20 (bar 14)
     - 18 of 20 (bar 14)
   * - line coverage
     - 99.3%
     - 99.33%, 2,362 of 2,378
   * - branch coverage
     - 98.4%
     - 98.38%, 852 of 866
   * - ``boxes`` run
     - 300,329 cycles
     - 421,805 cycles
   * - ``bench_warp_pixels_per_kcycle``
     - 951
     - 951
   * - ``bench_correction_latency_cycles``
     - 51,592
     - 51,592

The bar of 26 is still not reached, so the open row for the mutants stays.
The second run printed the same survivors as the first:

::

   note: survivor 4 (all): rtl/cbs_peak.sv:264: 'count_next == 7'(MEAN_LOAD_X)' stuck at 1 ...
   note: survivor 7 (all): rtl/cbs_warp.sv:317: u_warp.job_pending_copy[7] stuck at 0
   note: survivor 18 (all): rtl/cbs_line_bank.sv:23: u_line_bank_2.en_q stuck at 1
   note: survivor 19 (all): rtl/cbs_tile_bank.sv:33: u_tile_bank_0.a_ren_q stuck at 1
   note: survivor 20 (all): rtl/cbs_transform_hazard.sv:58: '|match' stuck at 0 in 'stall ? |hits : |match' ...
   note: survivor 90 (control): rtl/cbs_peak.sv:264: 'count_next == 7'(MEAN_LOAD_Y - 1)' stuck at 1 ...
   note: survivor 106 (control): rtl/cbs_smoother.sv:256: u_smoother.multiply_valid stuck at 1

Survivors
---------

Mutants 4 and 90 both turn the load flag of the peak's low numerator into
``running_next``, so the register reloads in every cycle of the step. We
proved that this changes no port of the unit. ``tests/formal/peak/numerator_load.py``
writes the changed copy and one that loads a count late, and
``tests/formal/peak/numerator_load.sh`` runs the miter against
``rtl/cbs_peak.sv`` with free inputs from reset. The miter asserts the ports
and every register except the low numerator equal, and the low numerator
equal whenever a divider starts. The product multipliers are cut and their
products assumed equal, as in the unit's own equivalence proof, since both
copies form them from operands that are asserted equal. The proof first ran
on Yices. Since the installed Yices can pass a false property on wide sums,
the ``running`` task now runs on z3, which proves it as well. The other two
tasks only need a trace and stay on Yices.

.. list-table::
   :header-rows: 1

   * - Task
     - Mode
     - Result
   * - ``running``
     - k-induction, depth 4
     - pass, 8 s with Yices, 53 s with z3
   * - ``reach``
     - cover, depth 80
     - both covers reached (numerators differ at step 7, an estimate from
       both surfaces at step 73), 25 s
   * - ``late``
     - BMC, depth 80
     - fails as it must, at step 32 on the numerator at the divider start,
       about 10 minutes

Mutant 7 holds the bank-low copy of the warp's job-pending flag at 0. That
copy then takes a beat at a line start that the control copy holds back, and
banks 0 to 2 get a stray write of the previous data to address 0 of the bank
that the waiting line will fill. The write takes priority over a read of the
same bank in that cycle, so the mutant shows only if the running job is at an
even column while the next line already waits. We simulated the warp unit
bench on a copy with this mutant, with a probe that counts stray writes and
displaced reads. It ran the seven cases ``narrow``, ``odd``, ``gaps``,
``back_to_back``, ``frame_cut``, ``fractions`` and ``reset`` with random gaps
of 5, 20, 50 and 80%, with the first beat of every line held back up to 2, 6
or 20 cycles, and with periodic gaps (one cycle in 2, 3 or 4, two in 5, three
in 7), three seeds each.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Runs
     - Stray writes
     - Displaced reads
     - Outputs against the model
   * - legal strips, all patterns
     - 252
     - 3,637
     - 0
     - all match, except three ``back_to_back`` runs at 80% whose time limit
       ran out, alike on the RTL
   * - one line of strip 0 cut to 20 beats, width 1,020
     - 1
     - 483
     - 236
     - 471 pixels differ from the RTL's
   * - one line of strip 0 cut to 3 beats, width 100
     - 1
     - 101
     - 49
     - 96 pixels differ from the RTL's

The probe and the sweep stayed in the scratch folder and are not committed.
They are a simulation over these patterns, not a proof that no legal input
shows the mutant.

Mutants 18 and 19 hold a bank read enable at 1, which only adds reads. The
warp unit bench, whose line banks scramble their output on every cycle
without a read, passes, so the warp never uses that output. The peak and the
other tile bank clients take their data exactly three cycles after their own
request. The sign-off command would set such a mutant aside, but its
analysis did not finish on this design. Mutant 20 disables the hazard compare,
whose stall the stage-major schedule never needs, and coverage shows the
stall unreached in every run. Mutant 106 feeds the smoother's accumulator
products of cycles without an operand, which are zero modulo 2^47. Mutants
18, 19 and 106 rest on reasoning alone. Mutant 20 was later proved, and
mutant 7 searched formally (see "Formal search of survivors 20 and 7").

Release checks and the PERF_BOX frame
-------------------------------------

The interface document now says once how ``s_warp_tready`` after ``rst_n``
relates to the warp section, how the AXI4-Lite readies rise and keep their
rhythm after ``axil_rst_n``, and what strips a frame at ``WARP_WIDTH`` 0 may
have. The bench checks after every release that the readies stay low up to
their edge, rise together there after ``axil_rst_n``, and are high only at
every second ``axil_clk`` edge from it. The ``resets`` run also needs one
release of ``rst_n`` under a beat held valid since the release. Frame 4 of
the ``boxes`` case has ``PERF_BOX`` fields 0 and 65 (design review item I2),
and a new warp frame at ``WARP_WIDTH`` 0 is cut for 1,529 pixels in four
strips. Each was seen to fail on a copy in the scratch folder:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - First error
   * - ``cbs_axil.sv`` with the ready slot reset to 1
     - ``resets``, seed 1
     - ``AXI4-Lite readies not all high after axil_clk edge 305 of the
       release``
   * - bench needing two releases under a held beat
     - ``resets``, seed 1
     - ``s_warp_tready was not seen rising both with and without a beat held
       valid since the release``
   * - top latching the raw ``PERF_BOX`` width for the peak
     - ``boxes``
     - ``register 0x078 is 0x00000061, expected 0x0000188b`` at frame 4;
       the case of commit 953d68a passes on this copy
   * - ``boxes`` case with the third warp frame written at width 1,529
     - ``boxes``
     - ``unexpected m_warp pixel 0x6828``

A first copy of the warp whose ready waited one edge for ``s_warp_tvalid``
passed, because the port register is still in reset at ``clk`` edge 2 and
the warp sees no valid before edge 3. The held-beat check therefore needs a
fault after edge 3 to show, and we showed it by the altered expectation
above.

Sign-off's analysis of the survivors at a higher patience
---------------------------------------------------------

The sign-off command would replace mutant 4 as proved and 18 and 19 as set
aside if its analysis of them finished. To see whether the design's size or
the time allowed stops it, ``signoff run signoff/crossbeam_stab.toml --only
mutants -j 4`` ran on route 7's checkout (ac2b883) with ``patience`` raised
from 4 to 30 in a scratch copy of the configuration, which was not committed.
The verdicts were those of patience 4: 25 of 30 caught, survivors 4, 7, 18,
19 and 20, one mutant proved equivalent (27). Each survivor's proof is an ABC
run under ``prlimit --cpu=20`` (``mutants/proofs/proof4.log.cmd``, and the
same for 7, 18, 19 and 20), whose log stays empty. Route 7's sign-off at
patience 4 ran the same command with the same limit: the 20 s of CPU time is
not scaled by ``patience``, and no key that ``signoff help settings`` lists
sets it. The committed configuration keeps patience 4.

Formal search of survivors 20 and 7
-----------------------------------

The third attempt at the bar asked a prover about the two survivors that
rested on simulation or reasoning, under the inputs that the specification
allows, and added a broken-strip frame to the bench. No RTL changed.

Survivor 20
~~~~~~~~~~~

Mutant 20 holds the hazard compare's ``|match`` at 0 in the stall register's
next value. We proved that no bit of ``match`` ever rises and that the stall
register never sets in the engine with one butterfly, so the mutant changes
no register. ``tests/formal/transform/hazard_check.sv`` drives
``cbs_transform`` from reset with ``start``, ``inverse`` and ``rst_n`` free in
every cycle, which includes every order that the sequencer may use, since a
start is ignored while the engine is busy. It numbers the butterflies of a
run beside the after, head and tag registers. Its 136 assertions bound the
counters, keep the pipeline of an idle engine empty and state that the
pipeline holds consecutive issues of the specified order, newest first, and
together they are inductive. The closest write and later read of one point in
a run are 68 issue cycles apart, at the switch to columns, against the 10
that the compare spans. ``make -f tests/formal/transform/hazard.mk`` runs the
proof, a copy whose stage bit 4 pass runs backwards, which must fail, a
cover of a full pipeline, and one forward and one inverse run to their end
with every assertion holding on the way.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Depth
     - Result
     - Time
   * - ``proof``
     - smtbmc z3, induction
     - 1
     - pass, 136 assertions
     - 534 s
   * - ``reversed``
     - abc bmc3
     - 2,100
     - fails as it must at step 2,056, match bit 5
     - 16 s
   * - ``cover``
     - smtbmc z3, cover
     - 20
     - full pipeline reached at step 13
     - 2 s
   * - ``reach_forward``
     - abc bmc3
     - 24,700
     - run end at step 24,645, no other assertion fails
     - 101 s
   * - ``reach_inverse``
     - abc bmc3
     - 24,700
     - run end at step 24,645, no other assertion fails
     - 108 s

The two long runs use a scripted start without reset, because bmc3 with free
inputs reached only frames 48 and 181 in two minutes. ``BUTTERFLIES`` = 2 is
not proved. The transform section of the specification now states why the
schedule never stalls. The check stays in the design, and its loop slack in
``runs/issue_loop.rst``. The sign-off command still lists mutant 20 as a
survivor, since its own proof runs under the same 20 s limit.

Survivor 7
~~~~~~~~~~

We searched for a stream that the warp section allows and that tells the
warp from its copy with mutant 7 apart, and found none.
``tests/formal/warp/mutant_search`` holds a miter of ``rtl/cbs_warp.sv``
against a copy that ``make_mutant.py`` writes with
``job_pending_copy[BANK_LOW]`` held at 0. Each copy has the top's port
registers and five line banks of its own. A bank returns its word three
cycles after the request register, and a free value, separate for each copy,
in every cycle without a read. The reader rules (``warp_stream_rules.sv``)
allow what the warp section and the interface document allow for
``WARP_WIDTH`` 1 to 13: gaps anywhere, beats held until taken, lines of
W + 3 pixels in whole beats, at least four lines a strip, three planes, a
frame start at any line boundary, W as the warp latches it, free fractions
and pixels, and ``rst_n`` in any cycle. Both copies start with every flop and
bank word at 0.

The port miter compares ``m_warp`` and ``s_warp_tready`` in every cycle. It
cuts the four filters: each result is free, and the copies' results are
assumed equal where their samples and fraction four cycles earlier were
equal. The RTL meets that, so a pass holds for it. Without the cut, bmc3 did
not finish cycle 30, the first in which a pixel can leave, within ten
minutes in three runs. Depth 40 was the deepest that fitted the hour (cycle
38 finished at 2,374 s).

The request miter has no banks or filters. It asserts that both copies send
the same reads to every bank, that no read hits a word that one copy wrote
alone, and that ``tready``, ``tvalid``, ``tlast`` and ``tuser`` are equal.
After ABC's signal correspondence has merged the logic that the copies
share, PDR proves all of it with no bound on the stream length. The stray
writes of the mutant therefore never displace a read and are always
overwritten before they are read, so both copies get equal data from every
read. The proof does not show that the pixel path ignores a bank output in a
cycle without a read. The port miter checks that for 40 cycles, and the unit
bench's scrambled banks check it in simulation.

A strip line cut short, which the specification forbids, shows the mutant
in both miters. At ``WARP_WIDTH`` 4 with lines of 2, 1, 1, 2 and 1 beats, the
mutant writes bank 0 while the first job reads word 1 of line 0, and the
first pixel of the frame is 0x68f6 instead of 0x698e at cycle 28.
``make -C tests/formal/warp/mutant_search -j 3`` runs the tasks and fails on
a wrong outcome.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Bound
     - Result
     - Wall time
   * - ``ports``
     - abc bmc3, filters cut
     - 40 cycles, W 1 to 13
     - pass (bounded)
     - 3,234 s
   * - ``requests``
     - abc pdr after ABC scorr
     - unbounded, W 1 to 13
     - proved
     - 111 s
   * - ``reach``
     - smtbmc z3, cover
     - 36 cycles
     - all 10 covers reached, at cycles 4 to 30
     - 211 s
   * - ``reach_shallow``
     - smtbmc z3, cover
     - 20 cycles
     - fails as it must, no output line
     - 91 s
   * - ``short_line``
     - abc bmc3, filters cut, short lines allowed
     - 40 cycles
     - fails as it must, ``tdata`` at cycle 28
     - 696 s
   * - ``short_line_full``
     - abc bmc3, short lines allowed
     - 40 cycles
     - fails as it must, ``tdata`` at cycle 28
     - 495 s
   * - ``requests_short``
     - abc bmc3 after ABC scorr, short lines allowed
     - 30 cycles
     - fails as it must, read address of bank 0 at cycle 13
     - 14 s

The times were taken with up to three tasks at once beside a layout run.
A request proof at W up to 40 proved 24 of its 30 assertions and still had
the reads of banks 0 to 2 open when it was stopped after 47 minutes, so
W from 14 on is not proved. The search is a bounded check of the ports and a
proof of the requests for narrow frames, not a proof that no legal input
shows the mutant.

Broken strips
~~~~~~~~~~~~~

The warp section now states what the block does when the reader breaks the
strip rules, and the ``frames`` run plays a broken frame followed at once by
a good one (``doc/verification.rst``, Cases). Nothing hangs, and the next
frame is warped exactly as after reset. The bench checks only the form of the
broken frame's output, since its pixels are undefined, so the frame does not
catch mutant 7, whose effect it would show in those pixels.

Runs
~~~~

``signoff run ... --only bench,coverage,mutants -j 4`` ran for both
configurations on a clone of c18584e with the broken-strip change applied,
whose bench, model and cases are this record's. The splice configuration ran
on the sources of ``make splice-sources``, whose test patch applied
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Splice revision
   * - bench
     - 11 of 11 items, 145 s
     - 16 of 16 items, 194 s
   * - ``rtl_simulation_s``
     - 37.4 s
     - 63.5 s
   * - line coverage
     - 99.33%, 2,362 of 2,378
     - 99.33%, 2,375 of 2,391
   * - branch coverage
     - 98.38%, 852 of 866
     - 98.39%, 853 of 867
   * - mutants over all modules
     - 25 of 30 (bar 26), 978 s
     - 25 of 30 (bar 26), 1,138 s
   * - mutants in control logic
     - 18 of 20 (bar 14)
     - 17 of 20 (bar 14)

The survivors are 4, 7, 18, 19 and 20 over all modules in both
configurations, as before, and 90 and 106 in control logic (with 95 in the
splice revision, whose draw sets aside only 104). The bar is therefore
missed after three attempts: the bench checks and simulation sweep of commit
898083c, the sign-off run at patience 30 with the proof of mutant 4, and
this formal search. The open rows in ``signoff/pending`` name all three.

Tile bank same-address check
----------------------------

The datasheet of the tile banks' macro, ``RM_IHPSG13_2P_512x32_c2_bm_bist``,
says in its Introduction that both ports work independently with no conflict
handling, so a port A read at the edge of a port B write of the same word
returns undefined data. The kit's behavioural model returns the old word, and
no test looked for the case. Mutant 19 holds ``u_tile_bank_0.a_ren_q`` at 1,
so port A reads the owner's idle address at every edge, and some of those
reads meet a port B write of the same word. We specified the rule
(specification, "One address on both ports") and named
``tb/tile_macro_model.sv`` as the ``model`` of that macro in both sign-off
configurations. It behaves as the kit's functional model and stops a run with
``$error`` on such a pair. The RTL was not touched.

We made three versions of the model's arming, each with ``signoff run ...
--only bench,coverage,mutants`` for both configurations side by side, on the
working tree of commit 12b55d0 with the model, the splice configuration on the
sources of ``make splice-sources``.

- The first version armed the check at the first edge at which both ports
  were idle, to stay silent before the reset (``-j 6``). With mutant 19 port A
  is never idle, so the check never armed, and the figures stayed at 25 of
  30 with the same survivors (base 458 s, splice 499 s). The tile bank unit
  test's ``stuck`` case, which holds the read enable at 1 from the start,
  fails on that version.
- The second armed at the first edge at which either port was idle (``-j
  6``). Both configurations caught mutant 19 and met the bar. The sign-off's
  gatesim on the base's synthesised netlist (``--only gatesim``, with no
  routed database yet, so its final-netlist item could not run) then failed
  the two ``resets`` runs from the all-ones start: those runs send traffic
  before the first reset, and an unreset tile bank 6 presented a read and a
  write of address 511 at 13 ns. Nothing in the macro's pins tells when the
  reset has acted, so this version was dropped.
- The third, kept, leaves arming to the testbench. The switch is the package
  ``tb/tile_macro_check.sv``, which the top-level bench sets at the first
  ``clk`` edge with ``rst_n`` low, and a run whose clocks ran with the switch
  clear fails at its end. It was run at ``-j 5`` for each configuration, with
  ``--only gatesim -j 4`` of the base beside them. That gatesim passed all
  seven runs on the synthesised netlist from three random starts and from all
  ones; its final-netlist item stopped with ``files.odb: there is no file``,
  since no routed layout existed in this build folder.

To see the third version on a final netlist before a release, we built the
base's layout from the working tree of commit 8135a76 in the same build folder
(``make layout NUM_CORES=8``, 23:17 to 01:38 UTC) and ran ``signoff run
signoff/crossbeam_stab.toml --only gatesim -j 6`` on it: ``PASS gatesim 14 of
14 items passed, 591 s``, every run on the synthesised and on the final netlist
from three random starts and from all ones, with the model in both builds.
``make splice NUM_CORES=8`` then built the splice revision on that layout (01:38
to 02:33), and ``signoff run signoff/crossbeam_stab_splice.toml --only gatesim
-j 8`` printed ``PASS gatesim 24 of 24 items passed, 709 s``. Neither layout is
a release: they were built in a working folder, and no other check ran on them.

With the third version both configurations catch mutant 19 in the ``axil``
run, at the same edge:

::

   [27143000] %Error: tile_macro_model.sv:108: Assertion failed in crossbeam_stab_tb.dut.u_tile_bank_0.u_macro.compare_ports.unnamedblk1: same-address access at 27143000: port A reads and port B writes address 0 at one edge

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Splice revision
   * - bench
     - 11 of 11 items, 34 s
     - 16 of 16 items, 51 s
   * - ``rtl_simulation_s``
     - 21.4 s
     - 32.9 s
   * - line coverage
     - 99.33%, 2,362 of 2,378
     - 99.33%, 2,375 of 2,391
   * - branch coverage
     - 98.38%, 852 of 866
     - 98.39%, 853 of 867
   * - mutants over all modules
     - 26 of 30 (bar 26), one proved equivalent, 410 s
     - 26 of 30 (bar 26), one proved equivalent, 476 s
   * - mutants in control logic
     - 18 of 20 (bar 14)
     - 17 of 20 (bar 14)

Over all modules the survivors are now 4, 7, 18 and 20 in both
configurations, and 90 and 106 in control logic (with 95 in the splice
revision, as before). Mutant 11 (``u_clk_reset_sync.stage_1`` stuck at 0)
hangs in the base and fails in the splice revision, both in the ``axil`` run.
The second version's runs printed ``nothing fails under the pending row ...:
remove the row`` for both configurations, so both mutant rows were removed
from ``signoff/pending``, and with the third version the mutant check passes
in both. The unmutated design never broke the rule: every bench run of both
configurations passed on the model, and ``tests/trace/compare_models.sh``
finds their port traces equal to those with the kit's model
(``doc/verification.rst``, Bank model).

Not checked
-----------

- No proof covers mutants 18 and 106. Mutant 19 is caught by the model's
  check, not by a port. Mutant 7 is proved only for the
  read requests of frames up to ``WARP_WIDTH`` 13, and its ports only to
  40 cycles. Mutant 20 is proved with one butterfly, not with two.
- Gate-level runs of the bench with the broken-strip frame had not been
  made when this record was written. Release 1.0's gate-level checks ran them
  on both revisions and passed (``runs/release_1_0.rst``).
- The run times were taken at a load of about 16 on 15 cores. The seven runs
  took 43.3 s together by their own clocks, above the 40 s that the sign-off
  command asks for, and its ``rtl_simulation_s`` is 34.3 s (37.4 s with the
  broken-strip frame, at a load of about 10).
- The design review's I2 row still called the top-level frame to come when
  this run was made; 2cc573f names frame 4 of the ``boxes`` run there.

Release 1.1
-----------

Release 1.1 (``runs/release_1_1.rst``) ran the mutant check in both sign-offs
of ``make signoff`` and in both release runs, with the kept model of the tile
banks. All four passed with the figures above: 26 of 30 (86.667%, at least 85)
in both revisions, 18 of 20 in control in the base and 17 of 20 in the splice
revision, with survivors 4, 7, 18 and 20, and 90 and 106 (and 95 in the splice
revision) of the control mutants.

Mean pass (commit 413ee77)
--------------------------

``signoff run signoff/crossbeam_stab.toml --only lock,design,bench,coverage,mutants
-j 6`` of commit 413ee77, in the working folder beside a layout run of eight
threads, on 2026-12-29. The capture's mean pass changed the RTL, so the draw
moved: the four survivors over all modules are the faults that release 1.1
numbered 4, 7, 18 and 20, now 5, 8, 19 and 21, and in control logic 90 and
108 are release 1.1's 90 and 106. Control mutant 97 is new; the verification
document's survivor table gives the reasoning for it (its value before the
first load is never read). The lines below are copied from the run's output.

::

    PASS  mutants      2 of 2 items passed, 491 s
            note: survivor 5 (all): rtl/cbs_peak.sv:264: 'count_next == 7'(MEAN_LOAD_X)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
            note: survivor 8 (all): rtl/cbs_warp.sv:317: u_warp.job_pending_copy[7] stuck at 0
            note: survivor 19 (all): rtl/cbs_line_bank.sv:23: u_line_bank_2.en_q stuck at 1
            note: survivor 21 (all): rtl/cbs_transform_hazard.sv:58: '|match' stuck at 0 in 'stall ? |hits : |match', in the logic of u_transform.u_hazard.hit_next
            note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 90 (control): rtl/cbs_peak.sv:264: 'count_next == 7'(MEAN_LOAD_Y - 1)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
            note: survivor 97 (control): rtl/cbs_capture_region.sv:185: u_capture.u_pic.last_box is never reset
            note: survivor 108 (control): rtl/cbs_smoother.sv:271: u_smoother.multiply_valid stuck at 1
    figures: bench_warp_pixels_per_kcycle=951 bench_correction_latency_cycles=55696

The report's figures: ``mutants_percent`` 86.667 (26 of 30), ``control_mutants_percent``
85.0 (17 of 20), ``lines_percent`` 99.347, ``branches_percent`` 98.455,
``rtl_simulation_s`` 40.66. The splice revision's mutant check was not run on
this RTL; it runs in the next release's sign-off. No proof covers 19, 97 or
108.

Peak volume and capture without the zero pass (commit b1447ae)
--------------------------------------------------------------

``signoff run signoff/crossbeam_stab.toml --only lock,design,bench,coverage,mutants
-j 6`` in the working folder beside a layout run of eight threads, on
2026-12-30. The first run, of commit b6fea34, caught 26 of 30 over all
modules and 17 of 20 in control logic. Its survivors were those of the run
above in new places (5, 8, 19 and 21; 90, and 111 for the smoother's fault
that was 108) and a new control survivor, 108:

::

    note: survivor 5 (all): rtl/cbs_peak.sv:293: 'count_next == 7'(MEAN_LOAD_X)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
    note: survivor 8 (all): rtl/cbs_warp.sv:317: u_warp.job_pending_copy[7] stuck at 0
    note: survivor 19 (all): rtl/cbs_line_bank.sv:23: u_line_bank_2.en_q stuck at 1
    note: survivor 21 (all): rtl/cbs_transform_hazard.sv:58: '|match' stuck at 0 in 'stall ? |hits : |match', in the logic of u_transform.u_hazard.hit_next
    note: control: set aside by rule, without proof, and redrawn: 98, 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 90 (control): rtl/cbs_peak.sv:293: 'count_next == 7'(MEAN_LOAD_Y - 1)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
    note: survivor 108 (control): rtl/cbs_capture.sv:661: u_capture.mean_taken inverted
    note: survivor 111 (control): rtl/cbs_smoother.sv:271: u_smoother.multiply_valid stuck at 1

Mutant 108 inverts the capture's ``mean_taken`` flag, which keeps the mean
load to once a frame. In its runs every result matched the model and every
correction came 2 cycles later than on the RTL (55,746 against 55,744 in the
``workload`` run, 55,738 and 55,740 against 55,735 and 55,737 for the
stopped frames of ``boxes``), which no check held to a value. The interface now gives ``LATENCY`` for ``BUTTERFLIES`` = 1, and the
correction monitor checks every frame against it (commit dcf521f). The run
of that commit:

::

    note: survivor 5 (all): rtl/cbs_peak.sv:293: 'count_next == 7'(MEAN_LOAD_X)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
    note: survivor 8 (all): rtl/cbs_warp.sv:317: u_warp.job_pending_copy[7] stuck at 0
    note: survivor 19 (all): rtl/cbs_line_bank.sv:23: u_line_bank_2.en_q stuck at 1
    note: survivor 21 (all): rtl/cbs_transform_hazard.sv:58: '|match' stuck at 0 in 'stall ? |hits : |match', in the logic of u_transform.u_hazard.hit_next
    note: control: set aside by rule, without proof, and redrawn: 98, 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 90 (control): rtl/cbs_peak.sv:293: 'count_next == 7'(MEAN_LOAD_Y - 1)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
    note: survivor 111 (control): rtl/cbs_smoother.sv:271: u_smoother.multiply_valid stuck at 1

Mutant 108 is caught in the ``workload`` run. The report's figures:
``mutants_percent`` 86.667 (26 of 30), ``control_mutants_percent`` 90.0 (18 of
20), ``lines_percent`` 99.365, ``branches_percent`` 98.617, ``rtl_simulation_s``
97.2. The splice revision's mutant check was not run on this RTL. No proof
covers 19 or 111.

Reads of the result registers (commit 9b367fa)
----------------------------------------------

``signoff run signoff/crossbeam_stab.toml --only
lock,design,bench,coverage,mutants,record -j 5`` of commit 9b367fa in the
working folder beside a layout run of eight threads, on 2027-01-01. The
``axil`` run now reads every result register within each frame and at the
edge where it changes (verification document, "Results"). The check caught 26
of 30 over all modules and 18 of 20 in control logic, with the survivors of
commit dcf521f, and set 98 and 109 aside as that run did:

::

    note: survivor 5 (all): rtl/cbs_peak.sv:293: 'count_next == 7'(MEAN_LOAD_X)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
    note: survivor 8 (all): rtl/cbs_warp.sv:317: u_warp.job_pending_copy[7] stuck at 0
    note: survivor 19 (all): rtl/cbs_line_bank.sv:23: u_line_bank_2.en_q stuck at 1
    note: survivor 21 (all): rtl/cbs_transform_hazard.sv:58: '|match' stuck at 0 in 'stall ? |hits : |match', in the logic of u_transform.u_hazard.hit_next
    note: control: set aside by rule, without proof, and redrawn: 98, 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 90 (control): rtl/cbs_peak.sv:293: 'count_next == 7'(MEAN_LOAD_Y - 1)' stuck at 1 in 'count_next == 7'(MEAN_LOAD_X) || count_next == 7'(MEAN_LOAD_Y - 1)', in the logic of u_peak.at_low_numerator
    note: survivor 111 (control): rtl/cbs_smoother.sv:271: u_smoother.multiply_valid stuck at 1

The report's figures: ``mutants_percent`` 86.667 (26 of 30),
``control_mutants_percent`` 90.0 (18 of 20), ``lines_percent`` 99.365,
``branches_percent`` 98.617, ``rtl_simulation_s`` 100.9.

Mutant 98 does not get the same verdict in every run of one tree. In CI
trials (a clean clone with an empty HOME, beside the layout run and the
trial's own placement, unit benches and splice bench) of commits dc2e517 and
12a681f it stayed a survivor, and control logic read 17 of 20; the trial of
commit a915a0d set it aside. The lines of the trial of dc2e517:

::

    note: control: set aside by rule, without proof, and redrawn: 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 98 (control): rtl/cbs_capture_region.sv:185: u_capture.u_pic.last_box is never reset

In both of those trials the sign-off's analysis for setting it aside
(``mutants/proofs/spread98.log``) ran on another model than in the other runs
and ended without a result after 5.8 and 4.3 s, at the same frame of its
proof, where the checks of the same bench in the working folder (commit
01db9e2) and of commit a8d965b in a clone proved it in 14.9 and 16.3 s and
set it aside. We did not find what selects the model. Its port traces
equal the RTL's in every run of the bench, and the verification document's
survivor table gives the reasoning. The control bar of 14 holds either way.
