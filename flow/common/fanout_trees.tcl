# FANOUT TREES

# The reset and the scan enable reach every flop, and the kit allows a fanout
# of eight. Each gets a tree built from the placed sinks: groups of eight
# neighbours with a buffer at each group's centre, level by level, up to one
# buffer just inside the pin. The trees are kept from later repair, which
# chains buffers on such nets and broke the reset's recovery by over 3 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8

# Strong buffers keep the long reset nets from being upset by their neighbours' switching.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set upper_master [[ord::get_db] findMaster sg13g2_buf_8]

proc tree_group {block master sinks name} {
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $net
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  [$buffer findITerm X] connect $net
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

foreach port_name $::env(FANOUT_TREE_PORTS) {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]

  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend sinks [list $iterm $x $y]
  }
  set total [llength $sinks]

  # Strips of about the square root of the group count, each cut into groups by height.
  set level 0
  while {[llength $sinks] > 1} {
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    set strips [expr {max(1, int(round(sqrt($groups))))}]
    set per_strip [expr {(([llength $sinks] + $strips - 1) / $strips + $fanout - 1) / $fanout * $fanout}]
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set sorted [lsort -real -index 1 $sinks]
    set next {}
    for {set start 0} {$start < [llength $sorted]} {incr start $per_strip} {
      set strip [lsort -real -index 2 [lrange $sorted $start [expr {$start + $per_strip - 1}]]]
      for {set first 0} {$first < [llength $strip]} {incr first $fanout} {
        set group [lrange $strip $first [expr {$first + $fanout - 1}]]
        lappend next [tree_group $block $master $group "${port_name}_tree_${level}_[llength $next]"]
      }
    }
    set sinks $next
    incr level
  }

  # The root takes the port alone, just inside the pin.
  lassign [lindex $sinks 0] root_input
  $root_input disconnect
  $root_input connect $port_net
  $port_net setDoNotTouch 1
  set root [$root_input getInst]
  foreach inst [$block getInsts] {
    if {[string match "${port_name}_tree_*" [$inst getName]]} {
      [[$inst findITerm X] getNet] setDoNotTouch 1
      $inst setDoNotTouch 1
    }
  }
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - [[$root getMaster] getHeight]}]

  puts "Fanout tree of $port_name: $total sinks, $level levels"
}
