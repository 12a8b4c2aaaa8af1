# TIMING AFTER THE TREE

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are therefore read again
# here, ahead of repair, with the tree marked as built. The flow has dropped
# SDC_FILE by now, so the path comes in CONSTRAINTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
