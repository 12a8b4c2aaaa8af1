# CLOCK

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Scan shift: every flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS

# The kit's fanout limit, which sign-off applies to every net.
set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS

# The tester's budget on every port, counted from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n fill_* cmd_* scan_in[*]}]
set_input_delay {*}$outside -max 8.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 8.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
