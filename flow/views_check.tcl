set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Runs a command with its messages caught, and fails on an error or any warning.
proc clean {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [string trim [sta::redirect_string_end]]
  if {$status} {
    fail "$what: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$what: $line"
    }
  }
  return [expr {!$status}]
}

# LIBRARIES AND NETLIST
# The netlist is linked at one corner. LIBERTY, SPEF and SDC name the views to check, and
# any of them may be left out.
set corner $::env(CORNER)
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_verilog $::env(NETLIST)
link_design crossbeam_stab
set ports [lsort [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]

# LIBERTY
# The model must carry every bit port of the netlist, with its direction, and nothing else.
if {[info exists ::env(LIBERTY)] && [clean "Liberty $::env(LIBERTY)" [list read_liberty $::env(LIBERTY)]]} {
  set cells [get_lib_cells -quiet */crossbeam_stab]
  if {[llength $cells] != 1} {
    fail "Liberty: [llength $cells] cells named crossbeam_stab"
  } else {
    # A bus is listed by its own name as well as by its bits.
    set listed [lmap pin [get_lib_pins [get_full_name $cells]/*] {list [get_name $pin] [get_property $pin direction]}]
    set buses {}
    foreach pin $listed {
      if {[regexp {^(.*)\[\d+\]$} [lindex $pin 0] -> bus]} {
        lappend buses $bus
      }
    }
    set pins {}
    foreach pin $listed {
      if {[lindex $pin 0] ni $buses} {
        lappend pins $pin
      }
    }
    set pins [lsort $pins]
    foreach port $ports {
      if {$port ni $pins} {
        fail "Liberty: port [lindex $port 0] ([lindex $port 1]) is missing or has another direction"
      }
    }
    foreach pin $pins {
      if {$pin ni $ports} {
        fail "Liberty: pin [lindex $pin 0] ([lindex $pin 1]) is not a port of the netlist"
      }
    }
    puts "Liberty: [get_full_name $cells], [llength $pins] pins against [llength $ports] ports"
  }
}

# PARASITICS
# Every driver with a load must be annotated in full. Drivers without a load (the clock
# tree's dummy loads, unread inputs) have no wire to extract. The report lists each driver
# one space in and, for a partial annotation, its loads without parasitics two spaces in.
if {[info exists ::env(SPEF)] && [clean "SPEF $::env(SPEF)" [list read_spef $::env(SPEF)]]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set counts {}
  set unloaded 0
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partially unannotated"} {
      fail "SPEF: load $name has no parasitics"
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      # A port's net has the port's name.
      set name [string map {\\ {}} $name]
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set driver [get_ports -quiet $name]
        set net [expr {$driver eq "" ? "" : [get_nets -quiet $name]}]
      }
      set loads 0
      if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
      if {$driver eq ""} {
        fail "SPEF: $section driver $name is not in the netlist"
      } elseif {$section eq "partially unannotated" || $loads} {
        fail "SPEF: $section driver $name with $loads loads"
      } else {
        incr unloaded
      }
    } elseif {[string trim $line] ne ""} {
      fail "SPEF: unparsed report line: $line"
    }
  }
  if {[lsort [dict keys $counts]] ne {{partially unannotated} unannotated}} {
    fail "SPEF: the annotation report has no count of drivers"
  }
  puts "SPEF: [dict get $counts unannotated] drivers unannotated, $unloaded of them without a load"
}

# CONSTRAINTS
# The SDC must be plain: it is run first with nothing defined but SDC commands and object
# queries, and no argument may be an absolute path. OpenSTA must then read it without an
# error or a warning, which is also how it reports an object that matches nothing.
if {[info exists ::env(SDC)]} {
  set commands {
    current_design set_units create_clock create_generated_clock group_path set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_propagated_clock set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_case_analysis set_load
    set_driving_cell set_drive set_input_transition set_fanout_load set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_clock_gating_check set_data_check set_ideal_network set_max_time_borrow
    set_logic_zero set_logic_one set_logic_dc set_operating_conditions set_wire_load_model
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers list
  }
  set ::absolute {}
  proc record {args} {
    foreach argument [concat {*}$args] {
      if {[string match /* $argument]} {
        lappend ::absolute $argument
      }
    }
    return $args
  }
  set sandbox [interp create -safe]
  foreach command [$sandbox eval {info commands}] {
    $sandbox hide $command
  }
  foreach command $commands {
    $sandbox alias $command record
  }
  set channel [open $::env(SDC)]
  set text [read $channel]
  close $channel
  if {[catch {$sandbox eval $text} message]} {
    fail "SDC: not plain SDC: $message"
  }
  interp delete $sandbox
  foreach path [lsort -unique $::absolute] {
    fail "SDC: absolute path $path"
  }
  if {[clean "SDC $::env(SDC)" [list read_sdc $::env(SDC)]]} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {axil_clk clk}} {
      fail "SDC: clocks are {$clocks}, not axil_clk and clk"
    }
    puts "SDC: [string length $text] characters, clocks [join $clocks {, }]"
  }
}

# VERDICT
if {$failures} {
  puts "VIEW CHECK FAIL ($failures)"
  exit 1
}
puts "VIEW CHECK PASS"
