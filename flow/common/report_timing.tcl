set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank RM_IHPSG13_1P_256x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${bank}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${bank}_fast_1p32V_m55C.lib

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
foreach corner {slow fast} {
  puts $report [format "setup %s worst %.3f total %.3f" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $report [format "hold %s worst %.3f total %.3f" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $::env(REPORT).paths
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT).paths
report_check_types -max_capacitance -max_slew -max_fanout -violators -max_count 20 >> $::env(REPORT).paths
