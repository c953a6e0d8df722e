#!/usr/bin/env bash
# Runs every unit testbench and model test; exits non-zero if any fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
log_dir=build/unit_logs
mkdir -p "$log_dir"
failed=0

unit() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS unit $name ($((SECONDS - start)) s)"
  else
    echo "FAIL unit $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 20 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

unit control bash tests/unit/control/run.sh
unit capture make -C tests/unit/capture all
unit transform make -C tests/unit/transform all
unit cross_power make -C tests/unit/cross_power all
unit peak bash tests/unit/peak/run.sh
unit smoother bash tests/unit/smoother/run.sh
unit warp make -C tests/unit/warp all
unit tile_bank bash tests/unit/tile_bank/run.sh

[ "$failed" -eq 0 ]
