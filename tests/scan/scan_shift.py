#!/usr/bin/env python3
# Usage: tests/scan/scan_shift.py [--break-chain N] [--seed S] [--work DIR] DATABASE_OR_NETLIST SCAN_CHAINS_RPT
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "scan"
LIBRARIES = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = LIBRARIES / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
CHAINS = 8
MARGIN = 100


class CheckFailure(Exception):
    pass


def fail(reason):
    raise CheckFailure(reason)


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{pathlib.Path(command[0]).name} timed out after {timeout} s ({log})")
    if result.returncode != 0:
        fail(f"{pathlib.Path(command[0]).name} exited with {result.returncode} ({log})")


def plain(name):
    return name.replace("\\", "").strip()


# CHAIN REPORT
def read_chains(path):
    if not path.is_file():
        fail(f"no chain report at {path}")
    lockup = re.compile(r"chain (\d+) lockup (\S+) from (\S+) to (\S+)$")
    length = re.compile(r"chain (\d+) length (\d+) first (\S+) last (\S+)$")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if lockup.match(line):
            continue
        match = length.match(line)
        if not match:
            fail(f"line {number} of {path} is not understood: {line!r}")
        chain = int(match[1])
        if chain in chains:
            fail(f"chain {chain} has two lengths in {path}")
        chains[chain] = {"length": int(match[2]), "first": plain(match[3]), "last": plain(match[4])}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} gives chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# BROKEN COPY
def break_chain(source, target, chains, chain):
    text = source.read_text()
    statement = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    first = None
    flops = []
    for match in statement.finditer(text):
        if not match[1].startswith("sg13g2_sdf"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(match[3])}
        flops.append((match, pins))
        if plain(match[2]) == chains[chain]["first"]:
            first = pins
    if first is None:
        fail(f"first flop of chain {chain} ({chains[chain]['first']}) is not in {source}")
    for match, pins in flops:
        if pins.get("SCD") == first["Q"]:
            start, end = match.span(3)
            body = connection.sub(
                lambda pin: f".SCD({net_text(first['SCD'])})" if pin[1] == "SCD" else pin[0],
                match[3])
            target.write_text(text[:start] + body + text[end:])
            print(f"broken copy: SCD of {plain(match[2])} moved from {first['Q']} to {first['SCD']}, "
                  f"so {chains[chain]['first']} leaves chain {chain}")
            return
    fail(f"no scan flop follows {chains[chain]['first']} in {source}")


def net_text(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


# SIMULATION
def simulate(netlist, work, cycles, seed):
    cells = work / "cells_liberty.v"
    with open(work / "cells.ys", "w") as script:
        script.write(f"read_liberty -ignore_miss_func {CELL_LIBERTY}\n")
        script.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", str(work / "cells.ys")], work / "cells.log", 300)

    sram = LIBRARIES / "sg13g2_sram" / "verilog"
    sources = [str(cells), str(HERE / "sg13g2_slgcp_1.v")]
    sources += [str(sram / name) for name in SRAM_MODELS]
    sources += [str(netlist), str(HERE / "scan_shift_tb.sv")]
    for source in sources:
        if not pathlib.Path(source).is_file():
            fail(f"missing source {source}")
    objects = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
         "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
         "--Mdir", str(objects), "-o", "scan_shift"] + sources, work / "build.log", 3600)

    log = work / "shift.log"
    run([str(objects / "scan_shift"), f"+cycles={cycles}", "+verilator+rand+reset+2",
         f"+verilator+seed+{seed}"], log, 600)
    inputs = []
    outputs = []
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([0-9a-f]{2}) ([0-9a-f]{2})", line)
        if match and int(match[1]) == len(inputs) and not done:
            inputs.append(int(match[2], 16))
            outputs.append(int(match[3], 16))
        elif line == f"SHIFT DONE {cycles}" and len(inputs) == cycles:
            done = True
        elif re.match(r"- (\S+: Verilog \$finish|S i m u l a t i o n|Verilator: )", line):
            continue
        else:
            fail(f"simulation line not understood: {line!r} ({log})")
    if not done:
        fail(f"simulation stopped after {len(inputs)} of {cycles} cycles ({log})")
    return inputs, outputs


# COMPARISON
def returned_after(inputs, outputs, limit):
    for delay in range(limit + 1):
        if all(outputs[cycle] == inputs[cycle - delay] for cycle in range(delay, len(inputs))):
            return delay
    return None


def compare(chains, inputs, outputs):
    cycles = len(inputs)
    failures = []
    for chain, entry in sorted(chains.items()):
        bits_in = [(value >> chain) & 1 for value in inputs]
        bits_out = [(value >> chain) & 1 for value in outputs]
        length = entry["length"]
        if all(bits_out[cycle] == bits_in[cycle - length] for cycle in range(length, cycles)):
            print(f"chain {chain}: pass, pattern returns after {length} cycles, "
                  f"{cycles - length} bits compared")
            continue
        delay = returned_after(bits_in, bits_out, cycles - MARGIN)
        seen = "never returns" if delay is None else f"returns after {delay} cycles"
        print(f"chain {chain}: FAIL, report gives length {length}, pattern {seen}")
        failures.append(f"chain {chain} {seen} instead of {length}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="placed or routed .odb, or its .v netlist")
    parser.add_argument("report", type=pathlib.Path, help="scan_chains.rpt of the same run")
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain cut at its first flop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=pathlib.Path)
    arguments = parser.parse_args()

    name = "scan" if arguments.break_chain is None else f"scan_broken_{arguments.break_chain}"
    work = (arguments.work or ROOT / "build" / "netlist_checks" / name).resolve()
    work.mkdir(parents=True, exist_ok=True)
    os.environ["TMPDIR"] = "/tmp"

    chains = read_chains(arguments.report)
    design = arguments.design.resolve()
    if not design.is_file():
        fail(f"no design at {design}")
    netlist = work / "netlist.v"
    if design.suffix == ".odb":
        environment = dict(os.environ, SCAN_DATABASE=str(design), SCAN_NETLIST=str(netlist))
        netlist.unlink(missing_ok=True)
        run(["openroad", "-threads", "2", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")],
            work / "write_netlist.log", 900, environment)
    else:
        netlist.write_text(design.read_text())
    if not netlist.is_file() or "module crossbeam_stab" not in netlist.read_text():
        fail(f"no crossbeam_stab module in {netlist}")

    if arguments.break_chain is not None:
        if arguments.break_chain not in chains:
            fail(f"there is no chain {arguments.break_chain}")
        broken = work / "netlist_broken.v"
        break_chain(netlist, broken, chains, arguments.break_chain)
        netlist = broken

    cycles = 2 * max(entry["length"] for entry in chains.values()) + MARGIN
    inputs, outputs = simulate(netlist, work, cycles, arguments.seed)
    failures = compare(chains, inputs, outputs)
    if failures:
        fail("; ".join(failures))
    total = sum(entry["length"] for entry in chains.values())
    print(f"CHECK PASS {CHAINS} chains, {total} flops, {cycles} shift cycles")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"CHECK FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"CHECK FAIL crash: {type(error).__name__}: {error}")
        sys.exit(1)
