set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "fill"}]
if {$step ni {fill rules timing bound}} {
  error "STEP is neither fill, rules, timing nor bound: $step"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# FILL

if {$step eq "fill"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layers $::env(FILL_LAYERS)

  # The whole die is filled, not only the core, because the density windows
  # count the margin too.
  set die [$block getDieArea]
  density_fill -rules $::env(FILL_RULES) -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

  # FITTED FILL

  # On each layer that the fitted fill lists, the pattern's shapes are
  # replaced by the pieces cut to the gaps from the level's own GDS. The
  # pattern leaves too much of the narrow gaps between the lane's Metal2
  # wires empty for the global minimum.
  set fitted_layers {}
  set fitted_shapes 0
  if {[info exists ::env(FILL_FITTED)] && $::env(FILL_FITTED) ne ""} {
    set file [open $::env(FILL_FITTED) r]
    set lines {}
    foreach line [split [string trim [read $file]] "\n"] {
      if {![string match "#*" $line]} {
        lappend lines $line
      }
    }
    close $file
    set expected [dict create]
    foreach line $lines {
      if {[lindex $line 0] eq "layer"} {
        dict set expected [lindex $line 1] [lindex $line 2]
      }
    }
    set fitted_layers [dict keys $expected]
    foreach fill [$block getFills] {
      if {[[$fill getTechLayer] getName] in $fitted_layers} {
        odb::dbFill_destroy $fill
      }
    }
    set tech [[ord::get_db] getTech]
    set created [dict create]
    foreach line $lines {
      switch -- [lindex $line 0] {
        layer {}
        rect {
          lassign $line - name x1 y1 x2 y2
          set layer [$tech findLayer $name]
          if {$layer eq "NULL" || ![dict exists $expected $name]} {
            error "the fitted fill names a layer that it does not list: $line"
          }
          odb::dbFill_create $block 0 0 $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
          dict incr created $name
        }
        default {
          error "a line of the fitted fill could not be read: $line"
        }
      }
    }
    dict for {name count} $expected {
      set made [expr {[dict exists $created $name] ? [dict get $created $name] : 0}]
      if {$made != $count} {
        error "the fitted fill lists $count shapes on $name and $made were read"
      }
      incr fitted_shapes $made
    }
    if {$fitted_shapes} {
      puts "fitted fill on $fitted_layers: $fitted_shapes shapes in place of the pattern's"
    }
  }

  # A level keeps fill only on the layers that it owns. The lane leaves
  # TopMetal2 to the top's supply grid, which runs over it, so fill there
  # would short to that grid in the merged layout.
  set dropped [expr {[info exists ::env(FILL_DROP)] ? $::env(FILL_DROP) : ""}]
  set removed 0
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    if {$name ni $layers || $name in $dropped} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  puts "fill shapes removed on layers not kept: $removed"
  if {$dropped ne ""} {
    puts "fill dropped on $dropped as asked"
  }

  # The hardened partitions own every layer that their abstract obstructs.
  # The fill step keeps out of those obstructions, and this check proves it.
  set overlaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(FILL_PARTITIONS)} continue
    set box [$inst getBBox]
    set owned {}
    foreach obstruction [$master getObstructions] {
      lappend owned [[$obstruction getTechLayer] getName]
    }
    foreach fill [$block getFills] {
      if {[[$fill getTechLayer] getName] ni $owned} continue
      set rect [$fill getRect]
      if {[$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin] && [$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]} {
        incr overlaps
      }
    }
    puts "partition [$inst getName]: fill checked on [lsort -unique $owned] inside [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  if {$overlaps} {
    error "$overlaps fill shapes lie inside a partition on a layer that it owns"
  }

  # SUMMARY

  set counts [dict create]
  set areas [dict create]
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr counts $name
    dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + [microns [$rect dx]] * [microns [$rect dy]]}]
  }
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  set summary [open $::env(FILL_SUMMARY) w]
  foreach name $layers {
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    set area [expr {[dict exists $areas $name] ? [dict get $areas $name] : 0.0}]
    puts $summary [format "fill %-10s %8d shapes %12.1f um2 %6.2f %% of the die%s" $name $count $area [expr {100.0 * $area / $die_area}] \
      [expr {$name in $fitted_layers ? ", fitted" : ""}]]
  }
  close $summary
  puts [exec cat $::env(FILL_SUMMARY)]

  write_db $::env(FILL_OUT).odb
  write_def $::env(FILL_OUT).def

  # EXTRACTION COPY

  # The extraction reads no fill shapes at all, so in a copy written for it
  # every fill shape becomes a wire of a grounded net of its own. A grounded
  # neighbour adds more capacitance than the floating fill does, so the
  # copy errs on the slow side for setup.
  set net [odb::dbNet_create $block metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set converted 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    odb::dbFill_destroy $fill
    incr converted
  }
  puts "fill shapes written as wires of the net metal_fill: $converted"
  write_def $::env(FILL_OUT)_extraction.def
  exit 0
}

