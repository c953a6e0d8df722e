# LONG NETS OF THE SPLICE ECO
# A scripted ECO between the splice revision's repair rounds. flow/splice.tcl places each
# new cell by its inputs, so a new gate can drive a register far away. On route 10's
# splice layout splice_126 (sg13g2_nor3_2) drove the D pin of the cross-power unit's
# product_re[13] 430 um away: 0.096 pF, 0.96 ns of slew, and setup missed at the slow
# corner by 0.088 ns after two rounds and by 0.084 ns after a third. Each round's estimate
# of the routed wire read the path as met (+0.038 and +0.061 ns), so the rounds alone do
# not mend it. Here each net that a cell of the ECO (named splice_*) drives, and whose load
# pins reach further than SPLICE_BUFFER_SPAN um from its driver, gets an sg13g2_buf_8
# beside that driver; the round after this stage times the result on its extraction.
source $::env(FLOW_DIR)/repair_check.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]
set output $::env(ROUND_ECO_OUTPUT)
set span [expr {$::env(SPLICE_BUFFER_SPAN) * [$block getDbUnitsPerMicron]}]

foreach corner {slow fast} {
  set_wire_rc -signal -corner $corner -layers {Metal2 Metal3 Metal4 Metal5}
}
est::set_parasitics_src placement

eco_record
remove_fillers

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set long {}
set checked 0
foreach inst [$block getInsts] {
  if {![string match splice_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr checked
    lassign [pin_point $iterm] driver_x driver_y
    set reach 0
    foreach sink [sinks_of $net] {
      lassign [pin_point $sink] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach > $span} {
      lappend long [list $inst $iterm $net $reach]
    }
  }
}

set added 0
foreach entry $long {
  lassign $entry inst iterm net reach
  set pins {}
  foreach sink [sinks_of $net] {
    lappend pins [pin_of $sink]
  }
  set net_option {}
  if {[llength $pins] > 1} {
    set net_option [list -net [$net getName]]
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_option -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name [$inst getName]_drive -net_name [$inst getName]_drive_net
  incr added
  utl::info FLW 996 "[$inst getName] ([[$inst getMaster] getName]) drives [llength $pins] pins up to\
    [format %.0f [ord::dbu_to_microns $reach]] um away: buffered beside it"
}
utl::info FLW 997 "$checked nets of the ECO's cells checked, $added buffered"

eco_route $output
file copy -force $::env(RESULTS_DIR)/$::env(REPAIR_INPUT).sdc $::env(RESULTS_DIR)/$output.sdc
source $::env(CONSTRAINTS_DIR)/func.sdc
report_figures ${output}_estimate
