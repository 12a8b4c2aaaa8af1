# What the DEF does not carry of the base database: the flow's dont_touch
# marks, each instance's placement status other than PLACED, the block's
# range of routing layers and its core area, which the DEF would give as the
# rows' extent alone. One line an item, for the ECO'd database.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file [list inst_dont_touch [$inst getName]]
  }
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED"} {
    puts $file [list inst_status [$inst getName] $status]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file [list net_dont_touch [$net getName]]
  }
}
puts $file [list routing_layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set core [$block getCoreArea]
puts $file [list core_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
close $file
