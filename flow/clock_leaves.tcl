# TRUNK SINKS
# The tree builder leaves some registers, the scan lockup latch and macro pins on trunk
# nets several hundred microns long (ana_tlast's register had 325 ps of slew at typical on
# route 4c, against 150 ps). Each such sink moves behind a leaf buffer of its own, placed
# beside it: a sink whose net also drives a branch of the tree, or that lies farther from
# its driver than a leaf spans. Sinks of one net within a cluster's reach share a buffer.
# A clock gate heads a subtree of its own, so it moves only when it lies far away.
# The hook is sourced inside a procedure, so what the procedures below share is global.
global cluster_reach leaf_count
set block [ord::get_db_block]
set leaf_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set cluster_reach [expr {30 * [$block getDbUnitsPerMicron]}]

proc drives_branch {net} {
  foreach sink [sinks_of $net] {
    set inst [$sink getInst]
    if {![is_tree_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [sinks_of [$iterm getNet]]]} {
        return 1
      }
    }
  }
  return 0
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[is_tree_cell $inst]} { return 0 }
  return [expr {[$iterm isClocked] || [[$inst getMaster] isBlock] || [string match sg13g2_dl* [[$inst getMaster] getName]]}]
}

# One leaf buffer in front of a group of sinks of one net, at their centre. insert_buffer
# keeps the timing graph in step, which odb edits alone do not.
proc add_leaf {net sinks} {
  global leaf_count
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach sink $sinks {
    lassign [pin_xy $sink] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [pin_of $sink]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]
  set net_option {}
  if {[llength $pins] > 1} {
    set net_option [list -net [$net getName]]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 {*}$net_option -load_pins $pins -location [list $x $y] \
    -buffer_name clkleaf_$leaf_count -net_name clkleaf_${leaf_count}_net
  incr leaf_count
}

# Groups of at most seven sinks, each within the cluster reach of its first.
proc cluster_sinks {sinks} {
  global cluster_reach
  set groups {}
  while {[llength $sinks]} {
    set first [lindex $sinks 0]
    lassign [pin_xy $first] first_x first_y
    set group [list $first]
    set rest {}
    foreach sink [lrange $sinks 1 end] {
      lassign [pin_xy $sink] x y
      if {[llength $group] < 7 && abs($x - $first_x) + abs($y - $first_y) <= $cluster_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set sinks $rest
  }
  return $groups
}

# Cells removed since the last estimate leave the resizer's parasitics behind the
# netlist (EST-0104), so they are estimated again first.
estimate_parasitics -placement
if {![info exists leaf_count]} {
  set leaf_count 0
}
set moved_sinks 0
foreach root [clock_roots] {
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] driver_x driver_y
    set trunk [drives_branch $net]
    set stranded {}
    foreach sink [sinks_of $net] {
      if {![is_clock_sink $sink]} continue
      lassign [pin_xy $sink] x y
      set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach}]
      if {$far || ($trunk && ![is_clock_gate [$sink getInst]])} {
        lappend stranded $sink
      }
    }
    if {![llength $stranded]} continue
    set names {}
    foreach group [cluster_sinks $stranded] {
      add_leaf $net $group
      incr moved_sinks [llength $group]
    }
    foreach sink $stranded {
      lappend names "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
    utl::info FLW 971 "[$net getName][expr {$trunk ? { (trunk)} : {}}]: [join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? {, ...} : {}}] behind new leaves"
  }
}
utl::info FLW 972 "$moved_sinks clock sinks moved behind $leaf_count new leaf buffers"
detailed_placement
