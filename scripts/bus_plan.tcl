proc fail {text} {
  puts "BUS PLAN FAIL: $text"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    fail "no file for $what ('$path')"
  }
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

need_env {STEP}
set step $::env(STEP)
if {$step ne "report"} {
  need_env {OUT}
}

# BUSES

# Every lane pin but the clock and the supplies belongs to exactly one bus.
# The first pattern that matches a pin decides its bus, so the weights come
# before the other command pins.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set buses {
  fill        {fill_*}
  weights     {cmd_weight*}
  command     {cmd_*}
  result      {res_data*}
  reset       {rst_n}
  scan_enable {scan_en}
  scan_in     {scan_in*}
  scan_out    {scan_out*}
}
set unbussed {clk}
set modes {func shift}
set sides {slow max fast min}

# Buses that the plan repeats, and the shortest long run that is timed.
set planned_buses {fill command weights result}
set least_run_um 500

# Buses that must carry timed paths in each mode, for setup (max) and hold
# (min). scan_en is constant by case analysis in both modes, so it carries
# none. In shift mode the lanes' reset comes from the rst_n port through the
# test bypass, which is bounded for setup only.
set timed_in_mode {
  func  {max {fill weights command result reset scan_in scan_out} min {fill weights command result reset scan_in scan_out}}
  shift {max {reset scan_in scan_out} min {scan_in scan_out}}
}

# The kit's flops take their functional data on D.
set data_pin D

proc bus_of {pin_name} {
  foreach {bus patterns} $::buses {
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        return $bus
      }
    }
  }
  return ""
}

proc write_data {path name} {
  upvar #0 $name values
  set out [open $path w]
  foreach key [lsort [array names values]] {
    puts $out [list set ::${name}($key) $values($key)]
  }
  close $out
}

proc read_data {path what} {
  need_file $path $what
  if {[catch {uplevel #0 [list source $path]} message]} {
    fail "$what ($path) could not be read: $message"
  }
}

# LAYOUT

proc read_layout {} {
  need_env {LEFS LIBS DEF}
  foreach lef $::env(LEFS) {
    need_file $lef "a LEF file"
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    need_file $lib "a Liberty file"
    read_liberty $lib
  }
  need_file $::env(DEF) "the layout"
  if {[catch {read_def $::env(DEF)} message]} {
    fail "$::env(DEF) could not be read: $message"
  }
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]

  # Buffers and inverters are repeaters, by their Liberty function.
  set ::repeater_masters {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set ::repeater_masters [get_name $cell] 1
    }
  }
  if {![dict size $::repeater_masters]} {
    fail "no buffer or inverter in the Liberty files"
  }
  set ::registers {}
  foreach cell [all_registers -cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set ::registers [$inst getName] 1
    }
  }
  if {![dict size $::registers]} {
    fail "the layout holds no register"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[dict exists $::repeater_masters [$master getName]]} {
    return repeater
  }
  if {[dict exists $::registers [$inst getName]]} {
    return register
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return logic
    }
  }
  # antenna diodes and other cells without an output
  return passive
}

proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $io && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc terminal_name {object} {
  if {[string match *dbBTerm* $object]} {
    return "port [$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# The driver of a net, an output pin or an input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Routed length of a net by layer, in um, from its wire's centre lines.
array set net_route {}
proc route_of {net} {
  set name [$net getName]
  if {[info exists ::net_route($name)]} {
    return $::net_route($name)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      if {[llength $last]} {
        lassign $last x0 y0
        dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set last [list $x $y]
    }
  }
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  # The database's own length also counts the short patches at the pins, so
  # the centre lines may fall short of it by a few um.
  if {abs($total - [$wire getLength]) > max(0.02 * [$wire getLength], 5 * $::dbu)} {
    fail "net $name: decoded length [um $total] um against [um [$wire getLength]] um in the database"
  }
  set driver [driver_of $net]
  set widest 0
  if {$driver ne ""} {
    foreach load [loads_of $net] {
      set widest [expr {max($widest, [span $driver $load])}]
    }
  }
  set ::net_route($name) [list $lengths $total $widest]
  return $::net_route($name)
}

# Walk from a pin towards its bus's source, through repeaters, and through
# every register whose data comes straight from another register. Each
# segment ends at a register, a port or a cell of logic. With a limit the
# walk ends at that many registers. The segment behind the source register
# is returned apart.
proc trace_back {pin {limit 0}} {
  set segments {}
  set nets {}
  set repeaters {}
  set visited {}
  set start $pin
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "[terminal_name $pin] is not connected"
    }
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      lappend segments [list port $driver $start $nets $repeaters]
      break
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      fail "a loop of repeaters and registers through [$inst getName]"
    }
    dict set visited [$inst getName] 1
    set kind [kind_of $inst]
    if {$kind eq "repeater"} {
      set inputs [signal_iterms $inst INPUT]
      if {[llength $inputs] != 1} {
        fail "repeater [$inst getName] has [llength $inputs] connected inputs"
      }
      lappend repeaters $inst
      set pin [lindex $inputs 0]
    } elseif {$kind eq "register"} {
      lappend segments [list register $driver $start $nets $repeaters]
      if {[llength $segments] == $limit} {
        return [list $segments {}]
      }
      set nets {}
      set repeaters {}
      set pin [$inst findITerm $::data_pin]
      if {$pin eq "NULL"} {
        fail "register [$inst getName] has no pin $::data_pin"
      }
      set start $pin
    } else {
      lappend segments [list $kind $driver $start $nets $repeaters]
      break
    }
  }
  # The last register reached launches the bus, and the wire behind it is not
  # the bus's. Registers nearer the pin are stations.
  set behind {}
  if {[llength $segments] > 1} {
    set behind [lindex $segments end]
    set segments [lrange $segments 0 end-1]
  }
  return [list $segments $behind]
}

# Walk from a pin along its bus through repeaters to the loads that take it.
# Loads on a register's other pins (scan, reset) are kept apart, since a scan
# chain can join any net.
proc walk_forward {start} {
  set nets {}
  set repeaters {}
  set reached {}
  set stops {}
  set side {}
  set work [list [$start getNet]]
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        lappend stops [list port $load]
        continue
      }
      set inst [$load getInst]
      set kind [kind_of $inst]
      if {$kind eq "repeater"} {
        lappend repeaters $inst
        foreach output [signal_iterms $inst OUTPUT] {
          lappend work [$output getNet]
        }
      } elseif {$kind eq "register" && [[$load getMTerm] getName] eq $::data_pin} {
        lappend reached $load
      } elseif {$kind eq "register"} {
        lappend side [list "register [[$load getMTerm] getName]" $load]
      } elseif {$kind ne "passive"} {
        lappend stops [list $kind $load]
      }
    }
  }
  return [list $nets $repeaters $reached $stops $side]
}

