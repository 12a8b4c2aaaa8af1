# LANE SCAN OUTPUTS UNDER THEIR BUDGET

# A lane's scan outputs cross the top to the scan_out ports on a shift
# path, which the functional constraints leave 1 ns of slack beyond the
# lane's budget, so repair built lane 0's 4.2 mm with small buffers, and
# with the data nets' coupling counted twice the top took 5.78 ns of the
# 5.0 ns budget (run warp_top-30). For repair alone the path from the pin
# to the port, the port's 2.9 ns of output delay included, is bound by the
# lane's 5.0 ns less the 0.1 ns that the top keeps under the bound. The
# bound cuts every other path through the pins, so it is taken off again
# before the stage writes its constraints, from which the views are made.
proc lane_port_pins {} {
  set pins [get_pins u_lane*/scan_out*]
  if {[llength $pins] != 8} {
    error "expected the scan_out pins of four lanes, found [llength $pins]"
  }
  return $pins
}

proc eco_bounds_set {} {
  set_max_delay 4.9 -ignore_clock_latency -from [lane_port_pins] -to [get_ports scan_out*]
}

proc eco_bounds_release {} {
  unset_path_exceptions -from [lane_port_pins] -to [get_ports scan_out*]
}
