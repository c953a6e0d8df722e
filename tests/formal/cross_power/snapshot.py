#!/usr/bin/env python3
"""Copy the cross-power RTL of one commit to tests/formal/cross_power/reference/.

Every module gets the suffix _reference, so that the copy and rtl/ can be
elaborated side by side in the equivalence miter.
"""
import argparse
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[3]
FILES = ["cbs_cordic.sv", "cbs_cross_power_multiply.sv", "cbs_cross_power.sv"]
MODULES = [name[:-3] for name in FILES]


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
        (folder / name.replace(".sv", "_reference.sv")).write_text(note + text)


if __name__ == "__main__":
    main()
