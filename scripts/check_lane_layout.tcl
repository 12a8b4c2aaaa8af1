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
# The floorplan database is held to the starting utilization, the placed one to the rest.
set stage $::env(STAGE)

# UTILIZATION

# Standard cells of the scan netlist against the core less the banks.
if {$stage eq "floorplan"} {
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  verdict [expr {abs($utilization - 52.0) <= 1.0}] [format "starting utilization %.1f %% (52 +- 1)" $utilization]
  puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
} elseif {$stage ne "placed"} {
  error "STAGE must be floorplan or placed, not $stage"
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
