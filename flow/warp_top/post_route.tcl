# AFTER DETAILED ROUTING

# Noise first, since its repeaters change the buses' timing, then the
# crosstalk repair, which times every path under the bound.
set post_route_dir [file dirname [file normalize [info script]]]
source $post_route_dir/noise_repair.tcl
source [file join $post_route_dir .. common xtalk_eco.tcl]
