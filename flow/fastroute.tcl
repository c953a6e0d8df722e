set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell and SRAM pins, so it is held back most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, at 23% usage
# over the block.
set_global_routing_layer_adjustment Metal5 0.05