# CAPACITANCE THAT FILL ADDS

# From the extraction rules: for each filled layer, the most that a wire of
# the layer can have per micron with fill at the keep-out on both sides,
# less the least it has with no neighbour at all (the widest distance of a
# table). Both are taken over every table of the layer, with or without
# layers above and below, so that fill over and under the wire is covered
# too. The capacitance is coupling and fringe together, and the row at the
# keep-out is found by linear interpolation. The largest figure of all
# layers is the bound.
if {$step eq "rules"} {
  set file [open $::env(FILL_RULES) r]
  set json [read $file]
  close $file
  set file [open $::env(EXTRACTION_RULES) r]
  set text [split [read $file] "\n"]
  close $file

  set tables [dict create]
  set level 0
  set rows {}
  foreach line $text {
    if {[string match "Metal *" $line]} {
      if {![regexp {^Metal (\d+) (OVER|UNDER)( \d+)?( UNDER \d+)?$} $line - level]} {
        set level 0
      }
      set rows {}
      set reading 0
      continue
    }
    if {[regexp {^DIST count (\d+)} $line - count]} {
      set reading [expr {$level > 0 && $count > 0}]
      set rows {}
      continue
    }
    if {[string match "END DIST*" $line]} {
      if {$reading && [llength $rows]} {
        dict lappend tables $level $rows
      }
      set reading 0
      continue
    }
    if {[info exists reading] && $reading} {
      if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
        error "a line of a distance table in the extraction rules could not be read: $line"
      }
      lassign $line distance coupling fringe
      lappend rows [list $distance [expr {$coupling + $fringe}]]
    }
  }

  set names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set worst 0.0
  set output [open $::env(RULES_REPORT) w]
  puts $output [format "%-10s %8s %7s %12s %12s %12s" layer keep-out tables "with fill" "alone" "added"]
  foreach name $::env(FILL_LAYERS) {
    set level [expr {[lsearch $names $name] + 1}]
    set start [string first "\"$name\":" $json]
    if {$start < 0 || ![regexp -start $start {"space_to_non_fill":\s*([0-9.]+)} $json - keep]} {
      error "the fill rules give no keep-out for $name"
    }
    if {![dict exists $tables $level]} {
      error "the extraction rules hold no distance table for $name"
    }
    set with 0.0
    set alone ""
    foreach rows [dict get $tables $level] {
      set value [lindex $rows 0 1]
      foreach row $rows {
        lassign $row distance capacitance
        if {$distance <= $keep} {
          set value $capacitance
          set below $row
        } else {
          if {[info exists below] && [lindex $below 0] < $keep} {
            lassign $below near near_value
            set value [expr {$near_value + ($capacitance - $near_value) * ($keep - $near) / ($distance - $near)}]
          }
          break
        }
      }
      unset -nocomplain below
      set with [expr {max($with, $value)}]
      set last [lindex $rows end 1]
      set alone [expr {$alone eq "" ? $last : min($alone, $last)}]
    }
    set added [expr {2.0 * ($with - $alone)}]
    set worst [expr {max($worst, $added)}]
    puts $output [format "%-10s %8.2f %7d %12.6f %12.6f %12.6f" $name $keep [llength [dict get $tables $level]] $with $alone $added]
  }
  puts $output [format "added capacitance bound %.6f pF/um" $worst]
  close $output
  puts [exec cat $::env(RULES_REPORT)]
  exit 0
}

# TIMING

# Setup at slow and hold at fast in one mode, on one level's netlist with
# the parasitics named, with the worst paths listed one a line.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  set spef $::env(SPEF_$corner)
  if {![file isfile $spef]} {
    error "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Tie cells and open outputs carry no wire, so the count of drivers without
# parasitics must only be the same in every run of a level.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation - bare]} {
  error "the parasitic annotation report has no count of unannotated drivers"
}

# BOUND PARASITICS

