source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# The bare tree is kept, so that this hook can be run again on it alone.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DUMMY LOADS
# The tree builder balances light leaves with dummy loads, which count against the
# fanout. Where they take the last slot of a splice-area leaf they are removed.
set removed 0
foreach root [clock_roots] {
  foreach net [tree_nets $root] {
    set sinks [sinks_of $net]
    if {[llength $sinks] <= 7} continue
    set splice 0
    set dummies {}
    foreach sink $sinks {
      set inst [$sink getInst]
      if {[is_tree_cell $inst]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && ([$output getNet] eq "NULL" || ![llength [sinks_of [$output getNet]]])} { lappend dummies $inst }
      } elseif {[in_splice_area [$inst getName] [$root getName]]} {
        set splice 1
      }
    }
    if {!$splice} continue
    foreach dummy [lrange $dummies 0 [expr {[llength $sinks] - 8}]] {
      odb::dbInst_destroy $dummy
      incr removed
    }
  }
}
utl::info FLW 966 "$removed dummy loads removed from splice-area leaves"
source $::env(FLOW_DIR)/clock_leaves.tcl

# SRAM CLOCK PINS
# Each bank gets its own buffer at its clock pins. The buffer joins the branch of the
# bank's own tree within reach whose arrival, plus 0.12 ns for the buffer, is closest
# to 0.4 ns before the tree's mean register arrival. Only nets with fewer than 7 sinks
# qualify, so that no net goes over the leaves' limit. Within 300 um, six banks of the
# first full pass found no branch early enough, so the reach is 500 um.
set sram_lead 0.4e-9
set buffer_delay 0.12e-9
set reach [expr {500 * [$block getDbUnitsPerMicron]}]

# The branch within reach whose arrival is closest to the target, among nets that can
# take one more sink.
proc nearest_branch {candidates target pin_x pin_y reach} {
  set best ""
  set best_error 1.0
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {[llength [sinks_of $net]] >= 7} continue
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $arrival]
    }
  }
  return $best
}

set placed_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend by_root $root_name [list $inst_name $pin_name]
}
dict for {root_name pins} $by_root {
  set nets [tree_nets [$block findNet $root_name]]
  set times {}
  foreach net $nets {
    foreach sink [leaf_sinks $net] {
      if {[$sink isClocked] && ![is_clock_gate [$sink getInst]] && ![[[$sink getInst] getMaster] isBlock]} {
        set arrival [rise_arrival $sink]
        if {[dict exists $arrival slow]} { lappend times [dict get $arrival slow] }
      }
    }
  }
  set target [expr {[mean $times] - $sram_lead - $buffer_delay}]
  set candidates {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set arrival [rise_arrival $driver]
    if {![dict exists $arrival slow]} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net [dict get $arrival slow] $x $y]
  }
  set banks {}
  foreach pin $pins {
    dict lappend banks [lindex $pin 0] [lindex $pin 1]
  }
  dict for {inst_name pin_names} $banks {
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set macro_box [$inst getBBox]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set pin_y [expr {[$macro_box yMin] - 10 * [$block getDbUnitsPerMicron]}]
    } else {
      set pin_y [expr {[$macro_box yMax] + 10 * [$block getDbUnitsPerMicron]}]
    }
    set choice [nearest_branch $candidates $target $pin_x $pin_y $reach]
    if {$choice eq ""} {
      utl::error FLW 967 "no branch of $root_name within reach of $inst_name"
    }
    lassign $choice best best_arrival
    set best_error [expr {abs($best_arrival - $target)}]
    set buffer_name [string map {.u_macro {}} $inst_name]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $buffer_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $buffer_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 962 "$inst_name [join $pin_names { and }] behind $buffer_name on [$best getName], [format %.3f [expr {$best_error * 1e9}]] ns from the target"
    lappend placed_buffers [list $inst [lindex $pin_names 0] $buffer $best_arrival $target [mean $times] $candidates $pin_x $pin_y]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# The buffer's wire and load are not in the estimate above. A bank that leads by less
