#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $log_dir/$name.log)"
    tail -n 40 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
  grep -E "^SIGNOFF|FIGURE" "$log_dir/$name.log" || true
}

# FUNCTION CHECKS, BESIDE THE FLOW
# record compares the bench's figures with runs/signoff.csv.
signoff run signoff/crossbeam_stab.toml --only lock,design,bench,coverage,mutants,record -j 6 --out build/signoff/ci_function \
  >"$log_dir/function.log" 2>&1 &
function_pid=$!

# SPLICE REVISION'S BENCH, BESIDE THE FLOW
# record compares the bench's figures with the splice revision's rows of runs/signoff.csv.
(make splice-sources && signoff run signoff/crossbeam_stab_splice.toml --only bench,record -j 3 \
  --out build/signoff/ci_splice_function) >"$log_dir/splice_function.log" 2>&1 &
splice_pid=$!

# UNIT BENCHES, BESIDE THE FLOW
bash tests/unit/run_all.sh >"$log_dir/unit.log" 2>&1 &
unit_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
step stage_keys bash tests/flow/stage_test.sh
step frozen_except bash tests/flow/frozen_except_test.sh
step place make place
step floorplan_check make check-floorplan
step early signoff run signoff/crossbeam_stab.toml --early build/flow/results/ihp-sg13g2/crossbeam_stab/base/3_place.odb

# COLLECT
echo "=== unit"
if wait $unit_pid; then
  echo "PASS unit"
  passed=$((passed + 1))
else
  echo "FAIL unit"
  failed=$((failed + 1))
fi
grep -E "^(PASS|FAIL) unit" "$log_dir/unit.log" || true

echo "=== function"
if wait $function_pid; then
  echo "PASS function"
  passed=$((passed + 1))
else
  echo "FAIL function"
  tail -n 60 "$log_dir/function.log"
  failed=$((failed + 1))
fi
grep -E "^SIGNOFF|FIGURE|FAIL|OPEN" "$log_dir/function.log" | tail -n 40 || true

echo "=== splice_function"
if wait $splice_pid; then
  echo "PASS splice_function"
  passed=$((passed + 1))
else
  echo "FAIL splice_function"
  tail -n 60 "$log_dir/splice_function.log"
  failed=$((failed + 1))
fi
grep -E "^SIGNOFF|FIGURE|FAIL|OPEN" "$log_dir/splice_function.log" | tail -n 40 || true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
