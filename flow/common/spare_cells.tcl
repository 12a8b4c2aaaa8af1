# SPARE CELLS

# Clusters of spare gates and a spare scan flop stand on a regular grid over
# the level's rows, for later metal-only changes. They are made before the
# scan stitch, so the stitch chains each flop and the tree builder clocks it,
# and they are fixed before placement, so the rows stay as the floorplan
# left them. The physical design notes derive the grid and the contents.
# The flow sources this file from inside a procedure, so the procedures
# below take what they need as arguments.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set geometry [dict create \
  left [$core xMin] bottom [$core yMin] site [$site getWidth] row [$site getHeight]]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "the level already holds spare cells ([$inst getName])"
  }
}

# The reach is the distance from any cell to its nearest cluster. A square
# grid cell of pitch p keeps every point within p / sqrt(2) of its centre.
set reach [expr {150.0 * $dbu}]
set widest_plain_channel [expr {round(40.0 * $dbu)}]
set target_pitch [expr {$reach * sqrt(2.0)}]

# Two rows a cluster: the gates and their ties below, the flop and its reset's tie above.
set lower_row {
  tie_low  sg13g2_tielo
  inv_a    sg13g2_inv_2
  nand     sg13g2_nand2_2
  mux      sg13g2_mux2_2
  tie_high sg13g2_tiehi
  inv_b    sg13g2_inv_2
  nor      sg13g2_nor2_2
  buffer   sg13g2_buf_8
}
set upper_row {
  tie_reset sg13g2_tiehi
  flop      sg13g2_sdfrbp_1
}

# Each gate's inputs go to one tie, at most eight loads a tie (the kit's
# fanout limit). The flop takes its data low. Its reset has a tie of its own
# beside the pin: shared with the gates below, the tie's 4.2 kohm held a net
# that its neighbours moved by 0.60 V against a margin of 0.46 V at slow
# (run noise-bound-2).
set tied_low   {inv_a/A nand/A nand/B mux/A0 mux/A1 mux/S flop/D}
set tied_high  {inv_b/A nor/A nor/B buffer/A}
set tied_reset {flop/RESET_B}

set widths {}
foreach cells [list $lower_row $upper_row] {
  set width 0
  foreach {role master} $cells {
    set width [expr {$width + [[$db findMaster $master] getWidth]}]
  }
  lappend widths $width
}
dict set geometry width [tcl::mathfunc::max {*}$widths]

set clock_port [$block findBTerm clk]
set enable_port [$block findBTerm scan_en]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no clk port net for the spare flops"
}
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "no scan_en port net for the spare flops"
}

# BLOCKED AREA

# Keep-outs hold no cells at all: the macros with their halos and the plain
# channels between macros. Taken area may hold cells but no spares: regions,
# placement blockages and every cell placed so far.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepout_boxes {}
set taken_boxes {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] is not placed yet, so the spare cells cannot avoid it"
    }
    lappend macros $box
    lappend keepout_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst isPlaced]} {
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A gap between side by side macros no wider than the specification's plain
# channel stays free of cells, and its rows are removed later.
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    if {$gap > 0 && $gap <= $widest_plain_channel && $top > $bottom} {
      lappend keepout_boxes [list [$west xMax] [expr {$bottom - $halo_y}] [$east xMin] [expr {$top + $halo_y}]]
    }
  }
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each box is kept with the rows that it meets, as a stretch across the row.
set bottom [dict get $geometry bottom]
set row_height [dict get $geometry row]
foreach kind {keepout taken} {
  set by_row [dict create]
  foreach box [set ${kind}_boxes] {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(($y0 - $bottom) / double($row_height)))}]
    set last [expr {int(ceil(($y1 - $bottom) / double($row_height))) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend by_row $index [list $x0 $x1]
    }
  }
  set $kind $by_row
}

# ROWS

# Stretches less the cuts, each a list {x0 x1}.
proc spare_cut {stretches cuts} {
  foreach cut $cuts {
    lassign $cut cut_x0 cut_x1
    set left {}
    foreach stretch $stretches {
      lassign $stretch x0 x1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
        lappend left $stretch
        continue
      }
      if {$cut_x0 > $x0} {
        lappend left [list $x0 $cut_x0]
      }
      if {$cut_x1 < $x1} {
        lappend left [list $cut_x1 $x1]
      }
    }
    set stretches $left
  }
  return $stretches
}

