# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, at 23% usage
# over the block. The adjustments from the floorplan are kept in the database, so the
# change is made here.
set_global_routing_layer_adjustment Metal5 0.05
