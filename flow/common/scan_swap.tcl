# SCAN FLOP SWAP

# Every flop becomes its scan twin under its own name, with the same pins and
# its scan enable on scan_en. The scan inputs stay open until the chains are
# stitched. The twin has two more pins, which the database can't swap in
# place, so each flop is made again.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set enable_net [[$block findBTerm scan_en] getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_dfrbp_1"} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  } elseif {[regexp {^sg13g2_s?df} $master] && $master ne "sg13g2_sdfrbp_1"} {
    lappend left "[$inst getName] ($master)"
  }
}

# A flop of any other kind would be left out of the chains.
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
puts "Scan swap: $swapped flops to sg13g2_sdfrbp_1"