# A stretch shrunk to whole sites, or dropped when it cannot hold a cluster.
proc spare_fit {stretches geometry} {
  set left [dict get $geometry left]
  set site [dict get $geometry site]
  set fitting {}
  foreach stretch $stretches {
    lassign $stretch x0 x1
    set x0 [expr {$left + (($x0 - $left + $site - 1) / $site) * $site}]
    set x1 [expr {$left + (($x1 - $left) / $site) * $site}]
    if {$x1 - $x0 >= [dict get $geometry width]} {
      lappend fitting [list $x0 $x1]
    }
  }
  return $fitting
}

# The cell rows are the rows less the keep-outs; the free rows are the cell
# rows less the taken area.
set orients [dict create]
set cell_rows [dict create]
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $bottom) / $row_height}]
  dict set orients $index [$row getOrient]
  dict lappend cell_rows $index [list [$box xMin] [$box xMax]]
}
dict for {index stretches} $cell_rows {
  if {[dict exists $keepout $index]} {
    set stretches [spare_cut $stretches [dict get $keepout $index]]
  }
  dict set cell_rows $index $stretches
  if {[dict exists $taken $index]} {
    set stretches [spare_cut $stretches [dict get $taken $index]]
  }
  dict set free $index [spare_fit $stretches $geometry]
}

# GRID

# The grid spans the cell rows, with as few columns and rows as keep its
# pitch within the target.
set extent {}
dict for {index stretches} $cell_rows {
  set y [expr {$bottom + $index * $row_height}]
  foreach stretch $stretches {
    lassign $stretch x0 x1
    if {$extent eq ""} {
      set extent [list $x0 $y $x1 [expr {$y + $row_height}]]
    }
    lassign $extent left_edge bottom_edge right_edge top_edge
    set extent [list [expr {min($left_edge, $x0)}] [expr {min($bottom_edge, $y)}] \
                     [expr {max($right_edge, $x1)}] [expr {max($top_edge, $y + $row_height)}]]
  }
}
if {$extent eq ""} {
  error "no cell rows for the spare cells"
}
lassign $extent left_edge bottom_edge right_edge top_edge
set columns [expr {int(ceil(($right_edge - $left_edge) / $target_pitch))}]
set grid_rows [expr {int(ceil(($top_edge - $bottom_edge) / $target_pitch))}]
set pitch_x [expr {($right_edge - $left_edge) / double($columns)}]
set pitch_y [expr {($top_edge - $bottom_edge) / double($grid_rows)}]

# Whether any cell row lies in a box.
proc spare_has_rows {cell_rows geometry x0 y0 x1 y1} {
  dict for {index stretches} $cell_rows {
    set y [expr {[dict get $geometry bottom] + $index * [dict get $geometry row]}]
    if {$y < $y0 || $y + [dict get $geometry row] > $y1} continue
    foreach stretch $stretches {
      if {[lindex $stretch 0] < $x1 && [lindex $stretch 1] > $x0} {
        return 1
      }
    }
  }
  return 0
}

