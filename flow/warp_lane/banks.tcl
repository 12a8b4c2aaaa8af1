# BANKS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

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

# Stacked from the south edge, flush with the west edge. The pins lie on the
# bottom edge in R0, so bank 0 and bank 2 are mirrored to face bank 1 and
# bank 3 across a common channel of twelve rows. Bank 1 and bank 2 stand back
# to back, two rows apart.
set plan {
  MX 0
  R0 12
  MX 2
  R0 12
}

set top $core_bottom
foreach bank $banks {orientation rows_before} $plan {
  set wanted [expr {$top + $rows_before * $row_height}]
  set row [expr {int(ceil(($wanted - $core_bottom) / $row_height - 1e-6))}]
  set y [expr {$core_bottom + $row * $row_height}]
  place_macro -macro_name $bank -location [list $core_left $y] -orientation $orientation -exact
  set inst [$block findInst $bank]
  $inst setPlacementStatus FIRM
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  puts [format "bank %s at (%.2f, %.2f) %s" $bank $core_left $y $orientation]
}

# CAPTURE REGISTERS

# A bank's read data comes 5.15 to 5.43 ns after the edge, and its pins drive
# at most 64 fF, so each capture register stands straight beside its pin, in
# the two rows of the channel nearest the bank, and is fixed there before
# placement. The read data nets are kept as they are, since a buffer could
# only add delay.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set halo_rows 1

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
  set bank_left [expr {[$box xMin] / double($dbu)}]
  set bank_bottom [expr {[$box yMin] / double($dbu)}]
  set bank_top [expr {[$box yMax] / double($dbu)}]

  # The two free rows on the pin side, nearest first.
  if {[$inst getOrient] eq "MX"} {
    set first [expr {$core_bottom + ceil(($bank_top - $core_bottom) / $row_height - 1e-6) * $row_height + $halo_rows * $row_height}]
    set rows [list $first [expr {$first + $row_height}]]
  } else {
    set first [expr {$core_bottom + floor(($bank_bottom - $core_bottom) / $row_height + 1e-6) * $row_height - ($halo_rows + 1) * $row_height}]
    set rows [list $first [expr {$first - $row_height}]]
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    $net setDoNotTouch 1
    foreach sink [$net getITerms] {
      set register [$sink getInst]
      if {$register eq $inst} continue
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $register]
    }
  }

  # Alternate rows in order along the bank; each register goes under its pin
  # or just east of the one before it in its row.
  set ends [list $bank_left $bank_left]
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin pin_x register
    set slot [expr {$index % 2}]
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set wanted [expr {max($pin_x - $width / 2, [lindex $ends $slot])}]
    set x [expr {$core_left + ceil(($wanted - $core_left) / $site_width - 1e-6) * $site_width}]
    set y [lindex $rows $slot]
    $register setOrient [row_orientation $block $y]
    $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $register setPlacementStatus FIRM
    lset ends $slot [expr {$x + $width}]
    incr index
  }
  if {[tcl::mathfunc::max {*}$ends] > [$box xMax] / double($dbu)} {
    error "capture registers of $bank run past the bank's east edge"
  }
  puts [format "bank %s: %d capture registers fixed in the rows at %.2f and %.2f" $bank [llength $pins] {*}$rows]
}

# CAPTURE GATES

# Each channel holds a fence for the clock gates of the capture registers of
# the two banks that face it; other cells may share the channel.
proc capture_fence {block name lower upper members} {
  set region [odb::dbRegion_create $block $name]
  set lower_box [[$block findInst $lower] getBBox]
  set upper_box [[$block findInst $upper] getBBox]
  odb::dbBox_create $region [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
  set group [odb::dbGroup_create $region ${name}_cells]
  set count 0
  foreach inst [$block getInsts] {
    # Names keep the netlist's escapes, which the patterns leave out.
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $members {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name: $count cells"
}

capture_fence $block channel_a [lindex $banks 0] [lindex $banks 1] {{g_capture_gate\[0\].*} {g_capture_gate\[1\].*}}
capture_fence $block channel_b [lindex $banks 2] [lindex $banks 3] {{g_capture_gate\[2\].*} {g_capture_gate\[3\].*}}
