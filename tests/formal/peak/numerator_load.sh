#!/usr/bin/env bash
# numerator_load.sh [FOLDER]: the peak unit against the copy that loads its low numerator in every cycle
set -uo pipefail
cd "$(dirname "$0")"
export TMPDIR=/tmp
build=$(realpath -m "${1:-../../../build/peak/numerator_load}")
mkdir -p "$build"

python3 numerator_load.py || exit 1
for variant in load_running load_late; do
  if cmp -s <(tail -n +2 "variants/cbs_peak_$variant.sv" | sed "s/module cbs_peak_$variant/module cbs_peak/") \
      ../../../rtl/cbs_peak.sv; then
    echo "$variant copy is unchanged"
    exit 1
  fi
done

sby -f -d "$build/running" numerator_load.sby running >"$build/running.log" 2>&1 &
sby -f -d "$build/late" numerator_load.sby late >"$build/late.log" 2>&1 &
sby -f -d "$build/reach" numerator_load.sby reach >"$build/reach.log" 2>&1 &
wait

failures=0
for task in running reach; do
  if grep -q "DONE (PASS" "$build/$task.log"; then
    echo "$task: PASS"
    grep -m 1 "Elapsed clock time" "$build/$task.log"
  else
    echo "$task: FAIL (see $build/$task.log)"
    failures=$((failures + 1))
  fi
done
if grep -q "DONE (FAIL" "$build/late.log"; then
  echo "late: fails as it must"
  grep -m 1 "failed assertion" "$build/late.log"
else
  echo "late: did not fail (see $build/late.log)"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ]
