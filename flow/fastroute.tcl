set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell and SRAM pins, so it is held back most.
set_global_routing_layer_adjustment Metal2 0.65
# Metal3 at 0.5 left one overflow on this layout (27 routes against 26 at (1461.6, 2080.8)
# um, in the channel between tile banks 3 and 2, beside bank 2's read data) with 41% of
# the layer used over the block. A region adjustment of 0.4 over that channel left the
# layer's capacity and the overflow as they were, so the layer as a whole is held back a
# little less.
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, at 23% usage
# over the block.
set_global_routing_layer_adjustment Metal5 0.05

