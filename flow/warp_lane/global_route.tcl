# LAYER CAPACITY

# Metal2 carries the pins of every cell and the corridor's north-south wires,
# and Metal3 the short horizontal hops between rows, so global routing leaves
# most of their tracks to the detailed router. Metal4 and Metal5 carry the long
# wires and keep most of their tracks. The placer kept the flat 0.3 that the
# floorplan set, so these apply to routing alone.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
