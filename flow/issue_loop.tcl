# Run as: openroad -exit flow/issue_loop.tcl, with LOOP_ODB, LOOP_SPEF and REPORT set.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_db $::env(LOOP_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(LOOP_SPEF)]} {
  read_spef $::env(LOOP_SPEF)
} else {
  estimate_parasitics -placement
}

# LOOP SEGMENTS
set compare_from [get_cells {u_transform.head_* u_transform.after_points*}]
set stall [get_cells u_transform.u_hazard.stall_copy*]
set stall_main [get_cells -quiet {u_transform.u_hazard.stall$*}]
set counter [get_cells {u_transform.index* u_transform.active$*}]
set enables [get_cells u_transform.tile_a_ren*]

set file [open $::env(REPORT) w]
foreach {label from to} [list compare $compare_from [concat $stall $stall_main] \
                              counter [concat $stall $stall_main] $counter \
                              enables $stall $enables] {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  foreach path $paths {
    puts $file [format "%-8s %8.3f ns  %s to %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file
