#!/usr/bin/env python3
# Usage: tests/layout/topmetal2.py [--top CELL] [--work DIR] GDS
import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "layout"
KIT_DECK = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "ihp-sg13g2.drc")
TOPMETAL2 = 134
KIT_RULES = ["TM2.a", "TM2.b", "TM2.bR"]
THREADS = 4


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
    return pathlib.Path(log).read_text()


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def markers(report, rules):
    if not report.is_file():
        fail(f"no marker database {report}")
    root = ElementTree.parse(report).getroot()
    declared = {category.findtext("name", "").strip("'")
                for category in root.find("categories").findall("category")}
    missing = [rule for rule in rules if rule not in declared]
    if missing:
        fail(f"{report} has no category {', '.join(missing)}")
    counts = dict.fromkeys(rules, 0)
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        if category not in counts:
            fail(f"{report} has a marker of an unexpected rule {category}")
        counts[category] += int(item.findtext("multiplicity", "1"))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("--top", help="top cell, needed when the GDS has several")
    parser.add_argument("--work", type=pathlib.Path)
    arguments = parser.parse_args()

    gds = arguments.gds.resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    work = (arguments.work or ROOT / "build" / "netlist_checks" / "topmetal2" / gds.stem).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # SHAPES
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    top = arguments.top or (tops[0] if len(tops) == 1 else None)
    if top is None or layout.cell(top) is None:
        fail(f"top cell {top or 'not given'}, GDS has {', '.join(tops) or 'none'}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            iterator = layout.cell(top).begin_shapes_rec(index)
            shapes[info.datatype] = sum(1 for _ in iterator.each())
    drawn = shapes.get(0, 0)
    others = ", ".join(f"{count} on datatype {datatype}" for datatype, count in sorted(shapes.items())
                       if datatype != 0)
    print(f"{gds.name}, top cell {top}: {drawn} TopMetal2 shapes drawn" + (f", {others}" if others else ""))

    # OWN RULE
    own_report = work / "own.lyrdb"
    own_report.unlink(missing_ok=True)
    output = run(["klayout", "-b", "-r", str(HERE / "topmetal2_bR.drc"), "-rd", f"input={gds}",
                  "-rd", f"topcell={top}", "-rd", f"report={own_report}", "-rd", f"threads={THREADS}"],
                 work / "own.log", 7200)
    summary = re.search(r"^TOPMETAL2 shapes (\d+) wide (\d+) markers (\d+)$", output, re.M)
    if not summary:
        fail(f"own deck printed no summary ({work / 'own.log'})")
    if int(summary[1]) != drawn:
        fail(f"own deck saw {summary[1]} TopMetal2 shapes, the layout has {drawn}")
    own = markers(own_report, ["TM2.bR"])
    if own["TM2.bR"] != int(summary[3]):
        fail(f"own deck printed {summary[3]} markers and stored {own['TM2.bR']}")
    print(f"own TM2.bR: {counted(own['TM2.bR'], 'marker')}, {counted(int(summary[2]), 'wide part')}")

    # KIT RULES
    if not KIT_DECK.is_file():
        fail(f"no kit deck at {KIT_DECK}")
    kit_report = work / "kit.lyrdb"
    kit_report.unlink(missing_ok=True)
    switches = {"input": gds, "topcell": top, "report": kit_report, "log": work / "kit_deck.log",
                "tables": "topmetal2", "run_mode": "deep", "threads": THREADS}
    for switch in ("no_feol", "no_beol", "no_offgrid", "no_angle", "no_pin", "no_forbidden"):
        switches[switch] = "true"
    command = ["klayout", "-b", "-r", str(KIT_DECK)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    output = run(command, work / "kit.log", 7200)
    for rule in KIT_RULES:
        if f"Executing rule {rule}\n" not in output:
            fail(f"kit deck did not run {rule} ({work / 'kit.log'})")
    if "KLayout DRC run for tables 'topmetal2' completed" not in output:
        fail(f"kit deck did not complete ({work / 'kit.log'})")
    kit = markers(kit_report, KIT_RULES)
    print("kit " + ", ".join(f"{rule}: {counted(count, 'marker')}" for rule, count in kit.items()))

    # VERDICT
    failures = []
    if own["TM2.bR"]:
        failures.append(f"own TM2.bR finds {own['TM2.bR']}")
    failures += [f"kit {rule} finds {count}" for rule, count in kit.items() if count]
    if failures:
        fail(f"{gds.name}: " + ", ".join(failures))
    print(f"CHECK PASS {gds.name}: {drawn} TopMetal2 shapes, no TM2.bR marker")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"CHECK FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"CHECK FAIL crash: {type(error).__name__}: {error}")
        sys.exit(1)
