set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell and SRAM pins, so it is held back most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, at 23% usage
# over the block.
set_global_routing_layer_adjustment Metal5 0.05

# The channel between tile banks 3 (below) and 2 (above) takes both banks' pins on
# Metal3. This layout's first global route left one overflow there, on Metal3 at
# (1461.6, 2080.8) um, 27 routes against a capacity of 26, beside bank 2's read data,
# with Metal3 at 41% over the block. In that channel alone Metal3 is held back by 40%.
set block [ord::get_db_block]
set bank_2 [$block findInst u_tile_bank_2.u_macro]
set bank_3 [$block findInst u_tile_bank_3.u_macro]
if {$bank_2 eq "NULL" || $bank_3 eq "NULL"} {
  utl::error FLW 940 "tile banks 2 and 3 not found for the channel's Metal3 adjustment"
}
set dbu [$block getDbUnitsPerMicron]
set upper [$bank_2 getBBox]
set lower [$bank_3 getBBox]
set_global_routing_region_adjustment [list \
  [expr {double([$lower xMin]) / $dbu}] [expr {double([$lower yMax]) / $dbu}] \
  [expr {double([$upper xMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]] \
  -layer Metal3 -adjustment 0.4
