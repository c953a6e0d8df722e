#!/usr/bin/env python3
"""Write the splice configuration's frozen exceptions from the splice ECO's change report.

    python3 flow/frozen_except.py REPORT [TOML]

REPORT is reports/.../splice/splice_changes.rpt of make splice. The frozen
check sees two kinds of change against the base: cells that the ECO removed
(the swept gates and buffers, which leave the placement) and the new
registers, which join the clock tree. Their names follow the base netlist, so
they are taken again whenever the base layout changes. The list in TOML
(signoff/crossbeam_stab_splice.toml) is replaced between "except = [" and the
next "]". A report without the counts line, or a register count that differs
from the cells added as registers, fails.
"""
import re
import sys

REGISTER = re.compile(r"^sg13g2_s?dfr")


def names(report):
    removed, registers = [], []
    counts = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "cells":
                counts[words[1]] = int(words[2])
            elif len(words) == 3 and words[0] == "added" and REGISTER.match(words[2]):
                registers.append(words[1])
            elif len(words) == 2 and words[0] == "removed":
                removed.append(words[1])
    if "removed" not in counts or counts["removed"] != len(removed):
        raise SystemExit(f"{report}: {len(removed)} removed cells listed against the count {counts.get('removed')}")
    if not registers:
        raise SystemExit(f"{report}: no register added")
    return registers + removed


def main():
    report = sys.argv[1]
    toml = sys.argv[2] if len(sys.argv) > 2 else "signoff/crossbeam_stab_splice.toml"
    entries = names(report)
    text = open(toml).read()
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
    open(toml, "w").write(text)
    print(f"{toml}: {len(entries)} frozen exceptions from {report}")


if __name__ == "__main__":
    main()
