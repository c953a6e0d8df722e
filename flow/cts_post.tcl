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
# The specification hangs each bank's clock pins on an earlier branch of its own tree
# than its registers, about 0.4 ns earlier, and no later at any corner.
#
# The placement estimate takes the straight Steiner wire, and the router goes round a
# macro. On route 10 the tree stage then in use took some banks' buffers halfway to a
# far branch, and they landed on the other side of their own or a neighbouring macro:
# tile bank 4's net ran 1,500 um where the estimate had 500 (0.253 pF of wire), and its
# clock pins, with no driver nearby, read 0.359 ns of slew at typical against the
# estimate's 0.178 ns at slow. Tile bank 5's branch crossed its macro the other way, and
# its lead at fast fell from 0.193 ns estimated to 0.071 ns routed. A leaf added after
# routing at the end of such a wire met the slew and lost the lead (0.028 ns late at
# fast). So every wire of these clocks follows a route that crosses no macro: an L of
# two straight wires, on which the estimate's wire is the router's, or, for a far
# branch, two such Ls that turn at a point off a macro's corner.
#
# Near form: the bank's sg13g2_buf_16 stands 10 um outside the pins' edge, on the branch
# within 500 um (by an L) whose arrival, plus 0.12 ns for the buffer, is closest to
# 0.4 ns before the tree's mean register arrival at slow. Only nets with fewer than 7
# sinks qualify, so that no net goes over the leaves' limit.
#
# Far form, for a bank that then leads by less than 0.38 ns at slow or 0.15 ns at fast:
# the buffer stands beside the driver of a branch up to 1,600 um of route away, so that
# the branch carries one more input and no long wire, and drives the route to an
# sg13g2_buf_8 leaf 10 um outside the pins, which drives them alone. Its delay from the
# branch to the pins is D = a + b * L for a route of L um, at each corner. Long wires
# add nearly the same delay at every corner while the registers' tree is about twice as
# fast at fast as at slow, so the lead at fast binds: in route 11's fifth try, which
# judged a far form at slow alone, seven banks led by 0.24 to 0.39 ns at slow and by
# only 0.01 to 0.13 ns at fast. A bank therefore takes the branch whose predicted lead
# at fast is closest to 0.25 ns, with a penalty where its lead at slow would fall under
# 0.40 ns. Each pass fits a and b at each corner to the banks in far form, and a bank
# already in far form adds its own measured residual. Every lead is judged with the
# leaf in place.
#
# The hook is sourced inside a procedure, so what the procedures below share is global.
global far_fit
set unit [$block getDbUnitsPerMicron]
set near_reach [expr {500 * $unit}]
set far_reach [expr {1600 * $unit}]
# Starting fits, {a b} in s and s per um: at slow from route 11's fifth try, fitted to
# its 16 banks in far form; at fast a guess, which the first pass replaces.
set far_fit [dict create slow {0.145e-9 0.288e-12} fast {0.07e-9 0.2e-12}]

# Macro outlines, 2 um wider all round, which no wire of the SRAM clocks may cross.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - 2 * $unit}] [expr {[$box yMin] - 2 * $unit}] \
    [expr {[$box xMax] + 2 * $unit}] [expr {[$box yMax] + 2 * $unit}]]
}
set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

# Whether a horizontal or vertical wire from (x1, y1) to (x2, y2) stays out of every box.
proc wire_free {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y1 == $y2} {
      if {$y1 > $bottom && $y1 < $top && max($x1, $x2) > $left && min($x1, $x2) < $right} { return 0 }
    } elseif {$x1 > $left && $x1 < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 0
    }
  }
  return 1
}

# The corner of an L from (x1, y1) to (x2, y2) that crosses no box, horizontal leg first
# where both do; empty where neither does.
proc free_corner {x1 y1 x2 y2 boxes} {
  if {[wire_free $x1 $y1 $x2 $y1 $boxes] && [wire_free $x2 $y1 $x2 $y2 $boxes]} {
    return [list $x2 $y1]
  }
  if {[wire_free $x1 $y1 $x1 $y2 $boxes] && [wire_free $x1 $y2 $x2 $y2 $boxes]} {
    return [list $x1 $y2]
  }
  return {}
}

# Points 8 um off each corner of each macro, outside every macro, where a route round
# a macro can turn.
proc corner_points {boxes die} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr {8 * $unit}]
  lassign $die die_left die_bottom die_right die_top
  set points {}
  foreach box $boxes {
    lassign $box left bottom right top
    foreach x [list [expr {$left - $offset}] [expr {$right + $offset}]] {
      foreach y [list [expr {$bottom - $offset}] [expr {$top + $offset}]] {
        if {$x <= $die_left || $x >= $die_right || $y <= $die_bottom || $y >= $die_top} continue
        set inside 0
        foreach other $boxes {
          lassign $other other_left other_bottom other_right other_top
          if {$x > $other_left && $x < $other_right && $y > $other_bottom && $y < $other_top} { set inside 1; break }
        }
        if {!$inside} { lappend points [list $x $y] }
      }
    }
  }
  return $points
}

