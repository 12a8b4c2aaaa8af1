# CLOCKS WITHOUT A TREE

# The tree builder may leave a clock net of a few registers, behind a clock
# gate or at a port, with no buffer of its own, and sign-off wants a built tree
# on every register. Each net that still reaches a register's clock pin
# straight from a gate or a port gets one buffer after its driver.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set bare {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {$net eq "" || [dict exists $bare [get_full_name $net]]} continue
  set driver_cell ""
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  }
  if {$driver_cell eq "" || ![string match {sg13g2_buf_*} $driver_cell] && ![string match {sg13g2_inv_*} $driver_cell]} {
    dict set bare [get_full_name $net] $driver_cell
  }
}
set index 0
dict for {net driver} $bare {
  puts "clock net $net is driven by [expr {$driver eq {} ? {a port} : $driver}] with no tree buffer"
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name clock_leaf_$index -net_name clock_leaf_net_$index
  incr index
}
puts "Clock nets given a buffer: $index"

# RESET AND SCAN ENABLE TREES AFTER PLACEMENT

# The trees of the core reset and of scan_en are built from the first
# placement and kept from repair through placement, so that repair strings
# no buffer chains on these nets. Placement then spreads some groups: with
# the transition limit of 1.0 ns, sign-off read up to 2.9 ns and 607 fF at
# the output FIFO's reset pins and 2.1 ns at its scan enables, and repair
# warned that neighbours could move the reset nets by 0.8 of the supply
# (run warp_top-22). The trees are released here, at the sinks' final
# places, and repaired for transition and capacitance like any net.
set block [ord::get_db_block]
set released 0
set built_masters [dict create]
foreach inst [$block getInsts] {
  if {![string match reset_tree_* [$inst getName]] && ![string match scan_en_tree_* [$inst getName]]} continue
  dict set built_masters [$inst getName] [$inst getMaster]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  incr released
}
if {$released == 0} {
  error "no reset or scan enable tree buffers found"
}
puts "Reset and scan enable tree buffers released for repair: $released"

# Both modes hold scan_en constant, and repair skips a constant net, while
# sign-off still judges its transitions: the scan enables of the output FIFO
# kept 1.5 ns after a first repair (run warp_top-22). The case analysis is
# lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose

# Repair also sized 996 of the scan enable tree's buffers and 1,621 of the
# reset trees' down to sg13g2_buf_1 and sg13g2_buf_2, and added some of
# that size, whose 4.6 kohm let neighbours move a held branch by 0.77 V
# against a margin of 0.47 V at slow (run noise-bound-2). Every buffer of the
# trees gets its built strength back, an added one at least sg13g2_buf_8 (an
# added sg13g2_buf_4 still took 0.60 V against 0.57 V at fast), and all are
# kept from later repair.
set least [[ord::get_db] findMaster sg13g2_buf_8]
set restored 0
set tree_buffers 0
set seen [dict create]
set frontier [list [[$block findBTerm scan_en] getNet]]
foreach name [dict keys $built_masters] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "tree buffer $name was removed by repair"
  }
  lappend frontier [[$inst findITerm A] getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict set seen [$inst getName] 1
    set wanted [expr {[dict exists $built_masters [$inst getName]] ? [dict get $built_masters [$inst getName]] : $least}]
    regexp {_([0-9]+)$} [[$inst getMaster] getName] match now
    regexp {_([0-9]+)$} [$wanted getName] match strength
    if {$now < $strength} {
      $inst swapMaster $wanted
      incr restored
    }
    $inst setDoNotTouch 1
    incr tree_buffers
    lappend frontier [[$inst findITerm X] getNet]
  }
}
puts "Reset and scan enable tree buffers made strong again: $restored of $tree_buffers"
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
detailed_placement

# BUS SOURCE REGISTERS

# The timing-driven placement sized some bus source registers back to
# sg13g2_sdfrbp_1; they are made strong again ahead of the repair, which
# legalizes them.
set scripts [file dirname [info script]]
source $scripts/bus_nets.tcl
puts "Bus source registers made sg13g2_sdfrbp_2 again: [bus_strengthen [ord::get_db_block]]"

# TIMING AFTER THE TREE

# The lane's hook reads the constraints again with the tree built, repairs
# setup and hold at both corners and legalizes.
source $scripts/../common/post_cts.tcl

# THE TEST-MODE RESET

# In test mode rst_n reaches the reset pin of every lane flop through the
# top's bypass mux; in functional mode the mux takes the reset register, so
# the repair above never sees this path. The shift constraints bound it by
# the crossings' bound (CROSSING_BOUND) from the port, clock latency
# ignored. The lanes' timing views check rst_n at their pins against their
# clock pin, so their own clock insertion delay is taken off the check, and
# ignoring latency at the top then gives it away: flat timing across both
# levels read the worst lane flop at -0.467 ns where the top's own timing
# passed (run warp_top-20). For this repair alone the bound to the lanes'
# pins is tightened by the lane's largest clock insertion, read from the
# clock tree path table of its slow timing view, and setup is repaired in
# shift mode with the usual 0.2 ns of margin. Every other shift path has a
# 40 ns clock.
proc view_clock_insertion {view} {
  set file [open $view r]
  set text [read $file]
  close $file
  set start [string first "timing_type : max_clock_tree_path" $text]
  if {$start < 0} {
    error "$view has no max_clock_tree_path arc"
  }
  set end [string first "timing()" $text $start]
  set next_pin [string first "pin(" $text $start]
  if {$end < 0 || ($next_pin >= 0 && $next_pin < $end)} {
    set end $next_pin
  }
  set largest 0.0
  foreach {match values} [regexp -all -inline {values\("([^"]*)"\)} [string range $text $start $end]] {
    foreach value [split $values ","] {
      set largest [expr {max($largest, [string trim $value])}]
    }
  }
  if {$largest <= 0.0} {
    error "no clock insertion values in the max_clock_tree_path arc of $view"
  }
  return $largest
}

