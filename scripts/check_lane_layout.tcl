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

set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set top_signal_layer 5

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# The floorplan database is held to the starting utilization, the placed one
# to the rest, and the routed one also to its signal layers. STAGE = rows
# only writes the rows and the free area to ROWS_OUT, for a later floorplan
# run whose START_ROWS names that file.
set stage $::env(STAGE)

# UTILIZATION

# Standard cells of the scan netlist against the core less the banks.
if {$stage in {floorplan rows}} {
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set spare_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set free_area [expr {$core_area - $macro_area}]
  set row_count [llength [$block getRows]]
  if {$stage eq "rows"} {
    set file [open $::env(ROWS_OUT) w]
    puts $file [list rows $row_count free_area $free_area database $::env(DATABASE)]
    close $file
    puts [format "note  %d rows, %.0f um2 free beside the banks, in %s" $row_count $free_area $::env(DATABASE)]
    exit 0
  }

  # The spare cells that the layout adds are counted apart.
  set utilization [expr {100.0 * $cell_area / $free_area}]
  verdict [expr {abs($utilization - 52.0) <= 1.0}] [format "starting utilization %.1f %% (52 +- 1)" $utilization]
  puts [format "note  spare cells: %.0f um2, utilization with them %.1f %%" \
    $spare_area [expr {100.0 * ($cell_area + $spare_area) / $free_area}]]

  # A build on the rows of an earlier layout (START_ROWS) must keep those
  # rows, and its netlist must start at a utilization that still rounds to
  # 52 % of them. The headroom is the cell area that may still be added or
  # taken away before it rounds to 53 % or 51 %.
  if {[info exists ::env(START_ROWS)] && $::env(START_ROWS) ne ""} {
    set file [open $::env(START_ROWS) r]
    set start [dict create {*}[read $file]]
    close $file
    set start_area [dict get $start free_area]
    verdict [expr {$row_count == [dict get $start rows] && abs($free_area - $start_area) < 0.01}] \
      [format "rows as in %s: %d rows, %.0f um2 free (%d, %.0f um2)" \
        [dict get $start database] $row_count $free_area [dict get $start rows] $start_area]
    set start_utilization [expr {100.0 * $cell_area / $start_area}]
    verdict [expr {round($start_utilization) == 52}] \
      [format "starting utilization %.2f %% of those rows, %.0f um2 of cells (52 when rounded)" $start_utilization $cell_area]
    puts [format "note  headroom: %+.0f um2 of cells (%+.2f %%) until it rounds to 53 %%, %+.0f um2 until 51 %%" \
      [expr {0.525 * $start_area - $cell_area}] [expr {100.0 * (0.525 * $start_area - $cell_area) / $cell_area}] \
      [expr {0.515 * $start_area - $cell_area}]]
  }
  puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
} elseif {$stage ni {placed routed}} {
  error "STAGE must be rows, floorplan, placed or routed, not $stage"
}

# BANKS

# Upright, side by side from the west edge, on the south edge of the core.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
verdict [expr {[llength $banks] == 4}] "four banks ([llength $banks])"

set orientations [lmap bank $banks { $bank getOrient }]
verdict [expr {$orientations eq {R90 MXR90 R90 MXR90}}] "bank orientations from the west: $orientations (R90 MXR90 R90 MXR90)"

set upright 1
foreach bank $banks {
  if {[[$bank getBBox] yMin] != [$core yMin] || ![string match FIRM [$bank getPlacementStatus]]} {
    set upright 0
  }
}
verdict $upright "banks fixed on the south edge of the core"
verdict [expr {[[[lindex $banks 0] getBBox] xMin] == [$core xMin]}] "first bank flush with the west edge of the core"

# Pins face each other across a channel of at least 40 um.
foreach {west east} $banks {
  set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  verdict [expr {$gap >= 40.0}] [format "channel between %s and %s: %.1f um" [$west getName] [$east getName] $gap]
}

# KEEP-OUTS

set halo_x [expr {round(4.8 * $dbu)}]
set halo_y $row_height
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach bank $banks {
    set keep [$bank getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "cells inside the banks' keep-outs: $intruders"

# PINS

# A pin must have rows straight below it, so that its net can drop to the
# cells. Over a bank that holds only where the band of rows above it exists.
set top_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == [$core yMax]} {
    lappend top_rows [list [$box xMin] [$box xMax]]
  }
}

set off_edge 0
set high_pins 0
set over_no_rows 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        incr off_edge
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
        incr high_pins
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set covered 0
      foreach span $top_rows {
        lassign $span x0 x1
        if {$middle >= $x0 && $middle <= $x1} {
          set covered 1
        }
      }
      if {!$covered} {
        incr over_no_rows
      }
    }
  }
}
verdict [expr {$off_edge == 0}] "signal pins off the north edge: $off_edge"
verdict [expr {$high_pins == 0}] "signal pins above Metal5: $high_pins"
verdict [expr {$over_no_rows == 0}] "signal pins with no row below them: $over_no_rows"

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

# ROUTING LAYERS

# Once routed, the flow's own setting as the database keeps it, and every
# signal wire, stay on Metal1 to Metal5.
if {$stage eq "routed"} {
  set tech [ord::get_db_tech]
  set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  set highest_name [expr {$highest eq "NULL" ? "none" : [$highest getName]}]
  verdict [expr {$highest ne "NULL" && [$block getMaxRoutingLayer] <= $top_signal_layer}] \
    "highest signal routing layer: $highest_name (Metal$top_signal_layer)"

  set high_nets {}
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
    if {$highest_level > $top_signal_layer} {
      lappend high_nets [$net getName]
    }
  }
  verdict [expr {$routed_nets > 0}] "routed signal nets: $routed_nets"
  verdict [expr {[llength $high_nets] == 0}] \
    "signal nets routed above Metal$top_signal_layer: [llength $high_nets] [lrange $high_nets 0 2]"
}

# SCAN CHAINS

# Each chain is followed from its scan input through the scan data pins, and
# through the buffers and inverter pairs that repair puts on the way. Each
# load is listed with the number of inverters in front of it.
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inversions]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] $inversions]
  }
  return $found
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

set chained 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  set inverted 0
  while 1 {
    set loads [scan_loads $net 0]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] != 1} {
      # The last flop may drive a functional port too; the chain's own port counts.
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
    set net [[$last findITerm Q] getNet]
  }
  verdict [expr {$length > 0 && $length <= 1500}] "chain $chain: $length flops (at most 1500)"
  verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends on scan_out\[$chain\] ($end)"
  verdict [expr {$inverted % 2 == 0}] "chain $chain shifts its data uninverted"
  verdict [expr {$last ne "" && ![regexp {(^|\.)meta(\$|$)} [$last getName]]}] "chain $chain ends on no synchronizer's first stage"
  incr chained $length
  incr chain
}
verdict [expr {$chain == 2}] "scan chains: $chain (2)"
verdict [expr {$chained == $scan_flops}] "flops in chains: $chained of $scan_flops"

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
