# LANES AND SRAMS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc width_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
}

proc height_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
}

proc place_fixed {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "%-28s at (%8.2f, %7.2f) %s" $name $x $y $orientation]
}

# The lanes sit on the south edge of the core, Y, Cb, Cr and key from west to
# east, flush with the core's west and east edges. The die width leaves the
# same channel between neighbours, which must stay within 40 um.
set lanes [instances_of $block warp_lane]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]: $lanes"
}
set lane_width [width_of $block [lindex $lanes 0]]
set lane_height [height_of $block [lindex $lanes 0]]
set channel [expr {floor(($core_right - $core_left - 4 * $lane_width) / 3 / $site_width + 1e-6) * $site_width}]
if {$channel < 0 || $channel > 40.0} {
  error [format "channel between lanes of %.2f um, outside 0 to 40 um" $channel]
}
set x $core_left
foreach lane $lanes {
  place_fixed $block $lane $x $core_bottom R0
  set x [expr {$x + $lane_width + $channel}]
}
set strip_bottom [expr {$core_bottom + $lane_height}]
puts [format "lanes %.2f x %.2f um, channels %.2f um, strip from y = %.2f to %.2f um" \
  $lane_width $lane_height $channel $strip_bottom $core_top]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "die %.2f x %.2f um, %.3f:1, strip of %d rows" $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {round(($core_top - $strip_bottom) / $row_height)}]]

# The four SRAMs stand on the north edge of the strip in R0, so that their pins
# (Metal2, bottom edge) face the logic below. The delay FIFO pair ends west of
# a middle gap of 300 um, left to the footprint unit and the delay FIFO's issue
# stage, and the grid pair starts east of it, above the spline evaluator. Each
# SRAM is kept on the row grid, just under the core's top edge.
set middle_gap 300.0
set pair_gap 9.6
set dfifo [instances_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set grid [instances_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $dfifo] != 2 || [llength $grid] != 2} {
  error "expected two delay FIFO and two grid SRAMs, found $dfifo and $grid"
}
set dfifo_lo [lsearch -inline $dfifo *dfifo_lo*]
set dfifo_hi [lsearch -inline $dfifo *dfifo_hi*]
set grid0 [lsearch -inline $grid *grid0*]
set grid1 [lsearch -inline $grid *grid1*]
if {"" in [list $dfifo_lo $dfifo_hi $grid0 $grid1]} {
  error "SRAM names do not tell dfifo_lo, dfifo_hi, grid0 and grid1 apart: $dfifo $grid"
}

