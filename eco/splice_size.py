import re
import sys


def module_cells(path):
    """Cells and flip-flops of every module in a Yosys stat report, by instance path."""
    modules = {}
    name = None
    for line in open(path):
        heading = re.match(r"=== (\S+) ===", line)
        if heading:
            name = heading.group(1).split("$")[-1]
            modules[name] = {"cells": 0, "flops": 0}
            continue
        count = re.match(r"\s+(\d+)\s+(?:\S+\s+)?(cells|sg13g2_\w+|\$_\w+)$", line)
        if name and count:
            if count.group(2) == "cells":
                modules[name]["cells"] = int(count.group(1))
            elif count.group(2).startswith(("sg13g2_df", "$_DFF", "$_SDFF")):
                modules[name]["flops"] += int(count.group(1))
        if line.startswith("=== design hierarchy ==="):
            name = None
    return modules


def main(base_path, splice_path):
    base = module_cells(base_path)
    splice = module_cells(splice_path)
    if not base or set(base) != set(splice):
        raise SystemExit("the two reports do not hold the same modules")
    total = {"cells": 0, "flops": 0}
    print("%-48s %8s %8s %6s %6s" % ("module", "base", "splice", "cells", "flops"))
    for name in sorted(base):
        change = {key: splice[name][key] - base[name][key] for key in total}
        for key in total:
            total[key] += change[key]
        if change["cells"] or change["flops"]:
            print("%-48s %8d %8d %+6d %+6d" % (name, base[name]["cells"], splice[name]["cells"],
                                              change["cells"], change["flops"]))
    print("%-48s %8d %8d %+6d %+6d" % ("all modules", sum(module["cells"] for module in base.values()),
                                      sum(module["cells"] for module in splice.values()),
                                      total["cells"], total["flops"]))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: splice_size.py BASE_STAT SPLICE_STAT")
    main(*sys.argv[1:])
