# CLOCK

create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Functional mode: scan shift is off, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS

# The kit's fanout limit, which sign-off applies to every net.
set_max_fanout 8 [current_design]

# Data transitions are held to 1.0 ns at every corner (physical design notes,
# "Transition limit"), below the kit's 2.5 ns, which leaves no room for crosstalk.
set_max_transition 1.0 [current_design]

# Lane port budgets (physical design notes, "Budgets"): a transition of at
# most 0.5 ns at every input but the clock and at most 20 fF on every output.
# The lane's timing views carry both as pin limits, which hold the top to them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_transition 0.5 [get_ports {rst_n scan_en scan_in[*] fill_* cmd_*}]
set_load 0.020 [all_outputs]

# PORT BUDGETS

# Every budget counts from the mean clock arrival at the lane's registers.
# Fill, command and weights come from the bus plan on single spacing: the
# source register's clock to output on its own net, its repeated wire to the
# farthest lane with the climb to the run's row and the drop to the pin,
# 0.3 ns of skew and a crosstalk allowance for the coupling counted twice.
# The others are the largest delay that the routed top gave any lane with
# the data nets' coupling counted twice, plus 0.3 ns, and never less than in
# release 1.0. scripts/lane_budgets.py derives them all (physical design
# notes, "Budgets").
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fill slice and address from the lane's fill station
set fill_inputs [get_ports {fill_valid fill_bank[*] fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -max 2.2 $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs

# command from the head register
set command_inputs [get_ports {cmd_pixel cmd_bank_en[*] cmd_bank_row[*] cmd_bank_addr[*] cmd_offset[*]}]
set_input_delay {*}$outside -max 2.3 $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs

# weights from the footprint unit's output register
set weight_inputs [get_ports {cmd_weight[*]}]
set_input_delay {*}$outside -max 2.2 $weight_inputs
set_input_delay {*}$outside -min 0.0 $weight_inputs

# lane reset register and its test bypass at the top
set_input_delay {*}$outside -max 3.1 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# result station above the lane
set_output_delay {*}$outside -max 1.0 [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data[*]}]

# scan chains straight from and to the engine's scan ports
set_input_delay {*}$outside -max 5.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
