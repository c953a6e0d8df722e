#!/usr/bin/env python3
"""Copy the cross-power RTL of one commit to tests/formal/cross_power/reference/.

Every module gets the suffix _reference, so that the copy and rtl/ can be
elaborated side by side in the equivalence miter. The CORDIC's copy takes the
spectrum floor of the current RTL, both parts within +-5 give the phase 0, so
that the miter compares the restructured pipeline and not the floor.
"""
import argparse
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[3]
FILES = ["cbs_cordic.sv", "cbs_cross_power_multiply.sv", "cbs_cross_power.sv"]
MODULES = [name[:-3] for name in FILES]
ZERO = "zero[0] <= force_zero || (vector_re == 0 && vector_im == 0);"
FLOOR = ("zero[0] <= force_zero || (vector_re >= -17'sd5 && vector_re <= 17'sd5"
         " && vector_im >= -17'sd5 && vector_im <= 17'sd5);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", arguments.commit], cwd=ROOT,
                            check=True, capture_output=True, text=True).stdout.strip()
    folder = pathlib.Path(__file__).resolve().parent / "reference"
    folder.mkdir(exist_ok=True)
    pattern = re.compile(r"\b(" + "|".join(MODULES) + r")\b")
    for name in FILES:
        text = subprocess.run(["git", "show", f"{commit}:rtl/{name}"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
        text = pattern.sub(lambda match: match.group(1) + "_reference", text)
        note = f"// Made by tests/formal/cross_power/snapshot.py from rtl/{name} of commit {commit}.\n"
        if name == "cbs_cordic.sv":
            if text.count(ZERO) != 1:
                raise SystemExit(f"rtl/{name} of commit {commit}: the zero-vector line was not found")
            text = text.replace(ZERO, FLOOR)
            note = (f"// Made by tests/formal/cross_power/snapshot.py from rtl/{name} of commit {commit},"
                    " with the spectrum floor.\n")
        (folder / name.replace(".sv", "_reference.sv")).write_text(note + text)


if __name__ == "__main__":
    main()
