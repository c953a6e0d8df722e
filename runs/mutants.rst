Mutants and release checks of the base bench
============================================

The sign-off command's mutant check catches 25 of 30 mutants over all modules
on the frozen RTL, one short of its bar of 26. We ran it to see the survivors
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
copies form them from operands that are asserted equal.

.. list-table::
   :header-rows: 1

   * - Task
     - Mode
     - Result
   * - ``running``
     - k-induction, depth 4
     - pass, 8 s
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
products of cycles without an operand, which are zero modulo 2^47. These four
rest on reasoning alone.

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

Not checked
-----------

- No proof covers mutants 7, 18, 19, 20 and 106.
- Gate-level runs of the new bench were not made.
- The run times were taken at a load of about 16 on 15 cores. The seven runs
  took 43.3 s together by their own clocks, above the 40 s that the sign-off
  command asks for, and its ``rtl_simulation_s`` is 34.3 s.
- The design review's I2 row still calls the top-level frame to come.
