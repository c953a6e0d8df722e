#!/usr/bin/env python3
"""Write the two copies of the peak unit that numerator_load.sby compares with rtl/cbs_peak.sv.

variants/cbs_peak_load_running.sv loads the mean division's low numerator in
every cycle of the step, which is what the sign-off's mutants 4 and 90 make of
the load flag. variants/cbs_peak_load_late.sv loads it one count late and must
fail.
"""
import pathlib
import re
import subprocess

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

FLAG = ("at_low_numerator <= running_next && (count_next == 7'(MEAN_LOAD_X) "
        "|| count_next == 7'(MEAN_LOAD_Y - 1));")
VARIANTS = {
    "load_running": "at_low_numerator <= running_next;",
    "load_late": ("at_low_numerator <= running_next && (count_next == 7'(MEAN_LOAD_X + 1) "
                  "|| count_next == 7'(MEAN_LOAD_Y - 1));"),
}


def main():
    source = (ROOT / "rtl" / "cbs_peak.sv").read_text()
    if source.count(FLAG) != 1:
        raise SystemExit("rtl/cbs_peak.sv no longer holds the numerator load flag as written here")
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl/cbs_peak.sv"], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.strip()
    folder = HERE / "variants"
    folder.mkdir(exist_ok=True)
    for name, flag in VARIANTS.items():
        text = re.sub(r"\bmodule cbs_peak\b", "module cbs_peak_" + name, source.replace(FLAG, flag))
        note = f"// Made by tests/formal/peak/numerator_load.py from rtl/cbs_peak.sv of commit {commit}.\n"
        (folder / f"cbs_peak_{name}.sv").write_text(note + text)


if __name__ == "__main__":
    main()