# The shortest route from (x, y) to the pins that crosses no macro: an L of two straight
# wires, or, with turns, an L to one of the corner points and an L from it. Returns
# {length corner} or {length corner via via_corner}, or empty where there is none.
proc free_route {x y pin_x pin_y boxes points with_turns} {
  set corner [free_corner $x $y $pin_x $pin_y $boxes]
  if {[llength $corner]} {
    return [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $corner]
  }
  if {!$with_turns} { return {} }
  set best {}
  foreach point $points {
    lassign $point via_x via_y
    set length [expr {abs($x - $via_x) + abs($y - $via_y) + abs($via_x - $pin_x) + abs($via_y - $pin_y)}]
    if {[llength $best] && $length >= [lindex $best 0]} continue
    set first [free_corner $x $y $via_x $via_y $boxes]
    if {![llength $first]} continue
    set second [free_corner $via_x $via_y $pin_x $pin_y $boxes]
    if {![llength $second]} continue
    set best [list $length $first $point $second]
  }
  return $best
}

# Every branch that a route crossing no macro joins to the pins within reach, among
# nets driven by a buffer, as {net arrivals x y route_um direct}, with the arrivals by
# corner and direct 1 for a route of one L.
proc bank_routes {candidates pin_x pin_y reach boxes points} {
  set routes {}
  foreach candidate $candidates {
    lassign $candidate net arrivals x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
    set route [free_route $x $y $pin_x $pin_y $boxes $points 1]
    if {![llength $route] || [lindex $route 0] > $reach} continue
    lappend routes [list $net $arrivals $x $y [microns [lindex $route 0]] [expr {[llength $route] == 2}]]
  }
  return $routes
}

# Predicted delay of the far form from the branch to the pins at a corner.
proc far_delay {corner length} {
  global far_fit
  lassign [dict get $far_fit $corner] a b
  return [expr {$a + $b * $length}]
}

# The far branch for a bank: predicted lead at fast closest to 0.25 ns, with a penalty
# for a lead at slow under 0.40 ns. Returns a route entry or empty.
proc choose_far {bank} {
  set best ""
  set best_score 1.0
  foreach route [dict get $bank routes] {
    lassign $route net arrivals x y length
    set score 0.0
    foreach corner {slow fast} {
      set lead [expr {[dict get $bank means $corner] - [dict get $arrivals $corner] - [far_delay $corner $length] \
        - [dict get $bank residual $corner]}]
      if {$corner eq "fast"} {
        set score [expr {$score + abs($lead - 0.25e-9)}]
      } elseif {$lead < 0.40e-9} {
        set score [expr {$score + 0.40e-9 - $lead}]
      }
    }
    if {$score >= $best_score} continue
    if {[llength [sinks_of $net]] >= 7} continue
    set best_score $score
    set best $route
  }
  return $best
}

# Least-squares fit of D = a + b * L; b is kept at zero or more, and the fit is kept as
# it was with fewer than three samples.
proc fit_line {fit samples} {
  if {[llength $samples] < 3} { return $fit }
  set n [llength $samples]
  set sum_l 0.0; set sum_d 0.0; set sum_ll 0.0; set sum_ld 0.0
  foreach sample $samples {
    lassign $sample length delay
    set sum_l [expr {$sum_l + $length}]
    set sum_d [expr {$sum_d + $delay}]
    set sum_ll [expr {$sum_ll + $length * $length}]
    set sum_ld [expr {$sum_ld + $length * $delay}]
  }
  set spread [expr {$n * $sum_ll - $sum_l * $sum_l}]
  if {$spread <= 0} { return [list [expr {$sum_d / $n}] 0.0] }
  set b [expr {max(0.0, ($n * $sum_ld - $sum_l * $sum_d) / $spread)}]
  return [list [expr {($sum_d - $b * $sum_l) / $n}] $b]
}

# Lead of a bank's clock pin over its tree's mean register arrival, by corner.
proc bank_leads {bank} {
  set arrival [rise_arrival [[dict get $bank inst] findITerm [dict get $bank pin_name]]]
  set leads {}
  dict for {corner mean} [dict get $bank means] {
    if {[dict exists $arrival $corner]} {
      dict set leads $corner [expr {$mean - [dict get $arrival $corner]}]
    }
  }
  return $leads
}

