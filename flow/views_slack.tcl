# Times the hand-off views as a chip team reads them: the view netlist, one corner's SPEF
# and one mode's SDC, with the kit's libraries of that corner, in a session of its own.
# Prints the worst late check (setup, or recovery at an asynchronous reset pin) and the
# worst early check (hold, or removal) over every path, with the path's ends and the
# number of endpoints below zero. Any error or warning while reading, or a slack that is not a
# number, fails the run.
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $::env(VIEW_DIR)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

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

set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
clean "netlist" [list read_verilog $view_dir/crossbeam_stab.v]
clean "link" {link_design crossbeam_stab}
clean "SPEF" [list read_spef $view_dir/crossbeam_stab_$corner.spef]
clean "SDC" [list read_sdc $view_dir/crossbeam_stab_$mode.sdc]

# WORST PATHS
# One path per group, then the least slack over the groups.
foreach {check delay} {setup/recovery max hold/removal min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$check: slack '$slack' is not a number"
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    fail "$check: no timed path"
    continue
  }
  set misses [llength [find_timing_paths -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "VIEW TIMING %s %s %s %.4f ns, %d endpoints below 0, from %s to %s" \
    $mode $corner $check [lindex $worst 0] $misses [lindex $worst 1] [lindex $worst 2]]
}

if {$failures} {
  puts "VIEW TIMING FAIL ($failures)"
  exit 1
}
puts "VIEW TIMING DONE"
