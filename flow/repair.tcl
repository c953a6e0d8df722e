source $::env(FLOW_DIR)/repair_check.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set block [ord::get_db_block]
set round $::env(REPAIR_ROUND)
set output 5_repair_$round

# CELLS AND PINS BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# ESTIMATES
# A net that the repair changes loses its extracted parasitics and is estimated on its
# Steiner tree, with the layer RC fitted to this block and scaled per corner as the
# sign-off scales it. Without a source the resizer times such nets by wire load
# (EST-0027), and after a global route of the routed database it rebuffers on stale
# routes (RSZ-0074, RSZ-0075). Naming the layers also gives the estimate via resistance;
# without them it crashed in computeAverageCutResistance.
foreach corner {slow fast} {
  set_wire_rc -signal -corner $corner -layers {Metal2 Metal3 Metal4 Metal5}
}
est::set_parasitics_src placement

# GLOBAL ROUTER STATE
# On route 6's splice layout the first sizing move of the setup repair stopped OpenROAD
# with signal 11 in the global router's database callback (grt::GlobalRouter::addDirtyNet
# from dbInst::swapMaster), in the round and again in a session of its own. In that
# session, with grt::have_routes asked first, the same repair ran and resized the gate.
utl::info FLW 989 "global routes in the database: [grt::have_routes]"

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

# PORT BUFFER DIODES
# An output port's buffer sits 20 um inside the port, and the wire from the cell that
# drives it can reach its input on Metal2 before a higher metal joins the driver. On
# route 6 the sign-off found repair_port_7's input at an antenna ratio of 259.6 on Metal2
# (at most 200), where the router's own check found none. Every such buffer's input gets
# a diode of its own beside it, as the SRAM pins do (flow/grt_pre.tcl), in the round
# that adds the buffer or in the next. A diode elsewhere on the net, such as one beside
# an SRAM pin, does not guard the buffer's input.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set port_diodes 0
foreach inst [$block getInsts] {
  if {![string match repair_port_* [$inst getName]] || [string match *_diode [$inst getName]]} continue
  set buffer_in [[$inst findITerm A] getNet]
  set buffer_out [[$inst findITerm X] getNet]
  if {$buffer_in eq "NULL" || $buffer_out eq "NULL" || ![llength [$buffer_out getBTerms]]} continue
  if {[$block findInst [$inst getName]_diode] ne "NULL"} continue
  set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
  [$diode findITerm A] connect $buffer_in
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr port_diodes
}
utl::info FLW 988 "$port_diodes diodes beside output port buffers"

# HOLD ON THE EXTRACTION
# The hold repair below judges its endpoints on other parasitics than the extraction's:
# on route 6 it started on phase bank 1's A_DIN[3] at -0.021 ns (fast) and ended without
# a cell, reading +0.031 ns, and the next extraction found the miss again. An endpoint
# that misses hold on this round's extraction therefore gets a delay cell in front of it
# here, before any other repair. Setup repair follows and sees the cell.
set hold_cells [dict create]
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0 || [dict exists $hold_cells $pin_name]} continue
    set name repair_${round}_hold_[dict size $hold_cells]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name $name -net_name $name
    dict set hold_cells $pin_name $name
    utl::info FLW 992 "$pin_name misses hold at $corner by [format %.3f [get_property $path_end slack]] ns: $name"
  }
}

# DESIGN RULES
# The estimate of a long changed net can be well under its routed capacitance: on route
# 4d, extraction over estimate has a median of 1.2 and a 90th percentile of 2.4 for nets
# over 100 fF, and a buf_1 that the estimate passed drove 340 fF at the sign-off. The
# design-rule and setup repairs therefore buffer with buf_4 and up. The 5% margin keeps a
# net near its limit from going over when a neighbour is routed again: two rounds left
# three pins 0.3 to 0.9 fF over 300 fF on route 4d's repaired layout without it.
# With buf_1 and buf_2 barred, repair_design took sg13g2_dlygate4sd3_1 as its fanout
# buffer (20 of them on route 6), one of which drove 330 fF of the clk reset tree with
# 1.98 ns of delay, so the delay cells are barred until hold repair as well.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set barred_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set_dont_use $barred_buffers
repair_design -slew_margin 5 -cap_margin 5 -verbose

