read_db $::env(REPAIR_GUIDES_ODB)
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/grt_layers.tcl

# CLEAR WIRES
# The global router skips nets that have wires. On the routed layout it then saw only
# route 4c's 662 changed nets at 2% usage, and ran them over the SRAMs into the grid's
# Metal5 straps, so this copy loses every signal wire and the whole block is routed.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 982 "wires of $cleared nets cleared in the copy for the global route"

# GUIDES
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
write_guides $::env(REPAIR_GUIDES)
