# SUPPLY LINKS

# The banks cut the rows, so the grid falls into parts: the rails of each
# channel, the rails east of the banks, and each bank with the TopMetal1
# straps over it. Metal5 links across the whole core join every TopMetal1
# strap of their net. Each link lies on a rail of its own net, where only
# that net's vias stand. A link that would meet a via of the other net over
# a bank, or come near one of its own, is left out. The grid generator can't
# draw them, since it takes Metal5 along the rails for a layer that the
# rails need.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set via [$tech findVia TopVia1EWNS]

# Under 1.4 um, so that single-cut vias meet the kit's minimum cut rule.
set width [expr {round(1.2 * $dbu)}]
set clearance [expr {round(0.6 * $dbu)}]
set pitch [expr {round(40.0 * $dbu)}]
set cut_pitch [expr {round(0.84 * $dbu)}]

# Shapes of a net on a layer, as {xMin yMin xMax yMax}.
proc supply_shapes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # A via is taken whole, by its box.
        set via_box [$box getBox]
        set layers {}
        if {[$box getTechVia] ne "NULL"} {
          set layers [list [[[$box getTechVia] getBottomLayer] getName] [[[$box getTechVia] getTopLayer] getName]]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set layers [list [[[$box getBlockVia] getBottomLayer] getName] [[[$box getBlockVia] getTopLayer] getName]]
        }
        if {[$layer getName] in $layers} {
          lappend found [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
set links 0
foreach net $nets other [lreverse $nets] {
  # Rails of this net, by their centre line.
  set rails {}
  foreach shape [supply_shapes $net $metal1] {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 > 100 * $dbu} {
      lappend rails [expr {($y0 + $y1) / 2}]
    }
  }
  set rails [lsort -integer -unique $rails]
  set blocked [supply_shapes $other $metal5]
  set own [supply_shapes $net $metal5]
  set stacks [supply_shapes $net $top_metal]
  set straps {}
  foreach shape [supply_shapes $net $top_metal] {
    lassign $shape x0 y0 x1 y1
    if {$y1 - $y0 > 100 * $dbu} {
      lappend straps [list $x0 $x1]
    }
  }

  set next [expr {[$core yMin] + $pitch / 2}]
  foreach y $rails {
    if {$y < $next || $y > [$core yMax] - $pitch / 4} continue
    set low [expr {$y - $width / 2}]
    set high [expr {$y + $width / 2}]
    set clear 1
    foreach shape $blocked {
      lassign $shape x0 y0 x1 y1
      if {$y1 > $low - $clearance && $y0 < $high + $clearance} {
        set clear 0
        break
      }
    }

    # Shapes of the same net off this rail (the banks' own stacks) would
    # widen the link or crowd its vias.
    foreach shape $own {
      lassign $shape x0 y0 x1 y1
      if {($y0 + $y1) / 2 != $y && $y1 > $low - $clearance && $y0 < $high + $clearance} {
        set clear 0
        break
      }
    }
    if {!$clear} continue

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $metal5 [$core xMin] $low [$core xMax] $high STRIPE
    foreach strap $straps {
      lassign $strap x0 x1
      set middle [expr {($x0 + $x1) / 2}]

      # Where the rail's own stack of vias stands, the link meets it in Metal5.
      set joined 0
      foreach shape $stacks {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 - $sx0 < $x1 - $x0 + $dbu && $sy1 - $sy0 < 10 * $dbu
            && $sx1 > $x0 && $sx0 < $x1 && $sy1 > $low && $sy0 < $high} {
          set joined 1
          break
        }
      }
      if {$joined} continue
      # One row of cuts, so that their Metal5 stays inside the link.
      foreach dx [list [expr {-$cut_pitch}] 0 $cut_pitch] {
        odb::dbSBox_create $swire $via [expr {$middle + $dx}] $y STRIPE
      }
    }
    incr links
    set next [expr {$y + $pitch}]
  }
}
puts "supply links on Metal5: $links"
