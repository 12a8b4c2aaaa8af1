# ROWS

# The kit's cells carry their own well ties, so no tap cells are placed. Rows
# keep 4.8 um from the SRAMs' sides and one row from their long edges, room to
# reach the pins.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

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
