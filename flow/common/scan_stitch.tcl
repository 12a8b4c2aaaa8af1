# FLOPS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list [$inst getName] $x $y]
}

set chains $::env(SCAN_CHAINS)
set longest $::env(SCAN_CHAIN_MAX)
set count [llength $flops]
set per_chain [expr {($count + $chains - 1) / $chains}]
if {$per_chain > $longest} {
  error "$count flops need chains of $per_chain flops, over the limit of $longest"
}

# ORDER

# The flops are cut into chains of equal length from west to east. Each chain
# runs down and up columns 40 um wide, from the north-west, where the scan pins are.
set column_width 40.0
set flops [lsort -real -index 1 $flops]

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set west [lindex $members 0 1]
  set keyed {}
  foreach flop $members {
    lassign $flop name x y
    set column [expr {int(floor(($x - $west) / $column_width))}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list [expr {$column * 1.0e5 + $along}] $name]
  }
  set order [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

  # A chain must not end on a synchronizer's first stage, whose output would
  # then reach a scan port straight.
  if {[regexp {(^|\.)meta(\$|$)} [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# STITCH

set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

set chain 0
foreach order $orders {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$link"]
      $q connect $previous
    }
    incr link
  }

  # The RTL ties the scan outputs low. The tie goes, and a buffer at the pin
  # drives the port from the last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  puts $report [format "chain %d: %d flops, from %s to %s" $chain [llength $order] [lindex $order 0] [lindex $order end]]
  foreach name $order {
    puts $report "  $name"
  }
  incr chain
}
close $report

puts "Scan stitch: $count flops in $chains chains of at most $per_chain"
