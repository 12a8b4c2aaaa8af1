# Routed length and vias of each listed net, from the router's own wires.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set input [open $::env(NETS) r]
set report [open $::env(REPORT) w]
foreach name [split [string trim [read $input]] "\n"] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    puts $report [format "%s\t0\t0\tabsent" $name]
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    puts $report [format "%s\t0\t0\tunrouted" $name]
    continue
  }
  set layers [dict create]
  set vias 0
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      regexp {^[A-Za-z]+[0-9]*} [$via getName] layer
      incr vias
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict incr layers $layer
  }
  puts $report [format "%s\t%.2f\t%d\t%s" $name [expr {[$wire getLength] / 1000.0}] $vias \
    [join [lsort [dict keys $layers]] ","]]
}
close $input
close $report
