#!/usr/bin/env bash
# Usage: [TRACE_NAME=folder] tests/trace/compare_ports.sh REVISION
# Runs every testbench run on the RTL of REVISION and on the working tree, and compares the
# output-port digests edge by edge. Exits non-zero on any difference or failure.
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
revision=${1:?revision}
root=$PWD
work=$root/build/trace/${TRACE_NAME:-default}
old_tree=$work/tree_$(git rev-parse --short "$revision")
mkdir -p "$work"

# the old tree is the working tree with the RTL of REVISION, so both runs share one bench
rm -rf "$old_tree"
mkdir -p "$old_tree"
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$old_tree" -xf -
rm -rf "$old_tree/rtl"
git archive "$revision" rtl | tar -C "$old_tree" -xf - || exit 1

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$root/tb/tile_macro_check.sv"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$cells"
)

trace() {
  local tree=$1
  local name=$2
  local files
  files=$(python3 -c "import json,sys; d=json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" "$tree/design.json")
  (cd "$tree" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    --top-module port_trace -Itb -Irtl --Mdir "$work/obj_$name" -o port_trace \
    "${models[@]}" $files "$root/tests/trace/port_trace.sv") >"$work/$name.build.log" 2>&1 \
    || { echo "build failed: $work/$name.build.log"; return 1; }
  python3 -c "import json,sys; [print(p) for p in json.load(open(sys.argv[1]))['bench']['plusargs']]" "$tree/design.json" |
  while read -r plusargs; do
    local label
    label=$(echo "$plusargs" | tr ' +=' '_._')
    (cd "$tree" && timeout 900 "$work/obj_$name/port_trace" $plusargs +period_ns=8.51) >"$work/$name.$label.log" 2>&1
    grep "^PORT_TRACE" "$work/$name.$label.log" | sed "s/^/$label /"
    grep -E "^BENCH (PASS|FAIL)" "$work/$name.$label.log" | tail -n 1 | sed "s/^/$label /"
  done >"$work/$name.digests"
}

trace "$old_tree" old || exit 1
trace "$root" new || exit 1
rm -rf "$old_tree"

runs=$(python3 -c "import json; print(len(json.load(open('design.json'))['bench']['plusargs']))")
if [ "$(grep -c 'BENCH PASS' "$work/old.digests")" -ne "$runs" ] || [ "$(grep -c 'BENCH PASS' "$work/new.digests")" -ne "$runs" ]; then
  echo "A RUN DID NOT PASS"
  grep "BENCH" "$work/old.digests" "$work/new.digests"
  exit 1
fi

if diff "$work/old.digests" "$work/new.digests" >"$work/digests.diff"; then
  echo "PORT TRACES IDENTICAL ($(grep -c 'end cycle' "$work/new.digests") runs)"
  grep "end cycle" "$work/new.digests"
else
  echo "PORT TRACES DIFFER"
  head -n 20 "$work/digests.diff"
  exit 1
fi
