# Slack of listed endpoints in one mode: setup at slow and hold at fast,
# either on the routed top with parasitics extracted as sign-off extracts
# them (one SPEF a corner), or on wires estimated from the placement, as the
# flow's repair sees them. ENDPOINTS holds one line a check: max or min and a
# pin; REPORT gets the same lines with the slack added.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)

if {$::env(PARASITICS) eq "extracted"} {
  foreach corner {slow fast} {
    set spef $::env(SPEF)_$corner.spef
    if {![file isfile $spef]} {
      error "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
  }
} elseif {$::env(PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "PARASITICS is neither extracted nor placement: $::env(PARASITICS)"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set input [open $::env(ENDPOINTS) r]
set report [open $::env(REPORT) w]
set missing 0
while {[gets $input line] >= 0} {
  lassign $line delay name
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq ""} {
    puts "no pin or port $name"
    incr missing
    continue
  }
  set corner [expr {$delay eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    puts "no $delay path to $name"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%s\t%s\t%.4f\t%s" $delay $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $input
close $report
if {$missing} {
  error "$missing endpoints could not be timed"
}
