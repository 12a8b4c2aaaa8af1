# PINS

# Every port is on the north edge, on Metal4, where the top's buses drop in.
# Each group stands over the logic that it feeds. The bank command and the
# fill slice go to registers that drive the banks in both channels, so their
# pins stand over the band of rows above the two middle banks, between the
# channels. The rest feed the window and filters, and stand over the logic
# east of the banks: the scan ports, the result from the vertical filter, the
# weights, clock and reset, and the pixel flag and offset.
set groups {
  band  {cmd_bank_en[*] cmd_bank_row[*] cmd_bank_addr[*]}           0.00 0.44
  band  {fill_valid fill_bank[*] fill_addr[*] fill_data[*]}          0.48 1.00
  logic {scan_in[0] scan_in[1] scan_en scan_out[0] scan_out[1]}      0.00 0.06
  logic {res_data[*]}                                                0.08 0.22
  logic {cmd_weight[*]}                                              0.25 0.75
  logic {clk rst_n}                                                  0.78 0.83
  logic {cmd_pixel cmd_offset[*]}                                    0.86 0.92
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set pitch 0.48

# The banks are not placed yet, so their edges are worked out as banks.tcl
# lays them out: bank, channel of 60 um, two banks back to back 9.6 um apart,
# channel, bank, each from the core's south edge.
set bank [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set bank_width [expr {[$bank getHeight] / double($dbu)}]
set bank_height [expr {[$bank getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# A pin over a bank needs rows between the bank's keep-out and the north edge.
set band_height [expr {([$core yMax] - [$core yMin]) / double($dbu) - $bank_height - $row_height}]
if {$band_height < 5 * $row_height} {
  error [format "the band above the banks is %.1f um tall, too little for the pins over it" $band_height]
}

set middle_west [expr {$core_left + $bank_width + 60.0 + 5.0}]
set middle_east [expr {$core_left + 3 * $bank_width + 60.0 + 9.6 - 5.0}]
set logic_west [expr {$core_left + 4 * $bank_width + 2 * 60.0 + 3 * 4.8 + 5.0}]
set logic_east [expr {[$core xMax] / double($dbu) - 4.8}]
set spans [dict create \
  band  [list $middle_west [expr {$middle_east - $middle_west}]] \
  logic [list $logic_west [expr {$logic_east - $logic_west}]]]

set placed 0
foreach {span patterns from to} $groups {
  lassign [dict get $spans $span] west width
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_name $port]
    }
  }
  set names [lsort -unique -dictionary $names]
  set count [llength $names]
  set start [expr {$west + $from * $width}]
  set step [expr {($to - $from) * $width / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {round(($start + ($index + 0.5) * $step) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $top] -force_to_die_boundary
    incr index
    incr placed
  }
}

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed pins of $ports ports"
}
