# CLOCKS

create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Functional mode: scan shift is off, the clock gates follow their enables,
# and the core reset and the lanes' resets come through their registers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS

# The kit's fanout limit, which sign-off applies to every net.
set_max_fanout 8 [current_design]

# Data transitions are held to 1.0 ns at every corner (physical design notes,
# "Transition limit"). The lanes' pins carry their own tighter budgets.
set_max_transition 1.0 [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS

# Every budget counts from the mean clock arrival at the engine's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# field store, west edge
set_input_delay {*}$core -max 3.3 [get_ports {fs_fill_*}]
set_input_delay {*}$core -min 0.0 [get_ports {fs_fill_*}]
set_output_delay {*}$core -max 2.9 [get_ports {fs_req_*}]
set_output_delay {*}$core -min 0.0 [get_ports {fs_req_*}]

# keyer, east edge
set_input_delay {*}$core -max 3.6 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core -max 2.9 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data[*]}]

# raster timing, north edge
set_input_delay {*}$core -max 2.6 [get_ports {rt_*}]
set_input_delay {*}$core -min 0.0 [get_ports {rt_*}]

# AHB-Lite, north edge; the fabric releases hresetn on hclk like the other inputs
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus -max 9.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 9.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# scan chains: chain 9 holds the hclk registers, the others clk registers
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core -max 3.6 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.9 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$bus -max 3.6 [get_ports {scan_in[9]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$bus -max 2.9 [get_ports {scan_out[9]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[9]}]

# ASYNCHRONOUS RESET

# rst_n asserts at any time and is released through the two-flop reset
# synchronizer, so only its delay to the synchronizer is bounded.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# no hold check on an asynchronous input

# CROSSINGS BETWEEN clk AND hclk

# The first stage of every synchronizer (the meta register of each sync_bit),
# by the clock that samples it.
proc synchronizer_inputs {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match {*_sync.meta*} [get_full_name $cell]]} {
      lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  return $pins
}
set bus_synchronizers [synchronizer_inputs hclk]
set core_synchronizers [synchronizer_inputs clk]

# An empty list would leave a whole clock excepted, so it stops the reading.
if {![llength $bus_synchronizers] || ![llength $core_synchronizers]} {
  error "no synchronizer first stage found in one of the clock domains"
}

# Into a synchronizer the wire may take at most 7.0 ns, so that it leaves the
# second stage its settling time.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $bus_synchronizers
set_false_path -hold -from [get_clocks clk] -to $bus_synchronizers ;# no hold check between unrelated clocks

# The same bound from the bus side into the core's synchronizers.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers ;# no hold check between unrelated clocks

# The bridge's address, data and answer are held stable from before the
# request (or acknowledge) rises until the other side has seen it through two
# synchronizer stages. The bound keeps them ahead of the handshake.
set bus_held [get_cells {u_ahb_slave.br_write* u_ahb_slave.br_addr* u_ahb_slave.br_wdata*}]
set core_held [get_cells {u_bridge_core.br_error* u_bridge_core.br_rdata*}]
if {![llength $bus_held] || ![llength $core_held]} {
  error "the bridge's held registers were not found"
}

# Held request fields, from the bus half to the core half.
set_max_delay 7.0 -ignore_clock_latency -from $bus_held -to [get_clocks clk]
set_false_path -hold -from $bus_held -to [get_clocks clk] ;# no hold check between unrelated clocks

# Held answer, from the core half back to the bus half.
set_max_delay 7.0 -ignore_clock_latency -from $core_held -to [get_clocks hclk]
set_false_path -hold -from $core_held -to [get_clocks hclk] ;# no hold check between unrelated clocks
