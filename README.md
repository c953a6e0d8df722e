# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Routed block, release 1.1: the base after its post-route repair](runs/release_1_1_layout.png)

Release 1.1 is `make signoff NUM_CORES=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record` of commit d522ba1, from a fresh clone into an empty
build folder, followed by `signoff run --release` of each revision on the same
build (`runs/release_1_1.rst`). **Both revisions are signed off**: each
sign-off ends `SIGNOFF PASS`, and so does each release run, whose bars allow
nothing open. The project's own checks pass on both layouts.

**The RTL has changed since release 1.1, and no layout of the current RTL is
signed off yet.** Five faults found by tests at the ports were mended in the
RTL after d522ba1, each with bench checks that fail on the RTL before it
(`doc/verification.rst`, "Results"):

- The smoother (commit b151ae2): the correction is m - p, where it was p - m,
  so the picture follows the smoothed path; and the six coefficients are held
  from the step's start, where a write during the step was used in part.
- The capture (commit 413ee77): each region's mean is taken out of the tile
  before the window (capture section, "Mean and window"), so that a flat,
  grainy or new picture no longer forms a peak at zero shift, and the reset
  `PEAK_THRESHOLD` is 8,388,608, measured on content that two frames share and
  content that they do not (peak section, "Peak threshold";
  `runs/noise_peaks.rst`). The cross-power unit's spectrum floor of commits
  fef0e26 and cf5579b, an earlier mend that removed most bins of real smooth
  content, is gone again. The capture's pass adds 4,104 cycles.
- The peak unit (commit b1447ae): a scene that two frames share lost its
  estimate at fractional moves and with grain or noise that the previous
  frame does not repeat, since its height fell among the uncorrelated peaks.
  A surface now also counts by its peak volume, the sum of the 5 x 5 words
  around its maximum, against 3 x `PEAK_THRESHOLD`, and two surfaces whose
  maxima agree count together from 4 x `PEAK_THRESHOLD` (peak section,
  "Estimate"). The bench's `boxes` case measures 45 frames of fine scenes at
  fractional moves, with sensor noise and under weave, each within half a
  pixel; on the RTL of b237d46 most of them had no estimate.
- The capture (commit b1447ae): a frame whose regions stop ran a zero pass
  of 8 cycles per unfinished box row before the mean pass, 56,208 cycles in
  all when a picture window beyond the line leaves 64 rows. The mean pass
  now reads those rows as 0. Every frame takes 55,744 cycles from the last
  analysis pixel to the correction (limit 56,000), the peak's volume reads
  included.

No layout of the current RTL has finished a sign-off, so the figures below
are release 1.1's for d522ba1 and the last layout that finished one is still
release 1.1's; the last table gives what the current RTL has been checked on.
Route 10 (`runs/route_10.rst`), the first layout of the RTL of b1447ae, passed
the sign-off after two repair rounds but failed the own clock check: the tree
stage had left three SRAM clock pins at the end of wires that went round the
macros (0.359 ns of slew at typical), and a leaf buffer added after routing
made two of them late at fast. The tree stage now routes every SRAM clock
round the macros and puts a leaf beside the pins of a bank whose buffer stands
far from them, judging each lead at slow and at fast (commit 2b3ca01,
`flow/cts_post.tcl`). Route 11 (`runs/route_11.rst`) is the base's layout
with that tree stage, built in the working folder: no router violation, every
SRAM clock ahead of its registers at every corner (the own clock check passes
in every mode and corner; least lead 0.173 ns at fast, worst clock-pin slew
0.059 ns at slow), and after three repair rounds the repair check reads setup
+0.067 ns and hold +0.031 ns (fast) on the sign-off's extraction, with no pin
over a slew or capacitance limit. The splice revision has not been built on
route 11, and neither revision has been signed off on it; that is the next
release, from one `make signoff`.

Release 1.1's sign-off (commit d522ba1):

- Base: `SIGNOFF PASS crossbeam_stab: 28 passed; not applicable: lock,
  frozen, rebuilt, levels, faults, record`; setup +0.100 ns, hold +0.029 ns,
  electrical, antenna, clocks, DRC, LVS, IR drop, routing, gate-level
  simulation, mutants (26 of 30) and the goals among the passes.
- Splice revision: `SIGNOFF PASS crossbeam_stab_splice: 29 passed; not
  applicable: lock, rebuilt, levels, faults, record`; `frozen` (ports, pins
  and their order, outline, placement and clock tree unchanged against the
  base), equivalence with its resynthesised patched RTL, its 16 bench items,
  mutants (26 of 30) and the ECO's 244 cells against the bar of 300 among
  them.
