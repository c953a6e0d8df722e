# The grid's Metal5 notches are filled first (flow/m5_notch.tcl).
source $::env(FLOW_DIR)/m5_notch.tcl

# Every supply pin of every instance is on its net, and each net passes the grid check.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 930 "[llength $floating] supply pins on no net: [lrange $floating 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
