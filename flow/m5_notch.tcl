# Closes the Metal5 notches of the supply grid.
#
# The stacked vias from a Metal1 rail to a TopMetal1 strap leave a Metal5 pad 0.62 um
# high. Where a core Metal5 strap of the same net passes that pad at less than 0.21 um,
# the kit's M5.b (Metal5 space or notch) fails: route 3's first full sign-off found 2,413
# such places, each a 0.18 um gap between the pad of the TopVia1 array at a rail and the
# strap, under a TopMetal1 strap. The straps were meant to lie midway between two rails,
# but their offset counts from the core's edge at 10 um, which is not on the 3.78 um row
# grid. The grid's own fix (a new strap offset) needs a new floorplan; this script fills
# each such gap with a Metal5 rectangle of the same net, which is what the rule asks for
# a notch. It reads and writes the database that the calling step has loaded.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {int(round(0.21 * $dbu))}]
set bin [expr {2 * $dbu}]
set patches 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 930 "supply net $net_name is missing"
  }
  # Metal5 rectangles of the net. The grid draws a plain Metal5 rectangle, 0.41 um
  # wider on each side, under the via stack at each rail, so plain rectangles count as
  # pads too: filling only the vias' boxes left two notches in place of each one.
  set straps {}
  set pads {}
  set wire ""
  foreach swire [$net getSWires] {
    if {$wire eq ""} { set wire $swire }
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $metal5} continue
          lappend pads [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      } elseif {[$sbox getTechLayer] eq $metal5} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        lappend pads [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  # Straps by the 2 um bins that their lower and upper edges fall in.
  array unset by_bin
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    foreach edge [list $y0 $y1] {
      lappend by_bin([expr {$edge / $bin}]) $strap
    }
  }
  array unset done
  foreach pad $pads {
    lassign $pad px0 py0 px1 py1
    foreach edge [list $py0 $py1] {
      foreach key [list [expr {$edge / $bin - 1}] [expr {$edge / $bin}] [expr {$edge / $bin + 1}]] {
        if {![info exists by_bin($key)]} continue
        foreach strap $by_bin($key) {
          lassign $strap sx0 sy0 sx1 sy1
          set left [expr {max($px0, $sx0)}]
          set right [expr {min($px1, $sx1)}]
          if {$right <= $left} continue
          if {$sy0 > $py1 && $sy0 - $py1 < $limit} {
            set patch [list $left $py1 $right $sy0]
          } elseif {$py0 > $sy1 && $py0 - $sy1 < $limit} {
            set patch [list $left $sy1 $right $py0]
          } else {
            continue
          }
          if {[info exists done($patch)]} continue
          set done($patch) 1
          odb::dbSBox_create $wire $metal5 {*}$patch STRIPE
          incr patches
        }
      }
    }
  }
}
utl::info FLW 931 "$patches Metal5 notches in the supply grid filled"
