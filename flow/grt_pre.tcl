# WIRE RC
# The kit flow's figures take Metal5 at 0.086 fF/um where route 4c's extraction gives
# 0.193, and its long Metal5 nets round P2 were repaired at half their capacitance, so
# the repair after global routing uses the figures fitted to the extraction.
source $::env(FLOW_DIR)/set_rc.tcl

# LAYERS
source $::env(FLOW_DIR)/grt_layers.tcl

# DESIGN RULE MARGINS
# Route 4d's repair on the global routes passed every net, yet its extracted layout had
# 31 nets over 300 fF and 21 pins over their slew limit at the slow corner, the worst
# 31% over (392 fF at u_tile_bank_3.b_rdata[1]) after detours, hold buffers and antenna
# diodes. The repair here aims 25% inside both limits.
set ::env(CAP_MARGIN) 25
set ::env(SLEW_MARGIN) 25

# SRAM ANTENNAS
# The SRAM abstracts carry no antenna values, so the router's own check cannot see a long
# net into an SRAM input, or from an SRAM output into a gate. A diode goes beside each
# SRAM input and beside each gate input that an SRAM drives, on nets whose pins span
# 50 um or more. A shorter net, even routed at twice its span, holds less metal than
# 200 times the smallest gate of the library (0.0975 um2, about 97 um of 0.2 um wire).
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
set shortest [expr {50 * [$block getDbUnitsPerMicron]}]
proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
foreach bank [concat [tile_banks] [phase_banks] [line_banks]] {
  set macro_box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[span $net] < $shortest} continue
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
