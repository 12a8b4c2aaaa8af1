# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# TopMetal1 straps are the lane's supply pins, where the top's TopMetal2 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 50.16 -offset 12.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID

# A bank's supply pins run upright on Metal4 (VDD! below, VDDARRAY! above, VSS!
# the full height). Metal5 straps across each bank, at a 20 um pitch, cross
# every pin region and reach up to the TopMetal1 straps. Over the logic,
# Metal5 is left to the signals, which have no other long horizontal layer
# above the banks.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary -halo {0 0}

add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 2.0

add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
