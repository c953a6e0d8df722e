# Overflowing gcells of one global-route report drawn over the outline and the macros,
# as an ImageMagick draw file for PICTURE (a PNG). Scale: 4 um a pixel.
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set scale 4.0
set die [$block getDieArea]
set width [expr {int([ord::dbu_to_microns [$die xMax]] / $scale)}]
set height [expr {int([ord::dbu_to_microns [$die yMax]] / $scale)}]
proc pixel_box {x0 y0 x1 y1} {
  upvar scale scale height height
  return [format "%d,%d %d,%d" [expr {int($x0 / $scale)}] [expr {$height - int($y1 / $scale)}] \
    [expr {int($x1 / $scale)}] [expr {$height - int($y0 / $scale)}]]
}

set draw [open $::env(PICTURE).mvg w]
puts $draw "viewbox 0 0 $width $height"
puts $draw "fill white rectangle 0,0 $width,$height"

# OUTLINE
set points {}
set corners [odb::Polygon_getPoints [$block getDieAreaPolygon]]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend points "[expr {int([ord::dbu_to_microns [$point getX]] / $scale)}],[expr {$height - int([ord::dbu_to_microns [$point getY]] / $scale)}]"
}
puts $draw "fill none stroke black stroke-width 2 polygon [join $points { }]"

# MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $draw "fill gray80 stroke gray40 stroke-width 1 rectangle [pixel_box [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]"
}

# OVERFLOW
set count 0
set report [open $::env(CONGESTION_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    puts $draw "fill red stroke none rectangle [pixel_box $x0 $y0 [expr {$x1 + $scale}] [expr {$y1 + $scale}]]"
    incr count
  }
}
close $report
close $draw
exec convert -size ${width}x$height mvg:$::env(PICTURE).mvg -colors 16 $::env(PICTURE)
puts "$count overflowing gcells drawn"
