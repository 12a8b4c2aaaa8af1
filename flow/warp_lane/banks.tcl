# BANKS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]: $banks"
}

# The banks stand upright side by side from the west edge, on the south edge
# of the core, with a band of rows above them. Lying flat they would leave the
# logic a corridor of 200 um beside them for every north-south wire, which
# global routing found 815 nets wide against 484 tracks. Upright, the logic
# has a block of its own east of the banks, and the channels reach it over
# the banks on Metal5 and through the band.
# In R90 the pins face east and in MXR90 west, in the same order from the
# south, so bank 0 and bank 1 face each other across channel A and bank 2 and
# bank 3 across channel B. Bank 1 and bank 2 stand back to back, their
# keep-outs apart.
set channel 60.0
set halo 4.8
set plan [list \
  R90   0.0 \
  MXR90 $channel \
  R90   [expr {2 * $halo}] \
  MXR90 $channel]

set left $core_left
foreach bank $banks {orientation gap} $plan {
  set wanted [expr {$left + $gap}]
  set x [expr {$core_left + ceil(($wanted - $core_left) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name $bank -location [list $x $core_bottom] -orientation $orientation -exact
  set inst [$block findInst $bank]
  $inst setPlacementStatus FIRM
  set left [expr {[[$inst getBBox] xMax] / double($dbu)}]
  puts [format "bank %s at (%.2f, %.2f) %s" $bank $x $core_bottom $orientation]
}

# Each pair's pins must face its channel.
foreach {west east} $banks {
  set west_pin [[[$block findInst $west] findITerm {A_DOUT[0]}] getBBox]
  set east_pin [[[$block findInst $east] findITerm {A_DOUT[0]}] getBBox]
  if {[$west_pin xMin] < [[[$block findInst $west] getBBox] xMax] - $dbu
      || [$east_pin xMax] > [[[$block findInst $east] getBBox] xMin] + $dbu} {
    error "the pins of $west and $east do not face their channel"
  }
}

# The rows are cut around the banks now, before the capture registers are
# fixed in them, since a row that holds a placed cell is never cut later.
cut_rows -halo_width_x $halo -halo_width_y $row_height

# CAPTURE REGISTERS

# A bank's read data comes 5.15 to 5.43 ns after the edge, and its pins drive
# at most 64 fF, so each capture register stands straight beside its pin, in
# the first free column of the channel, and is fixed there before placement.
# The read data nets are kept as they are, since a buffer could only add
# delay.
proc row_orientation {block y} {
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} {
      return [$row getOrient]
    }
  }
  error "no row starts at y = $y"
}

foreach bank $banks {
  set inst [$block findInst $bank]
  set box [$inst getBBox]
  set faces_east [expr {[$inst getOrient] eq "R90"}]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    $net setDoNotTouch 1
    foreach sink [$net getITerms] {
      set register [$sink getInst]
      if {$register eq $inst} continue
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}] $register]
    }
  }

  # The row nearest each pin, or the next free one to the north.
  set taken -1
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin pin_y register
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set row [expr {max(int(floor(($pin_y - $core_bottom) / $row_height)), $taken + 1)}]
    set y [expr {$core_bottom + $row * $row_height}]
    if {$faces_east} {
      set wanted [expr {[$box xMax] / double($dbu) + $halo}]
      set x [expr {$core_left + ceil(($wanted - $core_left) / $site_width - 1e-6) * $site_width}]
    } else {
      set wanted [expr {[$box xMin] / double($dbu) - $halo - $width}]
      set x [expr {$core_left + floor(($wanted - $core_left) / $site_width + 1e-6) * $site_width}]
    }
    $register setOrient [row_orientation $block $y]
    $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $register setPlacementStatus FIRM
    set taken $row
  }
  if {$taken * $row_height > [$box dy] / double($dbu)} {
    error "capture registers of $bank run past the bank's north edge"
  }
  puts [format "bank %s: %d capture registers fixed beside their pins" $bank [llength $pins]]
}

# CAPTURE GATES

# Each capture clock gate starts in the middle of its channel, halfway up,
# among the registers that it clocks.
foreach index {0 1 2 3} {
  set gate [$block findInst "g_capture_gate\\\[$index\\\].u_capture_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no capture clock gate $index"
  }
  set pair [expr {$index / 2}]
  set west [[$block findInst [lindex $banks [expr {2 * $pair}]]] getBBox]
  set east [[$block findInst [lindex $banks [expr {2 * $pair + 1}]]] getBBox]
  set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
  set y [expr {$core_bottom + round(([$west dy] / 2.0 / $dbu) / $row_height + $index % 2) * $row_height}]
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  $gate setOrient [row_orientation $block $y]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

source [file join [file dirname [info script]] window_region.tcl]
