# ECO ROUTING ON A ROUTED DATABASE
# eco_record saves every cell's master, place and orientation and every net's pins;
# eco_route then legalises only the cells that are new or resized, routes again the nets
# whose pins or cells changed (guides from a global route of the whole block in a copy
# without wires, flow/repair_guides.tcl), repairs antennas, fills and writes OUTPUT.odb.
# These are the steps of the repair round's second half (flow/repair.tcl, from "LEGALISE
# NEW CELLS"); the repair round keeps its own copy so that the stage keys of the layouts
# already built stay as they are, and a later layout can make it source this file.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_record {} {
  global eco_before eco_pins_before
  set block [ord::get_db_block]
  set eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set eco_pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set eco_pins_before [$net getName] [eco_net_pins $net] }
  }
}

proc eco_route {output} {
  global eco_before eco_pins_before
  set block [ord::get_db_block]
  set reports $::env(REPORTS_DIR)

  # LEGALISE NEW CELLS
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [lindex [dict get $eco_before $name] 0] eq [[$inst getMaster] getName]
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
  report_changes $eco_before $output

  # REROUTE
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq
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
    if {![dict exists $eco_pins_before $name] || [dict get $eco_pins_before $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 980 "$output: $changed cells new, resized or moved, [dict size $touched] nets to route again"

  # GUIDES
  set guides_odb $::env(RESULTS_DIR)/${output}_guides.odb
  set guides $::env(RESULTS_DIR)/$output.guide
  write_db $guides_odb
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
  write_db $::env(RESULTS_DIR)/$output.odb
}
