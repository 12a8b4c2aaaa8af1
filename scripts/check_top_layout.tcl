set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

set lane_master warp_lane
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set widest_channel 40.0
set outline_aspect 2.5
set aspect_tolerance 0.01
set strip_utilization 52.0
set utilization_tolerance 2.0
set longest_chain 1500
set top_signal_layer TopMetal1

if {![file isfile $::env(DATABASE)]} {
  puts "FAIL  no database $::env(DATABASE)"
  incr failures
  finish
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage $::env(STAGE)

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# OUTLINE

# The die's width over its height, within 1 % of the specification's 2.5:1,
# at every stage.
set die_aspect [expr {[$die dx] / double([$die dy])}]
verdict [expr {abs($die_aspect / $outline_aspect - 1.0) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, %.3f:1 (%.1f:1 within %.0f %%)" [um [$die dx]] [um [$die dy]] $die_aspect \
    $outline_aspect [expr {100 * $aspect_tolerance}]]

# UTILIZATION

# The strip's utilization is the standard cells' area over the area of the
# rows left in the strip, once the rows beside the SRAMs and the lanes are cut.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
# Fill cells are left out, so that a routed database reads as placed. The
# starting utilization is the netlist's; the bus repeaters and the spare
# cells that the layout adds are counted apart.
set cell_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    if {[string match bus_repeater_* [$inst getName]] || [string match spare_* [$inst getName]]} {
      set added_area [expr {$added_area + [area_of $master]}]
    } else {
      set cell_area [expr {$cell_area + [area_of $master]}]
    }
  }
}
verdict [expr {$row_area > 0}] [format "rows in the strip: %.0f um2" $row_area]
if {$row_area == 0} {
  finish
}
set row_count [llength [$block getRows]]

# STAGE = rows only writes the strip's rows to ROWS_OUT, for a later
# floorplan run whose START_ROWS names that file.
if {$stage eq "rows"} {
  set file [open $::env(ROWS_OUT) w]
  puts $file [list rows $row_count row_area $row_area database $::env(DATABASE)]
  close $file
  puts [format "note  %d rows, %.0f um2 of rows in the strip, in %s" $row_count $row_area $::env(DATABASE)]
  finish
}

set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "note  bus repeaters and spare cells: %.0f um2, utilization of the strip with them %.1f %%" \
  $added_area [expr {100.0 * ($cell_area + $added_area) / $row_area}]]

if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $strip_utilization) <= $utilization_tolerance}] \
    [format "starting utilization of the strip %.1f %% (%.0f within %.0f points)" $utilization $strip_utilization $utilization_tolerance]

  # A build in the frozen strip of an earlier layout (START_ROWS) must keep
  # its rows, and its netlist must start at a utilization that still rounds
  # to 52 % of them. The headroom is the cell area that may still be added or
  # taken away before it rounds to 53 % or 51 %.
  if {[info exists ::env(START_ROWS)] && $::env(START_ROWS) ne ""} {
    set file [open $::env(START_ROWS) r]
    set start [dict create {*}[read $file]]
    close $file
    set start_area [dict get $start row_area]
    verdict [expr {$row_count == [dict get $start rows] && abs($row_area - $start_area) < 0.01}] \
      [format "rows as in %s: %d rows, %.0f um2 (%d, %.0f um2)" \
        [dict get $start database] $row_count $row_area [dict get $start rows] $start_area]
    set start_utilization [expr {100.0 * $cell_area / $start_area}]
    verdict [expr {round($start_utilization) == round($strip_utilization)}] \
      [format "starting utilization %.2f %% of those rows, %.0f um2 of cells (%.0f when rounded)" \
        $start_utilization $cell_area $strip_utilization]
    set upper [expr {(round($strip_utilization) + 0.5) / 100.0 * $start_area - $cell_area}]
    set lower [expr {(round($strip_utilization) - 0.5) / 100.0 * $start_area - $cell_area}]
    puts [format "note  headroom: %+.0f um2 of cells (%+.2f %%) until it rounds to %.0f %%, %+.0f um2 until %.0f %%" \
      $upper [expr {100.0 * $upper / $cell_area}] [expr {$strip_utilization + 1}] $lower [expr {$strip_utilization - 1}]]
  }
  finish
} elseif {$stage ne "placed" && $stage ne "routed"} {
  error "STAGE must be rows, floorplan, placed or routed, not $stage"
}
puts [format "note  utilization of the strip %.1f %% (not judged after the floorplan)" $utilization]

