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

The current base layout is route 5 (`runs/route_5.rst`, flow hooks of 2797b83,
repair stage of 3672eee). Its tree stage gives every clock sink that the tree
builder left on a trunk net a leaf buffer of its own, its scan chains keep
clear of the reset synchronisers' first stages, the repair on the global routes
aims 25% inside the slew and capacitance limits, and one round of the
post-route repair (`make repair`) timed on the sign-off's own extraction
followed. A sign-off run of the timing, layout and logic-structure checks on
that layout (`signoff run ... --only timing,placement,macros,grid,routing,antenna,structure,crossings,size`)
passed everything but setup, which misses by 0.105 ns on 2 endpoints in the
warp, and one slew and one capacitance pin at the slow corner. Hold, clock-pin
slew, routing, antenna and crossings pass. The bench, gate-level simulation,
equivalence, power, IR drop, DRC and LVS were not run on route 5; the last full
sign-off is route 4d's (`runs/signoff.csv`, `runs/route_4.rst`). Each miss
stands in `signoff/pending` with its figure and cause.

The splice revision (the one functional change after the freeze) is specified
(`doc/specification.rst`, "Splice revision"), its RTL and test changes are
patches in `eco/` that make applies to a copy, and its testbench passes every
run (`runs/splice_bench.rst`). Its layout ECO (`make splice`,
`runs/splice_layout.rst`) has so far run only on route 4d's layout, not on
route 5's final database, and has not been through the sign-off as a whole.

## Targets and results

