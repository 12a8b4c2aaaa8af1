# LANE PIN ANTENNAS

# The lane's abstract carries no antenna values, so a net that crosses a
# lane's edge can break the antenna rule in the merged GDS while the router's
# own check passes. A diode therefore stands beside every lane input pin and
# beside every gate input that a lane output drives, before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y name} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED

  # The reset and scan enable trees are kept from repair; a diode joins them
  # all the same.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A lane's pins lie on its north edge, so its diodes start in the strip's
# second row above it, and detailed placement takes each to the nearest free
# site.
set inputs 0
set sinks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "warp_lane"} continue
  set lane_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getBBox]] x y
      add_diode $block $diode $net $x [expr {$lane_top + 2 * 3.78}] lane_antenna_in_$inputs
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
        lassign [centre [[$sink getInst] getBBox]] x y
        add_diode $block $diode $net $x [expr {$y - 1.89}] lane_antenna_sink_$sinks
        incr sinks
      }
    }
  }
}
puts "Lane antennas: $inputs diodes at lane inputs, $sinks at gates that lanes drive"

global_connect
detailed_placement
check_placement -verbose
