# ROWS

# The kit's cells carry their own well ties, so no tap cells are placed. Rows
# keep 4.8 um from the SRAMs' sides and one row from their long edges, room to
# reach the pins.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# The cut left two rows whole that run under both delay FIFO SRAMs, and their
# rails shorted the SRAMs' Metal1 (run warp_top-09). Every row that still
# meets a macro and its keep-out is split here around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round(4.8 * $dbu)}]
set halo_y [expr {round(3.78 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set split 0
set pending [$block getRows]
while {[llength $pending]} {
  set row [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_left) / $site_width}]
    if {$left_sites > 0} {
      lappend pending [odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $left_sites $site_width]
    }
    set right_start [expr {$row_left + (($x1 - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_right - $right_start) / $site_width}]
    if {$right_sites > 0} {
      lappend pending [odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width]
    }
    incr split
    break
  }
}
puts "Rows: $split rows split again around macros"

# Cells belong in the strip alone. Rows beside and between the lanes go, so
# the channels stay plain and no repair buffer lands in them.
set block [ord::get_db_block]
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "warp_lane"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows: $removed rows beside the lanes removed, [llength [$block getRows]] left in the strip"

# The strip's utilization: standard cells over the rows left, before the
# placement adds its buffers.
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu2}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu2}]
  }
}
puts [format "Strip: %.0f um2 of rows, %.0f um2 of cells, %.1f %% utilization" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