# than 0.3 ns moves its buffer to the branch that meets the target with its own measured
# excess. On the resized outline no branch within 500 um of T4 and T7 was early enough,
# so this second choice reaches 1,200 um and puts the buffer halfway to the branch.
set far_reach [expr {1200 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach entry $placed_buffers {
  lassign $entry inst pin_name buffer branch_arrival target register_mean candidates pin_x pin_y
  set arrival [dict get [rise_arrival [$inst findITerm $pin_name]] slow]
  if {$register_mean - $arrival >= 0.3e-9} continue
  set excess [expr {$arrival - $branch_arrival - $buffer_delay}]
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  $input disconnect
  set choice [nearest_branch $candidates [expr {$target - $excess}] $pin_x $pin_y $far_reach]
  if {$choice eq ""} {
    $input connect $old_net
    continue
  }
  $input connect [lindex $choice 0]
  lassign [[[driver_of [lindex $choice 0]] getInst] getLocation] branch_x branch_y
  $buffer setLocation [expr {($branch_x + $pin_x) / 2}] [expr {($branch_y + $pin_y) / 2}]
  incr moved
  utl::info FLW 968 "[$inst getName] led by [format %.3f [expr {($register_mean - $arrival) * 1e9}]] ns, [format %.3f [expr {$excess * 1e9}]] ns over the estimate, buffer moved to [[lindex $choice 0] getName]"
}
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}
foreach entry $placed_buffers {
  lassign $entry inst pin_name buffer branch_arrival target register_mean
  set arrival [dict get [rise_arrival [$inst findITerm $pin_name]] slow]
  utl::info FLW 969 "[$inst getName] clock leads the registers by [format %.3f [expr {($register_mean - $arrival) * 1e9}]] ns at slow"
}

# A bank whose buffer went halfway to a far branch has a long net to its clock pins,
# and route 5's phase bank 1 had 0.301 ns of slew at A_CLK at typical, so the sinks
# left far from their driver get leaf buffers as above.
source $::env(FLOW_DIR)/clock_leaves.tcl
estimate_parasitics -placement
foreach entry $placed_buffers {
  lassign $entry inst pin_name
  set arrival [dict get [rise_arrival [$inst findITerm $pin_name]] slow]
  utl::info FLW 969 "[$inst getName] clock leads the registers by [format %.3f [expr {([lindex $entry 5] - $arrival) * 1e9}]] ns at slow, after its leaf"
}

# The leaf adds its own delay. On route 6 phase bank 1 led by 0.199 ns here, estimated,
# and its routed pin came 0.030 ns early at slow, 0.019 ns late at typical and 0.040 ns
# late at fast, against the rule that an SRAM clock is not later than its registers.
# Release 1.2's phase bank 2 led by 0.308 ns here and its routed pin came 0.016 ns late
# at typical and 0.055 ns late at fast; release 1.1's tile bank 4 led by 0.371 ns here
# and kept 0.054 ns at fast. The routed lead at fast is thus up to about 0.36 ns below
# this estimate, so a bank that leads by less than 0.38 ns moves its buffer again, by its
# excess measured with the leaf in place; the leaf stays beside the pins. A move is
# estimated once more and repeated, three passes at most, for a bank still short.
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  foreach entry $placed_buffers {
    lassign $entry inst pin_name buffer branch_arrival target register_mean candidates pin_x pin_y
    set arrival [dict get [rise_arrival [$inst findITerm $pin_name]] slow]
    if {$register_mean - $arrival >= 0.38e-9} continue
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set old_arrival [dict get [rise_arrival [driver_of $old_net]] slow]
    set excess [expr {$arrival - $old_arrival - $buffer_delay}]
    $input disconnect
    set choice [nearest_branch $candidates [expr {$target - $excess}] $pin_x $pin_y $far_reach]
    if {$choice eq "" || [lindex $choice 0] eq $old_net} {
      $input connect $old_net
      continue
    }
    $input connect [lindex $choice 0]
    lassign [[[driver_of [lindex $choice 0]] getInst] getLocation] branch_x branch_y
    $buffer setLocation [expr {($branch_x + $pin_x) / 2}] [expr {($branch_y + $pin_y) / 2}]
    incr moved
    utl::info FLW 968 "[$inst getName] led by [format %.3f [expr {($register_mean - $arrival) * 1e9}]] ns with its leaf, [format %.3f [expr {$excess * 1e9}]] ns over the estimate, buffer moved to [[lindex $choice 0] getName] (pass $pass)"
  }
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
  foreach entry $placed_buffers {
    lassign $entry inst pin_name
    set arrival [dict get [rise_arrival [$inst findITerm $pin_name]] slow]
    utl::info FLW 969 "[$inst getName] clock leads the registers by [format %.3f [expr {([lindex $entry 5] - $arrival) * 1e9}]] ns at slow, after move pass $pass"
  }
}
# A pass that found no better branch reconnects the buffer to its old net, which still
# edits the netlist behind the resizer's parasitics (EST-0104 at the next buffer
# insertion on the layout of 413ee77), so they are estimated again.
estimate_parasitics -placement

