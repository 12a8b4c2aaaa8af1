# RESET TREES

# The synchronized core reset reaches the reset pin of every clk flop, and the
# kit allows a fanout of eight. Repair strings long buffer chains on such a
# net: 28 cells on the worst recovery path after detailed placement, against 6
# with a tree. Each net that reaches more than 64 reset pins therefore gets a
# tree built from the placed sinks, as the scan enable does: groups of eight
# neighbours with a buffer at each group's centre, level by level, up to one
# buffer beside the driver. The trees are kept from repair until the clock
# tree is built. Leaves are sg13g2_buf_4 and the levels above sg13g2_buf_8:
# with sg13g2_buf_2 leaves, repair warned that neighbours could flip reset
# nets, and called for stronger drivers (run warp_top-22).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set upper_master [[ord::get_db] findMaster sg13g2_buf_8]

proc reset_tree_group {block master sinks name} {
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

set reset_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  if {$count > 64} {
    lappend reset_nets $net
  }
}

set tree 0
foreach reset_net $reset_nets {
  set driver_box ""
  set sinks {}
  foreach iterm [$reset_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$iterm isOutputSignal]} {
      set driver_box [list $x $y]
    } else {
      lappend sinks [list $iterm $x $y]
    }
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
        lappend next [reset_tree_group $block $master $group "reset_tree_${tree}_${level}_[llength $next]"]
      }
    }
    set sinks $next
    incr level
  }

  # The root takes the driver's net alone, beside the driver.
  lassign [lindex $sinks 0] root_input
  $root_input disconnect
  $root_input connect $reset_net
  set root [$root_input getInst]
  if {$driver_box ne ""} {
    lassign $driver_box x y
    $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  foreach inst [$block getInsts] {
    if {[string match "reset_tree_${tree}_*" [$inst getName]]} {
      [[$inst findITerm X] getNet] setDoNotTouch 1
      $inst setDoNotTouch 1
    }
  }
  $reset_net setDoNotTouch 1

  puts "Reset tree of [$reset_net getName]: $total sinks, $level levels"
  incr tree
}