# The resizer finds a miss on the extraction but sizes its repair on the Steiner tree,
# which knows nothing of the detours round the SRAMs (on route 4d, 282 fF over a 290 um
# span into T4's B_ADDR[2]), so it leaves most of them. Those nets are repaired again
# against tighter limits, and a pin that still misses then gets a buffer of its own:
# beside a slow load pin, or after an overloaded driver.
foreach margin {20 40} {
  set nets [dict create]
  foreach miss [electrical_misses] {
    set net [get_nets -of_objects [sta::find_pin [lindex $miss 0]]]
    dict set nets [get_full_name $net] $net
  }
  utl::info FLW 975 "[dict size $nets] nets repaired again with a margin of $margin%"
  dict for {name net} $nets {
    rsz::repair_net_cmd $net 0 $margin $margin
  }
}
set buffered [dict create]
foreach miss [electrical_misses] {
  set pin [sta::find_pin [lindex $miss 0]]
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    set key [get_full_name $pin]
    set load $pin
  } else {
    set key [get_full_name $net]
    set load ""
  }
  if {[dict exists $buffered $key]} continue
  set name repair_${round}_limit_[dict size $buffered]
  if {$load ne ""} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load -buffer_name $name -net_name $name
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name $name -net_name $name
  }
  dict set buffered $key 1
  utl::info FLW 976 "[lindex $miss 1] at [lindex $miss 2] on $key: buffer $name"
}

# SETUP
# Buffer removal would take the port buffers out again.
repair_timing -setup -skip_buffer_removal -verbose

# HOLD
# With scan_en free the shift paths are timed too, so hold is repaired on the flow's own
# constraints. The margin covers the estimate of the nets that the repair changes.
unset_case_analysis [get_ports {test_mode scan_en}]
source $::env(FLOW_SDC_FILE)
unset_dont_use $barred_buffers
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal -verbose
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc

source $::env(CONSTRAINTS_DIR)/func.sdc
report_figures ${output}_estimate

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
report_changes $before $output

# REROUTE
# A net is routed again when a pin joined or left it, or when one of its cells is new,
# resized or moved.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 980 "round $round: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# GUIDES
# The whole block is routed globally in a copy without wires (flow/repair_guides.tcl), so
# that the changed nets' guides see every other net's demand. An incremental global route
# of the routed database sees no route of the nets that keep their wires (RSZ-0074 on
# route 3), and there its -end_incremental spent over an hour in rip-up passes on 1,572
# changed nets before it was stopped.
set guides_odb $::env(RESULTS_DIR)/${output}_guides.odb
set guides $::env(RESULTS_DIR)/$output.guide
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
set drt_args [list -output_drc $reports/${output}_drc.rpt -output_maze $::env(RESULTS_DIR)/${output}_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$drt_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $reports/${output}_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SUPPLY GRID
# Grids built before flow/m5_notch.tcl joined the floorplan (routes 3 and 4) still have
# their Metal5 notches. The script does not see its own patches and fills every notch
# again on a patched grid (4,826 times on route 4d's repaired layout), so it runs only
# where no patch is found. A patch is the only Metal5 shape of the grid under 0.21 um.
set patches 0
set limit [expr {int(0.21 * [$block getDbUnitsPerMicron])}]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5" && [$sbox getDY] < $limit} {
        incr patches
      }
    }
  }
}
if {$patches} {
  utl::info FLW 977 "$patches Metal5 notch patches already in the grid, none added"
} else {
  source $::env(FLOW_DIR)/m5_notch.tcl
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
