set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# LIBRARIES
# One corner a session: with several loaded, a timing model takes the slow corner's
# clock-to-output at the fast one. The SRAMs' fast view is at -55 C.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# NETLIST AND PARASITICS
read_verilog $view_dir/crossbeam_stab.v
link_design crossbeam_stab
read_spef $view_dir/crossbeam_stab_$corner.spef

# CONSTRAINTS
# The model is of func mode. The chip drives the ports with its own cells, so the SDC's
# driving cell is left out: write_timing_model would count it into every arc.
set ::clock_tree_built 1
set ::view_without_drivers 1
source [file join [file dirname [info script]] .. constraints func.sdc]

# TIMING MODEL
write_timing_model -library_name crossbeam_stab_$corner $view_dir/crossbeam_stab_$corner.lib
