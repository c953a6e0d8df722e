#!/usr/bin/env bash
# Proves the smoother's multiplier and accumulator logic against plain
# arithmetic, then sees each proof fail with the expected value off by 64.
# The equivalence miter assumes both facts. Exits non-zero on any other outcome.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/smoother
out=$root/build/smoother/formal/arithmetic
export TMPDIR=/tmp
mkdir -p "$out"
status=0

yosys -q -l "$out/cut.log" -p "read_slang $root/rtl/cbs_smoother.sv --top cbs_smoother; hierarchy -top cbs_smoother; proc; flatten; opt_clean
  expose -cut w:operand w:multiply_slice w:sum_save w:sum_carry w:product_save w:product_carry w:product_shift w:accumulate_first
  expose w:product_save_next w:product_carry_next w:sum_save_next w:sum_carry_next
  rename cbs_smoother smoother_arithmetic; opt_clean; write_verilog -noattr $out/cut.v" 2>>"$out/cut.log" || exit 1

check() {
  local name=$1
  local offset=$2
  local label=$3
  yosys -q -l "$out/$label.log" -p "read_verilog -D OFFSET=$offset $out/cut.v $here/$name.v; hierarchy -top $name
    proc; flatten; opt -full; techmap; opt; aigmap; opt_clean; write_aiger -zinit $out/$label.aig" 2>>"$out/$label.log" || return 2
  yosys-abc -c "read_aiger $out/$label.aig; strash; iprove" >"$out/$label.abc" 2>&1 || return 2
  grep -q "^UNSATISFIABLE" "$out/$label.abc" && return 0
  grep -q "^SATISFIABLE" "$out/$label.abc" && return 1
  return 2
}

for name in multiply_check accumulate_check; do
  check $name "47'd0" $name
  case $? in
    0) echo "PASS $name proved ($(grep -o 'Time = *[0-9.]* sec' "$out/$name.abc"))" ;;
    *) echo "FAIL $name not proved"; status=1 ;;
  esac
  check $name "47'd64" ${name}_broken
  case $? in
    1) echo "PASS $name fails when the expected value is off by 64" ;;
    *) echo "FAIL $name did not fail on the wrong expectation"; status=1 ;;
  esac
done

exit $status
