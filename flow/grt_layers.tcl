# Metal5 at 0.15 left one overflow at the east end of the T2 to T3 channel, and at 0.05
# one again on the resized L. The floorplan's adjustments stay in the database, so the
# change is made here.
set_global_routing_layer_adjustment Metal5 0.0

# The T2 to T3 channel mouth carries both banks' ports east in 80 um beside the SRAM
# grid's Metal5 straps. Metal3 at 0.5 overflowed there by 167 and at 0.4 by 99. At 0.3
# the layout after the spectrum floor and the clock tree's move passes left one overflow
# there (27 routes against 26 at (1461.6, 2080.8) um, beside bank 2's read data), with
# 41% of Metal3 used over the block.
set_global_routing_layer_adjustment Metal3 0.25
