# FLOPS BY CLOCK

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back through clock gates and buffers to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "flop [$inst getName] is clocked from '$clock', neither clk nor hclk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops $clock [list [$inst getName] $x $y]
}

# CHAINS

# The lanes' chains are wired to their scan ports in the RTL. The ports left
# free are the top's own, in port order: every one but the last carries a clk
# chain, and the last the hclk chain.
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] match bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $bit
  }
}
set free [lsort -integer $free]
if {[llength $free] < 2} {
  error "found [llength $free] free scan ports, but the top needs a clk and an hclk chain"
}
set plan [list clk [lrange $free 0 end-1] hclk [lrange $free end end]]
set longest $::env(SCAN_CHAIN_MAX)
set column_width 40.0

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a scan port straight.
proc first_stage {name} {
  return [regexp {(^|\.)meta(\$|\[|$)} $name]
}

set orders {}
foreach {clock bits} $plan {
  set chains [llength $bits]
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  if {$per_chain > $longest} {
    error "$count $clock flops need chains of $per_chain flops, over the limit of $longest"
  }

  # Cut from west to east into chains of equal length. Each chain runs down
  # and up columns 40 um wide.
  for {set part 0} {$part < $chains} {incr part} {
    set keyed {}
    foreach flop [lrange $members [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]] {
      lassign $flop name x y
      set column [expr {int(floor($x / $column_width))}]
      set along [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list [expr {$column * 1.0e5 + $along}] $name]
    }
    set order [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0 || [first_stage [lindex $order $last]]} {
      error "chain [lindex $bits $part] holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend orders [lindex $bits $part] $clock $order
  }
}

# STITCH

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

foreach {chain clock order} $orders {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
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

  # The RTL ties the scan outputs low. The port leaves that net for a new one,
  # driven by a buffer from the last flop, and a tie left with no load goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  if {$tied ne "NULL"} {
    $port disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  puts $report [format "chain %d (%s): %d flops, from %s to %s" $chain $clock [llength $order] [lindex $order 0] [lindex $order end]]
  foreach name $order {
    puts $report "  $name"
  }
}
close $report

foreach clock {clk hclk} {
  puts "Scan stitch: [llength [dict get $flops $clock]] $clock flops"
}