# The free place two rows high nearest a point and within the radius, as
# {distance x lower_row_index}, or empty.
proc spare_slot {free geometry centre_x centre_y radius} {
  set left [dict get $geometry left]
  set site [dict get $geometry site]
  set width [dict get $geometry width]
  set row_height [dict get $geometry row]
  set best ""
  set first [expr {int(ceil(($centre_y - $radius - [dict get $geometry bottom]) / double($row_height)))}]
  set last [expr {int(floor(($centre_y + $radius - [dict get $geometry bottom]) / double($row_height)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set above [expr {$index + 1}]
    if {![dict exists $free $index] || ![dict exists $free $above]} continue
    set y [expr {[dict get $geometry bottom] + $above * $row_height}]
    set wanted [expr {round($centre_x - $width / 2.0)}]
    set wanted [expr {$left + (($wanted - $left) / $site) * $site}]
    foreach lower [dict get $free $index] {
      foreach upper [dict get $free $above] {
        set a [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set b [expr {min([lindex $lower 1], [lindex $upper 1])}]
        if {$b - $a < $width} continue
        set x [expr {min(max($wanted, $a), $b - $width)}]
        set distance [expr {hypot($x + $width / 2.0 - $centre_x, $y - $centre_y)}]
        if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $index]
        }
      }
    }
  }
  return $best
}

# The free rows once a cluster takes its place.
proc spare_take {free geometry x index} {
  set width [dict get $geometry width]
  foreach row_index [list $index [expr {$index + 1}]] {
    set stretches [spare_cut [dict get $free $row_index] [list [list $x [expr {$x + $width}]]]]
    dict set free $row_index [spare_fit $stretches $geometry]
  }
  return $free
}

# The cell row point farthest from its nearest cluster, sampled every 10 um,
# as {distance x y}.
proc spare_farthest {cell_rows centres geometry step} {
  set farthest [list 0.0 0 0]
  dict for {index stretches} $cell_rows {
    set y [expr {[dict get $geometry bottom] + ($index + 0.5) * [dict get $geometry row]}]
    foreach stretch $stretches {
      lassign $stretch x0 x1
      for {set x $x0} {$x <= $x1} {incr x $step} {
        set nearest ""
        foreach centre $centres {
          set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > [lindex $farthest 0]} {
          set farthest [list $nearest $x $y]
        }
      }
    }
  }
  return $farthest
}

# PLACES

# A grid cell with cell rows in it takes a cluster at the free place nearest
# its centre, up to one pitch away: a cell whose centre lies over a region or
# a macro takes its cluster from the edge. A cell left without one is covered
# by the added clusters below, and the layout checks judge the reach.
set width [dict get $geometry width]
set places {}
set centres {}
set empty 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x0 [expr {round($left_edge + $column * $pitch_x)}]
    set x1 [expr {round($left_edge + ($column + 1) * $pitch_x)}]
    set y0 [expr {round($bottom_edge + $grid_row * $pitch_y)}]
    set y1 [expr {round($bottom_edge + ($grid_row + 1) * $pitch_y)}]
    if {![spare_has_rows $cell_rows $geometry $x0 $y0 $x1 $y1]} {
      incr empty
      continue
    }
    set slot [spare_slot $free $geometry [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {max($pitch_x, $pitch_y)}]]
    if {$slot eq ""} {
      puts [format "Spare cells: no free place for the grid cell at x = %.2f, y = %.2f um" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
      continue
    }
    lassign $slot distance x index
    set free [spare_take $free $geometry $x $index]
    lappend places [list "spare_${column}_${grid_row}" $x $index]
    lappend centres [list [expr {$x + $width / 2.0}] [expr {$bottom + ($index + 1) * $row_height}]]
  }
}
set on_grid [llength $places]

# Where a region or a macro keeps the grid's clusters beyond the reach, as
# beside the lane's window region, a cluster is added at the free place
# nearest the farthest point.
set step [expr {10 * $dbu}]
set added 0
set farthest [spare_farthest $cell_rows $centres $geometry $step]
while {[lindex $farthest 0] > $reach} {
  lassign $farthest distance x y
  set slot [spare_slot $free $geometry $x $y $reach]
  if {$slot eq ""} {
    puts [format "Spare cells: no free place within %.0f um of x = %.2f, y = %.2f um" \
      [expr {$reach / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    break
  }
  lassign $slot distance x index
  set free [spare_take $free $geometry $x $index]
  lappend places [list "spare_added_$added" $x $index]
  lappend centres [list [expr {$x + $width / 2.0}] [expr {$bottom + ($index + 1) * $row_height}]]
  incr added
  set farthest [spare_farthest $cell_rows $centres $geometry $step]
}

# CLUSTERS

set clock_net [$clock_port getNet]
set enable_net [$enable_port getNet]
foreach place $places {
  lassign $place prefix x index
  set members [dict create]
  foreach {cells row_index} [list $lower_row $index $upper_row [expr {$index + 1}]] {
    set cell_x $x
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [dict get $orients $row_index]
      $inst setLocation $cell_x [expr {$bottom + $row_index * $row_height}]
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]
      dict set members $role $inst
    }
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set reset [odb::dbNet_create $block ${prefix}_reset]
  [[dict get $members tie_low] findITerm L_LO] connect $low
  [[dict get $members tie_high] findITerm L_HI] connect $high
  [[dict get $members tie_reset] findITerm L_HI] connect $reset
  foreach {net pins} [list $low $tied_low $high $tied_high $reset $tied_reset] {
    foreach pin $pins {
      lassign [split $pin /] role pin_name
      [[dict get $members $role] findITerm $pin_name] connect $net
    }
  }

  # The flop is clocked ahead of every clock gate and shifts with scan_en.
  # It is left free of dont_touch, which would stop the tree builder.
  set flop [dict get $members flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SCE] connect $enable_net

  dict for {role inst} $members {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  $reset setDoNotTouch 1
}

set clusters [llength $places]
set per_cluster [expr {([llength $lower_row] + [llength $upper_row]) / 2}]
puts [format "Spare cells: %d clusters, %d on a grid of %d x %d cells of %.2f x %.2f um (%d without rows), %d added" \
  $clusters $on_grid $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $empty $added]
puts [format "Spare cells: %d cells and %d ties" [expr {$clusters * ($per_cluster - 3)}] [expr {3 * $clusters}]]
puts [format "Spare cells: the farthest point of the cell rows is %.1f um from a cluster" [expr {[lindex $farthest 0] / $dbu}]]
