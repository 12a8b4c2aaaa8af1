# Timing half of the hand-off view check. The driving script sets CHECK and
# reads the lines that start with "result".

# LIBERTY VIEW
# Every signal pin of the block must start or end at least one timing arc.
if {$::env(CHECK) == "liberty"} {
  read_liberty $::env(LIBERTY)
  set cell [sta::find_liberty_cell $::env(LEVEL)]
  if {$cell == "NULL" || $cell == ""} {
    error "$::env(LIBERTY) holds no cell $::env(LEVEL)"
  }
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr arcs [[$arc_set from] name]
    dict incr arcs [[$arc_set to] name]
  }
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$::env(LEVEL)]] {
    set name [get_name $pin]
    set count [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]
    puts "result pin $name [get_property $pin direction] $count"
  }
}

# PARASITIC ANNOTATION
# The hand-off netlist is linked on its own and takes the hand-off SPEF.
if {$::env(CHECK) == "annotation"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_spef $::env(SPEF)
  set nets 0
  foreach net [get_nets *] {
    incr nets
  }
  puts "result nets $nets"
  report_parasitic_annotation -report_unannotated > $::env(REPORT)

  # An output left open (an unused Q_N or SRAM data bit) drives no net and
  # needs no parasitics.
  set file [open $::env(REPORT) r]
  set open_outputs 0
  set unannotated {}
  while {[gets $file line] >= 0} {
    set name [string trim $line]
    if {$name == "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin == ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin == ""} {
      error "the annotation report names $name, which is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net == "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr open_outputs
    } else {
      lappend unannotated $name
    }
  }
  close $file
  puts "result open $open_outputs"
  puts "result unannotated [llength $unannotated] [lrange $unannotated 0 9]"
}

# PORT SLACK
# Worst setup and hold slack at every port, from the same constraints either
# on the routed block with its parasitics or on the block's timing view.
if {$::env(CHECK) == "slack"} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(HARNESS)
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach port [get_ports *] {
    set name [get_name $port]
    puts "result slack $name [get_property $port slack_max] [get_property $port slack_min]"
  }
}
