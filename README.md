# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Routed block, route 3](runs/route_3_layout.png)

The block is **not signed off**. Every unit and macro is in at full size, the
testbench passes against the model with 99.3% of lines and 98.4% of branches
covered, and the RTL is frozen at f068e39. The frozen RTL has been taken to GDS
twice on the 3,024 x 2,326 um L that its 53% starting utilisation gives. Route
3 ran the full sign-off to the end: LVS, gate-level simulation, power and IR
drop pass; it fails on setup (-8.07 ns), hold, electrical limits and 2,413
Metal5 notches in the supply grid. Route 4 holds the banks' read registers at
their pins and repairs on the global routes, and reached -3.82 ns of setup after
extraction; its remaining misses are nets that the placer split across an SRAM,
which the global router took straight over the macro (see `runs/route_4.rst`).
The ECO stage (`make eco`) now repairs on the extracted layout and routes the
nets that it changes. On route 4c it ran end to end (repair from -2.74 to
-0.68 ns of setup on the flow's extraction, 662 nets rerouted, GDS), but its
detailed routing ended with 432 violations, Metal5 shorts against the SRAM
grid's straps, and 57 nets over the antenna ratio.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup, slow corner | 8.51 ns, WNS at least -0.43 ns | -0.464 ns (route 3: -0.338 ns) | `runs/route_4.rst` (route 4c), 8e926e0 |
| Setup after the clock tree, slow corner | 8.51 ns | -0.25 ns, hold +0.08 ns | route 4c, 7ece964 |
| Setup on the global routes after repair, slow corner | 8.51 ns | -0.128 ns, 6 endpoints | route 4c, 22033bd |
| Setup, routed and extracted, slow corner | no negative slack | -3.82 ns, 73 endpoints (func); route 3: -8.07 ns, 436 | sign-off `--only` of route 4c; full sign-off of route 3 |
| Setup, ECO layout of route 4c, slow corner | no negative slack | -1.349 ns, 34 endpoints; recovery -0.421 ns; hold -0.018 ns (fast); 57 antenna nets | sign-off `--only` of route 4c's ECO layout, `runs/route_4.rst` |
| Hold, routed and extracted | no negative slack | -0.095 ns (slow), -0.047 ns (fast), 4 endpoints at T7's write data | sign-off `--only` of route 4c |
| Electrical limits, slow corner | none over | 743 slew and 288 capacitance misses (route 3: 1,070 and 501) | sign-off `--only` of route 4c |
| Correction latency | at most 56,000 cycles | 51,592 cycles | bench `workload`, ea291b2 |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | bench `workload`, ea291b2 |
| Size | about 32,000 cells (at most 48,000 logic cells) | 73,773 logic cells, `BUTTERFLIES` = 1 | sign-off of route 3 |
| Starting utilisation over the L | 53% | 53.0% (3,024 x 2,326 um box) | `runs/route_3.rst`, 5784b9a |
| Line and branch coverage | 90% each | 99.3%, 98.4% | sign-off `coverage`, ea291b2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | sign-off `mutants`, ea291b2 |
| Global route overflow | none | none (route 4c, 12 rip-up passes) | `runs/route_4.rst` |
| Detailed route | no violation | 0 after two antenna rounds | route 4c |
| Antenna | no violation | none (route 3: one net at 206.6, limit 200) | sign-off `--only` of route 4c |
| Static IR drop | 3% per rail | 0.05% per rail, supplies ideal at the TopMetal1 pins | full sign-off of route 3 |
| Power | none set | 66.35 mW | full sign-off of route 3 |
| LVS | clean | clean, SRAMs as the kit's black boxes | full sign-off of route 3 |
| DRC | clean | 2,413 M5.b, all Metal5 notches in the supply grid; `flow/m5_notch.tcl` now fills them (not yet signed off) | full sign-off of route 3, `runs/route_3.rst` |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench with
  seven runs, the L floorplan, macro placement, pins, grid, scan stitching,
  placement, clock trees with every SRAM clock ahead of its registers, global
  and detailed routing, GDS.
- Restructured for timing, cycle for cycle, before the freeze: capture,
  cross-power, transform, smoother, peak, warp and the tile bank multiplexers.
  Each is checked against its previous version in `tests/formal/` (bounded, with
  the limits each `.sby` states) and gives identical port traces on every
  testbench run (`tests/trace/compare_ports.sh`, which has been seen to fail).
  Review finding I1 (warp frames cut short by the next frame start) is fixed.
- Open: setup, hold and electrical limits after routing, the supply grid's
  Metal5 notches in a signed-off layout, the size against the requirements,
  one mutant short of its bar. Every miss stands in `signoff/pending` with its
  figure and cause.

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
`grt`, `route`, `final`, `gds`, `eco`), and `make layout` runs them in order.
`make signoff` builds the layout from a clean checkout and then runs
`make signoff-checks`: the `signoff` command on the ECO layout, the floorplan
check on the final database, the clock check in every mode and corner, and the
project's own checks (`make own-checks`: a shift through every scan chain, a
four-state simulation after reset of the synthesised and final netlists, and
the TopMetal2 rule). `make views` writes the hand-off views (GDS, LEF, Liberty
for each corner, netlist, SPEF and SDC). The full sign-off of route 3 ran on the
base variant's layout (`-D layout=base`), because the ECO stage did not run then;
`signoff/crossbeam_stab.toml` reads the ECO variant by default.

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
