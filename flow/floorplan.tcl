source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NOTCH KEEP-OUT
# The die is the L itself. initialize_floorplan then makes no rows in the notch and
# covers it with a placement blockage and an obstruction on every layer, which the
# global router and the grid generator need because they work on the bounding box.
set die [$block getDieArea]
lassign [notch_corner [$block getDieAreaPolygon]] corner_x corner_y
set notch [list [ord::microns_to_dbu $corner_x] [ord::microns_to_dbu $corner_y] [$die xMax] [$die yMax]]
proc covers {rect notch} {
  return [expr {[$rect xMin] <= [lindex $notch 0] && [$rect yMin] <= [lindex $notch 1]
    && [$rect xMax] >= [lindex $notch 2] && [$rect yMax] >= [lindex $notch 3]}]
}
set closed {}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  if {[covers $rect $notch]} {
    lappend closed [[$rect getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $closed} {
    utl::error FLW 901 "the notch is open on [$layer getName]"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $notch]} {
    set blocked 1
  }
}
if {!$blocked} {
  utl::error FLW 902 "the notch has no placement blockage"
}
utl::info FLW 903 "notch from ($corner_x, $corner_y) closed on [llength $closed] layers"

# CLOCK GATES
# The platform lists sg13g2_slgcp_1 as dont_use, so the resizer never swaps the gates that
# the RTL instantiates. Their count is reported for the record.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
utl::info FLW 904 "[llength $gates] clock gates on sg13g2_slgcp_1"

# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid, because scan_replace
# crashes on IHP once the grid exists. Chains are stitched after global placement.
scan_replace
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
if {$plain} {
  utl::error FLW 905 "$plain flops have no scan twin after scan_replace"
}
utl::info FLW 906 "$scan scan flops"
