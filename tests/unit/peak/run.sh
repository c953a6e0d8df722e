#!/usr/bin/env bash
# Exits non-zero when a run fails or when the broken-expectation run passes.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/peak
out=$root/build/peak_smoother/peak
export TMPDIR=/tmp
mkdir -p "$out"
status=0

python3 "$here/make_cases.py" "$out/cases" || exit 1
python3 "$here/make_cases.py" "$out/broken" --break || exit 1

for lanes in 2 4; do
  verilator --binary --timing -j 2 -Wno-fatal -GLANES=$lanes --top-module cbs_peak_tb \
    -Mdir "$out/obj_lanes$lanes" -o cbs_peak_tb \
    "$root/rtl/cbs_pkg.sv" "$root/rtl/cbs_divider.sv" "$root/rtl/cbs_peak.sv" "$here/cbs_peak_tb.sv" \
    >"$out/build_lanes$lanes.log" 2>&1 || { echo "FAIL build LANES=$lanes (see $out/build_lanes$lanes.log)"; exit 1; }

  "$out/obj_lanes$lanes/cbs_peak_tb" +data="$out/cases" >"$out/run_lanes$lanes.log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$out/run_lanes$lanes.log" && ! grep -qE "ERROR|BENCH FAIL" "$out/run_lanes$lanes.log"; then
    echo "PASS cases LANES=$lanes: $(grep 'longest step' "$out/run_lanes$lanes.log")"
  else
    echo "FAIL cases LANES=$lanes"
    grep -E "ERROR|BENCH" "$out/run_lanes$lanes.log" | head -20
    status=1
  fi
done

# The same bench must fail when one expected value is off by one LSB
"$out/obj_lanes2/cbs_peak_tb" +data="$out/broken" >"$out/run_broken.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "BENCH FAIL" "$out/run_broken.log"; then
  echo "PASS broken expectation is caught: $(grep -m 1 ERROR "$out/run_broken.log")"
else
  echo "FAIL broken expectation was not caught"
  status=1
fi

exit $status
