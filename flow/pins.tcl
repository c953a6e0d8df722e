global pitch width height notch_x notch_y
source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]

# DIE OUTLINE
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
lassign [notch_corner [$block getDieAreaPolygon]] notch_x notch_y

# Pins of a group sit on one edge, in name order, centred on a point of that edge, on
# the routing tracks: Metal2 on horizontal edges, Metal3 on vertical ones.
set pitch 3.84
proc place_group {names edge centre} {
  global pitch width height notch_x notch_y
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {!$count} {
    utl::error FLW 921 "a pin group on the $edge edge is empty"
  }
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  # Pins are 1 um long and lie inside the die against their edge.
  switch $edge {
    north { set layer Metal2; set track 0.48; set fixed [expr {$height - 0.5}] }
    south { set layer Metal2; set track 0.48; set fixed 0.5 }
    notch_south { set layer Metal2; set track 0.48; set fixed [expr {$notch_y - 0.5}] }
    west { set layer Metal3; set track 0.42; set fixed 0.5 }
    notch_west { set layer Metal3; set track 0.42; set fixed [expr {$notch_x - 0.5}] }
  }
  foreach name $names {
    set along [expr {round($start / $track) * $track}]
    if {$layer eq "Metal2"} {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size {0.2 1.0}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size {1.0 0.2}
    }
    set start [expr {$start + $pitch}]
  }
  utl::info FLW 922 "$count pins on the $edge edge around [format %.1f $centre] um"
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

# NORTH EDGE
# The analysis tap enters through the gap between T0 and T2.
set left [lindex [box [lindex [tile_banks] 0]] 2]
set right [lindex [box [lindex [tile_banks] 2]] 0]
place_group [port_names s_ana_*] north [expr {($left + $right) / 2.0}]

# NOTCH EDGES
# Warp input and correction start near the inner corner, where the transform, the
# smoother and the top of the warp sit.
set warp_input [port_names s_warp_*]
place_group $warp_input notch_south [expr {$notch_x + 20.0 + [llength $warp_input] * $pitch / 2.0}]
set correction [port_names m_corr_*]
place_group $correction notch_west [expr {$notch_y + 20.0 + [llength $correction] * $pitch / 2.0}]

# SOUTH EDGE
# Warp output leaves through the gap between P1 and L0.
set left [lindex [box [lindex [phase_banks] 1]] 2]
set right [lindex [box [lindex [line_banks] 0]] 0]
place_group [port_names m_warp_*] south [expr {($left + $right) / 2.0}]

# WEST EDGE
# AXI4-Lite and its clock and reset face the logic band under T1. The core clock, its
# reset and the test pins enter at the elbow, above P2.
set band_top [lindex [box [lindex [tile_banks] 1]] 1]
place_group [port_names s_axil_* irq axil_clk axil_rst_n] west [expr {($notch_y + $band_top) / 2.0}]
set elbow_bottom [lindex [box [lindex [phase_banks] 2]] 3]
place_group [port_names clk rst_n test_mode scan_en scan_in* scan_out*] west [expr {($elbow_bottom + $notch_y) / 2.0}]

# Every port must have been placed by a group above.
set missing {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 923 "ports without a place: [lrange $missing 0 20]"
}
