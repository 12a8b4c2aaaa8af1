foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The base database's own marks, which the DEF does not carry.
set block [ord::get_db_block]
set file [open $::env(ATTRIBUTES) r]
set count 0
while {[gets $file line] >= 0} {
  lassign $line kind name value
  switch $kind {
    inst_dont_touch {
      [$block findInst $name] setDoNotTouch 1
    }
    inst_status {
      [$block findInst $name] setPlacementStatus $value
    }
    net_dont_touch {
      [$block findNet $name] setDoNotTouch 1
    }
    routing_layers {
      $block setMinRoutingLayer $name
      $block setMaxRoutingLayer $value
    }
    core_area {
      $block setCoreArea [odb::Rect core {*}$name]
    }
    default {
      error "unknown line in $::env(ATTRIBUTES): $line"
    }
  }
  incr count
}
close $file
puts "$count marks of the base database restored"

write_db $::env(DATABASE)
