# WINDOW REGION

# The window's rows take one word from each bank's capture registers, two
# banks in channel A and two in channel B, and hand their taps to the filter
# in the logic block. Placed freely, a quarter of the rows' registers and
# their select logic stood in the channels, and the selects from the capture
# stage ran from channel A to channel B and back before the last gate drove
# 530 um to a tap register (run warp_lane-13). The rows, their select logic
# and the capture stage's control registers are kept together in a region
# along the west side of the logic block, so only the bank words cross the
# banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc window_is_register {inst} {
  return [regexp {^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)} [[$inst getMaster] getName]]
}

# registers of the rows and of the capture stage's control
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![window_is_register $inst]} continue
  if {[string match {u_window.*} $name] || [regexp {^capture_(shift|row|offset|pixel)} $name]} {
    dict set members $name $inst
  }
}
if {[dict size $members] < 500} {
  error "window region: only [dict size $members] registers found"
}
set registers [dict size $members]

# The logic that feeds them, back to the nearest register, port or macro.
set front [dict values $members]
for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $members $name]} continue
        if {[$source isBlock] || [window_is_register $source]} continue
        if {[string match {*tie*} [[$source getMaster] getName]]} continue
        dict set members $name $source
        lappend next $source
      }
    }
  }
  set front $next
}

set area 0.0
foreach inst [dict values $members] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# The region starts at the keep-out east of the easternmost bank and runs
# the core's full height, as wide as the window's cells need at 60 %.
set bank_east 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
  }
}
set halo [expr {round(4.8 * $dbu)}]
set x0 [expr {[$core xMin] + int(ceil(($bank_east + $halo - [$core xMin]) / double($site_width))) * $site_width}]
set height [expr {[$core dy] / double($dbu)}]
set width [expr {$area / 0.60 / $height}]
set x1 [expr {$x0 + int(ceil($width * $dbu / $site_width)) * $site_width}]

set region [odb::dbRegion_create $block window]
odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
set group [odb::dbGroup_create $region window]
foreach inst [dict values $members] {
  $group addInst $inst
}
puts [format "window region: %d registers and %d gates, %.0f um2, x = %.2f to %.2f um" \
  $registers [expr {[dict size $members] - $registers}] $area [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