Figures of the base revision come from route 5 unless the row names another
run. "Sign-off `--only`" is the run of 04:39 on route 5's repaired layout
described above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed setup, slow corner | 8.51 ns, WNS at least -0.43 ns | -0.505 ns (route 4c: -0.464 ns) | route 5 |
| Setup after the clock tree, slow corner | 8.51 ns | -0.21 ns, hold +0.10 ns | route 5 |
| Setup on the global routes after repair | 8.51 ns | -0.243 ns on 10 endpoints (route 4d: -0.410 ns on 35) | route 5 |
| Setup, routed and extracted, before the repair stage | no negative slack | +0.014 ns; hold -0.075 ns at fast | route 5, the repair stage's first report on the sign-off's extraction |
| Setup after the repair stage, slow corner | no negative slack | -0.105 ns, 2 endpoints (func) | sign-off `--only` |
| Hold after the repair stage | no negative slack | +0.007 ns | sign-off `--only` |
| Electrical limits, slow corner | none over | 1 slew and 1 capacitance pin (route 4d: 21 and 31) | sign-off `--only` |
| Clock-pin slew, typical | at most 150 ps | 46.3 ps over 10,391 register pins; the project's own check, which counts SRAM clock pins too, fails at 0.301 ns on `u_phase_bank_1` | sign-off `--only`; `runs/route_5.rst` |
| Correction latency | at most 56,000 cycles | 51,592 cycles | bench `workload`, 898083c |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | bench `workload`, 898083c |
| Size | about 74,000 cells (at most 111,000 logic cells) | 73,773 logic cells, `BUTTERFLIES` = 1 | sign-off `--only` |
| Die area | bounding box at most 7,034,000 um2 | 7,033,824 um2 (3,024 x 2,326 um) | sign-off `--only` |
| Starting utilisation over the L | 53% | 53.0%, 62.0% after the repair stage | floorplan check of route 5 |
| Line and branch coverage | 90% each | 99.3%, 98.4% | sign-off `coverage`, 898083c |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | sign-off `mutants`, 898083c |
| Global route overflow | none | none | route 5 |
| Detailed route | no violation | 0, routed and repaired layouts | route 5 |
| Antenna | no violation | none | sign-off `--only` |
| Static IR drop | 3% per rail | 0.062% (VSS), 0.053% (VDD), supplies ideal at the TopMetal1 pins | full sign-off of route 4d |
| Power | none set | 66.13 mW, workload run at typical | full sign-off of route 4d |
| LVS | clean | clean, SRAMs as the kit's black boxes | full sign-off of route 4d |
| DRC | clean | no violation of the 862 rules | full sign-off of route 4d |
| Splice revision: cells added or moved | at most 300 | see `runs/splice_layout.rst` (route 4d's layout only) | not on route 5 |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench with
  seven runs, the L floorplan, macro placement, pins, grid, scan stitching,
  clock trees, global and detailed routing, the post-route repair stage, GDS,
  routing and antenna rules, crossings, clock-pin slew (sign-off), the size
  against the corrected plan. The splice revision's specification, patches and
  testbench (12 runs pass), and the hand-off views (`make views`,
  `runs/views.rst`).
- Open: setup on 2 endpoints and one slew and one capacitance pin on route 5's
  repaired layout (a second repair round is the next step), the project's clock
  check on one SRAM clock pin (fixed in the tree stage by 47159d8, not yet
  built), one mutant short of its bar (every survivor analysed in
  `runs/mutants.rst`), the full sign-off of route 5, the splice revision's
  layout on route 5's database and its sign-off, and release 1.0.

## Tests

The test command, which CI runs:

    bash tests/ci.sh

It runs `signoff run signoff/crossbeam_stab.toml --only lock,design,bench,coverage,mutants`,
every unit testbench (`tests/unit/run_all.sh`), the flow through placement
(`make place`), the floorplan check (`make check-floorplan`) and
`signoff run --early` on the placed database, and ends with a line of passed
and failed steps.

Unit testbenches live under `tests/unit/`, the bounded equivalence checks
under `tests/formal/`, and `tests/trace/compare_ports.sh` compares the port
traces of two RTL versions on every testbench run.

## Building and signing off

Each stage of the flow has a make target (`synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final`, `gds`, `repair`), and `make layout` runs them in order.
`make signoff` builds the layout from a clean checkout and then runs
`make signoff-checks`: the `signoff` command on the repaired layout, the floorplan
check on the final database, the clock check in every mode and corner, and the
project's own checks (`make own-checks`: a shift through every scan chain, a
four-state simulation after reset of the synthesised and final netlists, and
the TopMetal2 rule). `make views VARIANT=repair` (or `VARIANT=splice`) writes
and checks the hand-off views (GDS, abstract LEF, Liberty for each corner,
netlist, SPEF per corner, SDC per mode and the database), and `make handoff`
does so for both revisions. The splice revision is built by `make
splice-sources` (the patches of `eco/` applied to a copy under
`build/splice`), `make splice-bench` (its testbench) and `make splice` (the
layout ECO on the base's final database), and is judged by
`signoff/crossbeam_stab_splice.toml`. `make signoff` does not yet build or
check the splice revision. `signoff/crossbeam_stab.toml` reads the
repair variant by default (`-D layout=base` reads the layout before the repair stage).
`make rc-fit RC_RUN=...` fits the layer RC of `flow/set_rc.tcl` to a routed
layout's extraction; the committed file comes from route 4c.

`make repair` runs the post-route repair on the base variant's routed layout in
`REPAIR_ROUNDS` rounds (two by default). Each round has the sign-off extract its
input (`signoff run --only parasitics` with `database` set to the round's
database), times and repairs on that extraction in func mode, repairs hold with
scan_en free, and routes again only the nets whose pins changed or moved. After
the last round the final report and GDS are written, and `make repair-check` times
the sign-off's extraction of the result in the same way. The sign-off's parasitics
and timing reports of each round's input stay in `build/flow/repair_extraction/`.

The repair stage has known limits. A net that it changes is timed on a Steiner
estimate with the fitted layer RC until the next round's extraction, and the
estimate does not see the detours round the SRAMs, so a round can leave misses
that only the next round finds. Its design-rule repair sizes its buffers on the
same estimate: nets that the extraction still shows over a limit are repaired
again against tighter limits, and a pin that still misses gets a buffer of its
own. The stage adds no clock buffers, so slow clock pins are left to the tree
stage. The figures of its rounds on route 4d's repaired layout are in
`runs/repair_stage.rst`.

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