# AXIL_CLK BALANCE
# axil_clk is a small tree and arrives early, so a chain of buffers goes in at its root.
# One buffer measures the step; all but two of the rest follow at once, because each
# measurement times the whole block, and the last ones go in one at a time. The chain
# aims 0.05 ns early: on route 3's extracted layout axil_clk came out 0.09 ns later
# against clk than on the tree's estimated wires (0.235 ns late for 0.142 ns).
# The hook is sourced inside a procedure, so what add_axil_buffer shares is global.
global added port_x port_y balance_cell
set balance_cell sg13g2_buf_4
set axil_target 0.05
set port_box [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set port_x [microns [$port_box xMax]]
set port_y [microns [$port_box yMin]]
proc axil_lag {} {
  set clk_mean [mean_clock_arrival clk slow]
  set axil_mean [mean_clock_arrival axil_clk slow]
  utl::info FLW 963 "mean arrival at slow: clk [format %.3f $clk_mean] ns, axil_clk [format %.3f $axil_mean] ns"
  return [expr {$clk_mean - $axil_mean}]
}
proc add_axil_buffer {} {
  global added port_x port_y balance_cell
  insert_buffer -net axil_clk -buffer_cell $balance_cell -buffer_name axil_clk_balance_$added \
    -location [list [expr {$port_x + 20.0 + 5.0 * $added}] $port_y]
  incr added
}
set lag [axil_lag]
set added 0
if {$lag > $axil_target + 0.06} {
  add_axil_buffer
  estimate_parasitics -placement
  set step [expr {$lag - [set lag [axil_lag]]}]
  set more [expr {int(floor(($lag - $axil_target) / $step)) - 2}]
  for {set i 0} {$i < $more} {incr i} {
    add_axil_buffer
  }
  estimate_parasitics -placement
  set lag [axil_lag]
  while {$lag - $axil_target > $step / 2 && $added < 40} {
    add_axil_buffer
    estimate_parasitics -placement
    set lag [axil_lag]
  }
}
utl::info FLW 965 "$added buffers at the axil_clk root, clk later by [format %.3f $lag] ns at slow"

# CONSTRAINTS
# The port budgets count from the built tree's mean arrival, so the SDC is read again.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup is repaired on the worst path and the worst third of the failing endpoints,
# because repair at global route is slow. Hold is repaired with a margin for the
# global-route estimate.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup -repair_tns 30 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set file [open $reports/clock_tree.rpt w]
set over [report_clock_trees $file]
puts $file ""
report_sram_clocks $file
puts $file ""
report_clock_slew $file
close $file
report_tns
report_wns
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -digits 3 -fields {slew cap fanout} > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -digits 3 -fields {slew cap fanout} > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
if {$over} {
  utl::error FLW 964 "$over clock leaves over their fanout limit, see $reports/clock_tree.rpt"
}