# LANES

# Four lanes on the south edge of the core, u_lane0 to u_lane3 from west to
# east, flush with the core's west and east edges, with channels of at most 40 um.
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  } elseif {$master in $sram_masters} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap item [lsort -integer -index 0 $lanes] { lindex $item 1 }]
set srams [lmap item [lsort -integer -index 0 $srams] { lindex $item 1 }]
verdict [expr {[llength $lanes] == 4}] "four lanes ([llength $lanes])"

set names [lmap lane $lanes { $lane getName }]
verdict [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3}}] "lanes from west to east: $names"

set lane_orientations [lmap lane $lanes { $lane getOrient }]
verdict [expr {[lsort -unique $lane_orientations] eq "R0"}] "lane orientations: $lane_orientations (R0)"

set seated 1
foreach lane $lanes {
  if {[[$lane getBBox] yMin] != [$core yMin] || [$lane getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set seated 0
  }
}
verdict $seated "lanes fixed on the south edge of the core"
if {[llength $lanes]} {
  verdict [expr {[[[lindex $lanes 0] getBBox] xMin] == [$core xMin]}] "first lane flush with the west edge of the core"
  verdict [expr {[[[lindex $lanes end] getBBox] xMax] == [$core xMax]}] "last lane flush with the east edge of the core"
}

foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  verdict [expr {$gap >= 0.0 && $gap <= $widest_channel}] \
    [format "channel between %s and %s: %.2f um (at most %.0f)" [$west getName] [$east getName] $gap $widest_channel]
}

# Every signal pin of a macro lies on one edge of it, and that edge must face
# the strip's logic: the north edge for a lane, the south edge for an SRAM.
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set found ""
    foreach {edge distance} [list south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
                                  west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]] {
      if {$distance <= 1000} {
        set found $edge
        break
      }
    }
    lappend edges $found
  }
  return [lsort -unique $edges]
}

foreach lane $lanes {
  set edges [pin_edges $lane]
  verdict [expr {$edges eq "north"}] "[$lane getName] pins face the strip (edges: $edges)"
}

# SRAMS

set strip_bottom 0
foreach lane $lanes {
  set strip_bottom [expr {max($strip_bottom, [[$lane getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
verdict [expr {[llength $srams] == 4}] "four SRAMs in the strip ([llength $srams])"
foreach sram $srams {
  set box [$sram getBBox]
  set edges [pin_edges $sram]
  verdict [expr {[$sram getOrient] eq "R0" && $edges eq "south"}] \
    "[$sram getName] in [$sram getOrient], pins on its $edges edge (R0, south)"
  verdict [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $row_height && [$box yMin] > $strip_bottom}] \
    [format "%s on the north edge of the strip (top %.2f um below the core's)" [$sram getName] [um [expr {[$core yMax] - [$box yMax]}]]]
}

# KEEP-OUTS

# Rows keep 4.8 um from a macro's sides and one row from its edges, and no
# cell stands beside or between the lanes.
set halo_x [expr {round(4.8 * $dbu)}]
set halo_y $row_height
set in_keepout 0
set below_strip 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $strip_bottom} {
    incr below_strip
  }
  foreach macro [concat $lanes $srams] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr in_keepout
      break
    }
  }
}
verdict [expr {$in_keepout == 0}] "cells inside the macros' keep-outs: $in_keepout"
verdict [expr {$below_strip == 0}] "cells beside or between the lanes: $below_strip"

# PINS

# fs_* on the west edge, pix_* on the east edge, every other signal on the
# north edge, none above TopMetal1.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wrong_side {}
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match fs_* $name]} {
    set wanted west
  } elseif {[string match pix_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pin_count
      set side ""
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      }
      if {$side ne $wanted} {
        lappend wrong_side "$name ($side)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins $name
      }
    }
  }
}
verdict [expr {$pin_count > 0}] "signal pin shapes: $pin_count"
verdict [expr {[llength $wrong_side] == 0}] "pins off their edge: [llength $wrong_side] [lrange $wrong_side 0 4]"
verdict [expr {[llength $high_pins] == 0}] "signal pins above $top_signal_layer: [llength $high_pins] [lrange $high_pins 0 4]"

