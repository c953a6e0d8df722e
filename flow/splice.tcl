source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_splice_start.odb 5_splice_start.sdc
source $::env(FLOW_DIR)/lookup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# CELLS BEFORE
# Fill goes first and comes back at the end, so it is not counted as moved or added.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# CHANGED CONES
# flow/splice_cones.py compares every register's next-state cone in the base's and the
# splice revision's synthesised netlists, and lists the registers to add, the inputs to
# rewire and the gates to copy. Cones that the base already has are taken from the layout.
set cell_list $results/5_splice_cells.txt
set file [open $cell_list w]
foreach inst [$block getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
set plan_file $results/5_splice_plan.tcl
exec python3 $::env(FLOW_DIR)/splice_cones.py $::env(SPLICE_BASE_NETLIST) $::env(SPLICE_NETLIST) \
  $cell_list $plan_file $reports/splice_cones.rpt {*}$::env(LIB_FILES) >@ stdout 2>@ stderr
set file [open $plan_file]
set plan [split [string trim [read $file]] "\n"]
close $file

# NEW CELLS
# Every added cell is remembered with the nets it was first joined to. Loads on existing
# nets move to the nearest buffered copy once the cells have places.
set added [dict create]
set new_nets [dict create]
set touched [dict create]
set existing_loads {}
set clock_pins {}
set tie_count 0

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

proc reference_net {reference} {
  global block new_nets
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1019 "the layout has no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "splice_net_${name}_$pin"]
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
  utl::error FLW 1001 "unknown reference $reference in the splice plan"
}

# Joins a pin to a reference of the plan. A constant gets a tie cell of its own, as every
# constant pin of the base has.
proc join_pin {inst pin reference} {
  global block db added tie_count existing_loads clock_pins
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[lindex $reference 0] eq "const"} {
    set master [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]
    incr tie_count
    set tie [odb::dbInst_create $block [$db findMaster $master] splice_tie_$tie_count]
    set net [odb::dbNet_create $block splice_tie_${tie_count}_net]
    [$tie findITerm $output] connect $net
    $iterm connect $net
    dict set added [$tie getName] $tie
    touch $net
    return
  }
  # A clock pin is joined to a leaf of its tree later, once the cell has a place.
  set net [reference_net $reference]
  if {$pin eq "CLK"} {
    lappend clock_pins [list $iterm $net]
    return
  }
  $iterm connect $net
  touch $net
  if {[lindex $reference 0] ne "net"} {
    lappend existing_loads $iterm
  }
}

set new_registers {}
foreach line $plan {
  lassign $line kind name master
  if {$kind ni {register gate}} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set added $name $inst
  if {$kind eq "register"} { lappend new_registers $inst }
  foreach {pin net_name} [lindex $line 4] {
    [$inst findITerm $pin] connect [reference_net [list net $net_name]]
  }
}
foreach line $plan {
  lassign $line kind name master inputs
  if {$kind ni {register gate}} continue
  foreach {pin reference} $inputs {
    join_pin [$block findInst $name] $pin $reference
  }
}

# REWIRED INPUTS
# The old nets of rewired inputs are the starting points of the sweep.
set lost {}
set joined_pins {}
set rewired 0
foreach line $plan {
  set kind [lindex $line 0]
  if {$kind eq "rewire"} {
    lassign $line kind name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
  } elseif {$kind eq "output"} {
    # An output port is driven through the buffer that buffer_ports put at it.
    lassign $line kind name reference
    set driver [driver_of [[$block findBTerm $name] getNet]]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 1003 "output $name has no port buffer to rewire"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend lost [$old getName]
    touch $old
    $iterm disconnect
  }
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $reference
  lappend joined_pins $iterm
  incr rewired
}

# SWEEP
# Gates, buffers and ties left without a load are removed with their antenna diodes,
# backwards from the old nets. Registers and macros stay.
set removed {}
while {[llength $lost]} {
  set net [$block findNet [lindex $lost 0]]
  set lost [lrange $lost 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads {}
  set diodes {}
  foreach iterm [sinks_of $net] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} continue
  set sequential 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} { set sequential 1 }
  }
  if {$sequential} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend lost [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  foreach cell [concat $diodes [list $inst]] {
    lappend removed [$cell getName]
    odb::dbInst_destroy $cell
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
utl::info FLW 1004 "[dict size $added] cells added, $rewired inputs rewired, [llength $removed] cells swept"

# PLACES
# A new cell starts at the mean of the cells that it meets. On a net with many pins only
# the driver counts, so that a reset or enable tree does not pull the cell to its middle.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc position {inst} {
  global places added
  if {[dict exists $places [$inst getName]]} { return [dict get $places [$inst getName]] }
  if {[dict exists $added [$inst getName]]} { return {} }
  return [center $inst]
}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set others [$net getITerms]
    if {[llength $others] > 12} { set others [list [driver_of $net]] }
    foreach other $others {
      if {$other eq "NULL" || [$other getInst] eq $inst} continue
      set point [position [$other getInst]]
      if {[llength $point]} { lappend points $point }
    }
    foreach bterm [$net getBTerms] {
      lappend points [center_of_box [$bterm getBBox]]
    }
  }
  return $points
}

