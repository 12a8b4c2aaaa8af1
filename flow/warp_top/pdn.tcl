# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID

# Chip power arrives on TopMetal2, which is the engine's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

# Rows exist only in the strip, so the rails end there.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 carries signals at this level too, so its straps are kept to 3.2 um
# every 50.16 um, the lane's own pitch.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 50.16 -offset 12.0

# TopMetal2 runs west to east over the whole die and lands on the lanes'
# TopMetal1 supply pins as well as on the strip's straps.
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 60.0 -offset 20.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID

# An SRAM's supply pins run upright on Metal4 (VDD! below, VDDARRAY! above, VSS!
# the full height). Metal5 straps across each SRAM, at a 20 um pitch, cross
# every pin region (the shortest, VDD! of the grid SRAMs, is 38.8 um tall) and
# reach up to the TopMetal1 straps. Over the logic, Metal5 is left to the
# buses that run along the strip, and the rails reach TopMetal1 directly.
# At an offset of 4 um one strap on each SRAM overlapped the top of VDD! by
# 0.04 um and got no via; at 6 um every strap clears the pin regions' edges.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -grid_over_boundary -halo {0 0}

add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0 -spacing 2.0

add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# LANE GRID

# A lane's supply pins are its TopMetal1 straps, joined from the TopMetal2 straps above.
define_pdn_grid -name lanes -macro -cells warp_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