# ROUTING LAYERS

# The flow's own setting, as the database keeps it, and once routed every
# signal wire.
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set highest_name [expr {$highest eq "NULL" ? "none" : [$highest getName]}]
verdict [expr {$highest ne "NULL" && [$block getMaxRoutingLayer] <= $top_level}] "highest signal routing layer: $highest_name ($top_signal_layer)"

if {$stage eq "routed"} {
  set high_nets 0
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set highest_level 0
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        set highest_level [expr {max($highest_level, [$layer getRoutingLevel])}]
      }
    }
    if {$highest_level > $top_level} {
      incr high_nets
    }
  }
  verdict [expr {$routed_nets > 0}] "routed signal nets: $routed_nets"
  verdict [expr {$high_nets == 0}] "signal nets routed above $top_signal_layer: $high_nets"
}

# SPARE CELLS

# Clusters of spare gates and a spare scan flop stand on a grid over the
# rows, about 1 % of the logic cells, with every cell within 150 um of a
# cluster's centre. Gate inputs are tied and outputs open. The flop is
# clocked from clk ahead of every clock gate, shifts with scan_en, has its
# reset tied inactive and its data tied.
set reach 150.0
set spare_share {0.75 1.5}
set spare_roles {tie_low tie_high tie_reset inv_a inv_b nand nor mux buffer flop}
set spare_kinds {tielo tiehi inv_ nand2_ nor2_ mux2_ buf_ sdfrbp_}

# Follows a pin back through buffers and inverters to the port that drives
# it, with the number of inverters on the way; a clock gate stops it.
proc spare_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return {}
    }
    set iterm [$inst findITerm A]
  }
  return {}
}

# 0 or 1 where a tie cell drives the pin, else empty.
proc spare_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} continue
    set master [[[$candidate getInst] getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      return 0
    } elseif {$master eq "sg13g2_tiehi"} {
      return 1
    }
  }
  return ""
}

set clusters [dict create]
set spare_cells 0
set spare_ties 0
set logic_cells 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isCore]} continue
  if {[regexp "^(spare_.+)_([join $spare_roles |])\$" [$inst getName] match cluster role]} {
    dict set clusters $cluster $role $inst
    if {[string match *tie* $master]} {
      incr spare_ties
    } else {
      incr spare_cells
    }
  } elseif {[string match spare_* [$inst getName]]} {
    lappend loose [$inst getName]
  } elseif {![regexp {fill|decap|antenna|tie|_buf_|dlygate} $master]} {
    incr logic_cells
  }
}
verdict [expr {[dict size $clusters] > 0}] "spare clusters: [dict size $clusters] ($spare_cells cells, $spare_ties ties)"
verdict [expr {[llength $loose] == 0}] "spare cells outside a cluster: [llength $loose] [lrange $loose 0 2]"
set share [expr {$logic_cells ? 100.0 * $spare_cells / $logic_cells : 0.0}]
verdict [expr {$share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1]}] \
  [format "spare cells %.2f %% of %d logic cells (%.2f to %.2f)" $share $logic_cells {*}$spare_share]