set lane_view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) *warp_lane_slow.lib]
if {$lane_view eq ""} {
  error "no slow timing view of the lane among ADDITIONAL_SLOW_LIBS"
}
set lane_insertion [view_clock_insertion $lane_view]
set reset_bound [expr {$::env(CROSSING_BOUND) - $lane_insertion}]
puts [format "lane clock insertion %.3f ns at most (%s), test-mode reset bound to the lane pins %.3f ns" \
  $lane_insertion [file tail $lane_view] $reset_bound]

read_sdc $::env(SHIFT_CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set lane_resets [get_pins u_lane*/rst_n]
if {[llength $lane_resets] != 4} {
  error "expected the rst_n pins of four lanes, found [llength $lane_resets]"
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $lane_resets
estimate_parasitics -placement
puts "Test-mode reset to the lanes before repair:"
report_checks -path_delay max -corner slow -from [get_ports rst_n] -to $lane_resets -format end -group_path_count 4
# On a 40 ns clock every other path has slack to give away, and repair would
# spend it: a first try sized 1,053 cells down and took out 357 buffers, and
# functional setup fell from +1.02 to -0.78 ns. Only sizing up and new
# buffers are allowed, and no cell moves.
repair_timing -setup -setup_margin 0.2 -sequence {size buffer} -skip_size_down -skip_buffer_removal -verbose
puts "Test-mode reset to the lanes after repair:"
report_checks -path_delay max -corner slow -from [get_ports rst_n] -to $lane_resets -format end -group_path_count 4

read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# LANE SCAN OUTPUTS

source $scripts/lane_port_bounds.tcl
eco_bounds_set
estimate_parasitics -placement
puts "Lane scan outputs before repair:"
report_checks -path_delay max -corner slow -from [lane_port_pins] -format end -group_path_count 8
repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_size_down -skip_buffer_removal -verbose
puts "Lane scan outputs after repair:"
report_checks -path_delay max -corner slow -from [lane_port_pins] -format end -group_path_count 8
eco_bounds_release
detailed_placement
check_placement -verbose

# HOLD INTO THE SRAMS

# Hold into the SRAMs is repaired again with SRAM_HOLD_MARGIN more than
# elsewhere. Sign-off's extraction reads their address and data wires
# lighter than this estimate, and with the coupling of those wires left out,
# as the crosstalk bound does for hold, the address pins of the delay FIFO
# fell to -0.016 ns at the fast corner (run warp_top-23). The margin is a
# hold uncertainty on the SRAMs' clock pins. It stays in the flow's
# constraints for the repair on the global routes, while sign-off reads the
# project's constraints.
set srams [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}
set sram_clocks [get_pins -of_objects $srams -filter "name =~ *_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clocks

# HOLD BUDGET OF THE LANE RESULTS

# A lane's result outputs have a hold budget of 0 ns from the clock at its
# reference register. The top's hold slack on them, timed through the lane's
# view, also holds the lane's own clock to output less its clock insertion,
# so the general margin left lane 1 8 ps short of the budget on release
# 1.5's first top. The registers that take the results get the hold
# uncertainty RESULT_HOLD_UNCERTAINTY instead.
set result_registers [get_cells {g_res_station*.u_res_station.station_data*}]
set result_clocks [get_pins -of_objects $result_registers -filter "is_clock"]
if {[llength $result_clocks] != 48} {
  error "expected the 48 result station registers that take the lanes' results, found [llength $result_clocks]"
}
set_clock_uncertainty -hold $::env(RESULT_HOLD_UNCERTAINTY) $result_clocks

estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SRAM PATHS

# An SRAM's read data leaves 5.15 to 5.43 ns after its clock, while its
# enables need 0.3 to 1.0 ns of setup, so its clock arrival is judged against
# both: the read path to the capture register and the paths into its enables,
# address and data, at both corners.
set report [open $::env(REPORTS_DIR)/4_sram_paths.txt w]
file delete $::env(REPORTS_DIR)/4_sram_paths.full
puts $report [format "%-34s %9s %9s %9s %9s %9s" sram read_setup enable_setup input_setup hold_slow hold_fast]
foreach inst [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  set row [list $name]
  set groups [list \
    max slow -from [get_pins $name/*_CLK] \
    max slow -to [get_pins "$name/*_MEN $name/*_WEN $name/*_REN"] \
    max slow -to [get_pins "$name/*_ADDR* $name/*_DIN* $name/*_BM*"] \
    min slow -to [get_pins -of_objects $inst -filter "direction == input"] \
    min fast -to [get_pins -of_objects $inst -filter "direction == input"]]
  foreach {delay corner option pins} $groups {
    set paths [find_timing_paths -path_delay $delay -corner $corner $option $pins -group_path_count 1]
    if {[llength $paths]} {
      lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      lappend row -
    }
  }
  puts $report [format "%-34s %9s %9s %9s %9s %9s" {*}$row]
  report_checks -corner slow -path_delay max -from [get_pins $name/*_CLK] -format full_clock_expanded -digits 3 >> $::env(REPORTS_DIR)/4_sram_paths.full
  report_checks -corner slow -path_delay max -to [get_pins "$name/*_MEN $name/*_WEN"] -format full_clock_expanded -digits 3 >> $::env(REPORTS_DIR)/4_sram_paths.full
}
close $report
