yosys -import

# Usage: yosys -c eco/splice_size.tcl -- TREE REPORT cells|gates
# The files of design.json are read from TREE/rtl and modules keep their hierarchy.
# cells maps them to the kit's cells for area without a clock target. gates stops
# before ABC and counts Yosys's own gates, which do not move where the RTL did not.
set root [file normalize [file join [file dirname [info script]] ..]]
set tree [file normalize [lindex $argv 0]]
set report [lindex $argv 1]
set mode [lindex $argv 2]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $liberty
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set design [open [file join $root design.json]]
set files {}
foreach path [regexp -all -inline {"rtl/[^"]+\.sv"} [read $design]] {
  lappend files [file join $tree [string trim $path {"}]]
}
close $design

read_slang {*}$files --top crossbeam_stab --best-effort-hierarchy
if {$mode eq "gates"} {
  synth -top crossbeam_stab -noabc
  chformal -remove
  opt_clean
  tee -o $report stat
} elseif {$mode eq "cells"} {
  synth -top crossbeam_stab
  chformal -remove
  dfflibmap -liberty $liberty
  abc -liberty $liberty
  opt_clean
  tee -o $report stat -liberty $liberty
} else {
  error "mode must be cells or gates, not $mode"
}
