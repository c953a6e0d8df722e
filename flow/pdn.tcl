# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 straps lie midway between two rails, because a strap over a rail blocks the
# stacked vias from that rail to TopMetal1. 1.4 um is the widest that leaves them room.
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -spacing 2.38 -pitch 60.48 -offset 1.19
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 20.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5 straps
# every 15 um cross them, so that the periphery's VDD! band (47 um high) gets at least
# two of each. Metal5 is the only routing layer over a macro, and 3 um straps left the
# mouth of the T2 to T3 channel overflowing there, so the straps are 1.6 um wide.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 4.5 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
