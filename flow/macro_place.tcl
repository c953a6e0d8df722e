global placed
source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]

# Pin channels carry a tile pair's 176 nets with their scan flops and hold cells, so a
# channel that pin edges face is 80 um wide, and 80 um is left free at each end of it.
set channel 80.0
set back_gap 40.0
set end_gap 80.0

# CORE OUTLINE
# Core edges of the L: west x0, south y0, east x1, north y1, and the inner corner of the
# notch at (notch_x, notch_y).
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
lassign [notch_corner [$block getCoreAreaPolygon]] notch_x notch_y
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# MACROS BY QUERY
set tile [tile_banks]
set phase [phase_banks]
set line [line_banks]

proc size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size [lindex $tile 0]] tile_w tile_h
lassign [size [lindex $phase 0]] phase_w phase_h
lassign [size [lindex $line 0]] line_w line_h

# place_macro moves a macro by up to one site to line its pins up with the Metal2
# tracks, so gaps across are planned one site wider than they must be.
set across [expr {$channel + $site_width}]
set end_across [expr {$end_gap + $site_width}]

# R0 puts the pins on the bottom edge and MX on the top edge.
set placed {}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend ::placed $inst
}

# NORTH ARM
# T0 and T2 hang from the north edge with their pins down, T1 and T3 face them from below.
set column_a [expr {$x0 + $end_across}]
set column_b [expr {$column_a + $tile_w + $across}]
set top_row [expr {$y1 - $tile_h}]
set low_row [expr {$top_row - $channel - $tile_h}]
put [lindex $tile 0] $column_a $top_row R0
put [lindex $tile 2] $column_b $top_row R0
put [lindex $tile 1] $column_a $low_row MX
put [lindex $tile 3] $column_b $low_row MX

# ELBOW
# P0 and P1 sit on the south edge with their pins up. P2 and T4 face them, and T5 sits
# back to back on T4 with its pins up towards the transform logic at the inner corner.
set phase_b [expr {$x0 + $phase_w + $across}]
set row_b [expr {$y0 + $phase_h + $channel}]
set column_c [expr {$x0 + $end_across}]
set column_d [expr {$column_c + $phase_w + $across}]
set row_c [expr {$row_b + $tile_h + $back_gap}]
put [lindex $phase 0] $x0 $y0 MX
put [lindex $phase 1] $phase_b $y0 MX
put [lindex $phase 2] $column_c $row_b R0
put [lindex $tile 4] $column_d $row_b R0
put [lindex $tile 5] $column_d $row_c MX

# SOUTHEAST ARM
# From the notch south edge down: T7 and T6 face each other, L4 faces L2 and L3, and
# L0 and L1 face a channel on the south edge. The column keeps 80 um to the east edge.
set tile_column [expr {$x1 - $end_across - $tile_w}]
set line_east [expr {$x1 - $end_across - $line_w}]
set line_west [expr {$line_east - $across - $line_w}]
set row_t7 [expr {$notch_y - $tile_h}]
set row_t6 [expr {$row_t7 - $channel - $tile_h}]
set row_l4 [expr {$row_t6 - $back_gap - $line_h}]
set row_l3 [expr {$row_l4 - $channel - $line_h}]
set row_l1 [expr {$row_l3 - $back_gap - $line_h}]
put [lindex $tile 7] $tile_column $row_t7 R0
put [lindex $tile 6] $tile_column $row_t6 MX
put [lindex $line 4] $line_east $row_l4 R0
put [lindex $line 3] $line_east $row_l3 MX
put [lindex $line 2] $line_west $row_l3 MX
put [lindex $line 1] $line_east $row_l1 R0
put [lindex $line 0] $line_west $row_l1 R0

# LEGALITY
# Every macro lies in the L's core, on the grid, clear of the others, with its channel
# and end gaps. Anything else stops the flow here.
set problems {}
foreach inst $placed {
  lassign [box $inst] left bottom right top
  set name [$inst getName]
  if {$left < $x0 - 1e-6 || $bottom < $y0 - 1e-6 || $right > $x1 + 1e-6 || $top > $y1 + 1e-6} {
    lappend problems "$name leaves the core"
  }
  if {$right > $notch_x + 1e-6 && $top > $notch_y + 1e-6} {
    lappend problems "$name enters the notch"
  }
  set grid [microns [[[ord::get_db] getTech] getManufacturingGrid]]
  if {abs($left / $grid - round($left / $grid)) > 1e-3 || abs($bottom / $grid - round($bottom / $grid)) > 1e-3} {
    lappend problems "$name is off the manufacturing grid"
  }
}
foreach first $placed {
  foreach second $placed {
    if {[$first getName] >= [$second getName]} continue
    lassign [box $first] left_a bottom_a right_a top_a
    lassign [box $second] left_b bottom_b right_b top_b
    if {$left_a < $right_b && $left_b < $right_a && $bottom_a < $top_b && $bottom_b < $top_a} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
proc gap {low high axis} {
  lassign [box $low] low_left low_bottom low_right low_top
  lassign [box $high] high_left high_bottom high_right high_top
  if {$axis eq "y"} {
    return [expr {$high_bottom - $low_top}]
  }
  return [expr {$high_left - $low_right}]
}
set checks [list \
  "north channel" [gap [lindex $tile 1] [lindex $tile 0] y] $channel \
  "north arm west end" [expr {[lindex [box [lindex $tile 0]] 0] - $x0}] $end_gap \
  "north arm east end" [expr {$notch_x - [lindex [box [lindex $tile 2]] 2]}] $end_gap \
  "T0 to T2" [gap [lindex $tile 0] [lindex $tile 2] x] $channel \
  "elbow channel" [gap [lindex $phase 0] [lindex $phase 2] y] $channel \
  "P0 to P1" [gap [lindex $phase 0] [lindex $phase 1] x] $channel \
  "P2 to T4" [gap [lindex $phase 2] [lindex $tile 4] x] $channel \
  "elbow west end" [expr {[lindex [box [lindex $phase 2] ] 0] - $x0}] $end_gap \
  "T4 to T5 back edges" [gap [lindex $tile 4] [lindex $tile 5] y] $back_gap \
  "T5 to the notch" [expr {$notch_y - [lindex [box [lindex $tile 5]] 3]}] $channel \
  "P1 to L0" [gap [lindex $phase 1] [lindex $line 0] x] $channel \
  "T6 to T7 channel" [gap [lindex $tile 6] [lindex $tile 7] y] $channel \
  "L4 to T6 back edges" [gap [lindex $line 4] [lindex $tile 6] y] $back_gap \
  "L4 channel" [gap [lindex $line 3] [lindex $line 4] y] $channel \
  "L2 to L3" [gap [lindex $line 2] [lindex $line 3] x] $channel \
  "L0 to L2 back edges" [gap [lindex $line 0] [lindex $line 2] y] $back_gap \
  "south edge channel" [expr {[lindex [box [lindex $line 0]] 1] - $y0}] $channel \
  "southeast arm east end" [expr {$x1 - [lindex [box [lindex $tile 7]] 2]}] $end_gap]
foreach {name width least} $checks {
  if {$width < $least - 1e-6} {
    lappend problems "$name is [format %.2f $width] um, less than $least"
  }
}
if {[llength $problems]} {
  utl::error FLW 911 "illegal macro placement: [join $problems {; }]"
}
foreach inst $placed {
  utl::info FLW 912 "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [box $inst]"
}