# The registers that take the bus from the pin are its first level. A further
# level counts only when the level before hands the bus to registers alone,
# so the walk ends at the registers that capture the bus, and what lies behind
# them is returned as the sink. With a limit the walk ends at that level.
proc trace_forward {pin {limit 0}} {
  set segments {}
  set level [list $pin]
  set visited {}
  set depth 0
  while {1} {
    incr depth
    set walks {}
    set registers {}
    set stops {}
    set sides {}
    foreach start $level {
      lassign [walk_forward $start] nets repeaters reached ends side
      lappend walks [list $depth $start $reached $nets $repeaters]
      lappend registers {*}$reached
      lappend stops {*}$ends
      lappend sides {*}$side
    }
    if {[llength $segments] && ([llength $stops] || ![llength $registers])} {
      return [list $segments [concat $stops $sides]]
    }
    lappend segments {*}$walks
    if {[llength $stops] || ![llength $registers] || $depth == $limit} {
      return [list $segments [concat $stops $sides]]
    }
    set level {}
    foreach load $registers {
      set inst [$load getInst]
      if {[dict exists $visited [$inst getName]]} {
        return [list $segments [list [list "register loop" $load]]]
      }
      dict set visited [$inst getName] 1
      lappend level {*}[signal_iterms $inst OUTPUT]
    }
  }
}

# LONG RUNS

# A bit's long run goes from the first repeater after the register that
# drives it to the last repeater before its end, and is timed between the
# inputs of those two. Given the repeaters in order from the register, this
# returns their count, the two input pins and their Manhattan distance.
proc run_of {repeaters} {
  if {[llength $repeaters] < 2} {
    return [list [llength $repeaters]]
  }
  set first [lindex $repeaters 0]
  set last [lindex $repeaters end]
  return [list [llength $repeaters] [repeater_input $first] [repeater_input $last] [um [span $first $last]]]
}

proc repeater_input {inst} {
  set inputs [signal_iterms $inst INPUT]
  if {[llength $inputs] != 1} {
    fail "repeater [$inst getName] has [llength $inputs] connected inputs"
  }
  return "[$inst getName]/[[[lindex $inputs 0] getMTerm] getName]"
}

# From a register's output through repeaters to the cells that take it: the
# nets on the way, and the repeaters in order to the sink farthest from the
# register. Loads on a register's scan or reset pins are not sinks.
proc run_forward {inst} {
  set nets {}
  set parents {}
  set sinks {}
  set work {}
  foreach output [signal_iterms $inst OUTPUT] {
    lappend work [list [$output getNet] ""]
  }
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net from
    if {$net eq "NULL"} continue
    lappend nets $net
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        lappend sinks [list $load $from]
        continue
      }
      set load_inst [$load getInst]
      set kind [kind_of $load_inst]
      if {$kind eq "repeater"} {
        if {[dict exists $parents [$load_inst getName]]} {
          fail "a loop of repeaters through [$load_inst getName]"
        }
        dict set parents [$load_inst getName] [list $load_inst $from]
        foreach output [signal_iterms $load_inst OUTPUT] {
          lappend work [list [$output getNet] [$load_inst getName]]
        }
      } elseif {$kind eq "register" && [[$load getMTerm] getName] ne $::data_pin} {
        continue
      } elseif {$kind ne "passive"} {
        lappend sinks [list $load $from]
      }
    }
  }
  set far ""
  set reach -1
  foreach sink $sinks {
    set distance [span $inst [lindex $sink 0]]
    if {$distance > $reach} {
      set reach $distance
      set far $sink
    }
  }
  set chain {}
  set from [lindex $far 1]
  while {$from ne ""} {
    lassign [dict get $parents $from] repeater from
    set chain [linsert $chain 0 $repeater]
  }
  return [list $nets $chain]
}

# MEASURES OF ONE PIN

proc measure_back {pin {limit 0}} {
  lassign [trace_back $pin $limit] segments behind
  set nets {}
  set repeaters {}
  set path_span 0
  foreach segment $segments {
    lassign $segment kind driver start segment_nets segment_repeaters
    lappend nets {*}$segment_nets
    lappend repeaters {*}$segment_repeaters
    incr path_span [span $driver $start]
  }
  lassign [lindex $segments 0] near_kind near_driver
  lassign [lindex $segments end] far_kind far_driver
  set stations {}
  set inner {}
  set counted [lrange $segments 0 end-1]
  # A walk cut short by its limit ends at a register that takes the bus.
  if {$limit && [llength $segments] == $limit && $far_kind eq "register"} {
    set counted $segments
  }
  foreach segment $counted {
    lappend stations [[lindex $segment 1] getInst]
  }
  foreach segment [lrange $segments 1 end] {
    lappend inner [lindex $segment 2]
  }
  # wire from a port of the top into the source register
  set port {0 0}
  if {[lindex $behind 0] eq "port"} {
    lassign $behind kind port_driver port_start port_nets port_repeaters
    set port [list [span $port_driver $port_start] [llength $port_repeaters]]
  }
  # the long run, from the register that drives the pin
  lassign [lindex $segments 0] - - - run_nets run_repeaters
  return [dict create nets $nets repeaters $repeaters stations $stations inner $inner \
    near [list $near_kind [terminal_name $near_driver]] far [list $far_kind [terminal_name $far_driver]] \
    pin_span [span $near_driver $pin] path_span $path_span port $port \
    run [run_of [lreverse $run_repeaters]] run_nets $run_nets]
}

proc measure_forward {pin {limit 0}} {
  lassign [trace_forward $pin $limit] segments stops
  set nets {}
  set repeaters {}
  set stations {}
  set inner {}
  set near {}
  set pin_span 0
  set level_spans {}
  foreach segment $segments {
    lassign $segment depth start reached segment_nets segment_repeaters
    lappend nets {*}$segment_nets
    lappend repeaters {*}$segment_repeaters
    foreach load $reached {
      lappend stations [$load getInst]
      if {$depth > 1} {
        lappend inner $load
      }
      if {$depth == 1} {
        if {![llength $near]} {
          set near [list register [terminal_name $load]]
        }
        set pin_span [expr {max($pin_span, [span $pin $load])}]
      }
      if {![dict exists $level_spans $depth]} {
        dict set level_spans $depth 0
      }
      dict set level_spans $depth [expr {max([dict get $level_spans $depth], [span $start $load])}]
    }
  }
  set far [list none -]
  if {[llength $stops]} {
    lassign [lindex $stops 0] far_kind far_load
    set far [list $far_kind [terminal_name $far_load]]
  }
  if {![llength $near]} {
    set near $far
    foreach stop $stops {
      set pin_span [expr {max($pin_span, [span $pin [lindex $stop 1]])}]
    }
  }
  set path_span 0
  dict for {depth value} $level_spans {
    incr path_span $value
  }
  if {![dict size $level_spans]} {
    set path_span $pin_span
  }
  set result [dict create nets $nets repeaters $repeaters stations $stations inner $inner \
    near $near far $far pin_span $pin_span path_span $path_span port {0 0}]
  # the long run, from the first register that takes the bus
  if {[llength $segments] && [llength [lindex $segments 0 2]] == 1} {
    lassign [run_forward [[lindex $segments 0 2 0] getInst]] run_nets run_repeaters
    dict set result run [run_of $run_repeaters]
    dict set result run_nets $run_nets
  }
  return $result
}

# MEASURES OF ONE BUS

