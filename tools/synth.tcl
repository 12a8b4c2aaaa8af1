# SETTINGS

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $reports [file dirname $output]

set_thread_count $::env(NUM_CORES)

# LIBRARIES

# Standard cells first, since the first library sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the library's wire load model is taken, which doubles the estimate.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $sram/lef/$macro.lef
}

# Every flop maps to sg13g2_dfrbp_1, the cell that the scan swap expects.
# Scan flops come only from the swap, and clock gates only from the RTL.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# DESIGN

read_rtl -top $top $::env(SYNTH_RTL)

# Sign-off compares registers by name with the RTL, so none is merged or dropped.
set_register_policy keep
set_keep_registers

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS

# The top builds at high effort for area, since its cell count is bound by the
# specification's size limit and its logic has setup margin; the lane keeps medium.
set effort medium
set goal balanced
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_GOAL)]} {
  set goal $::env(SYNTH_GOAL)
}
synthesize -effort $effort -goal $goal

# REPORTS

set report [open $reports/synth_area.txt w]
puts $report [report_design_area]
close $report

write_netlist $output
