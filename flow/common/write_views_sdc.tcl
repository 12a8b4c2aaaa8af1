# The project constraints count port budgets from a register that
# at_mean_arrival picks on the built tree. They are read here on the routed block, with
# its slow parasitics, and written back out, so that the hand-off copy holds
# every budget as a plain number and reads no file outside itself.
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUTPUT)