proc lead_text {leads} {
  set parts {}
  dict for {corner lead} $leads {
    lappend parts [format "%.3f ns at %s" [expr {$lead * 1e9}] $corner]
  }
  return [join $parts {, }]
}

set turn_points [corner_points $macro_boxes $die]
proc lead_text {leads} {
  set parts {}
  dict for {corner lead} $leads {
    lappend parts [format "%.3f ns at %s" [expr {$lead * 1e9}] $corner]
  }
  return [join $parts {, }]
}

# A leaf buffer beside a bank's clock pins, on the net of the bank's buffer.
proc add_pin_leaf {bank} {
  set inst [dict get $bank inst]
  set buffer [dict get $bank buffer]
  set load_pins {}
  foreach pin_name [dict get $bank pin_names] {
    lappend load_pins [pin_of [$inst findITerm $pin_name]]
  }
  set leaf_name [string map {.u_macro {}} [$inst getName]]_clock_leaf
  # As in flow/clock_leaves.tcl, insert_buffer takes -net only with several load pins.
  set net_option {}
  if {[llength $load_pins] > 1} {
    set net_option [list -net [[[$buffer findITerm X] getNet] getName]]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 {*}$net_option -load_pins $load_pins \
    -location [list [microns [dict get $bank pin_x]] [microns [dict get $bank pin_y]]] \
    -buffer_name $leaf_name -net_name ${leaf_name}_net
  # insert_buffer may append a number to the names given, so the leaf is read back
  # from the macro's pin.
  set leaf_net [[$inst findITerm [dict get $bank pin_name]] getNet]
  set leaf [[driver_of $leaf_net] getInst]
  if {[[$leaf findITerm A] getNet] ne [[$buffer findITerm X] getNet]} {
    utl::error FLW 1025 "[$inst getName]'s clock pins are not behind a leaf on its buffer's net"
  }
  $leaf_net setSigType CLOCK
  lassign [$buffer getLocation] buffer_x buffer_y
  utl::info FLW 1026 "[$inst getName]: [llength $load_pins] clock pins behind leaf [$leaf getName], [format %.0f [microns [expr {abs($buffer_x - [dict get $bank pin_x]) + abs($buffer_y - [dict get $bank pin_y])}]]] um from the bank's buffer"
  return $leaf
}

# Adds the leaves asked for. The parasitics are estimated first, since insert_buffer
# stops with EST-0104 behind netlist edits.
proc add_pending_leaves {banks} {
  estimate_parasitics -placement
  set next {}
  foreach bank $banks {
    if {[dict get $bank leaf] eq "pending"} {
      dict set bank leaf [add_pin_leaf $bank]
    }
    lappend next $bank
  }
  detailed_placement
  estimate_parasitics -placement
  return $next
}

set turn_points [corner_points $macro_boxes $die]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend by_root $root_name [list $inst_name $pin_name]
}
set placed_banks {}
dict for {root_name pins} $by_root {
  set nets [tree_nets [$block findNet $root_name]]
  set times {}
  foreach net $nets {
    foreach sink [leaf_sinks $net] {
      if {[$sink isClocked] && ![is_clock_gate [$sink getInst]] && ![[[$sink getInst] getMaster] isBlock]} {
        dict for {corner time} [rise_arrival $sink] { dict lappend times $corner $time }
      }
    }
  }
  if {![dict exists $times slow] || ![dict exists $times fast]} {
    utl::error FLW 1024 "no register arrivals at slow and fast on $root_name"
  }
  set means {}
  dict for {corner values} $times { dict set means $corner [mean $values] }
  set candidates {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set arrivals [rise_arrival $driver]
    if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrivals $x $y]
  }
  set target [expr {[dict get $means slow] - 0.4e-9 - 0.12e-9}]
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
      set pin_y [expr {[$macro_box yMin] - 10 * $unit}]
    } else {
      set pin_y [expr {[$macro_box yMax] + 10 * $unit}]
    }
    set routes [bank_routes $candidates $pin_x $pin_y $far_reach $macro_boxes $turn_points]
    # Near form: the branch by one L within 500 um closest to the target.
    set best ""
    set best_error 1.0
    foreach route $routes {
      lassign $route net arrivals x y length direct
      if {!$direct || $length > [microns $near_reach] || [llength [sinks_of $net]] >= 7} continue
      set error [expr {abs([dict get $arrivals slow] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $route
      }
    }
    if {$best eq ""} {
      utl::error FLW 967 "no branch of $root_name within 500 um of $inst_name by a route that crosses no macro"
    }
    set buffer_name [string map {.u_macro {}} $inst_name]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm X] connect $buffer_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $buffer_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 962 "$inst_name [join $pin_names { and }] behind $buffer_name on [[lindex $best 0] getName], [format %.0f [lindex $best 4]] um away, [format %.3f [expr {$best_error * 1e9}]] ns from the target"
    lappend placed_banks [dict create inst $inst pin_name [lindex $pin_names 0] pin_names $pin_names buffer $buffer \
      means $means routes $routes pin_x $pin_x pin_y $pin_y leaf "" form near branch [lindex $best 0] route [lindex $best 4] \
      residual [dict create slow 0.0 fast 0.0]]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# PASSES
# Each pass measures every bank, fits the far form's delay at each corner, and moves
# the banks that are short to the far form, or to another far branch.
set pass_limit 4
for {set pass 1} {$pass <= $pass_limit} {incr pass} {
  set samples [dict create slow {} fast {}]
  set measured {}
  foreach bank $placed_banks {
    set inst [dict get $bank inst]
    set pin_arrivals [rise_arrival [$inst findITerm [dict get $bank pin_name]]]
    set branch_arrivals [rise_arrival [driver_of [dict get $bank branch]]]
    dict set bank leads [bank_leads $bank]
    if {[dict get $bank form] eq "far"} {
      foreach corner {slow fast} {
        set delay [expr {[dict get $pin_arrivals $corner] - [dict get $branch_arrivals $corner]}]
        dict set bank delay $corner $delay
        dict lappend samples $corner [list [dict get $bank route] $delay]
      }
    }
    lappend measured $bank
  }
  foreach corner {slow fast} {
    dict set far_fit $corner [fit_line [dict get $far_fit $corner] [dict get $samples $corner]]
  }
  utl::info FLW 968 [format "pass %d: far form %.3f ns + %.3f ns per mm at slow, %.3f ns + %.3f ns per mm at fast, fitted to %d banks" \
    $pass [expr {[lindex [dict get $far_fit slow] 0] * 1e9}] [expr {[lindex [dict get $far_fit slow] 1] * 1e12}] \
    [expr {[lindex [dict get $far_fit fast] 0] * 1e9}] [expr {[lindex [dict get $far_fit fast] 1] * 1e12}] \
    [llength [dict get $samples slow]]]
  set moved 0
  set placed_banks {}
  foreach bank $measured {
    set leads [dict get $bank leads]
    if {[dict get $leads slow] >= 0.38e-9 && [dict get $leads fast] >= 0.15e-9} {
      lappend placed_banks $bank
      continue
    }
    set inst [dict get $bank inst]
    if {[dict get $bank form] eq "far"} {
      foreach corner {slow fast} {
        dict set bank residual $corner [expr {[dict get $bank delay $corner] - [far_delay $corner [dict get $bank route]]}]
      }
    }
    set buffer [dict get $bank buffer]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    set choice [choose_far $bank]
    if {$choice eq "" || ([lindex $choice 0] eq $old_net && [dict get $bank form] eq "far")} {
      $input connect $old_net
      lappend placed_banks $bank
      continue
    }
    lassign $choice net arrivals x y length
    $input connect $net
    $buffer setLocation $x $y
    dict set bank form far
    dict set bank branch $net
    dict set bank route $length
    if {$length > 100.0 && [dict get $bank leaf] eq ""} {
      dict set bank leaf pending
    }
    incr moved
    utl::info FLW 968 "[$inst getName] led by [lead_text $leads]; buffer moved beside the driver of [$net getName], [format %.0f $length] um of route to the pins (pass $pass)"
    lappend placed_banks $bank
    # A move edits the netlist behind the resizer's parasitics, and the next arrival
    # read then may stop with EST-0104, so they are estimated again.
    estimate_parasitics -placement
  }
  if {!$moved} break
  set placed_banks [add_pending_leaves $placed_banks]
}
# A choice that kept its branch reconnects the buffer to its old net, which still
# edits the netlist behind the resizer's parasitics (EST-0104 at the next buffer
# insertion on the layout of 413ee77), so they are estimated again.
estimate_parasitics -placement
set short 0
foreach bank $placed_banks {
  set leads [bank_leads $bank]
  utl::info FLW 969 "[[dict get $bank inst] getName] clock leads the registers by [lead_text $leads], [dict get $bank form] form, [format %.0f [dict get $bank route]] um of route"
  if {[dict get $leads slow] < 0.38e-9 || [dict get $leads fast] < 0.15e-9} { incr short }
}
if {$short} {
  utl::warn FLW 1027 "$short SRAM banks lead their registers by less than 0.38 ns at slow or 0.15 ns at fast after the passes"
}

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
