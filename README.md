# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Routed block, route 5 after one round of its post-route repair](runs/route_5_repair_layout.png)

The block is **not signed off**, and release 1.0 has not been made. The RTL is
frozen at f068e39, the testbench passes against the model with 99.3% of lines
and 98.4% of branches covered, and the frozen RTL is routed on the
3,024 x 2,326 um L that its 53% starting utilisation gives.

`make signoff` now builds both revisions from the RTL and checks both, and
every stage keeps its result while the content of its inputs is unchanged, so a
run can go on over the same build folder in a later session. Route 6
(`runs/route_6.rst`) is that run from a clean clone of 52317f2. It reached the
base's repaired layout, whose check on the sign-off's extraction found a
recovery miss of -0.934 ns that the repair stage's own rounds had made (a delay
cell used as a fanout buffer). The stage was mended in 673a221, and the run went
on from a clone of that commit over the same build folder, keeping every stage
up to the routed GDS and repeating the repair rounds. It had not finished when
this README was written, so no figure below comes from a whole `make signoff`.

The splice revision (the one functional change after the freeze) is
specified (`doc/specification.rst`, "Splice revision"), its RTL and test
changes are patches in `eco/`, and its testbench passes all 16 of its bench
items (`runs/splice_bench.rst`). `make splice` ran as a whole on route 5's
repaired layout: the ECO added 244 cells, moved none and swept 119, and one
repair round on the splice layout's own extraction mended the new setup miss
(`runs/splice_layout.rst`). Its full sign-off there passed every check of the
layout, timing, equivalence, gate-level simulation, DRC and LVS among them, and
failed on the mutant bar (25 of 30, the base's survivors) and on the missing
recorded row that only a run with `--record` writes. The project's clock check
fails there on route 5's tree (0.301 ns at phase bank 1's clock pin).

## Targets and results

Each figure names the run that made it. Route 5's and the splice revision's
sign-off figures come from the signoff command; route 6's come from the repair
stage's own timing of the sign-off's extraction, which equalled the sign-off's
to 1 ps on route 5.

| Target | Specification | Base revision | Splice revision | Runs |
|---|---|---|---|---|
| Setup, slow corner, every mode | no negative slack | -0.105 ns on 2 endpoints (route 5, one repair round, sign-off `--only`); route 6's first repair attempt -0.934 ns (recovery) | +0.010 ns | route 5; route 6; splice on route 5 (full sign-off) |
| Hold, every corner | no negative slack | +0.007 ns (route 5); route 6's first attempt -0.010 ns | +0.007 ns | as above |
| Electrical limits | none over | 1 slew and 1 capacitance pin (route 5); 1 capacitance pin (route 6's first attempt) | none over | as above |
| Clock-pin slew, typical | at most 150 ps | 46.3 ps (route 5, sign-off); 43 ps over every clock pin with the SRAMs (route 6, own clock check) | passes (sign-off `clocks`) | route 5; route 6; splice on route 5 |
| Own clock check (SRAM clock pins too) | slew at most 150 ps, SRAM clock no later than its registers | fails on phase bank 1: 19 ps late at typical, 40 ps at fast (route 6) | fails on route 5's tree: phase bank 1's pin at 0.301 ns at typical | route 6; splice on route 5 |
| Correction latency | at most 56,000 cycles | 51,592 cycles | as the base | bench `workload`, 898083c |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | as the base | bench `workload`, 898083c |
| Size | about 74,000 cells (at most 111,000 logic cells) | 73,773 logic cells, `BUTTERFLIES` = 1 | passes | sign-off `--only` of route 5; splice on route 5 |
| Die area | bounding box at most 7,034,000 um2 | 7,033,824 um2 (3,024 x 2,326 um) | the same outline (`frozen`) | as above |
| Splice ECO | at most 300 cells added or moved | | 244 added, none moved, 119 swept; 4 more in the repair round | splice on route 5 |
| Line and branch coverage | 90% each | 99.3%, 98.4% | passes | sign-off `coverage`, 898083c; splice on route 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | 25 of 30, 17 of 20 | sign-off `mutants`, 898083c; splice on route 5 |
| Global route overflow | none | none | | route 6 |
| Detailed route, antenna | no violation | 0 and none | passes | route 6; splice on route 5 |
| Static IR drop | 3% per rail | 0.062% (VSS), 0.053% (VDD) | passes | full sign-off of route 4d; splice on route 5 |
| LVS | clean | clean, SRAMs as the kit's black boxes | passes, the same | full sign-off of route 4d; splice on route 5 |
| DRC | clean | no violation of the 862 rules | passes (density not checked) | full sign-off of route 4d; splice on route 5 |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench, the L
  floorplan, macro placement, pins, grid, scan stitching, clock trees, global
  and detailed routing, the post-route repair stage, GDS, routing and antenna
  rules, crossings, clock-pin slew, the size against the corrected plan, the
  splice revision's specification, patches, testbench and layout ECO, the
  hand-off views (`make views`, `runs/views.rst`), and content-keyed flow
  stages.
- Open: the base's timing and electrical limits after the mended repair stage
  (route 6 is repeating its rounds), the project's clock check on phase bank
  1's clock pin, one mutant short of its bar (every survivor analysed in
  `runs/mutants.rst`), a whole `make signoff` of both revisions, the splice
  revision on the base's final layout, and release 1.0. Each stands in
  `signoff/pending` with its figure and cause.

## Tests

The test command, which CI runs:

    bash tests/ci.sh

It runs `signoff run signoff/crossbeam_stab.toml --only lock,design,bench,coverage,mutants`,
the stage-key test (`tests/flow/stage_test.sh`), every unit testbench (`tests/unit/run_all.sh`), the flow through placement
(`make place`), the floorplan check (`make check-floorplan`) and
`signoff run --early` on the placed database, and ends with a line of passed
and failed steps.

Unit testbenches live under `tests/unit/`, the bounded equivalence checks
under `tests/formal/`, and `tests/trace/compare_ports.sh` compares the port
traces of two RTL versions on every testbench run.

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
`REPAIR_ROUNDS` rounds (two by default). Each round has the sign-off extract its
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
on the base's final layout, then `SPLICE_REPAIR_ROUNDS` (one) rounds of the
repair stage on the splice variant and its check. `make views VARIANT=repair`
(or `VARIANT=splice`) writes and checks the hand-off views (GDS, abstract LEF,
Liberty for each corner, netlist, SPEF per corner, SDC per mode and the
database), and `make handoff` does so for both revisions. `make rc-fit
RC_RUN=...` fits the layer RC of `flow/set_rc.tcl` to a routed layout's
extraction; the committed file comes from route 4c.

The repair stage has known limits. A net that it changes is timed on a Steiner
estimate with the fitted layer RC until the next round's extraction, and the
estimate does not see the detours round the SRAMs, so a round can leave misses
that only the next round or the check finds (route 6's first attempt). Its
design-rule repair sizes its buffers on the same estimate: nets that the
extraction still shows over a limit are repaired again against tighter limits,
and a pin that still misses gets a buffer of its own. The stage adds no clock
buffers, so slow clock pins are left to the tree stage. The figures of its
rounds are in `runs/repair_stage.rst` and `runs/route_6.rst`.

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