# The unfilled copy's slow parasitics, with every data net given the most
# capacitance that fill could add along all its wire, whether the
# extraction sees that fill or not, spread over the net's ground capacitors
# in proportion. Clock nets keep their extracted capacitance, because
# raising it would move the capture clock with the data.
if {$step eq "bound"} {
  set added $::env(FILL_ADDED_PF_PER_UM)
  set clock_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set clock_nets [get_full_name $net] 1
      }
    }
  }
  puts "clock nets kept as extracted: [dict size $clock_nets]"

  set extra [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $clock_nets $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set extra [string map {\\ ""} $name] [expr {$added * [microns [$wire getLength]]}]
  }

  set input [open $::env(SPEF_slow) r]
  set output [open $::env(BOUND_SPEF) w]
  set unit 1.0
  set names [dict create]
  set matched 0
  set lines {}
  set name ""
  set raised 0
  set without_ground 0
  set total_added 0.0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) PF} $line - unit]} {
      puts $output $line
      continue
    }
    if {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line - name total]} {
      set lines [list $line]
      continue
    }
    if {$name eq ""} {
      if {[regexp {^(\*\d+) (\S+)$} $line - index mapped]} {
        dict set names $index [string map {\\ ""} $mapped]
      }
      puts $output $line
      continue
    }
    lappend lines $line
    if {$line ne "*END"} continue

    # one whole net read
    set key [expr {[dict exists $names $name] ? [dict get $names $name] : [string map {\\ ""} $name]}]
    # The file's capacitance is the typical one counted in a scaled unit, so
    # the typical figure that the rules give is added as it is.
    set delta 0.0
    if {[dict exists $extra $key]} {
      set delta [dict get $extra $key]
      incr matched
    }
    set ground 0.0
    set section ""
    foreach entry $lines {
      if {[regexp {^\*(CAP|RES|CONN)} $entry - section]} continue
      if {$section eq "CAP" && [llength $entry] == 3} {
        set ground [expr {$ground + [lindex $entry 2]}]
      }
    }
    if {$delta > 0.0 && $ground <= 0.0} {
      incr without_ground
    }
    set scale [expr {$delta > 0.0 && $ground > 0.0 ? 1.0 + $delta / $ground : 1.0}]
    set section ""
    foreach entry $lines {
      if {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $entry - - total]} {
        if {$scale != 1.0} {
          set entry [format "*D_NET %s %.6g" $name [expr {$total + $delta}]]
        }
      } elseif {[regexp {^\*(CAP|RES|CONN)} $entry - section]} {
      } elseif {$section eq "CAP" && [llength $entry] == 3 && $scale != 1.0} {
        set entry [format "%s %s %.6g" [lindex $entry 0] [lindex $entry 1] [expr {[lindex $entry 2] * $scale}]]
      }
      puts $output $entry
    }
    if {$scale != 1.0} {
      incr raised
      set total_added [expr {$total_added + $delta * $unit}]
    }
    set name ""
  }
  close $input
  close $output
  puts [format "bound parasitics: %d data nets raised by %.1f pF in all, %d nets without a ground capacitor left as extracted" \
    $raised $total_added $without_ground]
  puts "data nets found in the parasitics: $matched of [dict size $extra]"
  if {$matched < [dict size $extra]} {
    error "[expr {[dict size $extra] - $matched}] routed data nets are not in the parasitics"
  }
  if {$without_ground} {
    error "$without_ground data nets have no ground capacitor to carry the added capacitance"
  }
  exit 0
}

# REPORT

set report [open $::env(REPORT) w]
puts $report "parasitics $::env(SPEF_slow) $::env(SPEF_fast)"
puts $report "unannotated drivers $bare"
puts $report [format "setup slow worst %.4f tns %.4f" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold fast worst %.4f tns %.4f" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

foreach {check corner} {max slow min fast} {
  set rank 0
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    if {$rank > 10} break
    puts $report [format "path %s %d %.4f %s %s" $check $rank [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# The worst endpoints of another run, timed again here.
if {[info exists ::env(AGAIN)]} {
  set input [open $::env(AGAIN) r]
  while {[gets $input line] >= 0} {
    if {![regexp {^path (max|min) (\d+) \S+ \S+ (\S+)$} $line - check rank name]} continue
    set corner [expr {$check eq "max" ? "slow" : "fast"}]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "the endpoint $name of the other run is not in this one"
    }
    set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner -group_path_count 1] 0]
    puts $report [format "again %s %s %.4f %s" $check $rank [get_property $path slack] $name]
  }
  close $input
}
close $report
puts [exec cat $::env(REPORT)]
