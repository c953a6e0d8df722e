source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# CONSTRAINTS
# An endpoint or an output without a check means a constraint is missing, so the flow
# stops. Of the inputs, only the resets (bounded by set_max_delay) and test_mode (still
# in every mode) go without an input delay.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops > $reports/check_setup_placed.rpt
set problems {}
set section ""
set file [open $reports/check_setup_placed.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    set section $message
    if {![string match "*input ports missing set_input_delay*" $message]
        && ![string match "*input port missing set_input_delay*" $message]} {
      lappend problems $message
    }
  } elseif {[string match "*set_input_delay*" $section] && [string trim $line] ni {"" rst_n axil_rst_n test_mode}} {
    lappend problems "input [string trim $line] has no input delay"
  }
}
close $file
if {[llength $problems]} {
  utl::error FLW 951 "constraints incomplete: [join $problems {; }]"
}

# REPAIR
# Setup is repaired here with ideal clocks, so that high-fanout nets get proper buffer
# trees instead of the chains of small buffers that repair_design leaves. The clock tree
# stage repairs again against the built tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 20 -verbose
detailed_placement
check_placement -verbose

# SUPPLIES
# Cells added by repair join the grid here, and every supply pin must then be on it.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 950 "$floating supply pins on no net after placement"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_placed_$net.rpt
}

# TIMING
# Slow corner with scan flops, clock gates, derates and uncertainty in, ideal clocks.
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/timing_placed_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 \
  > $reports/hold_placed_fast.rpt
set summary [open $reports/timing_placed.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  puts $summary [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner $setup $total $hold]
}
close $summary
