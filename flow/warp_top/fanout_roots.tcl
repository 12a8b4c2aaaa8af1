# FANOUT TREE ROOTS

# Global placement pulls the root of each port's fanout tree toward its
# loads, which the tree's own script placed just inside the pin. On the
# grade's first layout the scan enable's root ended 1.7 mm from its pin, a
# repair buffer split that net, and the port's weak driver saw a glitch of
# 1.08 V against a margin of 0.57 V there; release 1.5's first top failed
# the same way on 23 receivers. Each root goes back inside the core next to
# its pin before the repair and the detailed placement.
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach port_name $::env(FANOUT_TREE_PORTS) {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name for its fanout tree root"
  }
  set roots {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1 || ![string match "${port_name}_tree_*" [[lindex $roots 0] getName]]} {
    error "port $port_name does not drive its fanout tree root alone"
  }
  set root [lindex $roots 0]
  set master [$root getMaster]

  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set old [$root getLocation]
  $root setLocation $x $y
  puts [format "Fanout tree root %s of %s moved %.1f um back to its pin" [$root getName] $port_name \
    [expr {(abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)) / double([$block getDbUnitsPerMicron])}]]
}
