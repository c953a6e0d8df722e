# Banks are found by master and ordered by the bank index in the instance name.
proc find_banks {master_pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set index [regexp -all -inline {[0-9]+} [$inst getName]]
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "expected $count instances of $master_pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc tile_banks {} {
  return [find_banks RM_IHPSG13_2P_512x32_* 8]
}

proc phase_banks {} {
  return [find_banks RM_IHPSG13_1P_512x64_* 3]
}

proc line_banks {} {
  return [find_banks RM_IHPSG13_1P_256x32_* 5]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

# The inner corner of the notch, in microns: the highest point of the east edge and the
# easternmost point of the north edge.
proc notch_corner {polygon} {
  set box [$polygon getEnclosingRect]
  set points [odb::Polygon_getPoints $polygon]
  set corner_x [$box xMin]
  set corner_y [$box yMin]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getY] == [$box yMax]} { set corner_x [expr {max($corner_x, [$point getX])}] }
    if {[$point getX] == [$box xMax]} { set corner_y [expr {max($corner_y, [$point getY])}] }
  }
  if {$corner_x >= [$box xMax] || $corner_y >= [$box yMax]} {
    utl::error FLW 900 "the outline is not an L with a northeast notch"
  }
  return [list [microns $corner_x] [microns $corner_y]]
}