proc summarize {key bits} {
  set station_counts {}
  set repeater_counts {}
  set nets {}
  set repeaters {}
  set stations {}
  set inner {}
  set nears {}
  set fars {}
  set pin_span 0
  set path_span 0
  set port_span 0
  set port_repeaters 0
  foreach bit $bits {
    lappend station_counts [llength [dict get $bit stations]]
    lappend repeater_counts [llength [dict get $bit repeaters]]
    foreach net [dict get $bit nets] {
      dict set nets [$net getName] $net
    }
    foreach inst [dict get $bit repeaters] {
      dict set repeaters [$inst getName] [[$inst getMaster] getName]
    }
    foreach inst [dict get $bit stations] {
      dict set stations [$inst getName] 1
    }
    foreach load [dict get $bit inner] {
      lappend inner "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    dict lappend nears [lindex [dict get $bit near] 0] [lindex [dict get $bit near] 1]
    dict lappend fars [lindex [dict get $bit far] 0] [lindex [dict get $bit far] 1]
    set pin_span [expr {max($pin_span, [dict get $bit pin_span])}]
    set path_span [expr {max($path_span, [dict get $bit path_span])}]
    lassign [dict get $bit port] span_from_port repeaters_from_port
    set port_span [expr {max($port_span, $span_from_port)}]
    set port_repeaters [expr {max($port_repeaters, $repeaters_from_port)}]
  }
  set histogram {}
  foreach count $station_counts {
    dict incr histogram $count
  }
  set ::measured($key,station_bits) [lsort -stride 2 -integer -index 0 $histogram]
  set station_counts [lsort -integer $station_counts]
  set repeater_counts [lsort -integer $repeater_counts]
  set ::measured($key,stations) [list [lindex $station_counts 0] [lindex $station_counts end] \
    [dict size $stations] [lindex [dict keys $stations] 0]]
  set masters {}
  dict for {name master} $repeaters {
    dict incr masters $master
  }
  set ::measured($key,repeaters) [list [lindex $repeater_counts 0] [lindex $repeater_counts end] \
    [dict size $repeaters] [lsort -stride 2 -index 0 $masters]]
  foreach {field ends} [list near $nears far $fars] {
    set summary {}
    dict for {kind names} $ends {
      lappend summary $kind [llength [lsort -unique $names]] [lindex $names 0]
    }
    set ::measured($key,$field) $summary
  }
  set ::measured($key,inner) [lsort -unique $inner]
  set ::measured($key,span) [list [um $pin_span] [um $path_span]]
  set ::measured($key,port) [list [um $port_span] $port_repeaters]
  summarize_nets $key [dict values $nets]

  # long runs
  set runs {}
  set run_nets {}
  foreach bit $bits {
    if {[dict exists $bit run]} {
      lappend runs [dict get $bit run]
      foreach net [dict get $bit run_nets] {
        dict set run_nets [$net getName] $net
      }
    }
  }
  if {[llength $runs]} {
    set ::measured($key,runs) $runs
    summarize_nets $key,run [dict values $run_nets]
  }
  return $run_nets
}

proc summarize_nets {key nets} {
  set layers {}
  set total 0
  set longest {- 0 0}
  foreach net $nets {
    lassign [route_of $net] lengths length widest
    dict for {layer value} $lengths {
      dict incr layers $layer $value
    }
    incr total $length
    if {$length > [lindex $longest 1]} {
      set longest [list [$net getName] $length $widest]
    }
  }
  set ::measured($key,layers) [dict map {layer value} $layers { um $value }]
  set ::measured($key,wire) [um $total]
  set ::measured($key,nets) [llength $nets]
  set ::measured($key,longest) [list [lindex $longest 0] [um [lindex $longest 1]] [um [lindex $longest 2]]]
}

proc routing_layers {} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# TOP

if {$step eq "top"} {
  read_layout
  set ::measured(top,def) $::env(DEF)
  set ::measured(top,layers) [routing_layers]

  # lane instances
  set lane_master ""
  foreach lane $lanes {
    set inst [$block findInst $lane]
    if {$inst eq "NULL"} {
      fail "the layout holds no lane instance $lane"
    }
    if {![[$inst getMaster] isBlock]} {
      fail "$lane is not a hardened block"
    }
    if {$lane_master eq ""} {
      set lane_master [[$inst getMaster] getName]
    } elseif {[[$inst getMaster] getName] ne $lane_master} {
      fail "$lane is a [[$inst getMaster] getName], the other lanes are $lane_master"
    }
  }
  set ::measured(top,lane_master) $lane_master

  # pins by bus
  foreach lane $lanes {
    set inst [$block findInst $lane]
    array unset pins
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || $name in $unbussed} continue
      set bus [bus_of $name]
      if {$bus eq ""} {
        fail "$lane pin $name belongs to no bus"
      }
      lappend pins($bus) $iterm
    }
    foreach {bus patterns} $buses {
      if {![info exists pins($bus)]} {
        fail "bus $bus ($patterns) has no pin on $lane"
      }
      set directions [lsort -unique [lmap iterm $pins($bus) { $iterm getIoType }]]
      if {[llength $directions] != 1} {
        fail "bus $bus on $lane has pins of both directions"
      }
      set bits {}
      foreach iterm $pins($bus) {
        if {$directions eq "INPUT"} {
          lappend bits [measure_back $iterm]
        } else {
          lappend bits [measure_forward $iterm]
        }
      }
      set key top,$bus,$lane
      set ::measured($key,direction) [expr {$directions eq "INPUT" ? "in" : "out"}]
      set ::measured($key,pins) [lmap iterm $pins($bus) { string cat $lane/ [[$iterm getMTerm] getName] }]
      dict for {name net} [summarize $key $bits] {
        dict set bus_run_nets($bus) $name $net
      }
      foreach bit $bits {
        foreach net [dict get $bit nets] {
          dict set bus_nets($bus) [$net getName] $net
        }
        foreach inst [dict get $bit repeaters] {
          dict set bus_repeaters($bus) [$inst getName] 1
        }
      }
      puts [format "%-12s %-8s %3d pins, stations %s, repeaters %s, %.0f um of wire" $bus $lane \
        [llength $pins($bus)] [lrange $::measured($key,stations) 0 1] [lrange $::measured($key,repeaters) 0 1] \
        $::measured($key,wire)]
    }
  }

  # whole buses, every net and repeater once
  foreach {bus patterns} $buses {
    summarize_nets top,$bus,all [dict values $bus_nets($bus)]
    set ::measured(top,$bus,all,repeaters) [dict size $bus_repeaters($bus)]
    if {[info exists bus_run_nets($bus)]} {
      summarize_nets top,$bus,all,run [dict values $bus_run_nets($bus)]
    }
  }
  write_data $::env(OUT) measured
  puts "BUS PLAN TOP MEASURED"
  exit 0
}

# LANE

if {$step eq "lane"} {
  read_layout
  set ::measured(lane,def) $::env(DEF)
  set ::measured(lane,layers) [routing_layers]
  array unset pins
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $unbussed} continue
    set bus [bus_of $name]
    if {$bus eq ""} {
      fail "lane port $name belongs to no bus"
    }
    lappend pins($bus) $bterm
  }
  foreach {bus patterns} $buses {
    if {![info exists pins($bus)]} {
      fail "bus $bus ($patterns) has no port on the lane"
    }
    set bits {}
    set direction [[lindex $pins($bus) 0] getIoType]
    # Inside the lane a bus ends at the first register behind its port.
    foreach bterm $pins($bus) {
      if {$direction eq "INPUT"} {
        lappend bits [measure_forward $bterm 1]
      } else {
        lappend bits [measure_back $bterm 1]
      }
    }
    set key lane,$bus
    set ::measured($key,direction) [expr {$direction eq "INPUT" ? "in" : "out"}]
    set ::measured($key,pins) [llength $pins($bus)]
    summarize $key $bits
    puts [format "%-12s %3d ports, registers %s, repeaters %s, %.0f um of wire" $bus [llength $pins($bus)] \
      [lrange $::measured($key,stations) 0 1] [lrange $::measured($key,repeaters) 0 1] $::measured($key,wire)]
  }
  write_data $::env(OUT) measured
  puts "BUS PLAN LANE MEASURED"
  exit 0
}

