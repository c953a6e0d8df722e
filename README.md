# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Routed block, route 4d after its post-route repair](runs/route_4d_eco_layout.png)

The block is **not signed off**. Every unit and macro is in at full size, the
testbench passes against the model with 99.3% of lines and 98.4% of branches
covered, and the RTL is frozen at f068e39. The frozen RTL is routed on the
3,024 x 2,326 um L that its 53% starting utilisation gives. The current layout,
route 4d, holds the banks' read registers at their pins, repairs on the global
routes with layer RC fitted to this block's extraction (`make rc-fit`), and
ends with the post-route repair stage (`make repair`). That stage repairs on the
extracted layout, routes the changed nets again inside guides from a global
route of the whole block, repairs their antennas and closes the supply grid's
Metal5 notches.

Route 4d's repaired layout went through the full sign-off (`runs/signoff.csv`).
Routing, antenna, LVS, gate-level simulation, power and IR drop pass, and the
kit's DRC deck (862 rules) found no violation. The run's verdict reads FAIL
only because it had read the open DRC row that route 3's notches left, which
has since been removed. The layout leaves setup at -0.218 ns on 2 endpoints,
hold at -0.073 ns at the fast corner on 3 endpoints, 21 slew and 31
capacitance misses, 8 clock pins over 150 ps of slew, the size and one mutant
short of its bar. Each of these stands in `signoff/pending` with its figure
and cause, and the runs that led here are in `runs/route_4.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup, slow corner | 8.51 ns, WNS at least -0.43 ns | -0.464 ns (route 3: -0.338 ns) | `runs/route_4.rst` (routes 4c and 4d share it), 8e926e0 |
| Setup after the clock tree, slow corner | 8.51 ns | -0.25 ns, hold +0.08 ns | route 4c, 7ece964 |
| Setup on the global routes after repair, slow corner | 8.51 ns | -0.410 ns, 35 endpoints, with the fitted layer RC (route 4c: -0.128 ns on the kit flow's RC) | route 4d, 6b681cb |
| Setup, routed and extracted, before the repair stage | no negative slack | -0.39 ns, TNS -0.47 ns (route 4c: -3.82 ns, 73 endpoints) | route 4d, the repair stage's first report; route 4c, sign-off `--only` |
| Setup after the repair stage, slow corner | no negative slack | -0.218 ns, 2 endpoints (func); recovery passes | full sign-off of route 4d's repaired layout (repair stage of 9c15812, notch fill of f03f271) |
| Hold after the repair stage | no negative slack | -0.073 ns at fast, 3 endpoints; slow and typical pass | full sign-off of route 4d's repaired layout |
| Electrical limits, slow corner | none over | 21 slew and 31 capacitance misses (route 4c: 743 and 288) | full sign-off of route 4d's repaired layout |
| Clock-pin slew, typical | at most 150 ps | 8 pins over, worst 361.4 ps (`scan_lockup_0`) | full sign-off of route 4d's repaired layout |
| Correction latency | at most 56,000 cycles | 51,592 cycles | bench `workload`, ea291b2 |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | bench `workload`, ea291b2 |
| Size | about 32,000 cells (at most 48,000 logic cells) | 73,773 logic cells, `BUTTERFLIES` = 1 | full sign-off of route 4d's repaired layout |
| Starting utilisation over the L | 53% | 53.0% (3,024 x 2,326 um box), 61.7% after the repair stage | `runs/route_3.rst`, 5784b9a; floorplan check of route 4d's repaired layout |
| Line and branch coverage | 90% each | 99.3%, 98.4% | sign-off `coverage`, ea291b2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | sign-off `mutants`, ea291b2 |
| Global route overflow | none | none (route 4d) | `runs/route_4.rst` |
| Detailed route | no violation | 0, base and repaired layouts of route 4d | `runs/route_4.rst` |
| Antenna | no violation | none | full sign-off of route 4d's repaired layout |
| Static IR drop | 3% per rail | 0.062% (VSS), 0.053% (VDD), supplies ideal at the TopMetal1 pins | full sign-off of route 4d's repaired layout |
| Power | none set | 66.13 mW, workload run at typical | full sign-off of route 4d's repaired layout |
| LVS | clean | clean, SRAMs as the kit's black boxes | full sign-off of route 4d's repaired layout |
| DRC | clean | no violation of the 862 rules; the run's verdict reads FAIL only because it had read the open row that route 3's notches left, which is now removed | full sign-off of route 4d's repaired layout |

## Closed and open

- Closed: specification, interface and integration documents, bit-true Python
  model, every RTL unit with its unit testbench, the top-level testbench with
  seven runs, the L floorplan, macro placement, pins, grid, scan stitching,
  placement, clock trees with every SRAM clock ahead of its registers, global
  and detailed routing, the post-route repair stage, GDS, routing and antenna
  rules, LVS.
- Restructured for timing, cycle for cycle, before the freeze: capture,
  cross-power, transform, smoother, peak, warp and the tile bank multiplexers.
  Each is checked against its previous version in `tests/formal/` (bounded, with
  the limits each `.sby` states) and gives identical port traces on every
  testbench run (`tests/trace/compare_ports.sh`, which has been seen to fail).
  Review finding I1 (warp frames cut short by the next frame start) is fixed.
- Open: setup on 2 endpoints and hold on 3 after the repair stage, 52 pins over the
  electrical limits, 8 clock pins over 150 ps of slew, the size against the
  requirements, one mutant short of its bar. Every miss stands in
  `signoff/pending` with its figure and cause.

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
the TopMetal2 rule). `make views` writes the hand-off views (GDS, LEF, Liberty
for each corner, netlist, SPEF and SDC). `signoff/crossbeam_stab.toml` reads the
repair variant by default (`-D layout=base` reads the layout before the repair stage).
`make rc-fit RC_RUN=...` fits the layer RC of `flow/set_rc.tcl` to a routed
layout's extraction; the committed file comes from route 4c.

The repair stage has known limits. It times the nets that it changes by wire load,
because scratch tries to have OpenROAD estimate them beside the read extraction
stopped on RSZ-0074 or crashed, and its setup repair can only resize
(rebuffering fails with RSZ-0075). Its clock-pin
buffers were taken out after they gave hold misses on route 4c, so slow clock
pins stay open. Route 4d's delivered repaired database had its Metal5 notches filled
a second time by the corrected `flow/m5_notch.tcl` outside the stage, with the
final report and GDS made again; `make repair` now runs the corrected script itself.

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