proc center_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set places [dict create]
for {set round 0} {$round < 20} {incr round} {
  dict for {name inst} $added {
    set points [neighbours $inst]
    if {[llength $points]} { dict set places $name [mean_point $points] }
  }
}
dict for {name inst} $added {
  if {![dict exists $places $name]} {
    utl::error FLW 1005 "$name meets no placed cell"
  }
}

# NEAREST COPIES
# A load on an existing net moves to the nearest copy of that net, through buffers, that
# has a free slot under the fanout limit of 8. Hold buffers (delay cells) and clock nets
# are not followed.
proc copies {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach sink [sinks_of [lindex $found $i]] {
      set inst [$sink getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc source_point {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { return [center [$driver getInst]] }
  return [center_of_box [[lindex [$net getBTerms] 0] getBBox]]
}

# Antenna diodes are not counted, as Liberty's fanout does not count them.
proc fanout {net} {
  set count 0
  foreach sink [sinks_of $net] {
    if {![string match sg13g2_antenna* [[[$sink getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

proc join_nearest_copy {iterm} {
  set net [$iterm getNet]
  set here [position [$iterm getInst]]
  set best ""
  foreach copy [copies $net] {
    if {[fanout $copy] - ($copy eq $net) >= 8} continue
    set copy_distance [distance [source_point $copy] $here]
    if {$best eq "" || $copy_distance < $best_distance} {
      set best $copy
      set best_distance $copy_distance
    }
  }
  if {$best eq "" || $best eq $net} { return 0 }
  $iterm disconnect
  $iterm connect $best
  touch $best
  return 1
}

set moved_loads 0
foreach iterm $existing_loads {
  incr moved_loads [join_nearest_copy $iterm]
}
utl::info FLW 1006 "$moved_loads new loads moved to a nearer copy of their net"

# CLOCK LEAVES
# A clock pin joins the nearest leaf of its tree that has fewer than 8 sinks, under an
# even number of inverters. A new register then moves halfway to that leaf's sinks.
proc leaves {root} {
  set found {}
  set nets [list [list $root 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net inverted
    set registers {}
    foreach sink [sinks_of $net] {
      set inst [$sink getInst]
      if {[is_tree_cell $inst]} {
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [list [$iterm getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[$sink isClocked] && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
        lappend registers [center $inst]
      }
    }
    if {[llength $registers] && !$inverted} {
      lappend found [list $net [mean_point $registers]]
    }
  }
  return $found
}

set leaf_report {}
foreach entry $clock_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set here [position $inst]
  set best ""
  foreach leaf [leaves $root] {
    lassign $leaf net middle
    if {[llength [sinks_of $net]] >= 8} continue
    if {$best eq "" || [distance $middle $here] < [distance [lindex $best 1] $here]} {
      set best $leaf
    }
  }
  if {$best eq ""} {
    utl::error FLW 1007 "no leaf of [$root getName] has a free slot for [$inst getName]"
  }
  lassign $best leaf middle
  $iterm connect $leaf
  touch $leaf
  if {[dict exists $added [$inst getName]]} {
    dict set places [$inst getName] [mean_point [list $here $middle]]
  }
  lappend leaf_report [format "%s on %s, %d sinks, %.1f um from its sinks" [$inst getName] [$leaf getName] \
    [llength [sinks_of $leaf]] [ord::dbu_to_microns [distance $middle $here]]]
}
foreach line $leaf_report {
  utl::info FLW 1008 $line
}

# SCAN CHAINS
# The base's chains are traced from scan_in to scan_out through buffers and lockup
# latches and checked against its chain report. Each new register goes between two
# neighbours of its own clock and edge, in a chain of the shortest length.
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[dict exists $clock_sources $start]} { return [dict get $clock_sources $start] }
  set inverted 0
  while {![llength [$net getBTerms]]} {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_tree_cell $inst]} {
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 1009 "the clock at $start comes from [$inst getName] ($master)"
    }
  }
  set source "[[lindex [$net getBTerms] 0] getName]/$inverted"
  dict set clock_sources $start $source
  return $source
}
set clock_sources [dict create]

# The next chain pin after a net: a scan input, a lockup latch's input or scan_out.
proc chain_successor {net} {
  set nets [list $net]
  set found {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found port }
    }
    foreach sink [sinks_of $current] {
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      set pin [[$sink getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found $sink
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found $sink
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1010 "[llength $found] chain successors after [$net getName]"
  }
  return [lindex $found 0]
}

set chains {}
set lockups {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next [chain_successor $net]
    if {$next eq "port"} break
    set inst [$next getInst]
    set net [[$inst findITerm Q] getNet]
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      lappend lockups [list $chain [$inst getName] [lindex $members end 1]]
      continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {[llength $lockups] && [llength [lindex $lockups end]] == 3} {
      lset lockups end [concat [lindex $lockups end] [list $domain]]
    }
    lappend members [list $inst $domain]
  }
  lappend chains $members
}

set file [open $::env(SPLICE_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    if {[llength [lindex $chains $chain]] != $length} {
      utl::error FLW 1011 "chain $chain has [llength [lindex $chains $chain]] flops, its report $length"
    }
  }
}
close $file

proc chain_lengths {} {
  global chains
  set lengths {}
  foreach members $chains { lappend lengths [llength $members] }
  return $lengths
}

# Each new register with the chains that hold a pair of its own domain, fewest first.
set pending {}
foreach inst $new_registers {
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  set eligible {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[lindex $members $i-1 1] eq $domain && [lindex $members $i 1] eq $domain} {
        lappend eligible $chain
        break
      }
    }
  }
  lappend pending [list $inst $domain $eligible]
}
set pending [lsort -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $pending]

set scan_report {}
foreach entry $pending {
  lassign $entry inst domain eligible
  set here [dict get $places [$inst getName]]
  set lengths [chain_lengths]
  set shortest ""
  foreach chain $eligible {
    if {$shortest eq "" || [lindex $lengths $chain] < $shortest} { set shortest [lindex $lengths $chain] }
  }
  if {$shortest eq ""} {
    utl::error FLW 1012 "no chain has two neighbours in $domain for [$inst getName]"
  }
  set best ""
  foreach chain $eligible {
    if {[lindex $lengths $chain] != $shortest} continue
    set members [lindex $chains $chain]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members $i-1] before_inst before_domain
      lassign [lindex $members $i] after_inst after_domain
      if {$before_domain ne $domain || $after_domain ne $domain} continue
      set detour [expr {[distance [center $before_inst] $here] + [distance $here [center $after_inst]]
        - [distance [center $before_inst] [center $after_inst]]}]
      if {$best eq "" || $detour < [lindex $best 2]} { set best [list $chain $i $detour] }
    }
  }
  lassign $best chain index detour
  set after_inst [lindex $chains $chain $index 0]
  set before_inst [lindex $chains $chain $index-1 0]
  set after_input [$after_inst findITerm SCD]
  set shifted [$after_input getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "splice_net_[$inst getName]_Q"]
    [$inst findITerm Q] connect $output
  }
  $after_input disconnect
  $after_input connect $output
  [$inst findITerm SCD] connect $shifted
  [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet]
  join_nearest_copy [$inst findITerm SCE]
  lappend joined_pins $after_input
  foreach net [list $shifted $output [[$inst findITerm SCE] getNet]] { touch $net }
  lset chains $chain [linsert [lindex $chains $chain] $index [list $inst $domain]]
  lappend scan_report [format "%s in chain %d between %s and %s, %.1f um longer" [$inst getName] $chain \
    [$before_inst getName] [$after_inst getName] [ord::dbu_to_microns $detour]]
}
foreach line $scan_report {
  utl::info FLW 1013 $line
}
set lengths [chain_lengths]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 1014 "chain lengths $lengths differ by more than one flop"
}

set file [open $reports/scan_chains.rpt w]
foreach lockup $lockups {
  lassign $lockup chain name from to
  puts $file "chain $chain lockup $name from $from to $to"
}
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  puts $file "chain $chain length [llength $members] first [[lindex $members 0 0] getName] last [[lindex $members end 0] getName]"
}
close $file

# FANOUT
# A net over the fanout limit moves loads of the patch behind buffers, in groups of at most
# 8 along x, the farthest from the driver first. Loads that the base had stay on the net
# where there is room.
proc is_joined {iterm} {
  global added joined_pins
  return [expr {[dict exists $added [[$iterm getInst] getName]] || [lsearch -exact $joined_pins $iterm] >= 0}]
}

set buffer_count 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" || [fanout $net] <= 8} continue
  set driver [driver_of $net]
  set from_patch [expr {$driver ne "NULL" && [dict exists $added [[$driver getInst] getName]]}]
  set source [source_point $net]
  set movable {}
  set staying 0
  foreach sink [sinks_of $net] {
    if {[string match sg13g2_antenna* [[[$sink getInst] getMaster] getName]]} continue
    if {$from_patch || [is_joined $sink]} {
      lappend movable [list [distance $source [position [$sink getInst]]] $sink]
    } else {
      incr staying
    }
  }
  # A net that the base already filled to the limit has no slot for a buffer, so its
  # farthest loads of either kind go behind one.
  if {$staying >= 8} {
    foreach sink [sinks_of $net] {
      if {![string match sg13g2_antenna* [[[$sink getInst] getMaster] getName]] && !$from_patch && ![is_joined $sink]} {
        lappend movable [list [distance $source [position [$sink getInst]]] $sink]
      }
    }
    set staying 0
  }
  set groups 1
  while {$staying + $groups + max(0, [llength $movable] - 8 * $groups) > 8 && $groups < 8} { incr groups }
  set direct [expr {max(0, 8 - $staying - $groups)}]
  set buffered [lrange [lsort -integer -index 0 $movable] $direct end]
  if {$staying + $groups + $direct > 8 || [llength $buffered] > 8 * $groups} {
    utl::warn FLW 1020 "$name stays over the fanout limit: $staying loads of the base, [llength $movable] of the patch"
  }
  set buffered [lsort -integer -index 0 [lmap entry $buffered {list [lindex [position [[lindex $entry 1] getInst]] 0] [lindex $entry 1]}]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $buffered [expr {$group * 8}] [expr {$group * 8 + 7}]]
    if {![llength $members]} continue
    incr buffer_count
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] splice_fanout_$buffer_count]
    set output [odb::dbNet_create $block splice_fanout_${buffer_count}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set points {}
    foreach member $members {
      set sink [lindex $member 1]
      lappend points [position [$sink getInst]]
      $sink disconnect
      $sink connect $output
    }
    dict set added [$buffer getName] $buffer
    dict set places [$buffer getName] [mean_point $points]
    touch $output
  }
}
utl::info FLW 1021 "$buffer_count buffers for the fanout limit"

