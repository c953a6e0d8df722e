source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT).odb $::env(REPAIR_INPUT).sdc
source $::env(FLOW_DIR)/set_rc.tcl
set reports $::env(REPORTS_DIR)

# PARASITICS
# The sign-off's own extraction of this database, already scaled per corner.
read_spef -corner slow $::env(REPAIR_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(REPAIR_PARASITICS)/fast_1p32V_m40C.spef

# CONSTRAINTS
# Timed in func mode, as the sign-off times setup. The flow's own SDC leaves scan_en free
# at the clk period, which puts a setup miss on the scan enable tree that no sign-off mode
# has (-0.84 ns on route 4d's repaired layout). The port budgets count from this layout's
# clock arrivals.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

# FIGURES
proc endpoint_misses {corner side} {
  return [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}

# Pins over a slew or capacitance limit at either corner, as {pin check corner} lists.
# The worst pins are listed in full: -violators leaves out a pin that is over its limit by
# less than the report's rounding (300.9 fF against 300 fF on route 4d's repaired layout,
# which the sign-off counts).
proc electrical_misses {{file ""}} {
  set found {}
  set count 10000
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      set report [expr {$file eq "" ? "$::env(REPORTS_DIR)/electrical.rpt" : "${file}_${check}_$corner.rpt"}]
      report_check_types -scenes $corner -$check -max_count $count -digits 6 -no_line_splits > $report
      set stream [open $report]
      set listed 0
      set last ""
      foreach line [split [read $stream] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \((VIOLATED|MET)\)} $line -> pin last]} continue
        incr listed
        if {$last eq "VIOLATED"} { lappend found [list $pin $check $corner] }
      }
      close $stream
      if {!$listed} {
        utl::error FLW 978 "no pin read from $report"
      }
      if {$last eq "VIOLATED"} {
        utl::error FLW 979 "$check at $corner: all $listed pins listed miss, so the count is incomplete"
      }
    }
  }
  return $found
}

proc report_figures {label} {
  set prefix $::env(REPORTS_DIR)/$label
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -digits 3 -fields {capacitance slew} > ${prefix}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -digits 3 -fields {capacitance slew} > ${prefix}_hold_$corner.rpt
    set setup [format %.3f [sta::worst_slack -scene $corner -max]]
    set hold [format %.3f [sta::worst_slack -scene $corner -min]]
    set total [format %.3f [sta::total_negative_slack -scene $corner -max]]
    utl::info FLW 973 "$label, $corner: setup $setup ns on [endpoint_misses $corner max] endpoints\
      (TNS $total ns), hold $hold ns on [endpoint_misses $corner min] endpoints"
  }
  set misses [electrical_misses $prefix]
  foreach corner {slow fast} {
    set slew [llength [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $misses max_slew] $corner]]
    set load [llength [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $misses max_capacitance] $corner]]
    utl::info FLW 974 "$label, $corner: $slew pins over the slew limit, $load over the capacitance limit"
  }
}

# CELL CHANGES
# Written after legalisation, before fill comes back. The splice revision's frozen
# exceptions take the cells that existed before a stage and were moved or removed by it.
proc report_changes {before label} {
  set file [open $::env(REPORTS_DIR)/${label}_changes.rpt w]
  set counts [dict create added 0 moved 0 resized 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      puts $file "added $name $master"
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] old_master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts $file "moved $name"
      dict incr counts moved
    }
    if {$old_master ne $master} {
      puts $file "resized $name $old_master $master"
      dict incr counts resized
    }
  }
  dict set counts removed 0
  dict for {name record} $before {
    if {[lsearch -exact $::env(FILL_CELLS) [lindex $record 0]] < 0
        && [[ord::get_db_block] findInst $name] eq "NULL"} {
      puts $file "removed $name"
      dict incr counts removed
    }
  }
  dict for {kind count} $counts {
    puts $file "cells $kind $count"
  }
  close $file
  utl::info FLW 1023 "$label: [dict get $counts added] cells added, [dict get $counts moved] moved,\
    [dict get $counts resized] resized, [dict get $counts removed] removed"
}

report_figures $::env(REPAIR_INPUT)
