# CROSSTALK REPAIR ON THE DETAILED ROUTES

# The routed block is extracted as sign-off extracts it, with the data nets'
# coupling counted twice at slow and not at all at fast, as the crosstalk
# bound counts it. Setup at slow and hold at fast are repaired against those
# parasitics by stronger drivers and buffers, and only the nets that changed
# are routed again. No margin is added: the repair aims at zero slack under
# the bound.
# The flow sources hooks inside a procedure, and the procedures below share
# these two.
global eco_dir eco_log
set eco_dir $::env(RESULTS_DIR)/xtalk_eco
set ::eco_extraction [file join [file dirname [file normalize [info script]]] write_spef.tcl]
file mkdir $eco_dir
set eco_rounds $::env(XTALK_ECO_ROUNDS)
set eco_log [open $eco_dir/rounds.txt w]

# CLOCK NETWORK

# Clock nets keep their coupling once, so the rewrite needs every pin that a
# clock reaches.
proc eco_clock_pins {path} {
  set file [open $path w]
  foreach port [get_ports *] {
    if {[llength [get_property $port clocks]]} {
      puts $file "block port [get_full_name $port]"
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      puts $file "block pin [get_full_name $pin]"
    }
  }
  close $file
}

# EXTRACTION UNDER THE BOUND

# The router's own extractor reads other coupling than sign-off's, so the
# routed block goes to OpenROAD as DEF and comes back as sign-off's SPEF.
proc eco_bounded_parasitics {round} {
  global eco_dir
  write_def $eco_dir/round$round.def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env DEF=$eco_dir/round$round.def LEFS=$lefs SPEF=$eco_dir/round$round PLATFORM_DIR=$::env(PLATFORM_DIR) \
    $::env(XTALK_ECO_EXTRACTOR) -no_splash -threads $::env(NUM_CORES) -exit $::eco_extraction \
    > $eco_dir/round${round}_extraction.log 2>@1
  eco_clock_pins $eco_dir/round${round}.clock_pins
  foreach {corner factor} {slow 2 fast 0} {
    exec python3 $::env(PROJECT_SCRIPTS)/spef_coupling.py --level block --factor $factor \
      --clock-pins $eco_dir/round${round}.clock_pins --spef $eco_dir/round${round}_$corner.spef \
      --out $eco_dir/round${round}_${corner}_bound.spef --table $eco_dir/round${round}_${corner}.nets \
      >> $eco_dir/rewrite.log 2>@1
    read_spef -corner $corner $eco_dir/round${round}_${corner}_bound.spef
  }
  file delete $eco_dir/round$round.def $eco_dir/round${round}_typ.spef
}

proc eco_slacks {round label} {
  global eco_log
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set line [format "round %d %s: setup %.3f ns at slow, hold %.3f ns at fast, bounded" $round $label $setup $hold]
  puts "XTALK ECO $line"
  puts $eco_log $line
  flush $eco_log
  return [list $setup $hold]
}

# ROUNDS

# A level may bound some of its paths for this repair alone.
set eco_bounded [expr {[info exists ::env(XTALK_ECO_CONSTRAINTS)] && $::env(XTALK_ECO_CONSTRAINTS) ne ""}]
if {$eco_bounded} {
  source $::env(XTALK_ECO_CONSTRAINTS)
  eco_bounds_set
}
set block [ord::get_db_block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_bounded_parasitics $round
  lassign [eco_slacks $round before] setup hold
  if {$setup >= 0 && $hold >= 0} {
    break
  }

  # what the repair may change
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap -skip_remap -skip_cell_moves \
      -skip_size_down -skip_buffer_removal -max_utilization $::env(XTALK_ECO_UTILIZATION)
  }
  if {[worst_slack -min -corner fast] < 0} {
    repair_timing -hold -hold_margin 0 -max_utilization $::env(XTALK_ECO_UTILIZATION)
  }

  # Only new and resized cells move in legalisation.
  set changed {}
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set status $name 1
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $eco_log [format "round %d: %d cells new or resized, %d nets routed again" $round [llength $changed] [dict size $nets]]
  flush $eco_log
  global_route -end_incremental
  detailed_route {*}$::all_args

  set antenna_round 0
  while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr antenna_round
  }
}
if {$round > $eco_rounds} {
  eco_bounded_parasitics $round
  eco_slacks $round after
}
if {$eco_bounded} {
  eco_bounds_release
}
close $eco_log
