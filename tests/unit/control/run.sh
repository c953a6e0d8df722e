#!/usr/bin/env bash
# Builds the control unit benches in Verilator and runs each test, then each
# broken expectation, which must fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

rtl=rtl
build=build/control/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
failures=0

build() {
  local top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" --Mdir "$build/$top" -o "$top" "$@" >"$build/$top.build.log" 2>&1
}

run() {
  local top=$1
  local expect=$2
  shift 2
  local log="$build/$top.$(echo "$*" | tr ' +=/' '____').log"
  timeout 600 "$build/$top/$top" "$@" >"$log" 2>&1
  local verdict=fail
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    verdict=pass
  fi
  if [ "$verdict" = "$expect" ]; then
    echo "ok    $top $* ($verdict as expected)"
  else
    echo "WRONG $top $* ($verdict, expected $expect; see $log)"
    failures=$((failures + 1))
  fi
}

# REGISTER PATH
build tb_registers "$rtl/cbs_pkg.sv" "$rtl/cbs_reset_sync.sv" "$rtl/cbs_axil.sv" "$rtl/cbs_status.sv" \
  tests/unit/control/tb_registers.sv || { echo "build of tb_registers failed"; exit 1; }
for test in registers events same_cycle ready resets; do
  run tb_registers pass +test=$test
done
# each check once more with its expectation inverted, on the test that holds it
while read -r test broken; do
  run tb_registers fail +test=$test +break=$broken
done <<'LIST'
registers reset_value
registers write_ones
registers strobe
registers read_only
registers unmapped
registers status
events event_sticky
events event_clear_once
events event_wins
events event_irq
same_cycle same_cycle
same_cycle same_cycle_w1c
ready ready_once
resets reset_clk_release
resets reset_axil_first
resets reset_both
resets stall
LIST

# SEQUENCER
build tb_sequencer "$rtl/cbs_pkg.sv" "$rtl/cbs_sequencer.sv" tests/unit/control/tb_sequencer.sv \
  || { echo "build of tb_sequencer failed"; exit 1; }
for seed in 1 2 3; do
  run tb_sequencer pass +verilator+seed+$seed
done
for broken in reset_enables disabled arm_order arm_clock accept splice owner clock_enable clock_tail latency \
              busy_output idle order gap overrun accepts previous frame_previous previous_clear \
              idle_clocks reset_idle; do
  run tb_sequencer fail +break=$broken
done

# TOP
build tb_top "$rtl/cbs_pkg.sv" $(ls $rtl/*.sv | grep -v cbs_pkg) \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  tests/unit/control/tb_top.sv || { echo "build of tb_top failed"; exit 1; }
for test in frames boxes frame_stop restart_edge; do
  run tb_top pass +test=$test
done
while read -r test broken; do
  run tb_top fail +test=$test +break=$broken
done <<'LIST'
frames first_no_estimate
frames latency
frames estimate_x
frames estimate_y
frames frame_count
frames overrun
frames warp_gated
frames warp_output
frames first_beat
frames box_size
boxes box_zero
boxes box_read
frame_stop short_busy
frame_stop stop_zero
frame_stop stop_kept
frame_stop stop_skipped
frame_stop disabled_not_skipped
restart_edge restart_edge
restart_edge restart_transfer
LIST

echo "$failures wrong"
[ "$failures" -eq 0 ]
