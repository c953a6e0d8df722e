set view_dir $::env(VIEW_DIR)

# LIBRARIES
# The port budgets count from the register nearest the mean clock arrival at every corner,
# so all three corners are loaded and the SDC names that register's clock pin as its
# reference. The block has no generated clock whose latency could mix the corners.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners sram_corner $sram_corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
}

# LAYOUT AND PARASITICS
read_db $::env(VIEW_ODB)
foreach corner $corners {
  read_spef -corner $corner $view_dir/crossbeam_stab_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints $::env(MODE).sdc]
set sdc $view_dir/crossbeam_stab_$::env(MODE).sdc
write_sdc -no_timestamp $sdc

# UNITS
# write_sdc gives every value in the libraries' units without naming them, so they are
# stated after current_design.
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regsub {(?n)^current_design crossbeam_stab$} $text "&\nset_units -time ns -capacitance pF" text]} {
  error "$sdc has no current_design"
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