# TIMING

proc need_key {name key} {
  upvar #0 $name values
  if {![info exists values($key)]} {
    fail "the measures have no section $key"
  }
  return $values($key)
}

proc worst_of {delay args} {
  set count 0
  set unconstrained 0
  set worst ""
  set from ""
  set to ""
  foreach path_end [find_timing_paths {*}$args -path_delay $delay -unconstrained -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq "" || $slack > 1e20} {
      incr unconstrained
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set from [get_full_name [get_property $path_end startpoint]]
      set to [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$count} {
    set worst [format %.3f $worst]
  }
  return [list $count $worst $unconstrained $from $to]
}

proc pins_named {names what} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "$what: pin $name is not in the netlists"
    }
    lappend pins $pin
  }
  return $pins
}

# Each lane port's budgets and reference register, and the clock
# uncertainties, from the lane's stand-alone constraints.
proc read_budgets {path} {
  need_file $path "the lane's stand-alone constraints"
  set file [open $path r]
  set budgets {}
  set setup ""
  set hold ""
  while {[gets $file line] >= 0} {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) clk$} $line - side value]} {
      set $side $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
        $line - direction value side reference port]} {
      dict set budgets $port reference $reference
      dict set budgets $port $side $value
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      fail "unparsed budget in $path: $line"
    }
  }
  close $file
  if {$setup eq "" || $hold eq "" || ![dict size $budgets]} {
    fail "$path holds no clock uncertainty or no port budget"
  }
  set result {}
  dict for {port entry} $budgets {
    if {![dict exists $entry max] || ![dict exists $entry min]} {
      fail "port $port has no maximum or no minimum budget in $path"
    }
    dict set result $port [list [dict get $entry reference] [dict get $entry max] [dict get $entry min]]
  }
  return [list $result $setup $hold]
}

