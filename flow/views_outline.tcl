# The rectilinear die as a list of points in microns, without the closing point.
proc die_outline {block} {
  set outline {}
  set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [lmap value [list [[$points get $i] getX] [[$points get $i] getY]] {format %g [ord::dbu_to_microns $value]}]
    if {$point ne [lrange $outline 0 1]} {
      lappend outline {*}$point
    }
  }
  return $outline
}

# The same area as horizontal slabs {left bottom right top}.
proc outline_slabs {outline} {
  set heights [lsort -real -unique [lmap {x y} $outline {set y}]]
  set edges [lmap {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {list $x0 $y0 $x1 $y1}]
  set slabs {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x0 y0 x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend slabs [list $left $bottom $right $top]
    }
  }
  return $slabs
}

# The area of a rectangle that lies inside the slabs.
proc area_inside {rect slabs} {
  lassign $rect x0 y0 x1 y1
  set area 0.0
  foreach slab $slabs {
    lassign $slab left bottom right top
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}
