#!/usr/bin/env python3
"""Copy the smoother RTL of one commit to reference/, every module renamed with the suffix _reference.

The copy takes the correction's sign of the current RTL, m - p, so that the
miter compares the restructured datapath and not the sign.
"""
import argparse
import pathlib
import re
import subprocess

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FILES = ["cbs_smoother.sv"]
SIGN = re.compile(r"biased = \(STATE_WIDTH \+ 1\)'\(state\) \+ \(STATE_WIDTH \+ 1\)'\(2 \*\* \(STATE_FRACTION - 1\)\);")
NEGATED = "biased = ~(STATE_WIDTH + 1)'(state) + (STATE_WIDTH + 1)'(2 ** (STATE_FRACTION - 1) + 1);"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", arguments.commit], cwd=ROOT,
                            check=True, capture_output=True, text=True).stdout.strip()
    folder = HERE / "reference"
    folder.mkdir(exist_ok=True)
    modules = [name[:-3] for name in FILES]
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for name in FILES:
        text = subprocess.run(["git", "show", f"{commit}:rtl/{name}"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
        text = pattern.sub(lambda match: match.group(1) + "_reference", text)
        text, count = SIGN.subn(NEGATED, text)
        if count != 1:
            raise SystemExit(f"rtl/{name} of commit {commit}: the correction's rounding line was not found")
        note = (f"// Made by tests/formal/{HERE.name}/snapshot.py from rtl/{name} of commit {commit},"
                " with the correction negated.\n")
        (folder / name.replace(".sv", "_reference.sv")).write_text(note + text)


if __name__ == "__main__":
    main()
