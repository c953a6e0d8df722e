#!/usr/bin/env bash
# Usage: [OWN_MODEL=file] tests/trace/compare_models.sh [DESIGN_JSON ...]
# Runs every testbench run of each design (default: the base, design.json, and the splice
# revision, build/splice/design.json from make splice-sources) twice: with the kit's
# functional model of the tile banks' macro RM_IHPSG13_2P_512x32_c2_bm_bist, and with the
# project's model tb/tile_macro_model.sv, which adds the same-address check. The output
# ports' digests must be identical edge by edge, every run must pass with both models, and
# the project's model must report no same-address access. Exits non-zero otherwise.
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
root=$PWD
work=$root/build/trace/models
mkdir -p "$work"
designs=("$@")
[ ${#designs[@]} -gt 0 ] || designs=(design.json build/splice/design.json)

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
common=(
  "$root/tb/tile_macro_check.sv"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
kit_model=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v")
own_model=("${OWN_MODEL:-$root/tb/tile_macro_model.sv}")

field() {
  python3 -c "import json,sys; d=json.load(open(sys.argv[1])); v=eval(sys.argv[2]); print('\n'.join(v) if isinstance(v, list) else v)" "$@"
}

trace() {
  local json=$1 name=$2
  shift 2
  local files incs=()
  files=$(field "$json" "d['files'] + d['bench']['files']" | tr '\n' ' ')
  while read -r inc; do [ -n "$inc" ] && incs+=("-I$inc"); done < <(field "$json" "d['bench']['inc'] + d['inc']")
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
    --top-module port_trace "${incs[@]}" -Irtl --Mdir "$work/obj_$name" -o port_trace \
    "$@" "${common[@]}" $files "$root/tests/trace/port_trace.sv" >"$work/$name.build.log" 2>&1 \
    || { echo "build failed: $work/$name.build.log"; return 1; }
  field "$json" "d['bench']['plusargs']" | while read -r plusargs; do
    local label
    label=$(echo "$plusargs" | tr ' +=' '_._')
    timeout 900 "$work/obj_$name/port_trace" $plusargs +period_ns=8.51 >"$work/$name.$label.log" 2>&1
    echo "$label exit $?"
    grep "^PORT_TRACE" "$work/$name.$label.log" | sed "s/^/$label /"
    grep -E "^BENCH (PASS|FAIL)" "$work/$name.$label.log" | tail -n 1 | sed "s/^/$label /"
  done >"$work/$name.digests"
}

status=0
for json in "${designs[@]}"; do
  [ -f "$json" ] || { echo "MISSING $json"; status=1; continue; }
  tag=$(basename "$(dirname "$(realpath "$json")")")
  [ "$(realpath "$json")" = "$root/design.json" ] && tag=base
  runs=$(field "$json" "len(d['bench']['plusargs'])")
  trace "$json" "${tag}_kit" "${kit_model[@]}" & kit_pid=$!
  trace "$json" "${tag}_own" "${own_model[@]}" & own_pid=$!
  wait $kit_pid || status=1
  wait $own_pid || status=1
  for model in kit own; do
    passed=$(grep -c "BENCH PASS" "$work/${tag}_$model.digests")
    clean=$(grep -c " exit 0$" "$work/${tag}_$model.digests")
    if [ "$passed" -ne "$runs" ] || [ "$clean" -ne "$runs" ]; then
      echo "$json: A RUN DID NOT PASS with the $model model ($passed of $runs passed)"
      grep -E "exit|BENCH" "$work/${tag}_$model.digests"
      status=1
    fi
  done
  if grep -l "same-address" "$work/${tag}_own".*.log; then
    echo "$json: THE MODEL REPORTED A SAME-ADDRESS ACCESS"
    status=1
  fi
  if diff "$work/${tag}_kit.digests" "$work/${tag}_own.digests" >"$work/${tag}.diff"; then
    echo "$json: PORT TRACES IDENTICAL ($(grep -c 'end cycle' "$work/${tag}_own.digests") runs, kit model and tb/tile_macro_model.sv)"
    grep "end cycle" "$work/${tag}_own.digests"
  else
    echo "$json: PORT TRACES DIFFER"
    head -n 20 "$work/${tag}.diff"
    status=1
  fi
done
exit $status
