# Worst transitions of a routed level at the slow corner, on its extracted
# parasitics: the ten slowest pins of data nets and of clock nets. A limit
# far below any transition makes the limit check list pins slowest first.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(DATABASE)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Clock pins: the registers' and gates' clock inputs, the tree's buffers and the clock ports.
proc is_clock_pin {pin} {
  return [expr {[regexp {/(CLK|GCLK|A_CLK|B_CLK|clk)$} $pin] || [regexp {^(clkbuf_|clock_leaf_)} $pin]
    || $pin in {clk hclk}}]
}

set_max_transition 0.001 [current_design]
with_output_to_variable text { report_check_types -max_slew -violators -max_count 400 }
set data {}
set clock {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line - pin limit slew slack]} continue
  if {[is_clock_pin $pin]} {
    lappend clock [list $slew $pin]
  } else {
    lappend data [list $slew $pin]
  }
}
if {![llength $data]} {
  error "no transition could be read from the limit check"
}
set report [open $::env(REPORT) w]
foreach {kind list} [list data $data clock $clock] {
  foreach item [lrange [lsort -real -decreasing -index 0 $list] 0 9] {
    puts $report [format "%-5s %.3f ns  %s" $kind {*}$item]
  }
}
close $report
