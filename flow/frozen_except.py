#!/usr/bin/env python3
"""Write the splice configuration's frozen exceptions from the splice flow's change reports.

    python3 flow/frozen_except.py [--toml TOML] ECO_REPORT [STAGE_REPORT ...]

ECO_REPORT is reports/.../splice/splice_changes.rpt of make splice, and each
STAGE_REPORT a later stage's NAME_changes.rpt (flow/repair_check.tcl), in the
order in which they ran. The frozen check sees three kinds of change against
the base: the new registers, which join the clock tree, the cells that left
the placement (the ECO's swept gates and buffers, and any that a later stage
removed), and the cells that a stage moved, such as one that a repair round
sized up where it no longer fit. Cells that the ECO or a later stage added are
not the base's, so their moves and removals are left out. Their names follow
the base netlist, so they are taken again whenever the base layout changes. The
list in TOML (signoff/crossbeam_stab_splice.toml) is replaced between
"except = [" and the next "]". A report without its counts lines, or whose
counts differ from the cells that it lists, fails.
"""
import argparse
import re

REGISTER = re.compile(r"^sg13g2_s?dfr")
KINDS = ("added", "moved", "removed")


def read_report(report):
    listed = {kind: [] for kind in KINDS}
    registers = []
    counts = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "cells":
                counts[words[1]] = int(words[2])
            elif len(words) == 3 and words[0] == "added":
                listed["added"].append(words[1])
                if REGISTER.match(words[2]):
                    registers.append(words[1])
            elif len(words) == 2 and words[0] in ("moved", "removed"):
                listed[words[0]].append(words[1])
    for kind in KINDS:
        if counts.get(kind) != len(listed[kind]):
            raise SystemExit(f"{report}: {len(listed[kind])} {kind} cells listed against the count {counts.get(kind)}")
    return listed, registers


def names(eco_report, stage_reports):
    listed, registers = read_report(eco_report)
    if not registers:
        raise SystemExit(f"{eco_report}: no register added")
    added = set(listed["added"])
    entries = registers + listed["removed"] + [name for name in listed["moved"] if name not in added]
    for report in stage_reports:
        stage, _ = read_report(report)
        for name in stage["moved"] + stage["removed"]:
            if name not in added and name not in entries:
                entries.append(name)
        added.update(stage["added"])
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", default="signoff/crossbeam_stab_splice.toml")
    parser.add_argument("eco_report")
    parser.add_argument("stage_reports", nargs="*")
    arguments = parser.parse_args()
    entries = names(arguments.eco_report, arguments.stage_reports)
    text = open(arguments.toml).read()
    start = text.index("except = [")
    end = text.index("]", start)
    lines, line = [], ""
    for entry in entries:
        item = ' "%s",' % entry
        if len(line) + len(item) > 92:
            lines.append(line.rstrip())
            line = ""
        line += item
    lines.append(line.rstrip().rstrip(","))
    text = text[:start] + "except = [\n" + "\n".join(" " + part for part in lines) + "\n" + text[end:]
    open(arguments.toml, "w").write(text)
    print(f"{arguments.toml}: {len(entries)} frozen exceptions from {1 + len(arguments.stage_reports)} reports")


if __name__ == "__main__":
    main()
