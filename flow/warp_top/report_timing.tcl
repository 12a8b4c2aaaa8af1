# Setup and hold of a placed stage at both corners, on wires estimated from the placement.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
foreach corner {slow fast} {
  puts $report [format "setup %s worst %.3f total %.3f" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $report [format "hold %s worst %.3f total %.3f" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# WORST PATHS

# One line a path: slack, logic depth (cells between the launching register
# and the endpoint), wire length (driver to load, Manhattan, summed over the
# path's nets), the unit that launches and the unit that captures.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  global block dbu
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name match unit]} {
    return $unit
  }
  return "(top)"
}

puts $report ""
puts $report [format "%8s %5s %8s  %-22s %-22s %s" slack depth wire_um from_unit to_unit "startpoint -> endpoint"]
set seen {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set key "[unit_of $start] [unit_of $end]"
  if {[dict exists $seen $key] && [dict get $seen $key] >= 3} continue
  dict incr seen $key
  set depth 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" || $previous eq ""} {
      set previous $pin
      if {[get_property $pin is_hierarchical] == 0 && [get_property $pin direction] eq "output"} {
        incr depth
      }
      continue
    }
    lassign [pin_location $previous] x0 y0
    lassign [pin_location $pin] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts $report [format "%8.3f %5d %8.0f  %-22s %-22s %s -> %s" [get_property $path_end slack] [expr {max(0, $depth - 1)}] $wire \
    [unit_of $start] [unit_of $end] $start $end]
  if {[dict size $seen] >= 25} break
}
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $::env(REPORT).paths
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT).paths
report_check_types -max_capacitance -max_slew -max_fanout -violators -max_count 20 >> $::env(REPORT).paths
