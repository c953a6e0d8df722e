# Crossbeam-STAB

Crossbeam-STAB is the frame-stabilisation engine of an archive film scanner's
image-processing chip. It taps the green plane of the analysis stream, measures
the frame-to-frame weave of the perforations and of the picture by phase
correlation over a 64x64 tile, smooths the measured path with a TR-BDF2 step,
sends the integer correction to the frame-store reader on `m_corr` and applies
the fraction with a separable bicubic warp as the frame store reads the three
planes back. The block is flat, on IHP SG13G2, with a 117.5 MHz core clock, an
AXI4-Lite clock at half that rate and 16 SRAM macros, in an L-shaped outline.

![Placed block](runs/place_1_layout.png)

The block is **not signed off**. Every unit and macro is in at full size, the
testbench passes against the model, the trial netlist has been through clock
trees, global route and a clean first detailed route, and setup timing is not
met yet. No GDS has been streamed.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, placed | 8.51 ns, WNS at least -0.43 ns at placement | WNS -3.33 ns | `runs/place_2.rst`, 4699edc |
| Core clock, slow corner, after the clock tree | 8.51 ns | WNS -2.62 ns, hold +0.09 ns (RTL of 150ad83) | `runs/route_1.rst` |
| Correction latency | at most 56,000 cycles | 51,592 cycles | bench `workload`, 4699edc |
| Warp throughput, 4,096-pixel lines | at least 950 pixels per 1,000 cycles | 951 | bench `workload`, 4699edc |
| Size | 32,000 cells planned | 69,988 logic cells (`BUTTERFLIES` = 1) | `runs/first_synthesis.rst` |
| Starting utilisation over the L | 53% | 53.0% (2,990 x 2,300 um box) | `runs/place_1.rst`, b3e7e5f |
| Global route overflow | none | none | `runs/route_1.rst` |
| Detailed route | no violation | 0 after 7 passes, second antenna round not finished | `runs/route_1.rst` |
| Static IR drop | 3% per rail | not measured by sign-off | |
| DRC, LVS | clean | not run | |

## Closed and open

- Closed: specification and interface documents, bit-true Python model,
  every RTL unit with its unit testbench, the top-level testbench with six
  runs passing on the RTL, the L floorplan, macro placement, pins, grid, scan
  stitching, placement, clock trees and global route.
- Restructured for timing, cycle for cycle: capture, cross-power, smoother,
  peak, warp and the tile bank multiplexers. Each is checked against its
  previous version in `tests/formal/` (bounded or inductive, with the limits
  each `.sby` states) and gives identical port traces on every testbench run
  (`tests/trace/compare_ports.sh`). The warp's restructure came after
  placement 2 and has not been placed. The trace script has not yet been seen
  to fail on a bad input.
- Open: setup timing (high-fanout control registers and reset buffering), the
  warp's own paths, detailed route on the new RTL, GDS and the full sign-off.
  Every miss stands in `signoff/pending` with its figure and cause.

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