# Spare cells that an ECO has put to use on the routed top (SPARES_IN_USE, one
# a line) are logic now: an input at least on a signal and the output driving
# loads. An input may stay on its tie where the patch takes it as a constant.
set in_use {}
if {$stage eq "routed" && [info exists ::env(SPARES_IN_USE)] && $::env(SPARES_IN_USE) ne ""} {
  set file [open $::env(SPARES_IN_USE) r]
  set in_use [split [string trim [read $file]]]
  close $file
}
set in_use_faults {}
set in_use_found 0

set incomplete {}
set movable {}
set untied {}
set loaded {}
set touchable {}
set flop_faults {}
dict for {cluster members} $clusters {
  set masters [lmap inst [dict values $members] { [$inst getMaster] getName }]
  foreach kind $spare_kinds {
    if {[lsearch -glob $masters "sg13g2_$kind*"] < 0} {
      lappend incomplete "$cluster lacks $kind"
    }
  }
  dict for {role inst} $members {
    if {![$inst isFixed]} {
      lappend movable [$inst getName]
    }
    if {$role eq "flop"} continue
    if {![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
    if {[lsearch -exact $in_use [$inst getName]] >= 0} {
      incr in_use_found
      set signals 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
          lappend in_use_faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
        } elseif {[$iterm isInputSignal] && [spare_tie $iterm] eq ""} {
          incr signals
        }
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          lappend in_use_faults "[$inst getName]/[[$iterm getMTerm] getName] drives nothing"
        }
      }
      if {$signals == 0} {
        lappend in_use_faults "[$inst getName] has every input tied"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && [spare_tie $iterm] eq ""} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm isOutputSignal] && ![string match tie_* $role]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {![dict exists $members flop]} continue
  set flop [dict get $members flop]
  set name [$flop getName]
  if {[$flop isDoNotTouch]} {
    lappend flop_faults "$name is dont_touch"
  }
  set clock [spare_source [$flop findITerm CLK]]
  if {[lindex $clock 0] ne "clk" || [lindex $clock 1] % 2} {
    lappend flop_faults "$name is not clocked from clk ahead of the clock gates"
  }
  set enable [spare_source [$flop findITerm SCE]]
  if {[lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2} {
    lappend flop_faults "$name does not shift with scan_en"
  }
  if {[spare_tie [$flop findITerm RESET_B]] ne "1"} {
    lappend flop_faults "$name has its reset not tied inactive"
  }
  if {[spare_tie [$flop findITerm D]] eq ""} {
    lappend flop_faults "$name has its data not tied"
  }
  if {[spare_tie [$flop findITerm SCD]] ne ""} {
    lappend flop_faults "$name has its scan data tied"
  }
}
verdict [expr {[llength $incomplete] == 0}] "incomplete spare clusters: [llength $incomplete] [lrange $incomplete 0 2]"
verdict [expr {[llength $movable] == 0}] "spare cells not fixed: [llength $movable] [lrange $movable 0 2]"
verdict [expr {[llength $untied] == 0}] "spare gate inputs not tied: [llength $untied] [lrange $untied 0 2]"
verdict [expr {[llength $loaded] == 0}] "spare gate outputs with loads: [llength $loaded] [lrange $loaded 0 2]"
verdict [expr {[llength $touchable] == 0}] "spare gates and ties without dont_touch: [llength $touchable] [lrange $touchable 0 2]"
verdict [expr {[llength $flop_faults] == 0}] "spare flop faults: [llength $flop_faults] [lrange $flop_faults 0 2]"
if {[llength $in_use]} {
  verdict [expr {$in_use_found == [llength $in_use] && [llength $in_use_faults] == 0}] \
    "spare cells in use: $in_use_found of [llength $in_use] listed found, faults [llength $in_use_faults] [lrange $in_use_faults 0 2]"
}

# Distance from the centre of every other cell to the nearest cluster's centre.
set centres {}
dict for {cluster members} $clusters {
  set x0 ""
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set farthest 0.0
set farthest_cell ""
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]]} continue
    if {[regexp {fill|decap} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
}
if {[llength $centres]} {
  set farthest [expr {$farthest / $dbu}]
  verdict [expr {$farthest <= $reach}] \
    [format "farthest cell from a spare cluster: %.1f um, %s (at most %.0f)" $farthest $farthest_cell $reach]
} else {
  verdict 0 "farthest cell from a spare cluster: no cluster to measure from"
}

# SCAN CHAINS

# Each chain is followed from its scan input through the scan data pins, and
# through the buffers and inverters that repair puts on the way. Each load is
# listed with 1 where an odd number of inverters stands in front of it, else
# 0: repair may drive a long scan net through a pair of inverters.
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {$master eq "warp_lane"} {
      lappend found [list lane "[$inst getName]/$pin" $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inversions]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {($inversions + 1) % 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] $inversions]
  }
  return $found
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdfrbp} $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "flops without scan: $plain_flops"

