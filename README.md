# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Routed block, route 11: the base after its post-route repair](runs/route_11_layout.png)

**Both revisions of the present RTL are signed off on route 11**
(`runs/route_11.rst`): the base's sign-off ends `SIGNOFF PASS crossbeam_stab:
29 passed; not applicable: frozen, rebuilt, levels, faults, record`, the
splice revision's `SIGNOFF PASS crossbeam_stab_splice: 30 passed; not
applicable: rebuilt, levels, faults, record`, and the project's own checks
pass on both layouts, the starting utilisation their listed miss. The base's release run
(`signoff run --release`) ends `SIGNOFF PASS crossbeam_stab: 30 passed; not
applicable: frozen, rebuilt, levels, faults`; the splice revision's release
run has not been run.

The layouts were built in the working folder, one make target at a time,
and signed off from the same build at commit 1ff4ebf and after: `make layout
NUM_CORES=8` of commit 2b3ca01 and `make repair` of commit 2b38a96 (the
base), `make splice NUM_CORES=8` and `make frozen-except` (the splice
revision), then `make signoff-base` with `SIGNOFF_ARGS=--record`, the
splice revision's sign-off in the same way and the own checks (the steps of
`make signoff`, which runs them in that order). Every stage is content-keyed
(`flow/stage.py`), and `make layout` at commit 1ff4ebf kept every stage of the
base with its inputs unchanged. **No `make signoff` from a clean checkout of
the present RTL has run**: from the stage times of route 11 it takes about
10 hours at eight threads (`runs/route_11.rst`, "Run times"). Release 1.1 (`runs/release_1_1.rst`, commit d522ba1)
is the last layout signed off that way, on the RTL before the mends below.

The RTL is that of commit b1447ae, unchanged since in both revisions. It holds
five mends made after release 1.1, each with the bench checks that failed on
the RTL before it (`doc/verification.rst`, "Results"): the smoother's
correction is m - p and its six coefficients are held from the step's start;
the capture takes each region's mean out of the tile before the window, with
the reset `PEAK_THRESHOLD` of 8,388,608 (`runs/noise_peaks.rst`); the peak
unit also counts a surface by its peak volume, and two surfaces whose maxima
agree together (peak section, "Estimate"); and a frame whose regions stop
reads the missing rows as 0 in the mean pass, so that every frame takes
55,744 cycles from the last analysis pixel to the correction (limit 56,000).

The tree stage routes every SRAM clock round the macros and puts a leaf
beside the pins of a bank whose buffer stands far from them, judging each
lead at slow and at fast (`flow/cts_post.tcl`, "SRAM CLOCK"); on route 11
every SRAM clock pin leads its registers in every mode and corner (least lead
0.173 ns, tile bank 2 at fast).

## Targets and results

Each figure names the run that made it: the base's and the splice revision's
sign-offs on route 11 (`signoff run --record`, `runs/signoff.csv`,
`runs/route_11.rst`), and the own checks of `make check-floorplan-final`,
`make clock-check` and `make own-checks` on each final layout.

| Target | Specification | Base revision | Splice revision |
|---|---|---|---|
| Setup, slow corner, every mode | no negative slack | +0.067 ns | +0.065 ns |
| Hold, every corner | no negative slack | +0.031 ns (fast), +0.034 ns (slow) | +0.031 ns (fast), +0.034 ns (slow) |
| Electrical limits | none over | none over (worst slew line bank 1 `A_DIN[15]` 0.518 of 0.595 ns at slow) | none over (the same worst pin) |
| Antenna | no violation | none | none |
| Clock-pin slew, typical | at most 150 ps | 43.8 ps (sign-off `clocks`) | 43.8 ps |
| Own clock check (SRAM clock pins too) | slew at most 150 ps, SRAM clock no later than its registers | passes in every mode and corner; least SRAM lead 0.173 ns (tile bank 2, fast) | passes in every mode and corner; least SRAM lead 0.173 ns (tile bank 2, fast) |
| Correction latency | at most 56,000 cycles | 55,744 cycles | 55,744 cycles |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | 951 |
| Size | at most 111,000 logic cells | 79,715 logic cells, `BUTTERFLIES` = 1 (buffers and ties aside; the recorded `synth_cells`, 165,311, counts every cell of the synthesized netlist, ABC's buffers among them, which the floorplan step removes) | 80,101 logic cells (`synth_cells` 166,022) |
| Starting utilisation | 53% (requirements) | 54.4%, a listed miss (below) | the same placement (`frozen`) |
| Die area | bounding box at most 7,034,000 um2 | 7,033,824 um2 (3,024 x 2,326 um) | the same outline (`frozen`) |
| Power, typical, workload | reported | 69.6 mW | 69.7 mW |
| Splice ECO | at most 300 cells added or moved | | 240 added or moved (the ECO's 195 cells, 44 long-net buffers and one base cell that a repair round sized up and moved; 108 swept) |
| Line and branch coverage | 90% each | 99.4%, 98.6% | 99.4%, 98.6% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (survivors in `runs/mutants.rst`) | 26 of 30, 17 of 20 |
| Detailed route | no violation | 0 (sign-off `routing`) | 0 |
| Static IR drop | 3% per rail | 0.049% (VSS), 0.115% (VDD) | 0.049% (VSS), 0.115% (VDD) |
| LVS | clean | clean, SRAMs as the kit's black boxes | clean, the same |
| DRC | clean | no violation of the 862 rules (density not checked) | no violation of the 862 rules (density not checked) |
| Scan shift, own check | every chain shifts | 8 chains, 11,020 flops | 8 chains, 11,025 flops |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench, the L
  floorplan, macro placement, pins, grid, scan stitching, clock trees (the SRAM
  clocks ahead of their registers), global and detailed routing, the
  post-route repair stage, GDS, the splice revision's specification, patches,
  testbench and layout ECO, content-keyed flow stages, every check of the
  sign-off on both revisions of the present RTL (route 11), and the hand-off
  views of both revisions with their timing (`make handoff`, `make
  views-timing`, on route 11).
- Open: a `make signoff` of the present RTL from a clean checkout into an
  empty build folder (about 10 hours at eight threads, from route 11's stage
  times), and its release runs. On route 11 the base's release run passed
  and the splice revision's has not been run. `signoff/pending` lists
  nothing and has been removed.
- Known limits, written down and not mended: the starting utilisation of
  the current RTL, 54.4% on the L where the requirements ask for 53% (the
  peak unit's volume rule and the capture's mean pass added about 79,000 um2 of
  cells, and the specification's die-area limit keeps the L at its box); the
  floorplan check prints it as a listed miss (`MISS (listed: utilisation)`)
  and fails if it is met or if any other target is missed
  (`runs/flow_checks.rst`, "Listed misses"). Also the mutant survivors (5, 8, 19
  and 21 on the current RTL, the faults that release 1.1 numbered 4, 7, 18
  and 20; no proof covers 19), the bench's run time of 84 s on route 11's
  sign-off (the 45 frames of fine scenes in `boxes` added about 45 s), above
  the 40 s at which the sign-off notes that gatesim and mutants slow down, the
  peak fit's error at fractional moves with grain or noise of +-1,000 (up to
  43/64 pixel in the model's 300 frames, peak section, "Peak threshold"), the
  joint count's reliance on the rare agreement of two noise maxima rather than
  on the size of 4 x `PEAK_THRESHOLD`, DRC without density, the SRAMs as the
  kit's black boxes in DRC and LVS, the repair stage's hold estimate (below),
  the SRAM leads of the tree stage's far form, which overshoot its aim of 0.4
  ns at slow (up to 0.889 ns, tile bank 5; `runs/route_11.rst`), and the
  splice revision's two long scan detours (762.3 and 1,763.6 um on route 11).

## Tests

The test command, which CI runs:

    bash tests/ci.sh

It runs `signoff run signoff/crossbeam_stab.toml --only
lock,design,bench,coverage,mutants,record` (record compares the bench's
figures with `runs/signoff.csv`), the splice revision's bench (`make
splice-sources`, then `signoff run signoff/crossbeam_stab_splice.toml --only
bench,record`), the stage-key test (`tests/flow/stage_test.sh`), the test of the
frozen exceptions' writer (`tests/flow/frozen_except_test.sh`), every unit
testbench (`tests/unit/run_all.sh`), the flow through placement (`make
place`), the floorplan check (`make check-floorplan`) and `signoff run
--early` on the placed database, and ends with a line of passed and failed
steps. Both record steps compare only the bench's figures, the others
being the layouts' own.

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
