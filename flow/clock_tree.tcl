source /opt/signoff/sdc.tcl

# TREE WALK
proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} { lappend found $iterm }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets of one tree from its root down to the registers, macros and clock gates, which
# start trees of their own.
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach sink [sinks_of [lindex $nets $i]] {
      set inst [$sink getInst]
      if {![is_tree_cell $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
  }
  return $nets
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc leaf_sinks {net} {
  set found {}
  foreach sink [sinks_of $net] {
    if {![is_tree_cell [$sink getInst]]} { lappend found $sink }
  }
  return $found
}

# Every root: the clock ports and the outputs of the clock gates.
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots [list [$block findNet clk] [$block findNet axil_clk]]
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} { lappend roots [[$inst findITerm GCLK] getNet] }
  }
  return $roots
}

# SPLICE AREAS
# Registers that the splice revision may join: the cross-power unit's tile write data,
# the smoother's state and the AXI4-Lite register file. The register file's flops lose
# their names in flat synthesis, so every register on the axil_clk tree counts.
proc in_splice_area {name root} {
  if {$root eq "axil_clk"} { return 1 }
  foreach pattern {u_cross_power.tile_b_wdata* u_smoother.error* u_smoother.velocity* u_smoother.stage_value*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ARRIVALS
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# {corner seconds} of the rising clock edge at a pin.
proc rise_arrival {iterm} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise 1]
  if {![dict size $found]} { return {} }
  return [dict get $found [lindex [dict keys $found] 0]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REPORT
# Insertion delay, spread and leaf fanout of every tree, with SRAM clock pins apart. The
# spread is over register and macro clock pins, read pin by pin, because report_clock_skew
# misreads gated trees on this block. Returns the number of leaves over their limit.
proc report_clock_trees {file} {
  set over 0
  puts $file [format "%-24s %-6s %7s %7s %7s %7s %7s %6s" tree corner sinks min_ns mean_ns max_ns spread macro]
  foreach root [clock_roots] {
    set name [$root getName]
    set registers {}
    set macros {}
    set leaves {}
    foreach net [tree_nets $root] {
      set sinks [leaf_sinks $net]
      if {![llength $sinks]} continue
      set splice 0
      foreach sink $sinks {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend macros $sink
        } elseif {[$sink isClocked] && ![is_clock_gate $inst]} {
          lappend registers $sink
          if {[in_splice_area [$inst getName] $name]} { set splice 1 }
        }
      }
      lappend leaves [list [$net getName] [llength [sinks_of $net]] $splice]
    }
    set times {}
    foreach sink $registers {
      dict for {corner time} [rise_arrival $sink] { dict lappend times $corner $time }
    }
    set macro_times {}
    foreach sink $macros {
      dict for {corner time} [rise_arrival $sink] { dict lappend macro_times $corner $time }
    }
    dict for {corner values} $times {
      set offset ""
      if {[dict exists $macro_times $corner]} {
        set offset [format %.3f [expr {([mean [dict get $macro_times $corner]] - [mean $values]) * 1e9}]]
      }
      puts $file [format "%-24s %-6s %7d %7.3f %7.3f %7.3f %7.3f %6s" $name $corner [llength $values] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[mean $values] * 1e9}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e9}] \
        [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e9}] $offset]
    }
    set widest 0
    set widest_splice 0
    foreach leaf $leaves {
      lassign $leaf net count splice
      set widest [expr {max($widest, $count)}]
      if {$splice} { set widest_splice [expr {max($widest_splice, $count)}] }
      if {$count > 8 || ($splice && $count > 7)} {
        puts $file "  OVER $net drives $count sinks[expr {$splice ? {, splice area} : {}}]"
        incr over
      }
    }
    puts $file [format "  %s: %d leaves, widest %d, widest in a splice area %d" $name [llength $leaves] $widest $widest_splice]
  }
  return $over
}

# SRAM clock pins against the mean register arrival of their own tree. Returns the number
# of pins that arrive after it at some corner.
proc report_sram_clocks {file} {
  set late 0
  set block [ord::get_db_block]
  puts $file [format "%-28s %-6s %-6s %8s %8s" macro pin corner pin_ns early_ns]
  foreach root [clock_roots] {
    set registers {}
    set macros {}
    foreach net [tree_nets $root] {
      foreach sink [leaf_sinks $net] {
        if {[[[$sink getInst] getMaster] isBlock]} { lappend macros $sink } elseif {[$sink isClocked]} { lappend registers $sink }
      }
    }
    if {![llength $macros] || ![llength $registers]} continue
    set times {}
    foreach sink $registers {
      dict for {corner time} [rise_arrival $sink] { dict lappend times $corner $time }
    }
    foreach sink $macros {
      dict for {corner time} [rise_arrival $sink] {
        set early [expr {([mean [dict get $times $corner]] - $time) * 1e9}]
        puts $file [format "%-28s %-6s %-6s %8.3f %8.3f%s" [[$sink getInst] getName] [[$sink getMTerm] getName] $corner \
          [expr {$time * 1e9}] $early [expr {$early < 0 ? "  LATE" : ""}]]
        if {$early < 0} { incr late }
      }
    }
  }
  return $late
}

# Clock-pin slew of registers and macros, worst over the loaded corners.
proc report_clock_slew {file} {
  set worst 0
  set worst_pin ""
  set count 0
  foreach root [clock_roots] {
    foreach net [tree_nets $root] {
      foreach sink [leaf_sinks $net] {
        set slew [get_property [pin_of $sink] slew_max]
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
      }
    }
  }
  puts $file [format "clock pins %d, worst slew %.3f ns at %s" $count $worst $worst_pin]
  return $worst
}
