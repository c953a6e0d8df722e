#!/usr/bin/env python3
"""Copy the peak RTL of one commit to reference/, every module renamed with the suffix _reference."""
import argparse
import pathlib
import re
import subprocess

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FILES = ["cbs_divider.sv", "cbs_peak.sv"]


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
        note = f"// Made by tests/formal/{HERE.name}/snapshot.py from rtl/{name} of commit {commit}.\n"
        (folder / name.replace(".sv", "_reference.sv")).write_text(note + text)


if __name__ == "__main__":
    main()
