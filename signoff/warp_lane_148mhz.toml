include = "signoff/warp_lane_148mhz.limits.toml"
design = "designs/warp_lane_148mhz.json"

# The grade's own build. The first run of the grade timed release 1.3's lane
# with -D lane=build/flow_lane.
[vars]
lane = "build/grade_148mhz/flow_lane"

[[mode]]
name = "func"
sdc = ["build/grade_148mhz/constraints/warp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade_148mhz/constraints/warp_lane_shift.sdc"]

# The constraints hold data transitions to 1.0 ns (physical design notes,
# "Transition limit").
[timing]
max_slew_ns = 1.0

# Port budgets of the bus plan (physical design notes, "Budgets"), which the
# SDCs must keep. scripts/lane_budgets.py derives them and checks them here.
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["cmd_pixel", "cmd_bank_*", "cmd_offset*"]
modes = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = ["cmd_weight*"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["res_data*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 9.9]
output_ns = [0.0, 10.1]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[files]
synth = "$lane/synth/warp_lane.v"
def = "$lane/results/ihp-sg13g2/warp_lane/base/6_final.def"
gds = "$lane/results/ihp-sg13g2/warp_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, which the engine's testbench builds around the lane.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first placement, and the RTL leaves their ports open"
