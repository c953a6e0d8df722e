#!/usr/bin/env bash
# Exits non-zero when the run fails or when the broken-expectation run passes.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/smoother
out=$root/build/peak_smoother/smoother
export TMPDIR=/tmp
mkdir -p "$out"
status=0

python3 "$here/make_cases.py" "$out/cases" || exit 1
python3 "$here/make_cases.py" "$out/broken" --break || exit 1

verilator --binary --timing -j 2 -Wno-fatal --top-module cbs_smoother_tb \
  -Mdir "$out/obj" -o cbs_smoother_tb \
  "$root/rtl/cbs_smoother.sv" "$here/cbs_smoother_tb.sv" \
  >"$out/build.log" 2>&1 || { echo "FAIL build (see $out/build.log)"; exit 1; }

"$out/obj/cbs_smoother_tb" +data="$out/cases" >"$out/run.log" 2>&1
code=$?
if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$out/run.log" && ! grep -qE "ERROR|BENCH FAIL" "$out/run.log"; then
  echo "PASS sequences: $(grep 'longest step' "$out/run.log")"
else
  echo "FAIL sequences"
  grep -E "ERROR|BENCH" "$out/run.log" | head -20
  status=1
fi

# The same bench must fail when one expected value is off by one LSB
"$out/obj/cbs_smoother_tb" +data="$out/broken" >"$out/run_broken.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "BENCH FAIL" "$out/run_broken.log"; then
  echo "PASS broken expectation is caught: $(grep -m 1 ERROR "$out/run_broken.log")"
else
  echo "FAIL broken expectation was not caught"
  status=1
fi

exit $status
