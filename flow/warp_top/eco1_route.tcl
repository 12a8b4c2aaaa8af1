foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set file [open $::env(NETS) r]
set patch [split [string trim [read $file]] "\n"]
close $file

# HELD NETS

# An incremental route of the whole top reroutes neighbours and clock trunks
# whatever is marked fixed, and the strip's neighbours are Metal5 bus runs.
# So every other routed net is held here as a special net with its own
# shapes, which the router takes as obstructions and leaves alone. Only the
# patch nets, which have no wires, are routed.
set held {}
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $patch [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  lappend held $net
  if {$wire == "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "held [llength $held] nets as special, $shapes shapes"

foreach name $patch {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getWire] != "NULL"} {
    error "patch net $name is missing or still routed"
  }
}

# ROUTING OF THE PATCH NETS

# Metal5 and above belong to the frozen masks, so the patch stays on
# Metal2 to Metal4, as the flow's signal routing starts at Metal2.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -output_drc $::env(REPORTS)/drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Every patch net is routed, and on no layer above Metal4.
foreach name $patch {
  set wire [[$block findNet $name] getWire]
  if {$wire == "NULL"} {
    error "patch net $name was not routed"
  }
  $walk begin $wire
  while {[$walk next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact {Metal1 Metal2 Metal3 Metal4} $layer] < 0} {
        error "patch net $name was routed on $layer"
      }
    }
  }
}

# OUTPUT

# Only the patch nets' wiring is taken from this session, so the held nets go
# back to plain nets without their shapes, which the DEF could not always
# hold as special wiring (the router's small patches).
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(OUTPUT)
