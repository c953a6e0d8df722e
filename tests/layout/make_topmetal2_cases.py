#!/usr/bin/env python3
# Usage: tests/layout/make_topmetal2_cases.py FOLDER
import pathlib
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# Pairs of parallel TopMetal2 lines: name, the two widths, run length and space in um.
# Every pair of the clean case stands at an edge of TM2.bR. Each broken case adds one
# pair that breaks it.
CLEAN = [
    ("wide lines at the rule's space", 6.0, 6.0, 100.0, 5.0),
    ("lines of exactly 5 um at 3 um", 5.0, 5.0, 100.0, 3.0),
    ("narrow lines at 3 um", 4.0, 4.0, 100.0, 3.0),
    ("wide lines at 3 um for exactly 50 um", 6.0, 6.0, 50.0, 3.0),
]
CASES = {
    "topmetal2_clean": CLEAN,
    "topmetal2_broken_wide": CLEAN + [("two wide lines at 3 um for 100 um", 6.0, 6.0, 100.0, 3.0)],
    "topmetal2_broken_mixed": CLEAN + [("wide and narrow line at 3 um for 100 um", 6.0, 4.0, 100.0, 3.0)],
}


def write_case(path, pairs):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    layer = layout.layer(*TOPMETAL2)
    y = 0.0
    for _, first_width, second_width, length, space in pairs:
        top.shapes(layer).insert(db.DBox(0.0, y, length, y + first_width))
        y += first_width + space
        top.shapes(layer).insert(db.DBox(0.0, y, length, y + second_width))
        y += second_width + 40.0
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} FOLDER")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, pairs in CASES.items():
        write_case(folder / f"{name}.gds", pairs)
        print(f"{name}.gds: " + "; ".join(pair[0] for pair in pairs))


if __name__ == "__main__":
    main()
