# CLOCK LEAVES ON THE ROUTED LAYOUT (not part of the build)
# A scripted ECO that ran after the base's second repair round in `make repair` of
# commit 81323c5, with CLOCK_LEAF_NETS and LEAF_OUTPUT set by that commit's Makefile
# (runs/route_10.rst, "Clock-leaf ECO and a third repair round"). The flow no longer
# runs it: the tree stage (flow/cts_post.tcl) now puts a leaf beside a bank's clock pins
# whenever it takes the bank's buffer away from them, and judges the lead with the leaf
# in place. It is kept to rebuild route 10's layout at that commit.
#
# Each SRAM clock net named in CLOCK_LEAF_NETS gets an sg13g2_buf_8 beside its macro's
# clock pins, which then hang on that buffer alone, and the two nets are routed again.
# On route 10 the own clock check read 0.359 ns at tile bank 4's B_CLK at typical
# (buffer 505 to 521 um from the pins), 0.291 ns at phase bank 2's A_CLK and 0.239 ns at
# phase bank 0's, against the specification's 150 ps. With these leaves the slew was
# met, but the three banks' clocks came up to 0.028 ns after their registers at fast.
source $::env(FLOW_DIR)/repair_check.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]
set output $::env(LEAF_OUTPUT)
set unit [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  set_wire_rc -signal -corner $corner -layers {Metal2 Metal3 Metal4 Metal5}
}
est::set_parasitics_src placement

eco_record
remove_fillers

set added 0
foreach net_name $::env(CLOCK_LEAF_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "clock leaf ECO: no net $net_name"
  }
  set pins {}
  set macro ""
  set sinks [sinks_of $net]
  foreach sink $sinks {
    if {![[[$sink getInst] getMaster] isBlock]} {
      utl::error FLW 991 "clock leaf ECO: $net_name drives [[$sink getInst] getName], not only a macro's clock pins"
    }
    set macro [$sink getInst]
    lappend pins [pin_of $sink]
  }
  if {![llength $pins]} {
    utl::error FLW 992 "clock leaf ECO: $net_name has no sink"
  }
  # Beside the pins, 10 um outside the macro's edge that holds them, as the tree stage
  # places the bank's buffer.
  set pin_box [[lindex $sinks 0] getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - 10 * $unit}]
  } else {
    set y [expr {[$macro_box yMax] + 10 * $unit}]
  }
  set leaf [string map {_clock_buffer_net {}} $net_name]_clock_leaf
  # As in flow/clock_leaves.tcl, insert_buffer takes -net only with several load pins.
  set net_option {}
  if {[llength $pins] > 1} {
    set net_option [list -net $net_name]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_option -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $leaf -net_name ${leaf}_net
  # insert_buffer may append a number to the names given, so the new net and buffer are
  # read from the macro's pin.
  set leaf_net [[$macro findITerm [[[lindex $sinks 0] getMTerm] getName]] getNet]
  set leaf_inst [[driver_of $leaf_net] getInst]
  if {[[$leaf_inst getMaster] getName] ne "sg13g2_buf_8" || [[[$leaf_inst findITerm A] getNet] getName] ne $net_name} {
    utl::error FLW 995 "clock leaf ECO: [$macro getName]'s clock pins are not behind a new buffer on $net_name"
  }
  $leaf_net setSigType CLOCK
  incr added
  utl::info FLW 993 "[$macro getName]: [llength $pins] clock pins behind [$leaf_inst getName] on [$leaf_net getName]"
}
utl::info FLW 994 "$added clock leaves added"

eco_route $output
file copy -force $::env(RESULTS_DIR)/$::env(REPAIR_INPUT).sdc $::env(RESULTS_DIR)/$output.sdc
source $::env(CONSTRAINTS_DIR)/func.sdc
report_figures ${output}_estimate
