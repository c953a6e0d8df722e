#!/usr/bin/env python3
"""Usage: views_corners.py SLOW.lib TYPICAL.lib FAST.lib"""
import re
import sys

# Every delay must fall from the slow view to the fast one. A view written in a session with
# several corners loaded has the slow corner's clock-to-output at the fast one.
DELAYS = ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path")


def delays(path):
    found = {}
    groups = []
    pin = related = kind = table = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if header:
                groups.append(header.group(1))
                if header.group(1) == "pin":
                    pin = header.group(2)
                elif header.group(1) == "timing":
                    related = kind = None
                elif header.group(1) in ("cell_rise", "cell_fall"):
                    table = header.group(1)
                continue
            if text == "}":
                if groups.pop() in ("cell_rise", "cell_fall"):
                    table = None
                continue
            attribute = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?;', text)
            if attribute:
                if attribute.group(1) == "related_pin":
                    related = attribute.group(2)
                else:
                    kind = attribute.group(2)
                continue
            values = re.match(r'values\("([^"]+)"', text)
            if values and table and kind in DELAYS:
                found[(pin, related or pin, kind, table)] = float(values.group(1).split(",")[0])
    if groups:
        raise SystemExit(f"FAIL {path}: {len(groups)} groups left open")
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    slow, typical, fast = (delays(path) for path in sys.argv[1:])
    failures = 0
    if not slow or slow.keys() != typical.keys() or slow.keys() != fast.keys():
        print(f"FAIL the views have {len(slow)}, {len(typical)} and {len(fast)} delay tables, not the same ones")
        failures += 1
    for key in sorted(slow.keys() & typical.keys() & fast.keys()):
        if not slow[key] > typical[key] > fast[key]:
            print(f"FAIL {' '.join(key)}: {slow[key]} slow, {typical[key]} typical, {fast[key]} fast")
            failures += 1
    print(f"corners: {len(slow)} delay tables compared")
    print(f"VIEW CHECK {'FAIL (' + str(failures) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