proc on_grid {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set middle [expr {($core_left + $core_right) / 2.0}]
set x [on_grid [expr {$middle - $middle_gap / 2 - 2 * [width_of $block $dfifo_lo] - $pair_gap}] $core_left $site_width]
foreach sram [list $dfifo_lo $dfifo_hi] {
  set y [on_grid [expr {$core_top - [height_of $block $sram]}] $core_bottom $row_height]
  place_fixed $block $sram $x $y R0
  set x [on_grid [expr {$x + [width_of $block $sram] + $pair_gap}] $core_left $site_width]
}
set x [on_grid [expr {$middle + $middle_gap / 2}] $core_left $site_width]
foreach sram [list $grid0 $grid1] {
  set y [on_grid [expr {$core_top - [height_of $block $sram]}] $core_bottom $row_height]
  place_fixed $block $sram $x $y R0
  set x [on_grid [expr {$x + [width_of $block $sram] + $pair_gap}] $core_left $site_width]
}

# PINS

set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Spreads the ports evenly along an edge, from one point of it to another, on
# the 0.48 um grid, and returns how many it placed.
proc spread_pins {names layer edge edge_position from to} {
  set least_pitch 0.84
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  if {abs($step) < $least_pitch} {
    error [format "%d pins on %.1f um of the %s edge, closer than %.2f um" $count [expr {abs($to - $from)}] $edge $least_pitch]
  }
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) / 0.48) * 0.48}]
    if {$edge eq "north"} {
      set location [list $along $edge_position]
    } else {
      set location [list $edge_position $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $count
}

set placed 0

# West edge, field store: the fill port in the south of the strip, where the
# fill queue's port register takes it, and the requests above it, nearer the
# tag unit.
set strip_height [expr {$core_top - $strip_bottom}]
incr placed [spread_pins [port_names {fs_fill_data[*] fs_fill_slot[*] fs_fill_valid}] Metal3 west $die_left \
  [expr {$strip_bottom + 0.05 * $strip_height}] [expr {$strip_bottom + 0.75 * $strip_height}]]
incr placed [spread_pins [port_names {fs_req_*}] Metal3 west $die_left \
  [expr {$strip_bottom + 0.77 * $strip_height}] [expr {$strip_bottom + 0.97 * $strip_height}]]

# East edge, keyer: beside the output FIFO.
incr placed [spread_pins [port_names {pix_*}] Metal3 east $die_right \
  [expr {$strip_bottom + 0.20 * $strip_height}] [expr {$strip_bottom + 0.80 * $strip_height}]]

# North edge: only where no SRAM stands below. The free stretches run from
# west to east: west of the delay FIFO, the middle gap, and east of the grid.
set open {}
set from $core_left
foreach sram [list $dfifo_lo $dfifo_hi $grid0 $grid1] {
  set box [[$block findInst $sram] getBBox]
  set to [expr {[$box xMin] / double($dbu) - 10.0}]
  if {$to - $from > 50.0} {
    lappend open [list $from $to]
  }
  set from [expr {[$box xMax] / double($dbu) + 10.0}]
}
lappend open [list $from $core_right]
if {[llength $open] != 3} {
  error "expected three free stretches on the north edge, found $open"
}
lassign $open west_free middle_free east_free

# Each scan port aims at the chain it serves. A lane's ports are wired to the
# lane's own scan pins in the RTL and aim at them. The free ones are the top's
# chains in port order: the clk chains, cut from west to east, and last the
# hclk chain, which aims at the bus slave in the east stretch.
set strip_left $core_left
set strip_width [expr {$core_right - $core_left}]
set top_ports {}
set aims {}
foreach name [port_names {scan_in[*] scan_out[*]}] {
  set net [[$block findBTerm $name] getNet]
  set aim ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "warp_lane"} {
        set box [$iterm getBBox]
        set aim [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {$aim eq ""} {
    regexp {\[(\d+)\]} $name match bit
    dict lappend top_ports $bit $name
  } else {
    lappend aims [list $aim $name]
  }
}
set free_bits [lsort -integer [dict keys $top_ports]]
set clk_chains [expr {[llength $free_bits] - 1}]
foreach bit $free_bits {
  set part [lsearch $free_bits $bit]
  if {$part < $clk_chains} {
    set aim [expr {$strip_left + ($part + 0.5) / $clk_chains * $strip_width}]
  } else {
    set aim [expr {([lindex $east_free 0] + [lindex $east_free 1]) / 2}]
  }
  foreach name [dict get $top_ports $bit] {
    lappend aims [list $aim $name]
  }
}

# Each goes to the nearest stretch, beside the stretch's own ports: test
# control in the west, the core clock, reset and raster timing in the middle,
# where the clock enters at the centre of the strip and the lanes, and
# AHB-Lite in the east, over the slave and bridge.
set stretches [list $west_free [port_names {scan_en test_mode}] \
                    $middle_free [port_names {rt_* rst_n clk}] \
                    $east_free [port_names {h*}]]
set scan_by_stretch [dict create 0 {} 1 {} 2 {}]
foreach item [lsort -real -index 0 $aims] {
  lassign $item aim name
  set best 0
  set best_distance inf
  set index 0
  foreach {stretch own} $stretches {
    lassign $stretch from to
    set distance [expr {$aim < $from ? $from - $aim : ($aim > $to ? $aim - $to : 0.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict lappend scan_by_stretch $best $item
}

# In a stretch, the scan ports aimed west of its middle come first, then its
# own ports, then the rest.
set index 0
foreach {stretch own} $stretches {
  lassign $stretch from to
  set middle [expr {($from + $to) / 2}]
  set before {}
  set after {}
  foreach item [dict get $scan_by_stretch $index] {
    lassign $item aim name
    if {$aim < $middle} {
      lappend before $name
    } else {
      lappend after $name
    }
  }
  incr placed [spread_pins [concat $before $own $after] Metal4 north $die_top $from $to]
  incr index
}

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed pins of $ports ports"
}
puts "Pins: $placed ports placed"
