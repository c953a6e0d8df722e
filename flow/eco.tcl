# Run as: make eco (ORFS's run target with FLOW_VARIANT=eco). Reads 5_eco_start.odb, .sdc
# and .spef, copies of the routed layout of the base variant, and writes 6_1_fill.odb and
# .sdc for the final report and the GDS of the eco variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]

# PARASITICS
# The routed layout's own extraction, at both corners. The resizer estimates the nets
# that it changes from their global routes (RSZ-0074 on route 3 without them).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_start.spef
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -digits 3 > $reports/eco_setup_before_$corner.rpt
  report_checks -path_delay min -scenes $corner -digits 3 > $reports/eco_hold_before_$corner.rpt
}
report_wns
report_tns
report_worst_slack -min

# Placement and masters before the repair, so that only changed cells lose their wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Resizing and new buffers only: pin swaps, cloning and buffer removal would rewire cells
# whose placement does not change, and those nets would keep wires to the old pins.
# The global router skips every net that has wires, so on the routed database it routes
# nothing here; once it has run, the resizer estimates the nets that it changes without
# global routes (EST-0027) instead of stopping on them. The guides of route 3's global
# route, read back instead, missed the antenna diodes that detailed routing added
# (RSZ-0074, 'found route to 3 pins, expected 4').
remove_fillers
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# Old cells keep their sites while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 980 "$changed cells new, resized or moved, [dict size $touched] nets to route again"
# Only the nets without wires get guides. The router's incremental mode spent over an hour
# in rip-up passes on route 3's 1,572 touched nets, against the wires of all the others;
# here a few passes serve, and detailed routing settles what overflow is left.
global_route -congestion_iterations 5 -allow_congestion -verbose
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SUPPLY GRID
# Layouts whose grid was built before flow/m5_notch.tcl joined the floorplan (routes 3
# and 4) get their Metal5 notches filled here; on a later grid it finds none.
source $::env(FLOW_DIR)/m5_notch.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
