#!/usr/bin/env python3
# Usage: tests/fourstate/fourstate.py [--drop-reset PORT] [--cycles N] [--work DIR] NETLIST
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "fourstate"
LIBRARIES = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = LIBRARIES / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = [
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
OUTPUTS = ["s_warp_tready", "m_warp_tvalid", "m_warp_tlast", "m_corr_tvalid", "s_axil_awready",
           "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"]
READIES = ["s_axil_awready", "s_axil_wready", "s_axil_arready"]


class CheckFailure(Exception):
    pass


def fail(reason):
    raise CheckFailure(reason)


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s ({log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} ({log})")


# CELL MODELS
# The kit's flip-flop outputs get 10 ps of delay in a copy for this run. With none, a
# register behind a clock gate and buffers sees its edge after the new values of registers
# on the ungated clock and takes them a cycle early.
def delayed_cells(work):
    source = CELL_MODELS / "sg13g2_stdcell.v"
    if not source.is_file():
        fail(f"missing cell models {source}")
    modules = re.split(r"(?m)^(?=module )", source.read_text())
    patched = 0
    for index, module in enumerate(modules):
        if re.search(r"\bihp_dff\w*\s*\(", module):
            module, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #0.01 (\1,", module)
            if count == 0:
                fail(f"no output buffer in {module.split('(')[0]}")
            modules[index] = module
            patched += 1
    if patched == 0:
        fail(f"no flip-flop models found in {source}")
    target = work / "sg13g2_stdcell_delayed.v"
    target.write_text("".join(modules))
    return target, patched


# BROKEN COPY
# The register that drives PORT gets its RESET_B tied high.
def drop_reset(source, target, port):
    text = source.read_text()
    statement = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    assignment = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
    drivers = {}
    for match in statement.finditer(text):
        pins = dict(connection.findall(match[3]))
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin].strip()] = (match, pins)
    aliases = {left: right for left, right in assignment.findall(text)}
    net = port
    for _ in range(20):
        net = aliases.get(net, net)
        if net not in drivers:
            fail(f"no cell drives {net} on the way back from {port}")
        match, pins = drivers[net]
        if "RESET_B" in pins:
            start, end = match.span(3)
            body = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", match[3])
            target.write_text(text[:start] + body + text[end:])
            print(f"broken copy: {match[1]} {match[2].strip()} drives {port}, its RESET_B "
                  f"({pins['RESET_B'].strip()}) is tied high")
            return
        if not match[1].startswith("sg13g2_buf_") or "A" not in pins:
            fail(f"{port} comes from {match[1]} {match[2].strip()}, not from a register with a reset")
        net = pins["A"].strip()
    fail(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path, help="synthesised netlist (1_2_yosys.v) or a later one")
    parser.add_argument("--drop-reset", metavar="PORT", help="simulate a copy whose register behind PORT has no reset")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles watched")
    parser.add_argument("--work", type=pathlib.Path)
    arguments = parser.parse_args()

    name = "fourstate" if arguments.drop_reset is None else f"fourstate_no_reset_{arguments.drop_reset}"
    work = (arguments.work or ROOT / "build" / "netlist_checks" / name).resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlist = arguments.netlist.resolve()
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    if arguments.drop_reset is not None:
        if arguments.drop_reset not in OUTPUTS:
            fail(f"{arguments.drop_reset} is not a watched output")
        broken = work / "netlist_broken.v"
        drop_reset(netlist, broken, arguments.drop_reset)
        netlist = broken

    # BUILD
    cells, patched = delayed_cells(work)
    sram = LIBRARIES / "sg13g2_sram" / "verilog"
    sources = [CELL_MODELS / "sg13g2_udp.v", cells] + [sram / model for model in SRAM_MODELS]
    sources += [netlist, HERE / "fourstate_tb.sv"]
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")
    program = work / "fourstate.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(program)]
        + [str(source) for source in sources], work / "build.log", 1800)

    # RUN
    log = work / "fourstate.log"
    run(["vvp", "-n", str(program), f"+cycles={arguments.cycles}"], log, 1800)
    results = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"FOURSTATE (\w+) (\d+) (-?\d+) (\d+)", line)
        if match and match[1] in OUTPUTS and match[1] not in results:
            results[match[1]] = (int(match[2]), int(match[3]), int(match[4]))
        elif line == f"FOURSTATE DONE {arguments.cycles}":
            done = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+\w?s\)", line):
            continue
        else:
            fail(f"simulation line not understood: {line!r} ({log})")
    if not done or sorted(results) != sorted(OUTPUTS):
        fail(f"simulation ended before its summary ({log})")

    # VERDICT
    print(f"{patched} flip-flop models with a 10 ps output delay, {arguments.cycles} clk cycles watched")
    failures = []
    for port in OUTPUTS:
        count, first, high = results[port]
        if count:
            print(f"{port}: FAIL, X or Z in {count} cycles from cycle {first}, high in {high}")
            failures.append(f"{port} unknown in {count} cycles")
        else:
            print(f"{port}: pass, known in every cycle, high in {high}")

    # An idle slave raises its readies in alternate axil_clk cycles once out of reset.
    # Readies that never rise mean that the netlist never left reset.
    for port in READIES:
        if results[port][2] == 0:
            failures.append(f"{port} never rose, so the slave did not leave reset")
    if failures:
        fail("; ".join(failures))
    print(f"CHECK PASS {len(OUTPUTS)} control outputs known in every cycle after reset")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"CHECK FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"CHECK FAIL crash: {type(error).__name__}: {error}")
        sys.exit(1)
