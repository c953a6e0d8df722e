#!/usr/bin/env bash
# Builds cbs_tile_bank on the tile macro model and runs the cases of tile_bank_tb.sv.
# The apart and ones cases must pass, the model's $error must stop the same and stuck
# cases, and the unarmed case must fail at its end. Exits non-zero otherwise.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/tile_bank
out=$root/build/tile_bank/unit
model=${TILE_MACRO_MODEL:-$root/tb/tile_macro_model.sv}
export TMPDIR=/tmp
mkdir -p "$out"
status=0

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tile_bank_tb -Mdir "$out/obj" -o tile_bank_tb \
  "$root/rtl/cbs_pkg.sv" "$root/tb/tile_macro_check.sv" "$model" "$root/rtl/cbs_tile_bank.sv" "$here/tile_bank_tb.sv" \
  >"$out/build.log" 2>&1 || { echo "FAIL build (see $out/build.log)"; exit 1; }

run() {
  local name=$1
  shift
  timeout 60 "$out/obj/tile_bank_tb" "$@" >"$out/$name.log" 2>&1
  echo $?
}

for name in apart ones; do
  if [ "$name" = ones ]; then
    code=$(run $name +case=ones +verilator+rand+reset+1)
  else
    code=$(run $name +case=$name)
  fi
  if [ "$code" -eq 0 ] && grep -q "^BENCH PASS" "$out/$name.log" \
     && ! grep -qE "BENCH FAIL|%Error|same-address" "$out/$name.log"; then
    echo "PASS case $name$(grep -m 1 '^start state' "$out/$name.log" | sed 's/^/: /')"
  else
    echo "FAIL case $name (exit $code, see $out/$name.log)"
    grep -E "BENCH|Error" "$out/$name.log" | head -5
    status=1
  fi
done

# the model must stop the run on a read and a write of one address at one edge, also
# when port A's read enable is stuck at 1 from the start
for name in same stuck; do
  code=$(run $name +case=$name)
  if [ "$code" -ne 0 ] && grep -q "same-address access at .*port A reads and port B writes address 5" "$out/$name.log" \
     && ! grep -q "^BENCH PASS" "$out/$name.log"; then
    echo "PASS case $name is stopped by the model: $(grep -m 1 'same-address' "$out/$name.log")"
  else
    echo "FAIL case $name was not stopped by the model's check (exit $code, see $out/$name.log)"
    status=1
  fi
done

# a bench that never arms the check must fail at the end of its run; Verilator prints the
# error of a final block but does not change the exit status, so the line decides
code=$(run unarmed +case=unarmed)
if grep -q "%Error: .*the same-address check never armed" "$out/unarmed.log"; then
  echo "PASS case unarmed fails: $(grep -m 1 'never armed' "$out/unarmed.log")"
else
  echo "FAIL case unarmed did not fail on the unarmed check (exit $code, see $out/unarmed.log)"
  status=1
fi

exit $status
