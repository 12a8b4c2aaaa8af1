# RESULT STATIONS

# Each lane's result goes to its station register and from there to the
# output FIFO at the east end. Placed freely, all four stations went east
# beside the FIFO, and lane 0's result pins drove up to 260 fF of wire across
# the die (run warp_top-21), where the lane is timed with 20 fF on each
# output. Each station is therefore kept in a small region of the strip right
# above its lane's result pins, and the long way east is the station's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Region of eight rows by 96 um over the pins: about 30 % full with 12 flops.
set station_rows 8
set station_width [expr {round(96.0 * $dbu)}]
set halo_y [expr {round(7.56 * $dbu)}]

set regions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "warp_lane"} continue
  set lane [$inst getName]

  # the station flops that each result pin drives
  set xs {}
  set stations {}
  foreach iterm [$inst getITerms] {
    if {![string match {res_data*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$lane [[$iterm getMTerm] getName] is not connected"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set flop [$load getInst]
      if {[regexp {^sg13g2_s?dfr} [[$flop getMaster] getName]]} {
        lappend stations $flop
      }
    }
  }
  if {[llength $xs] != 12 || [llength $stations] != 12} {
    error "$lane: [llength $xs] result pins drive [llength $stations] station registers, not 12 and 12"
  }

  # centred over the pins, from the first strip row clear of the lane's keep-out
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set x0 [expr {($centre - $station_width / 2) / $site_width * $site_width}]
  set x1 [expr {$x0 + $station_width / $site_width * $site_width}]
  set floor [expr {[[$inst getBBox] yMax] + $halo_y}]
  set y0 ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $floor && ($y0 eq "" || $y < $y0)} {
      set y0 $y
    }
  }
  if {$y0 eq ""} {
    error "no row above $lane"
  }
  set y1 [expr {$y0 + $station_rows * $row_height}]

  set region [odb::dbRegion_create $block ${lane}_station]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ${lane}_station]
  foreach flop $stations {
    $group addInst $flop
  }
  incr regions
  puts [format "%s: 12 station registers in x = %.2f to %.2f, y = %.2f to %.2f um" \
    $lane [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
if {$regions != 4} {
  error "station regions for $regions lanes, not 4"
}
