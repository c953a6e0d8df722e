source [file join [file dirname [info script]] views_outline.tcl]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_db $::env(VIEW_ODB)
read_lef -library $::env(LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster crossbeam_stab]
if {$master eq "NULL"} {
  error "$::env(LEF) has no macro crossbeam_stab"
}

# OUTLINE
set outline [die_outline $block]
set slabs [outline_slabs $outline]
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "SIZE [$master getWidth] x [$master getHeight] is not the die's [$die dx] x [$die dy]"
}
set overlaps {}
foreach polygon [$master getPolygonObstructions] {
  if {[[$polygon getTechLayer] getName] eq "OVERLAP"} {
    set points [odb::Polygon_getPoints [$polygon getPolygon]]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
      lappend corners [lmap value [list [[$points get $i] getX] [[$points get $i] getY]] {format %g [ord::dbu_to_microns $value]}]
    }
    lappend overlaps [lsort -unique $corners]
  }
}
set die_corners [lsort -unique [lmap {x y} $outline {list $x $y}]]
if {$overlaps ne [list $die_corners]} {
  fail "the overlap layer outline is [expr {[llength $overlaps] ? $overlaps : {missing}}], not the die's $die_corners"
}

# OBSTRUCTIONS
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  lassign $rect x0 y0 x1 y1
  if {abs([area_inside $rect $slabs] - ($x1 - $x0) * ($y1 - $y0)) > 1e-6} {
    fail "obstruction on $layer at $rect reaches outside the L"
  }
  dict incr layers $layer
}
if {[dict exists $layers TopMetal2]} {
  fail "TopMetal2 has [dict get $layers TopMetal2] obstructions"
}

# PINS
proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is missing"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType], not [$bterm getSigType] [$bterm getIoType]"
  }
  set layout_shapes [shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
  set view_shapes [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  set extra [lmap shape $view_shapes {expr {$shape in $layout_shapes ? [continue] : $shape}}]
  set missing [lmap shape $layout_shapes {expr {$shape in $view_shapes ? [continue] : $shape}}]
  if {[llength $extra] || [llength $missing]} {
    fail "pin $name has [llength $extra] shapes that the layout lacks ([lindex $extra 0]) and lacks [llength $missing] of its shapes ([lindex $missing 0])"
  }
  incr checked
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "pin [$mterm getName] is not a port of the layout"
  }
}

# VERDICT
puts "LEF: outline $outline, [llength [$master getMTerms]] pins ($checked checked), obstructions [join [dict keys $layers] {, }]"
if {$failures} {
  puts "VIEW CHECK FAIL ($failures)"
  exit 1
}
puts "VIEW CHECK PASS"
