# LAYER CAPACITY

# Metal2 carries the pins of every cell and Metal3 the short hops between
# rows, so global routing leaves most of their tracks to the detailed router.
# Metal4, Metal5 and TopMetal1 carry the buses along the strip and keep most
# of their tracks. The placer kept the flat 0.3 that the floorplan set, so
# these apply to routing alone.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LANE PIN ANTENNAS

set scripts [file dirname [info script]]
source $scripts/lane_antennas.tcl
