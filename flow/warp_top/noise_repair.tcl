# NOISE REPAIR ON THE DETAILED ROUTES

# The noise bound failed on the buses' runs alone (run noise-bound-10): the
# bits of a bus run beside each other at minimum spacing over whole 800 um
# steps, so a held bit shares up to 500 ohm of Metal5 with its far receiver
# while its neighbours switch. Each such net gets a repeater partway along,
# which halves the held resistance and the coupling on each half (physical
# design notes, "Noise bound"). The routed top is extracted as sign-off
# extracts it, timed for each driver's least transition with the lanes as
# their views, and bounded by scripts/noise_repair.py; every net of a bus,
# or across a lane boundary, at or over NOISE_REPAIR_THRESHOLD of its
# receiver's margin is split, and only the changed nets are routed again.
# The noise bound judges the result on sign-off's parasitics, flat.
# The flow sources hooks inside a procedure: the procedures below share
# these through the global namespace.
set ::noise_dir $::env(RESULTS_DIR)/noise_repair
set ::noise_extraction [file normalize [file join [file dirname [info script]] .. common write_spef.tcl]]
set ::noise_transitions [file join $::env(PROJECT_SCRIPTS) net_transitions.tcl]
file delete -force $::noise_dir
file mkdir $::noise_dir
set ::noise_log [open $::noise_dir/rounds.txt w]
set ::noise_repeaters 0

proc noise_libs {corner} {
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set extra [dict get {slow ADDITIONAL_SLOW_LIBS fast ADDITIONAL_FAST_LIBS} $corner]
  return [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib $::env($extra)]
}

# Parasitics, netlist and least transitions of the routed top, and the list
# of nets to split.
proc noise_list {round} {
  set stem $::noise_dir/round$round
  write_def $stem.def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env DEF=$stem.def LEFS=$lefs SPEF=$stem PLATFORM_DIR=$::env(PLATFORM_DIR) \
    $::env(XTALK_ECO_EXTRACTOR) -no_splash -threads $::env(NUM_CORES) -exit $::noise_extraction \
    > ${stem}_extraction.log 2>@1
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type != "CORE_ANTENNACELL" && ([string match "CORE_*" $type] && $type != "CORE"
          || [string match "ENDCAP*" $type] || $type == "COVER" || $type == "RING")} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $stem.v
  foreach corner {slow fast} {
    exec env CORNER=$corner LEFS=$lefs LIBS=[noise_libs $corner] SDC=$::env(CONSTRAINTS_SDC) \
      TOP_NETLIST=$stem.v LANE_NETLIST=view TOP_SPEF=${stem}_$corner.spef LANE_SPEF= \
      OUT=${stem}_$corner.transitions \
      $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit $::noise_transitions \
      > ${stem}_${corner}_transitions.log 2>@1
  }
  exec python3 $::env(PROJECT_SCRIPTS)/noise_repair.py \
    --spef-slow ${stem}_slow.spef --spef-fast ${stem}_fast.spef \
    --transitions-slow ${stem}_slow.transitions --transitions-fast ${stem}_fast.transitions \
    --liberty-slow {*}[noise_libs slow] --liberty-fast {*}[noise_libs fast] \
    --margins $::env(NOISE_MARGINS) --threshold $::env(NOISE_REPAIR_THRESHOLD) \
    --out ${stem}.nets > ${stem}_select.log 2>@1
  file delete $stem.def ${stem}_typ.spef
  set nets {}
  set file [open ${stem}.nets r]
  while {[gets $file line] >= 0} {
    if {[string match "net *" $line]} {
      lappend nets [list [lindex $line 1] [lindex $line 5]]
    }
  }
  close $file
  return $nets
}

proc noise_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A repeater between the driver and the sinks in the far half of the net:
# those at least half as far from the driver as the farthest one. It stands
# midway to their centre, and the legaliser moves it to the nearest free
# site. Returns the new instance.
proc noise_split {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    error "net [$net getName] has no driver or no sink to split"
  }
  lassign [noise_center $driver] x0 y0
  set far 0
  set places {}
  foreach sink $sinks {
    lassign [noise_center $sink] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend places [list $sink $x $y $distance]
    set far [expr {max($far, $distance)}]
  }
  set moved {}
  set sx 0.0
  set sy 0.0
  foreach place $places {
    lassign $place sink x y distance
    if {$distance >= $far / 2.0} {
      lappend moved $sink
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set cx [expr {round(($x0 + $sx / [llength $moved]) / 2.0)}]
  set cy [expr {round(($y0 + $sy / [llength $moved]) / 2.0)}]
  set master [[ord::get_db] findMaster $::env(NOISE_REPAIR_CELL)]
  set index $::noise_repeaters
  incr ::noise_repeaters
  set inst [odb::dbInst_create $block $master noise_repeater_$index]
  set output [odb::dbNet_create $block noise_run_$index]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach sink $moved {
    set owner [$sink getInst]
    set owner_kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $sink disconnect
    $sink connect $output
    $owner setDoNotTouch $owner_kept
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $net setDoNotTouch $kept
  $output setDoNotTouch 1
  $inst setDoNotTouch 1
  $inst setOrient R0
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  return $inst
}

set block [ord::get_db_block]
for {set round 1} {$round <= $::env(NOISE_REPAIR_ROUNDS) + 1} {incr round} {
  set listed [noise_list $round]
  set line [format "round %d: %d nets at or over %s of their margin" $round [llength $listed] $::env(NOISE_REPAIR_THRESHOLD)]
  if {[llength $listed]} {
    append line [format ", the worst %s at %s" {*}[lindex $listed 0]]
  }
  puts "NOISE REPAIR $line"
  puts $::noise_log $line
  flush $::noise_log
  if {[llength $listed] == 0 || $round > $::env(NOISE_REPAIR_ROUNDS)} {
    break
  }

  global_route -start_incremental
  set added {}
  set touched [dict create]
  foreach item $listed {
    set net [$block findNet [lindex $item 0]]
    if {$net eq "NULL"} {
      error "net [lindex $item 0] of the noise list is not in the design"
    }
    set inst [noise_split $net]
    lappend added $inst
    dict set touched [$net getName] $net
    set output [[$inst findITerm X] getNet]
    dict set touched [$output getName] $output
  }
  global_connect

  # Only the new repeaters move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    $inst setPlacementStatus FIRM
  }
  check_placement

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $::noise_log [format "round %d: %d repeaters (%s) added, %d nets routed again" $round [llength $added] \
    $::env(NOISE_REPAIR_CELL) [dict size $touched]]
  flush $::noise_log
  global_route -end_incremental
  detailed_route {*}$::all_args

  set antenna_round 0
  while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_round
  }
}
close $::noise_log
