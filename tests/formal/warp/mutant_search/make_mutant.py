#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
text = source.read_text()

text, renamed = re.subn(r"^module cbs_warp$", "module cbs_warp_mutant", text, flags=re.M)
text, stuck = re.subn(
    r"job_pending_copy\[copy\] <= job_pending_next;",
    "job_pending_copy[copy] <= (copy == BANK_LOW) ? 1'b0 : job_pending_next;",
    text,
)
if renamed != 1 or stuck != 1:
    sys.exit(f"{source}: expected one module line and one job_pending_copy update, found {renamed} and {stuck}")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
