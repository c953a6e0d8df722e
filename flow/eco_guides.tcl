# Run by flow/eco.tcl in an openroad session of its own, with ECO_GUIDES_ODB (the ECO's
# legalised layout) and ECO_GUIDES (the guide file to write) set.
#
# The global router skips every net that has wires, so on the routed layout it sees only
# the nets that the ECO changed, in an otherwise empty block: route 4c's ECO routed its
# 662 nets at 2% usage, and five passes left 147 overflows where guides crossed the SRAMs,
# over which Metal2 to Metal4 are blocked; the detailed router then ran them up Metal5
# against the SRAM grid's straps (122 shorts). Here a copy of the layout loses every
# signal net's wires and the whole block is routed globally with the global route stage's
# layers and passes, so that the changed nets' guides see every other net's demand.
read_db $::env(ECO_GUIDES_ODB)
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/grt_layers.tcl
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
# Overflow that is left is reported in the log and settled by the detailed router.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
write_guides $::env(ECO_GUIDES)
