source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_repair_start.odb 5_repair_start.sdc
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(FLOW_DIR)/lookup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]

# PARASITICS
# Capacitance is scaled per corner as the sign-off scales it. On the typical extraction
# route 4c's routed repair reached -0.68 ns, where the sign-off found -1.35 ns.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_repair_start_$corner.spef
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -digits 3 > $reports/repair_setup_before_$corner.rpt
  report_checks -path_delay min -scenes $corner -digits 3 > $reports/repair_hold_before_$corner.rpt
}
report_wns
report_tns
report_worst_slack -min

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PORT BUFFERS
proc port_buffer {net loads bterm master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new [odb::dbNet_create $block ${name}_net]
  $new setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  if {$bterm ne ""} {
    $bterm disconnect
    $bterm connect $new
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The scan chains join their ports after the placement's port buffering, so those ports
# get a buffer 20 um inside, towards the cell they meet. Tie-held outputs do not switch.
proc is_buffer_pin {iterm} {
  return [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]
}
proc is_diode_pin {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}
set port_buffers 0
set inside [expr {20 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set bare {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [sinks_of $net] {
      if {![is_diode_pin $iterm] && ![is_buffer_pin $iterm]} { lappend bare $iterm }
    }
    set driven [sinks_of $net]
    set moved ""
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_buffer_pin $driver]
        && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend bare $driver
    }
    set driven {}
    set moved $bterm
  }
  if {![llength $bare]} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell [[lindex $bare 0] getInst]
  lassign [[lindex $bare 0] getAvgXY] found cx cy
  if {!$found} { lassign [$cell getLocation] cx cy }
  set distance [expr {hypot($cx - $px, $cy - $py)}]
  set step [expr {$distance > $inside ? $inside / $distance : 1.0}]
  set x [expr {round($px + ($cx - $px) * $step)}]
  set y [expr {round($py + ($cy - $py) * $step)}]
  set name repair_port_$port_buffers
  port_buffer $net $driven $moved sg13g2_buf_4 $name $x $y
  utl::info FLW 985 "port [$bterm getName] ([[$cell getMaster] getName] [$cell getName]) buffered by $name"
  incr port_buffers
}
utl::info FLW 986 "$port_buffers ports buffered"

# REPAIR
# Pin swaps, cloning and buffer removal would rewire cells that keep their place, and
# their wires with them, so only resizing and new buffers are allowed. The global route
# here finds only the new nets. Once it has run, the resizer times the nets that it
# changes by wire load (EST-0027) instead of stopping on stale guides (RSZ-0074 on route
# 3), so its figures for long new nets are optimistic and the sign-off's extraction
# decides. Setup repair only resizes here: rebuffering finds no buffered net (RSZ-0075).
remove_fillers
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# LEGALISE NEW CELLS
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

# GUIDES
# The whole block is routed globally in a copy without wires (flow/repair_guides.tcl), so
# that the changed nets' guides see every other net's demand.
set guides_odb $::env(RESULTS_DIR)/5_repair_guides.odb
set guides $::env(RESULTS_DIR)/5_repair.guide
orfs_write_db $guides_odb
set ::env(REPAIR_GUIDES_ODB) $guides_odb
set ::env(REPAIR_GUIDES) $guides
file delete -force $guides
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(FLOW_DIR)/repair_guides.tcl >@ stdout 2>@ stderr
if {![file exists $guides]} {
  utl::error FLW 987 "the global route of the whole block wrote no guides"
}
read_guides $guides

# DETAILED ROUTE
set drt_args [list -output_drc $reports/repair_drc.rpt -output_maze $::env(RESULTS_DIR)/repair_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$drt_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $reports/repair_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SUPPLY GRID
# Grids built before flow/m5_notch.tcl joined the floorplan (routes 3 and 4) still have
# their Metal5 notches. On a later grid it finds none.
source $::env(FLOW_DIR)/m5_notch.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
