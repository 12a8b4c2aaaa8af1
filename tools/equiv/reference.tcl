set top $::env(REFERENCE_TOP)

# DESIGN

foreach liberty $::env(REFERENCE_LIBERTY) {
  yosys read_liberty -lib $liberty
}
yosys read_slang --top $top {*}$::env(REFERENCE_RTL)
yosys hierarchy -top $top

# WORD-LEVEL CELLS

# read_slang leaves each asynchronous reset as an asynchronous load of a
# constant, which the checker does not read. opt_dff with these options only
# turns those into reset flip-flops and infers no enables or synchronous resets.
yosys proc
yosys opt_dff -nodffe -nosdff
yosys flatten

foreach port $::env(REFERENCE_REMOVE_PORTS) {
  yosys delete -port $top/$port
}
yosys opt_clean

yosys tee -o $::env(REFERENCE_OUTPUT).stat stat
yosys write_verilog -noexpr -noattr $::env(REFERENCE_OUTPUT)
