#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")"
export TMPDIR=/tmp
build=../../../build/control/formal
mkdir -p "$build/broken"

# bank 7 keeps the transform as its owner through the peak step
sed 's/bank_owner\[bank\] <= owner_next;/bank_owner[bank] <= (bank == 7 \&\& owner_next == OWNER_PEAK) ? OWNER_TRANSFORM : owner_next;/' \
  ../../../rtl/crossbeam_stab.sv >"$build/broken/crossbeam_stab.sv"

# the peak gets the raw box fields again
mkdir -p "$build/raw_box"
sed 's/<= box_size(\([a-z_]*\));/<= \1;/' ../../../rtl/crossbeam_stab.sv >"$build/raw_box/crossbeam_stab.sv"

for task in broken raw_box; do
  if cmp -s ../../../rtl/crossbeam_stab.sv "$build/$task/crossbeam_stab.sv"; then
    echo "$task copy is unchanged"
    exit 1
  fi
done

sby -f -d "$build/equal" control_equivalence.sby equal >"$build/equal.log" 2>&1 &
sby -f -d "$build/broken_run" control_equivalence.sby broken >"$build/broken.log" 2>&1 &
sby -f -d "$build/raw_box_run" control_equivalence.sby raw_box >"$build/raw_box.log" 2>&1 &
wait

failures=0
if grep -q "DONE (PASS" "$build/equal.log"; then
  echo "equal: PASS"
  grep -m 1 "Elapsed clock time" "$build/equal.log"
else
  echo "equal: FAIL (see $build/equal.log)"
  failures=$((failures + 1))
fi
for task in broken raw_box; do
  if grep -q "DONE (FAIL" "$build/$task.log"; then
    echo "$task: fails as it must"
    grep -m 2 -E "Assert failed|failed assertion" "$build/$task.log"
  else
    echo "$task: did not fail (see $build/$task.log)"
    failures=$((failures + 1))
  fi
done

[ "$failures" -eq 0 ]