# The lane's leaf pins on the net of a lane pin: the loads of an input, the
# driver of an output.
proc lane_cells {pin lane direction} {
  # The lane's own net carries the pin's name inside the lane.
  set net [get_nets -quiet [get_full_name $pin]]
  if {[llength $net] != 1} {
    fail "no net [get_full_name $pin] inside the lane"
  }
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  set cells {}
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other is_hierarchical]} continue
    if {![string match $lane/* [get_full_name $other]]} continue
    if {[get_property $other direction] eq $wanted} {
      lappend cells $other
    }
  }
  if {![llength $cells] || ($direction eq "out" && [llength $cells] != 1)} {
    fail "[get_full_name $pin]: [llength $cells] lane cells on its net"
  }
  return $cells
}

# The latest (max) or earliest (min) time of a data pin on clk, rising or
# falling, from report_arrival or report_required.
proc data_time {command pin side} {
  with_output_to_variable text [list $command -digits 6 $pin]
  set times {}
  foreach {- early late} [regexp -all -inline {\(clk [\^v]\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
    lappend times [expr {$side eq "max" ? $late : $early}]
  }
  if {![llength $times]} {
    fail "$command gives no time on clk at [get_full_name $pin]"
  }
  if {$command eq "report_arrival"} {
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
  }
  # The tightest required time: the earliest for setup, the latest for hold.
  return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

# Early and late arrival of the rising clock edge at a register's clock pin.
proc clock_arrival {name} {
  set pin [pins_named [list $name] "reference register"]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    fail "no rising clk arrival at $name"
  }
  return [list $early $late]
}

if {$step eq "timing"} {
  need_env {MODE CORNER PARASITICS LEFS LIBS SDC TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_DATA}
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set parasitics $::env(PARASITICS)
  if {$parasitics ni {nominal bound}} {
    fail "parasitics '$parasitics' are neither nominal nor bound"
  }
  if {![dict exists $timed_in_mode $mode]} {
    fail "mode $mode is not one of [dict keys $timed_in_mode]"
  }
  if {![dict exists $sides $corner]} {
    fail "corner $corner is not one of [dict keys $sides]"
  }
  set delay [dict get $sides $corner]
  read_data $::env(TOP_DATA) "the top's bus measures"
  foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC} {
    need_file $::env($name) $name
  }

  # netlists
  foreach lef $::env(LEFS) {
    need_file $lef "a LEF file"
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    need_file $lib "a Liberty file"
    read_liberty $lib
  }
  foreach netlist [list $::env(TOP_NETLIST) $::env(LANE_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
      fail "$netlist could not be read: $message"
    }
  }
  if {[catch {link_design -hier warp_top} message]} {
    fail "the netlists do not link: $message"
  }
  foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} {
      fail "$lane holds no cells of the lane's netlist"
    }
  }

  # parasitics and constraints
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    fail "the top's parasitics could not be read: $message"
  }
  foreach lane $lanes {
    if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
      fail "the lane's parasitics could not be read under $lane: $message"
    }
  }
  # Both trees are built, so the port budgets count from the trees' mean arrival.
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(SDC)} message]} {
    fail "the $mode constraints could not be read: $message"
  }
  set_propagated_clock [all_clocks]

  # Crossing paths pass the lane pins. Where the bus has stations, the
  # paths into the stations are timed apart.
  foreach {bus patterns} $buses {
    foreach lane $lanes {
      set key top,$bus,$lane
      if {![info exists ::measured($key,pins)]} {
        fail "the top's measures have no bus $bus on $lane"
      }
      set pins [pins_named $::measured($key,pins) "$bus on $lane"]
      set crossing [worst_of $delay -through $pins]
      set ::timed($mode,$corner,$bus,$lane,crossing) $crossing
      set inner {none}
      if {[llength $::measured($key,inner)]} {
        set inner [worst_of $delay -to [pins_named $::measured($key,inner) "stations of $bus on $lane"]]
      }
      set ::timed($mode,$corner,$bus,$lane,stations) $inner
      if {$bus in [dict get $timed_in_mode $mode $delay] && [lindex $crossing 0] == 0} {
        fail "$bus on $lane has no timed path in mode $mode at $corner"
      }
      puts [format "%-6s %-5s %-12s %-8s %5d paths, worst %s, stations %s" $mode $corner $bus $lane \
        [lindex $crossing 0] [lindex $crossing 1] [lrange $inner 0 1]]
    }
  }
  # BUDGET USE
  # The lane's constraints count each port delay from the clock's arrival at
  # a reference register of the lane. Here the same register's arrival in
  # the whole engine is the origin: an input's delay is its latest (setup)
  # or earliest (hold) arrival at the lane cells behind the pin, an output's
  # the time that the top leaves after the lane cell that drives it. Both
  # include the lane's own wire between that cell and its pin.
  need_env {LANE_BUDGETS}
  lassign [read_budgets $::env(LANE_BUDGETS)] budgets setup_margin hold_margin
  set period [get_property [get_clocks clk] period]
  foreach {bus patterns} $buses {
    if {$bus ni [dict get $timed_in_mode $mode $delay]} continue
    # In shift mode the lanes' reset comes unclocked from the rst_n port,
    # under the top's own bound, so it uses no clocked budget.
    if {$mode eq "shift" && $bus eq "reset"} continue
    foreach lane $lanes {
      set worst ""
      set direction $::measured(top,$bus,$lane,direction)
      foreach name $::measured(top,$bus,$lane,pins) {
        set port [string range $name [string length $lane/] end]
        if {![dict exists $budgets $port]} {
          fail "the lane's constraints give port $port no budget"
        }
        lassign [dict get $budgets $port] reference budget_max budget_min
        lassign [clock_arrival $lane/$reference] early late
        set cells [lane_cells [pins_named [list $name] "$bus on $lane"] $lane $direction]
        if {$direction eq "in"} {
          set times [lmap pin $cells { data_time report_arrival $pin $delay }]
          if {$delay eq "max"} {
            set used [expr {[tcl::mathfunc::max {*}$times] - $late}]
            set budget $budget_max
          } else {
            set used [expr {[tcl::mathfunc::min {*}$times] - $early}]
            set budget $budget_min
          }
        } elseif {$delay eq "max"} {
          set used [expr {$early + $period - $setup_margin - [data_time report_required [lindex $cells 0] max]}]
          set budget $budget_max
        } else {
          set used [expr {$late + $hold_margin - [data_time report_required [lindex $cells 0] min]}]
          set budget $budget_min
        }
        # Setup budgets bound the delay from above, hold budgets from below.
        set spare [expr {$delay eq "max" ? $budget - $used : $used - $budget}]
        if {$worst eq "" || $spare < [lindex $worst 0]} {
          set worst [list $spare $used $budget $port]
        }

        # The lane's share: an input's time from the lane cells behind the
        # pin to the register that takes it, an output's from the reference
        # clock to the lane cell that drives it. The flat slack through the
        # pin less the top's spare is what the lane keeps of its budget.
        if {$delay ne "max"} continue
        set through [find_timing_paths -through [pins_named [list $name] "$bus on $lane"] -path_delay max \
          -group_path_count 1 -endpoint_path_count 1]
        set slack [expr {[llength $through] ? [get_property [lindex $through 0] slack] : "INF"}]
        if {$slack eq "INF" || $slack > 1e20} {
          fail "no timed path through $name in mode $mode"
        }
        if {$direction eq "in"} {
          set end [get_property [lindex [get_property [lindex $through 0] points] end] arrival]
          set inside [expr {$end - $used - $late}]
        } else {
          set inside [expr {[data_time report_arrival [lindex $cells 0] max] - $late}]
        }
        set kept [expr {$slack - $spare}]
        if {![info exists lane_worst] || $kept < [lindex $lane_worst 0]} {
          set lane_worst [list $kept $inside $port]
        }
        if {![info exists lane_longest] || $inside > $lane_longest} {
          set lane_longest $inside
        }
      }
      set ::timed($mode,$corner,$bus,$lane,budget) $worst
      if {[info exists lane_worst]} {
        set ::timed($mode,$corner,$bus,$lane,lane) [list {*}$lane_worst $lane_longest]
        unset lane_worst lane_longest
      }
    }
  }

  # LONG RUNS
  # Delay per mm between the first and the last repeater of each bit's long
  # run, at the latest arrival, on runs of 0.5 mm or more.
  if {$delay eq "max"} {
    foreach bus $planned_buses {
      foreach lane $lanes {
        set timed_runs {}
        foreach run [need_key measured top,$bus,$lane,runs] {
          lassign $run count first last distance
          if {$count < 2 || $distance < $least_run_um} continue
          lassign [pins_named [list $first $last] "long run of $bus on $lane"] first_pin last_pin
          set delay_ns [expr {[data_time report_arrival $last_pin max] - [data_time report_arrival $first_pin max]}]
          lappend timed_runs [list $delay_ns $distance]
        }
        set ::timed($mode,$corner,$bus,$lane,runs) $timed_runs
      }
    }
  }

  set ::timed($mode,$corner,inputs) [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(SDC)]

  # A run on the bounded parasitics keeps its measures apart.
  if {$parasitics eq "bound"} {
    array set ::bounded [array get ::timed]
    write_data $::env(OUT) bounded
  } else {
    write_data $::env(OUT) timed
  }
  puts "BUS PLAN TIMING $mode $corner $parasitics MEASURED"
  exit 0
}

# REPORT

proc slack_text {entry} {
  lassign $entry count worst unconstrained
  if {$entry eq "none"} {
    return -
  }
  if {$count == 0} {
    return [expr {$unconstrained ? "untimed" : "none"}]
  }
  return [format "%+.3f" $worst]
}

proc layer_columns {lengths layers} {
  set columns {}
  foreach layer $layers {
    lappend columns [format %7.0f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
  }
  return [join $columns " "]
}

proc short_name {name} {
  set name [string map {\\ ""} $name]
  if {[string length $name] > 44} {
    set name "[string range $name 0 40]..."
  }
  return $name
}

# RELEASE 1.0

# The long runs of release 1.0, measured by this script on the release
# layouts (top run warp_top-23, lane run warp_lane-15, the inputs of bus plan
# run bus-plan-3) with sign-off's parasitics. Shares are of the run's wire.
set release_1_0 {
  fill,u_lane0 {ns_per_mm {} worst_ns_per_mm {} Metal5 40 Metal3 44 Metal4 8 TopMetal1 0 repeaters_mean 1.6 repeaters_max 4 farthest_um 618}
  fill,u_lane1 {ns_per_mm 0.996 worst_ns_per_mm 1.694 Metal5 60 Metal3 33 Metal4 6 TopMetal1 0 repeaters_mean 2.9 repeaters_max 6 farthest_um 1385}
  fill,u_lane2 {ns_per_mm 0.842 worst_ns_per_mm 1.200 Metal5 70 Metal3 22 Metal4 7 TopMetal1 0 repeaters_mean 4.5 repeaters_max 7 farthest_um 2463}
  fill,u_lane3 {ns_per_mm 1.217 worst_ns_per_mm 1.832 Metal5 59 Metal3 25 Metal4 13 TopMetal1 0 repeaters_mean 2.5 repeaters_max 5 farthest_um 1165}
  command,all  {ns_per_mm 1.094 worst_ns_per_mm 1.990 Metal5 57 Metal3 26 Metal4 15 TopMetal1 0 repeaters_mean 4.2 repeaters_max 9 farthest_um 2997}
  weights,all  {ns_per_mm 1.055 worst_ns_per_mm 2.722 Metal5 55 Metal3 32 Metal4 11 TopMetal1 0 repeaters_mean 4.1 repeaters_max 10 farthest_um 2780}
  result,all   {ns_per_mm 1.040 worst_ns_per_mm 2.423 Metal5 50 Metal3 25 Metal4 18 TopMetal1 0 repeaters_mean 6.5 repeaters_max 15 farthest_um 76}
}

# Rows of the long-run table: each lane's fill apart, the others over all lanes.
set run_rows {
  fill    u_lane0 {u_lane0}
  fill    u_lane1 {u_lane1}
  fill    u_lane2 {u_lane2}
  fill    u_lane3 {u_lane3}
  command all     {u_lane0 u_lane1 u_lane2 u_lane3}
  weights all     {u_lane0 u_lane1 u_lane2 u_lane3}
  result  all     {u_lane0 u_lane1 u_lane2 u_lane3}
}

proc run_figures {bus row row_lanes {source timed}} {
  set delays 0.0
  set distances 0.0
  set worst 0.0
  set timed 0
  set counts {}
  set farthest 0.0
  foreach lane $row_lanes {
    foreach run [need_key $source func,slow,$bus,$lane,runs] {
      lassign $run delay distance
      set delays [expr {$delays + $delay}]
      set distances [expr {$distances + $distance}]
      set worst [expr {max($worst, 1000.0 * $delay / $distance)}]
      incr timed
    }
    foreach run [need_key measured top,$bus,$lane,runs] {
      lappend counts [lindex $run 0]
    }
    set farthest [expr {max($farthest, [lindex [need_key measured top,$bus,$lane,span] 0])}]
  }
  set key [expr {$row eq "all" ? "top,$bus,all,run" : "top,$bus,$row,run"}]
  set lengths [need_key measured $key,layers]
  set total [need_key measured $key,wire]
  set shares {}
  foreach layer {Metal3 Metal4 Metal5 TopMetal1} {
    dict set shares $layer [expr {$total > 0 && [dict exists $lengths $layer] ? 100.0 * [dict get $lengths $layer] / $total : 0.0}]
  }
  return [dict create ns_per_mm [expr {$distances > 0 ? 1000.0 * $delays / $distances : ""}] \
    worst_ns_per_mm [expr {$timed ? $worst : ""}] runs $timed bits [llength $counts] \
    Metal5 [dict get $shares Metal5] Metal3 [dict get $shares Metal3] Metal4 [dict get $shares Metal4] \
    TopMetal1 [dict get $shares TopMetal1] repeaters_mean [expr {[tcl::mathop::+ 0 {*}$counts] / double([llength $counts])}] \
    repeaters_max [tcl::mathfunc::max {*}$counts] farthest_um $farthest]
}

# A figure beside its release 1.0 value.
proc figure_text {format value} {
  if {$value eq ""} {
    return -
  }
  return [format $format $value]
}

proc beside {format now key field} {
  if {![dict exists $::release_1_0 $key $field]} {
    fail "no release 1.0 figure $field for $key"
  }
  return "[figure_text $format $now] ([figure_text $format [dict get $::release_1_0 $key $field]])"
}

proc derivation_text {entry} {
  if {[dict exists $entry clock_to_output]} {
    return [format "%.3f + %.3f + %.2f + %.3f = %.3f" [dict get $entry clock_to_output] [dict get $entry wire] \
      [dict get $entry skew] [dict get $entry crosstalk] [dict get $entry total]]
  }
  if {[dict exists $entry measured]} {
    return [format "%.3f + %.2f = %.3f" [dict get $entry measured] [dict get $entry margin] [dict get $entry total]]
  }
  return [format "%.1f" [dict get $entry total]]
}

if {$step eq "report"} {
  need_env {TOP_DATA LANE_DATA TIMING_DATA BOUND_DATA REPORT DERIVED}
  read_data $::env(TOP_DATA) "the top's bus measures"
  read_data $::env(LANE_DATA) "the lane's bus measures"
  foreach path $::env(TIMING_DATA) {
    read_data $path "a timing run's measures"
  }
  foreach path $::env(BOUND_DATA) {
    read_data $path "a timing run's measures under the crosstalk bound"
  }
  read_data $::env(DERIVED) "the budgets derived from the plan"

  # The setup spare that the top must keep under the bound on every lane
  # port. Without it only an exceeded budget fails.
  set least_spare 0.0
  if {[info exists ::env(LEAST_SPARE)] && $::env(LEAST_SPARE) ne ""} {
    if {![string is double -strict $::env(LEAST_SPARE)] || $::env(LEAST_SPARE) < 0} {
      fail "LEAST_SPARE is '$::env(LEAST_SPARE)', not a spare in ns"
    }
    set least_spare $::env(LEAST_SPARE)
  }
  set runs {}
  foreach mode $modes {
    foreach {corner delay} $sides {
      lappend runs $mode $corner
      need_key timed $mode,$corner,inputs
      need_key bounded $mode,$corner,inputs
    }
  }

  # Layers that carry any bus wire, in the kit's order.
  set used {}
  foreach key [array names measured *,layers] {
    if {[string match top,layers $key] || [string match lane,layers $key]} continue
    dict for {layer length} $measured($key) {
      dict set used $layer 1
    }
  }
  set layers {}
  foreach layer [concat [need_key measured top,layers] [need_key measured lane,layers]] {
    if {[dict exists $used $layer] && $layer ni $layers} {
      lappend layers $layer
    }
  }

  set report [open $::env(REPORT) w]
  puts $report "Bus plan of warp_top as routed, with its four lanes"
  puts $report "top layout     [need_key measured top,def]"
  puts $report "lane layout    [need_key measured lane,def]"
  foreach {mode corner} $runs {
    lassign [need_key timed $mode,$corner,inputs] top_netlist top_spef lane_netlist lane_spef sdc
    puts $report "timing $mode $corner: $top_netlist $top_spef $lane_netlist $lane_spef $sdc"
  }
  foreach {mode corner} $runs {
    lassign [need_key bounded $mode,$corner,inputs] top_netlist top_spef lane_netlist lane_spef sdc
    puts $report "bound  $mode $corner: $top_netlist $top_spef $lane_netlist $lane_spef $sdc"
  }
  puts $report ""

  # long runs
  set plan [need_key derived repeater]
  puts $report "LONG RUNS, WITH RELEASE 1.0 IN BRACKETS"
  puts $report ""
  puts $report "A bit's long run goes from the first repeater after the register that drives the lane pin to the last"
  puts $report "repeater before the pin (for the result, from the output station's register to the farthest cell that"
  puts $report "takes it). ns/mm: the latest arrival at the last repeater's input less that at the first's, over their"
  puts $report "Manhattan distance, at slow in func mode, on runs of $least_run_um um or more; all: summed over the bits,"
  puts $report "worst: the slowest bit. Shares are of the runs' wire. Repeaters are counted on each bit's run. Farthest:"
  puts $report "the register that drives a lane pin (for the result, the station that takes it), from that pin."
  puts $report "x2 all: ns/mm all with the data nets' coupling counted twice, on the crosstalk bound's parasitics."
  puts $report "The plan: [dict get $plan cell] every [dict get $plan pitch] um on [dict get $plan spacing] spacing,\
    [dict get $plan ns_per_mm] ns/mm ([dict get $plan bound_ns_per_mm] with coupling counted twice) on the rules' worst"
  puts $report "context, [dict get $plan routed_ns_per_mm] ([dict get $plan routed_bound_ns_per_mm]) on the wire of the\
    routed runs that the budgets take."
  puts $report ""
  puts $report [format "%-8s %-8s %7s  %-15s %-15s %-7s %-13s %-13s %-13s %-13s %-15s %-9s %-15s" bus lanes runs \
    "ns/mm all" "ns/mm worst" "x2 all" "Metal5 %" "Metal3 %" "Metal4 %" "TopMetal1 %" "repeaters/bit" "most" "farthest um"]
  foreach {bus row row_lanes} $run_rows {
    set figures [run_figures $bus $row $row_lanes]
    set bound_figures [run_figures $bus $row $row_lanes bounded]
    set key $bus,$row
    puts $report [format "%-8s %-8s %7s  %-15s %-15s %-7s %-13s %-13s %-13s %-13s %-15s %-9s %-15s" $bus $row \
      "[dict get $figures runs]/[dict get $figures bits]" \
      [beside %.3f [dict get $figures ns_per_mm] $key ns_per_mm] [beside %.3f [dict get $figures worst_ns_per_mm] $key worst_ns_per_mm] \
      [figure_text %.3f [dict get $bound_figures ns_per_mm]] \
      [beside %.0f [dict get $figures Metal5] $key Metal5] [beside %.0f [dict get $figures Metal3] $key Metal3] \
      [beside %.0f [dict get $figures Metal4] $key Metal4] [beside %.0f [dict get $figures TopMetal1] $key TopMetal1] \
      [beside %.1f [dict get $figures repeaters_mean] $key repeaters_mean] [beside %d [dict get $figures repeaters_max] $key repeaters_max] \
      [beside %.0f [dict get $figures farthest_um] $key farthest_um]]
  }
  puts $report ""

  # budgets
  puts $report "BUDGETS (ns, func mode, setup at slow)"
  puts $report ""
  puts $report "derived: the plan's clock to output + wire and repeaters to the farthest lane + skew + crosstalk, or"
  puts $report "the top's largest delay with coupling counted twice (run bus-plan-7) + 0.3, rounded up to 0.1 ns and"
  puts $report "never below release 1.0's. budget: the lane's constraints"
  puts $report "in this build. top: the largest delay that the top gives any lane, and the least spare; x2: the same"
  puts $report "with the data nets' coupling counted twice. lane: the largest time inside the lane (input pin to the"
  puts $report "register that takes it, reference clock to the cell that drives an output), and the least of its budget"
  puts $report "that the lane keeps (flat slack less the top's spare)."
  puts $report ""
  puts $report [format "%-9s %-44s %7s %7s  %-16s %8s  %-16s %8s  %-16s %8s" bus derivation derived budget \
    "top largest" spare "x2 largest" spare "lane largest" kept]
  set differ {}
  foreach bus {fill command weights reset result scan_in scan_out} {
    set entry [need_key derived func,$bus]
    set top_worst ""
    set bound_worst ""
    set lane_worst ""
    set budget ""
    foreach lane $lanes {
      lassign [need_key timed func,slow,$bus,$lane,budget] spare used budget port
      if {$top_worst eq "" || $used > [lindex $top_worst 0]} {
        set top_worst [list $used $lane]
      }
      set top_spare [expr {[info exists top_spare] ? min($top_spare, $spare) : $spare}]
      lassign [need_key bounded func,slow,$bus,$lane,budget] spare used
      if {$bound_worst eq "" || $used > [lindex $bound_worst 0]} {
        set bound_worst [list $used $lane]
      }
      set bound_spare [expr {[info exists bound_spare] ? min($bound_spare, $spare) : $spare}]
      lassign [need_key timed func,slow,$bus,$lane,lane] kept inside lane_port longest
      if {$lane_worst eq "" || $longest > [lindex $lane_worst 0]} {
        set lane_worst [list $longest $lane]
      }
      set lane_kept [expr {[info exists lane_kept] ? min($lane_kept, $kept) : $kept}]
    }
    puts $report [format "%-9s %-44s %7.1f %7.1f  %-16s %+8.3f  %-16s %+8.3f  %-16s %+8.3f" $bus [derivation_text $entry] \
      [dict get $entry budget] $budget [format "%.3f %s" {*}$top_worst] $top_spare \
      [format "%.3f %s" {*}$bound_worst] $bound_spare [format "%.3f %s" {*}$lane_worst] $lane_kept]
    if {abs([dict get $entry budget] - $budget) > 1e-6} {
      lappend differ "$bus [format %.1f $budget] (derived [format %.1f [dict get $entry budget]])"
    }
    unset top_spare bound_spare lane_kept
  }
  puts $report ""
  puts $report "derived by scripts/lane_budgets.py; the lane's constraints of this build differ on: [expr {[llength $differ] ? [join $differ {, }] : {none}}]"
  # The ceiling, a third of the period, bounds each derived sum before it is
  # rounded up to the budget.
  set ceiling [need_key derived ceiling]
  set over {}
  foreach bus {fill command weights} {
    set total [dict get [need_key derived func,$bus] total]
    if {$total > $ceiling + 1e-6} {
      lappend over "$bus [format %.3f $total]"
    }
  }
  puts $report "derived budgets over the ceiling of $ceiling ns: [expr {[llength $over] ? [join $over {, }] : {none}}]"
  puts $report ""

  # structure
  puts $report "PATHS AT THE TOP"
  puts $report ""
  puts $report "Inputs run from the register that launches the bus (or a port or a cell of logic) to the lane pin,"
  puts $report "outputs from the lane pin to the registers that capture the bus. A station is a register that"
  puts $report "passes the bus on unchanged. Stations and repeaters are counted on each bit's path."
  puts $report ""
  puts $report [format "%-12s %-8s %-3s %4s  %-12s %-14s %-7s  %-30s %s" bus lane dir bits "stations" \
    "bits:stations" repeaters "far end (kind, distinct, example)" "first register at the pin"]
  foreach {bus patterns} $buses {
    foreach lane $lanes {
      set key top,$bus,$lane
      lassign [need_key measured $key,stations] low high distinct
      lassign [need_key measured $key,repeaters] fewest most repeaters
      set far {}
      foreach {kind count example} [need_key measured $key,far] {
        lappend far "$kind $count [short_name $example]"
      }
      set near {}
      foreach {kind count example} [need_key measured $key,near] {
        lappend near "$kind $count [short_name $example]"
      }
      set histogram [lmap {stations count} [need_key measured $key,station_bits] { string cat $count : $stations }]
      puts $report [format "%-12s %-8s %-3s %4d  %-12s %-14s %-7s  %-30s %s" $bus $lane \
        [need_key measured $key,direction] [llength [need_key measured $key,pins]] "$low-$high ($distinct)" \
        [join $histogram " "] "$fewest-$most ($repeaters)" [join $far "; "] [join $near "; "]]
    }
  }
  puts $report ""
  puts $report "stations: fewest-most on a bit (distinct registers); bits:stations: number of bits with that many"
  puts $report "repeaters: fewest-most on a bit (distinct cells, each counted once for the lane)"
  puts $report ""

  # wires
  puts $report "WIRES AT THE TOP (um)"
  puts $report ""
  puts $report "Every net on a lane's paths, once for the lane. A net that also feeds other lanes is counted whole."
  puts $report "span pin: Manhattan distance from the register (or port or cell) nearest the pin to the pin."
  puts $report "span path: the same along the whole path from the source through its stations."
  puts $report "from port: from the top's port to a source register that takes it, and the repeaters on the way."
  puts $report ""
  puts $report [format "%-12s %-8s %5s %8s %s  %8s %8s %8s %9s %9s  %s" bus lane nets wire \
    [join [lmap layer $layers { format %7s $layer }] " "] "longest" "its span" "span pin" "span path" "from port" \
    "longest net"]
  foreach {bus patterns} $buses {
    foreach lane [concat $lanes all] {
      set key top,$bus,$lane
      lassign [need_key measured $key,longest] net length widest
      set spans {- - -}
      if {$lane ne "all"} {
        set spans [lmap value [need_key measured $key,span] { format %.0f $value }]
        lassign [need_key measured $key,port] port_span port_repeaters
        lappend spans [expr {$port_span > 0 ? [format "%.0f (%d)" $port_span $port_repeaters] : "-"}]
      }
      puts $report [format "%-12s %-8s %5d %8.0f %s  %8.0f %8.0f %8s %9s %9s  %s" $bus $lane \
        [need_key measured $key,nets] [need_key measured $key,wire] \
        [layer_columns [need_key measured $key,layers] $layers] $length $widest {*}$spans [short_name $net]]
    }
  }
  puts $report ""
  puts $report "lane all: every net of the bus once, over the four lanes"
  puts $report ""

  # repeater cells
  puts $report "REPEATER CELLS AT THE TOP"
  puts $report ""
  foreach {bus patterns} $buses {
    foreach lane $lanes {
      set cells [lindex [need_key measured top,$bus,$lane,repeaters] 3]
      puts $report [format "%-12s %-8s %s" $bus $lane [expr {[llength $cells] ? [join $cells " "] : "none"}]]
    }
    puts $report [format "%-12s %-8s %d distinct over the four lanes" $bus all [need_key measured top,$bus,all,repeaters]]
  }
  puts $report ""

  # timing
  puts $report "SLACK (ns)"
  puts $report ""
  puts $report "crossing: worst path through the bus's lane pins; stations: worst path into the bus's stations."
  puts $report "Setup is read at slow, hold at fast. untimed: only unconstrained paths; none: no path at all."
  puts $report ""
  set header [format "%-12s %-8s" bus lane]
  foreach {mode corner} $runs {
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    append header [format " %9s" "$mode $check"]
  }
  foreach {mode corner} $runs {
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    append header [format " %9s" "st $mode $check"]
  }
  puts $report $header
  foreach {bus patterns} $buses {
    foreach lane $lanes {
      set line [format "%-12s %-8s" $bus $lane]
      foreach field {crossing stations} {
        foreach {mode corner} $runs {
          append line [format " %9s" [slack_text [need_key timed $mode,$corner,$bus,$lane,$field]]]
        }
      }
      puts $report $line
    }
  }
  puts $report ""
  puts $report "worst paths"
  foreach {mode corner} $runs {
    foreach {bus patterns} $buses {
      set worst ""
      foreach lane $lanes {
        lassign [need_key timed $mode,$corner,$bus,$lane,crossing] count slack unconstrained from to
        if {$count && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack $lane $from $to]
        }
      }
      if {$worst ne ""} {
        lassign $worst slack lane from to
        puts $report [format "  %-6s %-5s %-12s %+.3f %-8s from %s to %s" $mode $corner $bus $slack $lane \
          [short_name $from] [short_name $to]]
      }
    }
  }
  puts $report ""

  # budgets
  puts $report "BUDGET USE (ns)"
  puts $report ""
  puts $report "The lane's port delays as the engine gives them, against the lane's budgets in each mode. Setup at"
  puts $report "slow: the largest delay; hold at fast: the smallest. Counted from the clock at the lane's reference"
  puts $report "register, to the first lane cell behind an input pin or from the lane cell that drives an output."
  puts $report "x2 and x0: the same on the crosstalk bound's parasitics, with the data nets' coupling counted twice for"
  puts $report "setup and not at all for hold. Clock nets keep their coupling, so the reference clock does not move."
  puts $report "A budget must hold both ways. port: where the spare under the bound is least."
  puts $report ""
  puts $report [format "%-6s %-12s %-8s %8s %8s %8s %8s %8s  %-18s %8s %8s %8s %8s %8s  %s" mode bus lane \
    setup x2 budget spare "x2 spare" port hold x0 budget spare "x0 spare" port]
  set short {}
  set thin {}
  foreach mode $modes {
    foreach {bus patterns} $buses {
      foreach lane $lanes {
        set line [format "%-6s %-12s %-8s" $mode $bus $lane]
        set timed_here 0
        foreach corner {slow fast} {
          if {![info exists timed($mode,$corner,$bus,$lane,budget)]} {
            append line [format " %8s %8s %8s %8s %8s  %-18s" - - - - - -]
            continue
          }
          set timed_here 1
          set check [expr {$corner eq "slow" ? "setup" : "hold"}]
          lassign [need_key timed $mode,$corner,$bus,$lane,budget] spare used budget
          lassign [need_key bounded $mode,$corner,$bus,$lane,budget] bound_spare bound_used bound_budget bound_port
          if {abs($bound_budget - $budget) > 1e-6} {
            fail "$mode $bus on $lane: budget $budget in the nominal run, $bound_budget under the bound"
          }
          append line [format " %8.3f %8.3f %8.3f %+8.3f %+8.3f  %-18s" $used $bound_used $budget $spare $bound_spare \
            [short_name $bound_port]]
          if {$spare < 0} {
            lappend short "$mode $check $bus on $lane ([format %+.3f $spare])"
          }
          if {$bound_spare < 0} {
            lappend short "$mode $check $bus on $lane under the bound ([format %+.3f $bound_spare])"
          } elseif {$corner eq "slow" && $bound_spare < $least_spare} {
            lappend thin "$mode $bus on $lane ([format %+.3f $bound_spare])"
          }
        }
        if {$timed_here} {
          puts $report [string trimright $line]
        }
      }
    }
  }
  puts $report ""
  puts $report "budgets exceeded: [expr {[llength $short] ? [join $short {, }] : {none}}]"
  if {$least_spare > 0} {
    puts $report "spare under the bound below $least_spare ns: [expr {[llength $thin] ? [join $thin {, }] : {none}}]"
  }
  puts $report ""

  # lane side
  puts $report "INSIDE THE LANE"
  puts $report ""
  puts $report "From each input port to the first registers that take it, and from the register that drives each"
  puts $report "output port to the port. A port that feeds no register (reset, scan) is followed to the pins it reaches."
  puts $report ""
  puts $report [format "%-12s %-3s %5s %-9s %-9s %8s %s  %8s %8s  %s" bus dir ports registers repeaters wire \
    [join [lmap layer $layers { format %7s $layer }] " "] longest "span pin" "first register (or pin) reached"]
  foreach {bus patterns} $buses {
    set key lane,$bus
    lassign [need_key measured $key,stations] low high
    lassign [need_key measured $key,repeaters] fewest most
    lassign [need_key measured $key,longest] net length widest
    set far {}
    foreach {kind count example} [need_key measured $key,near] {
      lappend far "$kind $count [short_name $example]"
    }
    puts $report [format "%-12s %-3s %5d %-9s %-9s %8.0f %s  %8.0f %8.0f  %s" $bus [need_key measured $key,direction] \
      [need_key measured $key,pins] "$low-$high" "$fewest-$most" [need_key measured $key,wire] \
      [layer_columns [need_key measured $key,layers] $layers] $length [lindex [need_key measured $key,span] 0] \
      [join $far "; "]]
    set cells [lindex [need_key measured $key,repeaters] 3]
    puts $report [format "%-12s     repeater cells: %s" "" [expr {[llength $cells] ? [join $cells " "] : "none"}]]
  }
  close $report
  set reasons {}
  if {[llength $over]} {
    lappend reasons "derived budgets are over the ceiling of $ceiling ns ([join $over {, }])"
  }
  if {[llength $short]} {
    lappend reasons "lane budgets exceeded by the top, nominally or under the crosstalk bound: [llength $short]"
  }
  if {[llength $thin]} {
    lappend reasons "lane ports with less than $least_spare ns of setup spare under the crosstalk bound: [join $thin {, }]"
  }
  if {[llength $reasons]} {
    fail "[join $reasons {; }], see [file normalize $::env(REPORT)]"
  }
  puts "BUS PLAN DONE: [file normalize $::env(REPORT)]"
  exit 0
}

fail "STEP is '$step', not one of top, lane, timing or report"
