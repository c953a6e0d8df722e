# Read after flow/fastroute.tcl by the global route stage (flow/grt_pre.tcl) and by the
# ECO's global route of every net (flow/eco_guides.tcl).

# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, at 23% usage
# over the block, and at 0.05 one again on the resized L, at 16%. The adjustments from
# the floorplan are kept in the database, so the change is made here.
set_global_routing_layer_adjustment Metal5 0.0

# The mouth of the channel between T2 and T3 carries both banks' ports east in 80 um,
# beside the SRAM grid's Metal5 straps. With Metal3 at 0.5 it overflowed by 167 there
# (Metal5 108, Metal4 31, Metal3 23) and at 0.4 by 99, so the router keeps more of
# Metal3 than the placer's estimate does.
set_global_routing_layer_adjustment Metal3 0.3
