# PORT BUFFERS AT THE PINS

# Each data port's buffer stands in the rows under its pin, as an
# sg13g2_buf_4, so the top drives or receives a short stub and the lane's
# long wire hangs on the buffer's far side. Left where placement put them,
# the input buffers sat up to 680 um from their pins, and the top's last
# repeater carried that wire and its neighbours' coupling into the noise
# bound (run noise-bound-2). Buffer and port net are kept from repair, which
# would move the buffer back to its loads or size it down.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set skipped [concat clk $::env(FANOUT_TREE_PORTS)]

proc port_buffer {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      lappend found $iterm
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# SLOTS UNDER THE PINS

# The buffers are fixed in free sites of the rows next to the pin edge,
# nearest to their pins first, since the legalizer moved buffers left as
# placed up to 60 um away to make room for the window's registers.
set rows [$block getRows]
set reach [expr {15 * [$block getDbUnitsPerMicron]}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc slot_free {intervals low high} {
  foreach interval $intervals {
    lassign $interval start end
    if {$low < $end && $high > $start} {
      return 0
    }
  }
  return 1
}

set ports {}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skipped $name] >= 0} continue
  set terms [port_buffer $net [$bterm getIoType]]
  if {[llength $terms] == 0} {
    error "port $name has no cell on its net"
  }
  set buffer [[lindex $terms 0] getInst]
  if {[llength $terms] > 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    # Repair may leave an inverter or several loads on the port's net; a
    # buffer of its own then goes between them and the pin.
    set buffer [odb::dbInst_create $block $master port_buffer_$added]
    set inner [odb::dbNet_create $block port_buffer_${added}_net]
    foreach iterm $terms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    incr added
  }
  set box [$bterm getBBox]
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name $buffer $net]
}

set moved 0
set farthest 0
set width [$master getWidth]
foreach port [lsort -integer -index 0 $ports] {
  lassign $port pin_x pin_y name buffer net
  set ranked {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} continue
    lappend ranked [list [expr {min(abs([$row_box yMax] - $pin_y), abs([$row_box yMin] - $pin_y))}] $row]
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set intervals [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
    set centre [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach && !$placed} {incr step} {
      foreach x [list [expr {$centre - $step * $site}] [expr {$centre + $step * $site}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        if {![slot_free $intervals $x [expr {$x + $width}]]} continue
        $buffer swapMaster $master
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [$row_box yMin]
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs([$row_box yMax] - $pin_y)}]
        set farthest [expr {max($farthest, $distance)}]
        set placed 1
        break
      }
    }
    if {$placed} break
  }
  if {!$placed} {
    error "no free site near the pin of $name"
  }
  incr moved
}
puts [format "port buffers fixed at their pins: %d (%d added), the farthest %.1f um from its pin" \
  $moved $added [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
if {$moved != $::env(PORT_BUFFER_COUNT)} {
  error "expected $::env(PORT_BUFFER_COUNT) port buffers, found $moved"
}
