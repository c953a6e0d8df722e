global chain_count band drivers
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band 60.0

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Drivers are looked up once per net, because reset and clock nets reach every flop.
proc driver {net} {
  global drivers
  set name [$net getName]
  if {![info exists drivers($name)]} {
    set drivers($name) NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set drivers($name) $iterm
        break
      }
    }
  }
  return $drivers($name)
}

# The port behind a net, through buffers only, or "" if logic comes first.
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      return ""
    }
    set net [pin_net [$source getInst] A]
  }
  return ""
}

# The clock port and its sense at a register's clock pin, through buffers, inverters
# and clock gates.
proc clock_domain {net} {
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 940 "a scan flop has no clock"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set source [driver $net]
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [pin_net $inst A]
      set inverted [expr {!$inverted}]
    } else {
      utl::error FLW 941 "clock of a scan flop comes from [$inst getName] ($master)"
    }
  }
}

# The net that a port's loads see, past the input buffer that buffer_ports added.
proc inner_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [pin_net $inst X]
    }
  }
  return $net
}

proc output_of {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
      $iterm connect $net
    }
    return [$iterm getNet]
  }
  utl::error FLW 942 "[$inst getName] has no output for the chain"
}

# SCAN FLOPS
# Flops whose reset comes straight from a reset pin are the synchronisers. A first stage
# samples the asynchronous release, so it goes back to its plain flop and joins no chain.
# The later stages stay together in one chain.
set flops {}
set synchroniser {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  foreach pin {RESET_B SET_B} {
    set net [pin_net $inst $pin]
    if {$net ne "NULL" && [port_behind $net] in {rst_n axil_rst_n}} {
      dict set synchroniser [$inst getName] $inst
    }
  }
}
set feeds {}
dict for {name inst} $synchroniser {
  dict set feeds [[output_of $inst] getName] $inst
}
set units {}
dict for {name inst} $synchroniser {
  set input [pin_net $inst D]
  if {$input ne "NULL" && [dict exists $feeds [$input getName]]} continue
  set unit [list $inst]
  while {1} {
    set next ""
    dict for {other candidate} $synchroniser {
      set candidate_input [pin_net $candidate D]
      if {$candidate_input ne "NULL" && [$candidate_input getName] eq [[output_of [lindex $unit end]] getName]} {
        set next $candidate
      }
    }
    if {$next eq ""} break
    lappend unit $next
  }
  lappend units $unit
}
proc make_plain {inst master} {
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D RESET_B Q} {
    lappend connections $pin [pin_net $inst $pin]
  }
  foreach pin {SCD SCE} {
    if {[pin_net $inst $pin] ne "NULL"} {
      utl::error FLW 946 "$name is already stitched"
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  return $plain
}

set others {}
foreach inst $flops {
  if {![dict exists $synchroniser [$inst getName]]} {
    lappend others [list $inst]
  }
}
set plain_master [$db findMaster sg13g2_dfrbpq_1]
set first_stages {}
set chained_units {}
foreach unit $units {
  set first [lindex $unit 0]
  lappend first_stages [$first getName]
  make_plain $first $plain_master
  if {[llength $unit] > 1} {
    lappend chained_units [lrange $unit 1 end]
  }
}
global_connect
utl::info FLW 947 "synchroniser first stages outside the chains: [join $first_stages {, }]"
set units [concat $chained_units $others]

# ORDER BY DOMAIN AND PLACE
# Units are sorted by clock domain, then along a serpentine of 60 um bands, so that
# each chain covers a compact region and at most one chain changes domain.
set keyed {}
foreach unit $units {
  set first [lindex $unit 0]
  set domain [clock_domain [pin_net $first CLK]]
  lassign [$first getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list [join $domain /] $row $along $unit]
}
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -index 0 $keyed]

# CUT INTO CHAINS
set total 0
foreach unit $units {
  incr total [llength $unit]
}
set chains {}
set current {}
set placed_count 0
set chain 0
foreach entry $keyed {
  set unit [lindex $entry 3]
  set limit [expr {round(($chain + 1) * double($total) / $chain_count)}]
  if {$placed_count >= $limit && $chain < $chain_count - 1} {
    lappend chains $current
    set current {}
    incr chain
  }
  foreach inst $unit {
    lappend current [list $inst [lindex $entry 0]]
    incr placed_count
  }
}
lappend chains $current
if {[llength $chains] != $chain_count} {
  utl::error FLW 943 "[llength $chains] chains for $total flops"
}

# STITCH
set enable [inner_net scan_en]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [inner_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_clock NULL
  foreach entry [lindex $chains $chain] {
    lassign $entry inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # A lockup latch, open while the launching clock is low, holds the last bit of one
      # domain for half a cycle so that the next domain cannot take it early.
      set name "scan_lockup_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set held [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $held
      lassign [$inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous $held
      incr lockups
      puts $report "chain $chain lockup $name from $previous_domain to $domain"
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [output_of $inst]
    set previous_domain $domain
    set previous_clock [pin_net $inst CLK]
  }

  # The RTL ties each scan_out low. The chain's last flop takes the place of the tie,
  # behind the output buffer that buffer_ports added if there is one.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set source [driver [$port getNet]]
  if {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
    set input [[$source getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
  }
  set tie [driver $tied]
  if {$tie eq "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 944 "scan_out\[$chain\] was not tied off in the netlist"
  }
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tied
  }
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] first [[lindex $members 0 0] getName] last [[lindex $members end 0] getName]"
}
close $report
utl::info FLW 945 "$total scan flops in $chain_count chains, $lockups lockup latches"
