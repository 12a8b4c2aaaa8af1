# FIRST PLACEMENT

# The pins are fixed, so the flow places nothing at this stage. The scan
# chains and the trees of the scan enable and the core reset are built by
# location, so a quick placement without timing is made here first.
global_placement -density $::env(PLACE_DENSITY)

set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/reset_tree.tcl
source $scripts/../common/fanout_trees.tcl

# The new buffers join the supply.
global_connect