# A lane's chain c is wired from scan_in[10 + 2i + c] and to scan_out[10 + 2i + c].
set lane_ports_right 1
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] match index
  foreach chain {0 1} {
    set bit [expr {10 + 2 * $index + $chain}]
    set port [$block findBTerm "scan_in\[$bit\]"]
    set loads {}
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      set loads [scan_loads [$port getNet] 0]
    }
    if {[list lane "[$lane getName]/scan_in\[$chain\]" 0] ni $loads} {
      set lane_ports_right 0
      puts "      scan_in\[$bit\] does not reach [$lane getName] scan_in\[$chain\]"
    }
    set out [[$lane findITerm "scan_out\[$chain\]"] getNet]
    set loads {}
    if {$out ne "NULL"} {
      set loads [scan_loads $out 0]
    }
    if {[list port "scan_out\[$bit\]" 0] ni $loads} {
      set lane_ports_right 0
      puts "      [$lane getName] scan_out\[$chain\] does not reach scan_out\[$bit\]"
    }
  }
}
verdict $lane_ports_right "lane chains on scan bits 10 to 17"

set chains [dict create clk {} hclk {}]
set chained 0
for {set chain 0} {$chain < 10} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "chain $chain has no scan input"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  set inverted 0
  set clocks {}
  while 1 {
    set loads [scan_loads $net 0]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] != 1} {
      set found [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"]
      if {$found eq ""} {
        set found [lindex $ports 0]
      }
      set end [lindex $found 1]
      incr inverted [lindex $found 2]
      break
    }
    set last [lindex $flops 0 1]
    incr inverted [lindex $flops 0 2]
    incr length
    dict incr clocks [clock_port [$last findITerm CLK]]
    set net [[$last findITerm Q] getNet]
    if {$length > 2 * $longest_chain} break
  }
  set clock_names [dict keys $clocks]
  verdict [expr {$length > 0 && $length <= $longest_chain}] "chain $chain: $length flops (at most $longest_chain)"
  verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends on scan_out\[$chain\] ($end)"
  verdict [expr {$inverted % 2 == 0}] "chain $chain shifts its data uninverted"
  verdict [expr {[llength $clock_names] == 1 && [lindex $clock_names 0] in {clk hclk}}] "chain $chain clocked by $clock_names alone"
  verdict [expr {$last ne "" && ![regexp {(^|\.)meta(\$|\[|$)} [$last getName]]}] "chain $chain ends on no synchronizer's first stage"
  if {[llength $clock_names] == 1 && [dict exists $chains $clock_names]} {
    dict lappend chains $clock_names $chain
  }
  incr chained $length
}
verdict [expr {[llength [dict get $chains clk]] == 9}] "clk chains: [dict get $chains clk] (nine)"
verdict [expr {[dict get $chains hclk] eq "9"}] "hclk chain: [dict get $chains hclk] (bit 9)"
verdict [expr {$chained == $scan_flops}] "flops in chains: $chained of $scan_flops"

finish