# LEGALISE
# Only new cells move: the others are LOCKED around the placer and PLACED again after it.
dict for {name inst} $added {
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# COUNT
set moved {}
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} { lappend moved $name }
}
dict for {name inst} $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set file [open $reports/splice_changes.rpt w]
puts $file "cells added [dict size $added]"
puts $file "cells moved [llength $moved]"
puts $file "cells removed [llength $removed]"
puts $file "inputs rewired $rewired"
puts $file "nets to route [dict size $touched]"
puts $file ""
foreach name [lsort [dict keys $added]] { puts $file "added $name [[[dict get $added $name] getMaster] getName]" }
foreach name [lsort $moved] { puts $file "moved $name" }
foreach name [lsort $removed] { puts $file "removed $name" }
foreach line [concat $leaf_report $scan_report] { puts $file $line }
close $file
set changed [expr {[dict size $added] + [llength $moved]}]
utl::info FLW 1015 "[dict size $added] cells added, [llength $moved] moved, [llength $removed] removed, [dict size $touched] nets to route"
if {$changed > 300} {
  utl::error FLW 1016 "$changed cells added or moved, over the 300 that the splice revision may change"
}

# REROUTE
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 1017 "wires of $rerouted nets cleared, [dict size $touched] nets to route"

# GUIDES
# As in the repair stage, the whole block is routed globally in a copy without wires
# (flow/repair_guides.tcl), so that the changed nets' guides see every other net's demand.
set guides_odb $results/5_splice_guides.odb
set guides $results/5_splice.guide
orfs_write_db $guides_odb
set ::env(REPAIR_GUIDES_ODB) $guides_odb
set ::env(REPAIR_GUIDES) $guides
file delete -force $guides
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(FLOW_DIR)/repair_guides.tcl >@ stdout 2>@ stderr
if {![file exists $guides]} {
  utl::error FLW 1018 "the global route of the whole block wrote no guides"
}
read_guides $guides

# DETAILED ROUTE
set drt_args [list -output_drc $reports/splice_drc.rpt -output_maze $results/splice_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$drt_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $reports/splice_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SUPPLY GRID
# flow/m5_notch.tcl does not see its own patches, and the start layout's grid is patched
# already, so it runs only where the grid has no Metal5 shape under 0.21 um high.
set patches 0
set limit [expr {int(0.21 * [$block getDbUnitsPerMicron])}]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5" && [$sbox getDY] < $limit} {
        incr patches
      }
    }
  }
}
if {$patches} {
  utl::info FLW 1022 "$patches Metal5 notch patches already in the grid, none added"
} else {
  source $::env(FLOW_DIR)/m5_notch.tcl
}

orfs_write_db $results/5_splice.odb
write_sdc -no_timestamp $results/5_splice.sdc
