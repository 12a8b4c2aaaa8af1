# PINS

# Every port is on the north edge, on Metal4, where the top's buses drop in.
# The upright banks fill the core from its south edge to its north edge, so a
# pin above them could not reach down, and the pins stand over the logic east
# of them. Groups run west to east over the logic that they feed: the scan
# ports, the result from the vertical filter, the weights for the window,
# clock and reset, the command for the bank control, and the fill slice.
set groups {
  {scan_in[0] scan_in[1] scan_en scan_out[0] scan_out[1]}  0.00 0.06
  {res_data[*]}                                              0.08 0.18
  {cmd_weight[*]}                                            0.20 0.50
  {clk rst_n}                                                0.52 0.56
  {cmd_pixel cmd_offset[*] cmd_bank_en[*] cmd_bank_row[*] cmd_bank_addr[*]}  0.58 0.78
  {fill_valid fill_bank[*] fill_addr[*] fill_data[*]}        0.80 1.00
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set pitch 0.48

# The logic begins east of four banks, two channels and the keep-outs (as
# laid out by banks.tcl), and ends a keep-out short of the core's east edge.
set bank_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu) + 4 * $bank_width + 2 * 60.0 + 3 * 4.8 + 5.0}]
set east [expr {[$core xMax] / double($dbu) - 4.8}]
set width [expr {$east - $west}]

set placed 0
foreach {patterns from to} $groups {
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
