foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set ::changed [dict create]
set ::spares [dict create]

# A pin moves to a net, which is made if it does not exist. The pin's old net
# and its new one both count as changed.
proc attach {instance pin name} {
  set block [ord::get_db_block]
  set cell [$block findInst $instance]
  if {$cell == "NULL"} {
    error "no instance $instance"
  }
  set term [$cell findITerm $pin]
  if {$term == "NULL"} {
    error "no pin $instance/$pin"
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    puts "new net $name"
  }
  # The flow holds the spare cells and their ties as dont_touch; the hold is
  # lifted for the edit alone.
  set old [$term getNet]
  set held [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  if {$old != "NULL"} {
    dict set ::changed [$old getName] 1
    set tied [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $tied
  }
  $term connect $net
  $cell setDoNotTouch $held
  if {[string match spare_* $instance]} {
    dict set ::spares $instance 1
  }
  dict set ::changed $name 1
  puts "[$cell getName]/$pin ([[$cell getMaster] getName]): [expr {$old == "NULL" ? "open" : [$old getName]}] -> $name"
}

# Nets that the patch reads must exist as they are in the start.
proc expect {name driver} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    error "no net $name"
  }
  set found 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && "[[$term getInst] getName]/[[$term getMTerm] getName]" == $driver} {
      set found 1
    }
  }
  if {!$found} {
    error "net $name is not driven by $driver"
  }
}

# NETS THAT THE PATCH READS

expect net7632 rebuffer7642/X                                            ;# creq_valid
expect _001197_ _050929_/X                                               ;# DROP_COUNT's index
expect net4555 rebuffer4565/Y                                            ;# register space
expect u_ahb_slave.u_core_ready_sync.sync u_ahb_slave.u_core_ready_sync.sync\$_DFF_PN0_/Q
expect _000818_ _050586_/Y                                               ;# not word 1
expect _000873_ _050636_/Y                                               ;# not an ID read
expect _000828_ _050596_/Y                                               ;# old hrdata[1] term
expect _001528_ _051191_/Y                                               ;# overrun clear's request term

# OVERRUN_COUNT AND OVERRUN

# The clear took a write to the register; any request now clears. The NOR2
# that gated the request with the register space took the write request
# inverted, and now takes the request inverted.
attach spare_14_3_inv_a A net7632
attach spare_14_3_inv_a Y eco1_request_n
attach _051191_ A eco1_request_n

# DROP_COUNT

# Synthesis built the clear twice. The low bits take an AND4 of index,
# request, register space and write, which is rebuilt without the write on
# the same cluster and drives the clear's buffer in its place. The high bits
# and bit 5 take the write request in the register space, which they now
# take from the overrun clear's NOR2 above as the request in the register
# space. The commit keeps the write request.
attach spare_14_3_nand A _001197_
attach spare_14_3_nand B net4555
attach spare_14_3_nand Y eco1_drop_select_n
attach spare_14_3_nor A eco1_drop_select_n
attach spare_14_3_nor B eco1_request_n
attach spare_14_3_nor Y eco1_drop_clear
attach rebuffer7835 A eco1_drop_clear
attach _051257_ B1 _001528_
attach _051264_ A _001528_

# ID, BIT 0

# The bus half's local read of bit 0 was word 0 or (word 1 and the core in
# reset). Word 0 now reads 0 there.
attach spare_16_3_nor A u_ahb_slave.u_core_ready_sync.sync
attach spare_16_3_nor B _000818_
attach spare_16_3_nor Y eco1_identity_0
attach _050589_ B2 eco1_identity_0

# ID, BIT 1

# Bit 1 was word 1 with a commit pending. The ID read now sets it too, and the
# ID read's own term (low on a read of word 0) drives the bus half's 1 bits.
# That term is taken through the buffer of the cluster beside its driver, to
# the multiplexer by bit 1's gate, whose other input stays tied low. Taken
# there from word 0's NAND4 directly, the longer wire slowed that net's edge
# to 1.036 ns, past the transition limit.
attach spare_17_3_buffer A _000873_
attach spare_17_3_buffer X eco1_identity_read_n
attach spare_16_3_mux S eco1_identity_read_n
attach spare_16_3_mux A1 _000828_
attach spare_16_3_mux X eco1_identity_1
attach _050602_ A2 eco1_identity_1

# WIRES

# Every changed net loses its wires. Those left with a driver alone (the
# dead gates' outputs) stay unrouted; the others are routed again.
set routed {}
foreach name [lsort [dict keys $::changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts [format "changed net %-40s %d pins" $name $pins]
  if {$pins > 1} {
    lappend routed $name
  }
}

set file [open $::env(NETS) w]
puts $file [join $routed "\n"]
close $file

set file [open $::env(CHANGED) w]
puts $file [join [lsort [dict keys $::changed]] "\n"]
close $file

# The spare cells now in use, which the layout check holds to the patch.
set file [open $::env(SPARES) w]
puts $file [join [lsort [dict keys $::spares]] "\n"]
close $file
puts "[dict size $::changed] nets changed, [llength $routed] to route"

write_def $::env(OUTPUT)
