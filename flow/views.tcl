# Run as: openroad -exit flow/views.tcl, with VIEW_ODB, VIEW_SPEF, CORNER and VIEW_DIR set.
# One corner a session: with several loaded, a timing model takes the slow corner's
# clock-to-output at the fast one.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
array set stdcell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $::env(VIEW_ODB)
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_lib($corner).lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_lib($corner).lib
}

# The integrating level drives the ports with its own cells, so the model leaves the
# SDC's driving cell out of its arcs.
set ::clock_tree_built 1
set ::view_without_drivers 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

# The model carries the tree's insertion delay, measured from the clock ports.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name crossbeam_stab_$corner $::env(VIEW_DIR)/crossbeam_stab_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/crossbeam_stab.lef
}
