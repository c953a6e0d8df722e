read_db $::env(PICTURE_ODB)
set prefix $::env(PICTURE_PREFIX)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# LAYOUT
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 700 ${prefix}_layout.png

# CONGESTION
# The global router's usage needs its guides, which the database does not keep, so the
# nets are routed again here without changing the database on disk.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  source $::env(FLOW_DIR)/fastroute.tcl
  global_route -allow_congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 700 ${prefix}_congestion.png
}
