# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, at 23% usage
# over the block. The adjustments from the floorplan are kept in the database, so the
# change is made here.
set_global_routing_layer_adjustment Metal5 0.05

# SRAM ANTENNAS
# The SRAM abstracts carry no antenna values, so the router's own check cannot see a long
# net into an SRAM input, or from an SRAM output into a gate. A diode goes beside each
# SRAM input and beside each gate input that an SRAM drives.
source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set step [expr {5 * [$block getDbUnitsPerMicron]}]
set diodes 0
proc add_diode {net x y} {
  upvar block block diode_master diode_master diodes diodes
  set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach bank [concat [tile_banks] [phase_banks] [line_banks]] {
  set macro_box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "INPUT"} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - $step}]
      } else {
        set y [expr {[$macro_box yMax] + $step}]
      }
      add_diode $net $x $y
    } elseif {$io eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 970 "$diodes antenna diodes beside SRAM pins and the gates that SRAMs drive"
global_connect
detailed_placement
check_placement -verbose