- `signoff run --release`: `SIGNOFF PASS crossbeam_stab: 30 passed; not
  applicable: frozen, rebuilt, levels, faults` for the base and `SIGNOFF PASS
  crossbeam_stab_splice: 31 passed; not applicable: rebuilt, levels, faults`
  for the splice revision, both with status 0. Both compared the specification's lock and
  passed it; the two sign-offs of `make signoff` printed `N/A lock` because
  the clone had no lock beside it.
- Own checks (`make own-checks-both`, at the end of `make signoff`): the
  floorplan, the clock check in every mode and corner (SRAM clocks
  included), a shift through all 8 scan chains, four-state simulation and
  TopMetal2 pass on both layouts.

Release 1.1 differs from release 1.0 (`runs/release_1_0.rst`, commit a983339)
in the bench's model of the tile banks' SRAM and no design input. The
specification gained the tile banks' same-address rule ("One address on both
ports"): no port A read of a word at the edge at which port B writes it, since
the macro has no conflict handling. The RTL already kept it and is unchanged.
`tb/tile_macro_model.sv` stops a run on such a pair, and with it the mutant
check catches 26 of 30 in both revisions, where release 1.0 caught 25 and
stayed open on that check alone. Every layout figure of release 1.1 equals
release 1.0's, and `signoff/pending` was empty at release 1.1.

The clean `make signoff` at eight threads took 5 h 4 min on this machine (15
cores, 47 GB; 03:05 to 08:10 UTC on 2026-12-28): the base's layout 2 h 31
min, the splice revision's 54 min beside the base's sign-off (58 min), the
splice revision's sign-off 73 min beside the base's release run (32 min),
and the own checks of both layouts 27 min beside the splice revision's
release run (36 min) and the hand-off views of both revisions (8 min, timed
in OpenSTA in 3 min more).

Release 1.1's RTL is the freeze at f068e39; its testbench passed against the
model with 99.3% of lines and 98.4% of branches covered, and that RTL is routed on
the 3,024 x 2,326 um L that its 53% starting utilisation gives. The splice
revision (the one functional change after the freeze) is specified
(`doc/specification.rst`, "Splice revision"), its RTL and test changes are
patches in `eco/`, and its testbench passes all 16 of its bench items. On the
base's repaired layout its ECO added 244 cells, moved none and swept 119; one
repair round sized up one cell.

## Targets and results

Each figure names the run that made it: all come from release 1.1
(`runs/release_1_1.rst`), the base's and the splice revision's from their
sign-offs in that run (`signoff run --record`, `runs/signoff.csv`) and the own
checks from `make own-checks-both` at its end.

