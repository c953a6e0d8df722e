# Run as: openroad -exit flow/clock_check.tcl, with CLOCK_ODB, MODE, CORNER and REPORT set,
# and CLOCK_SPEF for a routed layout.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
array set stdcell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $::env(CLOCK_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_lib($corner).lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_lib($corner).lib
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints $::env(MODE).sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set ::env(FLOW_DIR) [file dirname [info script]]
source $::env(FLOW_DIR)/clock_tree.tcl
set file [open $::env(REPORT) w]
puts $file "mode $::env(MODE), corner $corner"
set over [report_clock_trees $file]
puts $file ""
set late [report_sram_clocks $file]
puts $file ""
set worst_slew [report_clock_slew $file]

# AXIL_CLK BALANCE
# The balance is built in steps of one sg13g2_buf_4 (about 0.12 ns), so a mean register
# arrival within 0.15 ns of clk's counts as balanced.
set lag [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axil_clk $corner]}]
puts $file [format "axil_clk mean register arrival %.3f ns before clk's" $lag]
close $file

# WORST PATHS
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $::env(REPORT).setup
report_checks -path_delay min -digits 3 -fields {slew cap fanout} > $::env(REPORT).hold
report_worst_slack -max -digits 3 >> $::env(REPORT).setup
report_worst_slack -min -digits 3 >> $::env(REPORT).hold

set problems {}
if {$over} { lappend problems "$over leaves over their fanout limit" }
if {$late} { lappend problems "$late SRAM clock pins later than their tree's registers" }
if {abs($lag) > 0.15} { lappend problems [format "axil_clk %.3f ns off the mean arrival of clk" $lag] }

# The specification's limit on clock-pin slew is 150 ps at the typical corner.
if {$corner eq "typ" && $worst_slew > 0.150} { lappend problems [format "clock-pin slew %.3f ns over 0.150 ns" $worst_slew] }
if {[llength $problems]} {
  puts "CLOCK CHECK FAIL: [join $problems {, }]"
  exit 1
}
puts "CLOCK CHECK PASS"
