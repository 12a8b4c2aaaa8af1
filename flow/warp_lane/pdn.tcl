# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# TopMetal1 straps are the lane's supply pins, where the top's TopMetal2
# straps land. The banks cut the rows into three parts (the two channels and
# the logic east of the banks), and each part's rails reach only the straps
# that cross it. The offset puts a VDD and a VSS strap inside each channel's
# 50.7 um of rows (at x = 130.0 and 155.1 um, and 456.0 and 481.1 um), since
# a channel is too narrow to be sure of both at this pitch. Each strap that
# crosses the rows takes Metal2 to Metal4 tracks for its stacks of vias, so
# the pitch is kept at 50.16 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 50.16 -offset 24.88

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID

# A bank's supply pins run along its length on Metal4 (VDD! and VDDARRAY! in
# bands, VSS! the full length). Upright, they lie east-west under the
# north-south TopMetal1 straps, four or five of which cross every bank, and
# each crossing is joined by a stack of vias through Metal5. The straps over
# a bank meet the rest of the grid only through the top's TopMetal2 straps,
# which land on every TopMetal1 strap.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary -halo {0 0}

add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