| Target | Specification | Base revision | Splice revision |
|---|---|---|---|
| Setup, slow corner, every mode | no negative slack | +0.100 ns | +0.101 ns |
| Hold, every corner | no negative slack | +0.029 ns (fast), +0.063 ns (slow) | +0.030 ns (fast), +0.063 ns (slow) |
| Electrical limits | none over | none over (worst slew phase bank 2 `A_DIN[34]` 0.553 of 0.595 ns at slow) | none over |
| Antenna | no violation | none | none |
| Clock-pin slew, typical | at most 150 ps | 41.4 ps (sign-off `clocks`) | 41.4 ps |
| Own clock check (SRAM clock pins too) | slew at most 150 ps, SRAM clock no later than its registers | passes in every mode and corner; least SRAM lead 0.054 ns (tile bank 4, fast) | passes; the same tree |
| Correction latency | at most 56,000 cycles | 51,592 cycles | 51,592 cycles |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | 951 |
| Size | about 74,000 cells (at most 111,000 logic cells) | 73,773 logic cells, `BUTTERFLIES` = 1 (buffers and ties aside; the recorded `synth_cells`, 153,305, counts every cell of the synthesized netlist, ABC's buffers among them, which the floorplan step removes) | 73,775 logic cells (`synth_cells` 153,299) |
| Die area | bounding box at most 7,034,000 um2 | 7,033,824 um2 (3,024 x 2,326 um) | the same outline (`frozen`) |
| Power, typical, workload | reported | 68.4 mW | 68.5 mW |
| Splice ECO | at most 300 cells added or moved | | 244 added or moved (the ECO's 244 cells, none moved, 119 swept; its repair round resized one) |
| Line and branch coverage | 90% each | 99.3%, 98.4% | 99.3%, 98.4% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (survivors in `runs/mutants.rst`) | 26 of 30, 17 of 20 |
| Detailed route | no violation | 0 (sign-off `routing`) | 0 |
| Static IR drop | 3% per rail | 0.072% (VSS), 0.082% (VDD) | 0.072% (VSS), 0.082% (VDD) |
| LVS | clean | clean, SRAMs as the kit's black boxes | clean, the same |
| DRC | clean | no violation of the 862 rules (density not checked) | no violation of the 862 rules (density not checked) |
| Scan shift, own check | every chain shifts | 8 chains, 10,388 flops | 8 chains, 10,393 flops |

Checks of the current RTL, before layout (`signoff run --only
lock,design,bench,coverage,mutants,record -j 5` and `make splice-bench` of
commit 9b367fa, and `make splice-unit` of commit dcf521f, whose RTL and unit
benches are the same):

| Target | Specification | Base revision | Splice revision |
|---|---|---|---|
| Bench | every item passes | 11 of 11 | 16 of 16 |
| Correction latency | at most 56,000 cycles | 55,744 cycles in every frame whose regions finish, 55,735 and 55,737 in frames where one stops | 55,744 |
| Warp throughput | at least 950 pixels per 1,000 cycles | 951 | 951 |
| Line and branch coverage | 90% each | 99.36%, 98.62% | not run |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (17 of 20 in two of three CI trials, `runs/mutants.rst`) | not run |
| Size | at most 111,000 logic cells | 79,764 logic cells (buffers and ties aside; 165,327 cells in the synthesized netlist), synthesis of the RTL of b1447ae in `make layout` | not run |
| Unit benches | every unit passes | `tests/unit/run_all.sh` | peak, smoother, cross-power and control on the patched copy |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench, the L
  floorplan, macro placement, pins, grid, scan stitching, clock trees (the SRAM
  clocks ahead of their registers), global and detailed routing, the
  post-route repair stage, GDS, the size against the corrected plan, the
  splice revision's specification, patches, testbench and layout ECO, the
  hand-off views and their timing (`make views`, `make views-timing`,
  `runs/views.rst`), content-keyed flow stages, and every check of the
  sign-off on both revisions (release 1.1, for the RTL of d522ba1).
- Open: the sign-off of the current RTL in both revisions, from one `make
  signoff`. Route 11's base is built and repaired in the working folder
  (`runs/route_11.rst`); the splice revision has not been built on it, and
  neither revision's sign-off has run on it. `signoff/pending` lists three
  items of the splice revision on which `make signoff` of commit a8d965b
  failed (on route 10's base): `frozen:placement`, whose exception list held
  no cell moved by the ECO or by the repair stages after it (`make
  frozen-except` now takes those from the stages' change reports, and has not
  yet run on a layout), and the record's cell area and excepted endpoints,
  which still hold release 1.1's splice layout. Both are written again from
  the next `make splice` and its sign-off. The own clock check, whose SRAM
  lead failed on route 10, passes on route 11's base in every mode and corner;
  its splice revision has not been checked.
- Known limits, written down and not mended: the starting utilisation of
  the current RTL, 54.4% on the L where the requirements ask for 53% (the
  peak unit's volume rule and the capture's mean pass added about 79,000 um2 of
  cells, and the specification's die-area limit keeps the L at its box); the
  floorplan check prints it as a listed miss (`MISS (listed: utilisation)`)
  and fails if it is met or if any other target is missed
  (`runs/flow_checks.rst`, "Listed misses"). Also the mutant survivors (5, 8, 19
  and 21 on the current RTL, the faults that release 1.1 numbered 4, 7, 18
  and 20; no proof covers 19), the bench's run time of 97 s (the 45 frames of
  fine scenes in `boxes` added about 45 s), above the 40 s at which the
  sign-off notes that gatesim and mutants slow down, the peak fit's error at
  fractional moves with grain or noise of +-1,000 (up to 43/64 pixel in the
  model's 300 frames, peak section, "Peak threshold"), the joint count's
  reliance on the rare agreement of two noise maxima rather than on the size
  of 4 x `PEAK_THRESHOLD`, DRC without density, the SRAMs as the kit's black
  boxes in DRC and LVS, the repair stage's hold estimate (below), and the
  splice revision's two long scan detours (874.9 and 1,537 um).

## Tests

The test command, which CI runs:

    bash tests/ci.sh

It runs `signoff run signoff/crossbeam_stab.toml --only
lock,design,bench,coverage,mutants,record` (record compares the bench's
figures with `runs/signoff.csv`), the splice revision's bench (`make
splice-sources`, then `signoff run signoff/crossbeam_stab_splice.toml --only
bench`), the stage-key test (`tests/flow/stage_test.sh`), the test of the
frozen exceptions' writer (`tests/flow/frozen_except_test.sh`), every unit
testbench (`tests/unit/run_all.sh`), the flow through placement (`make
place`), the floorplan check (`make check-floorplan`) and `signoff run
--early` on the placed database, and ends with a line of passed and failed
steps. The splice step leaves record out, since a partial run fails the
pending record rows of figures that it does not compute.

Unit testbenches live under `tests/unit/`, the bounded equivalence checks
and the proofs about mutant survivors under `tests/formal/`, and `tests/trace/compare_ports.sh` compares the port
traces of two RTL versions on every testbench run. `tests/trace/compare_models.sh`
compares them with the kit's model of the tile banks' SRAM and with the bench's
own model (`tb/tile_macro_model.sv`) on every run of both revisions, after
`make splice-sources`.

## Building and signing off

Each stage of the flow has a make target (`synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final`, `gds`, `repair`), each depends on the one before, and
`make layout` runs them all. A stage runs through `flow/stage.py`, which keeps
its results while its inputs' content (project files, the stage before, tool
versions and thread count) is what it last ran on, whatever the files' dates
(`tests/flow/stage_test.sh`). Point `build/` at a lasting folder to have a new
checkout go on from the first stage whose inputs changed.

`make signoff` builds the base's layout, then the splice revision (`make
splice`) on the base's final layout while the `signoff` command checks the
base, then checks the splice revision, and ends with the project's own checks
on both layouts: the floorplan check on the final database, the clock check in
every mode and corner, a shift through every scan chain, a four-state
simulation after reset of the synthesised and final netlists, and the TopMetal2
rule (`make own-checks-both`). `make signoff-checks` runs the same checks on the
layouts already in `build/`, and `SIGNOFF_ARGS=--record` passes `--record` to
both signoff runs. `signoff/crossbeam_stab.toml` reads the repair variant and
`signoff/crossbeam_stab_splice.toml` the splice variant.

`make repair` runs the post-route repair on the base's routed layout in
`REPAIR_ROUNDS` rounds (three; in the splice revision a scripted ECO after
round 2 puts a buffer beside each splice ECO cell that drives loads over 200
um away, `flow/splice_buffers.tcl`, routed through `flow/eco_route.tcl`).
`flow/clock_leaf_eco.tcl`, the clock-leaf ECO that `make repair` of commit
81323c5 ran on route 10's base between its second and third rounds, stays in
the tree outside the build; the tree stage now builds those leaves itself
(`runs/route_11.rst`). Each round has the sign-off extract its
input (`signoff run --only parasitics` with `database` set to the round's
database), times and repairs on that extraction in func mode, repairs hold with
scan_en free, and routes again only the nets whose pins changed or moved. After
the last round the final report and GDS are written, and `make repair-check`
times the sign-off's extraction of the result in the same way. The sign-off's
parasitics and timing reports of each round's input stay in
`build/flow/repair_extraction/`.

The splice revision is built by `make splice-sources` (the patches of `eco/`
applied to a copy under `build/splice`), `make splice-bench` (its testbench)
and `make splice`: synthesis of the patched RTL, the ECO (`flow/splice.tcl`)
on the base's final layout, then `SPLICE_REPAIR_ROUNDS` (three) rounds of the
repair stage on the splice variant and its check. The ECO and each stage
after it write a report of the cells that they added, moved, resized or
removed (`splice_changes.rpt` and `5_repair_*_changes.rpt` under
`build/flow/reports/`), and after `make splice` on a new base layout `make
frozen-except` writes the splice configuration's frozen exceptions from them
(`flow/frozen_except.py`), to be committed with the layout's record. `make views VARIANT=repair`
(or `VARIANT=splice`) writes and checks the hand-off views (GDS, abstract LEF,
Liberty for each corner, netlist, SPEF per corner, SDC per mode and the
database), and `make handoff` does so for both revisions. `make views-timing
VARIANT=...` then times the views in OpenSTA, each corner's SPEF with each
mode's SDC in a session of its own, and prints the worst late and early check
of each. `make rc-fit
RC_RUN=...` fits the layer RC of `flow/set_rc.tcl` to a routed layout's
extraction; the committed file comes from route 4c.

The repair stage has known limits. A net that it changes is timed on a Steiner
estimate with the fitted layer RC until the next round's extraction, and the
estimate does not see the detours round the SRAMs, so a round can leave misses
that only the next round or the check finds (route 6's first attempt). Its
hold repair judges endpoints on other parasitics than the extraction's: on
route 6 it read a miss of the extraction as mended without adding a cell, and
on route 7 its own figures fell from +0.027 to -0.139 ns with no cell changed.
Each round therefore first puts a delay cell ahead of every endpoint that
misses hold on its extraction, and a diode beside every output port buffer,
whose input the router's antenna check can pass while the sign-off's fails;
on route 7 those two steps mended all 12 hold endpoints and the port net, and
the stage's check then agreed with the sign-off to the picosecond. The stage
adds no clock buffers, so slow or late clock pins are left to the tree stage.
The figures of its rounds are in `runs/repair_stage.rst`, `runs/route_6.rst`
and `runs/route_7.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-true reference model and the case generator |
| `tests/` | generated cases, unit benches, formal checks, CI script |
| `constraints/` | SDC by mode |
| `flow/` | flow configuration and hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review, test plan |
| `runs/` | table of runs and run records |
