proc stop {text} {
  puts "NET TRANSITIONS FAIL: $text"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    stop "no file for $what ('$path')"
  }
}

set started [clock milliseconds]
set corner $::env(CORNER)

# DESIGN

# LANE_NETLIST = view times the top alone, with the lanes as their timing
# views among LIBS, for the flow's noise repair; the noise bound times the
# flat design.
set flat [expr {$::env(LANE_NETLIST) ne "view"}]
need_file $::env(TOP_NETLIST) "the top's netlist"
need_file $::env(TOP_SPEF) "the top's parasitics"
if {$flat} {
  need_file $::env(LANE_NETLIST) "the lane's netlist"
  need_file $::env(LANE_SPEF) "the lane's parasitics"
}
need_file $::env(SDC) "the constraints"
foreach lef $::env(LEFS) {
  need_file $lef "a LEF file"
  read_lef $lef
}
foreach lib $::env(LIBS) {
  need_file $lib "a Liberty file"
  read_liberty $lib
}
foreach netlist [expr {$flat ? [list $::env(TOP_NETLIST) $::env(LANE_NETLIST)] : [list $::env(TOP_NETLIST)]}] {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist could not be read: $message"
  }
}

# The lanes link to the lane's netlist and keep their hierarchy for the
# lane's parasitics.
if {[catch {link_design -hier warp_top} message]} {
  stop "the netlists do not link: $message"
}
set boxes 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr boxes
  }
}
if {$boxes} {
  stop "$boxes cells of the netlists are in no Liberty file"
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if {$flat && ![llength [get_cells -quiet $lane/*]]} {
    stop "$lane holds no cells, so the lane's netlist was not linked under it"
  }
  if {!$flat && [get_property [get_cells $lane] ref_name] ne "warp_lane"} {
    stop "$lane is not the lane's timing view"
  }
}

# PARASITICS

if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  stop "the top's parasitics could not be read: $message"
}
foreach lane [expr {$flat ? $lanes : {}}] {
  if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
    stop "the lane's parasitics could not be read under $lane: $message"
  }
}

# CONSTRAINTS

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "the constraints could not be read: $message"
}
set_propagated_clock [all_clocks]

# The mode's case analysis holds scan_en and test_mode, which the timer then
# leaves without slews, yet they switch on entry to test. It is lifted here,
# so that their nets get the transitions of their own buffer trees.
set lifted 0
foreach port [all_inputs] {
  if {![catch {unset_case_analysis $port}]} {
    incr lifted
  }
}
puts "case analysis lifted on the $lifted input ports"
if {[catch {worst_slack -max} message]} {
  stop "the timer failed: $message"
}

# TRANSITIONS

# Each driver's least slew over rise and fall, early and late. A driver that
# the timer does not switch (a tie cell, or a net held by case analysis) is
# written with "-", and the bound decides what such an aggressor gets.
proc least_slew {object} {
  set least ""
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    if {[catch {get_property $object $property} value]} continue
    if {![string is double -strict $value] || $value <= 0.0 || $value > 1e6} continue
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  if {$least eq ""} {
    return "-"
  }
  return [format %.6g $least]
}

set file [open $::env(OUT) w]
puts $file "# corner $corner, constraints $::env(SDC)"
set counts [dict create port 0 pin 0 untimed 0 clock 0]
foreach port [all_inputs] {
  set slew [least_slew $port]
  set clock [expr {[llength [get_property $port clocks]] ? "clock" : "data"}]
  puts $file "port [get_full_name $port] $slew $clock"
  dict incr counts port
  if {$slew eq "-"} {
    dict incr counts untimed
  }
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin is_hierarchical]} continue
  set slew [least_slew $pin]
  set clock [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
  puts $file "pin [get_full_name $pin] $slew $clock"
  dict incr counts pin
  if {$slew eq "-"} {
    dict incr counts untimed
  }
  if {$clock eq "clock"} {
    dict incr counts clock
  }
}
close $file

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "NET TRANSITIONS %s: %d input ports, %d driver pins, %d in the clock network, %d without a transition (%.0f s)" \
  $corner [dict get $counts port] [dict get $counts pin] [dict get $counts clock] [dict get $counts untimed] $seconds]
