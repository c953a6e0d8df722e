# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Routed block, route 6 after two rounds of its post-route repair](runs/route_6_repair_layout.png)

The block is **not signed off**, and release 1.0 has not been made. The RTL is
frozen at f068e39, the testbench passes against the model with 99.3% of lines
and 98.4% of branches covered, and the frozen RTL is routed on the
3,024 x 2,326 um L that its 53% starting utilisation gives.

Route 6 (`runs/route_6.rst`) is the first `make signoff` from a clean clone. It
began at 52317f2 and went on over the same build folder from 673a221 and
976a7bf, whose stage inputs differ only in the repair stage, so every base
stage up to the routed GDS ran once and the repair rounds ran again after
673a221. The base's sign-off (`signoff run --record`, the figures in
`runs/signoff.csv`) ended `SIGNOFF FAIL`: 25 checks passed, DRC, LVS, IR drop,
routing, clocks and setup among them; antenna failed on one net at a port
buffer that the repair stage added; electrical failed only because its open
row had nothing left under it (no pin over a limit); slack stayed open on one
hold endpoint at fast (-0.021 ns, phase bank 1's write data) and mutants on
25 of 30. The project's clock check fails on the same bank's clock pin, which
arrives after its registers at typical and fast.

Each of those misses has a fix committed after the run and not yet through a
sign-off: the tree stage of 759b3b0 moves a late bank's clock buffer again
after its leaf (its routed layout from route 6's placement passed the clock
check in every mode and corner), and the repair stage of 130c466 puts a delay
cell ahead of an endpoint that misses hold on its extraction and a diode
beside each output port buffer.

The splice revision (the one functional change after the freeze) is
specified (`doc/specification.rst`, "Splice revision"), its RTL and test
changes are patches in `eco/`, and its testbench passes all 16 of its bench
items (`runs/splice_bench.rst`). On route 6's repaired layout its ECO added 244
cells, moved none and swept 119, and its repair round then stopped OpenROAD
with signal 11 at the first sizing move, twice; the repair stage of 130c466
avoids that. Run again with it, the round put a delay cell ahead of the
inherited hold endpoint and diodes beside the output port buffers, and a
sign-off limited to the layout's timing and rules passed slack (+0.057 ns
setup, +0.009 ns hold), electrical, antenna, frozen, clocks and routing
(`runs/route_6.rst`); its whole sign-off was not run on route 6. Its last
full sign-off was made on route 5's repaired layout
(`runs/splice_layout.rst`): every check of the layout passed, timing,
equivalence, gate-level simulation, DRC and LVS among them, and it failed on
the mutant bar (25 of 30, the base's survivors) and on the missing recorded row.

## Targets and results

Each figure names the run that made it. The base's figures are route 6's
sign-off unless named otherwise. The splice revision's come from its full
sign-off on route 5's repaired layout and, where named, from a sign-off of its
layout on route 6 limited to parasitics, slack, electrical, antenna, frozen,
clocks, routing and goals (`runs/route_6.rst`).

| Target | Specification | Base revision | Splice revision | Runs |
|---|---|---|---|---|
| Setup, slow corner, every mode | no negative slack | +0.060 ns | +0.057 ns (route 6, partial sign-off); +0.010 ns (route 5) | route 6 sign-off; splice on routes 6 and 5 |
| Hold, every corner | no negative slack | -0.021 ns at fast on 1 endpoint (phase bank 1, `A_DIN[3]`); +0.068 ns at slow | +0.009 ns (route 6, partial); +0.007 ns (route 5) | as above |
| Electrical limits | none over | none over (worst slew `u_tile_bank_1.u_macro/B_DIN[13]` 0.542 of 0.595 ns at slow) | none over (routes 6 and 5) | as above |
| Antenna | no violation | 1 net, ratio 259.6 against 200 at `repair_port_7/A` | passes (routes 6 and 5) | as above |
| Clock-pin slew, typical | at most 150 ps | 43.2 ps (sign-off `clocks`) | passes | route 6 sign-off; splice on route 5 |
| Own clock check (SRAM clock pins too) | slew at most 150 ps, SRAM clock no later than its registers | fails on phase bank 1 at typical and fast (route 6); passes on the routed layout of 759b3b0's tree stage, before repair | fails on route 5's tree | route 6; splice on route 5 |
| Correction latency | at most 56,000 cycles | 51,592 cycles | as the base | route 6 sign-off (`bench`) |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | as the base | route 6 sign-off (`bench`) |
| Size | about 74,000 cells (at most 111,000 logic cells) | 73,773 logic cells, `BUTTERFLIES` = 1 | passes | route 6 sign-off; splice on route 5 |
| Die area | bounding box at most 7,034,000 um2 | 7,033,824 um2 (3,024 x 2,326 um) | the same outline (`frozen`) | as above |
| Power, typical, workload | reported | 68.4 mW | 68.5 mW | as above |
| Splice ECO | at most 300 cells added or moved | | 247 added or moved on route 6 (the ECO's 244, 119 swept, and its repair round's); 246 on route 5 | splice on routes 6 and 5 |
| Line and branch coverage | 90% each | 99.3%, 98.4% | passes | route 6 sign-off; splice on route 5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | 25 of 30, 17 of 20 | as above |
| Global route overflow | none | none | | route 6 |
| Detailed route | no violation | 0 (sign-off `routing`) | passes | route 6 sign-off; splice on route 5 |
| Static IR drop | 3% per rail | 0.075% (VSS), 0.083% (VDD) | passes | as above |
| LVS | clean | clean, SRAMs as the kit's black boxes | passes, the same | as above |
| DRC | clean | no violation of the 862 rules (density not checked) | passes (density not checked) | as above |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench, the L
  floorplan, macro placement, pins, grid, scan stitching, clock trees, global
  and detailed routing, the post-route repair stage, GDS, routing rules,
  crossings, clock-pin slew, setup, electrical limits, IR drop, DRC and LVS of
  the base (route 6), the size against the corrected plan, the splice
  revision's specification, patches, testbench and layout ECO, the hand-off
  views (`make views`, `runs/views.rst`), and content-keyed flow stages.
- Open, each in `signoff/pending` with its figure, cause and attempts: one hold
  endpoint and one antenna net of the base, the project's clock check on phase
  bank 1's clock pin, one mutant short of its bar in both revisions (every
  survivor analysed in `runs/mutants.rst`), the splice revision's sign-off on
  the base's final layout, and release 1.0. The fixes of 759b3b0 and 130c466
  need a new `make signoff`, which rebuilds from the tree stage on.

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
hold repair judges endpoints on other parasitics than the extraction's: on
route 6 it read a miss of the extraction as mended without adding a cell. Since
130c466 each round therefore puts a delay cell ahead of every endpoint that
misses hold on its extraction before any other repair, and a diode beside
every output port buffer, whose input the router's antenna check can pass while
the sign-off's fails; neither has been through a sign-off yet. The stage adds
no clock buffers, so slow or late clock pins are left to the tree stage. The
figures of its rounds are in `runs/repair_stage.rst` and `runs/route_6.rst`.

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
