include = "signoff/warp_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/warp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/warp_top_shift.sdc"]

[files]
synth = "build/flow_top/synth/warp_top.v"
def = "build/flow_top/results/ihp-sg13g2/warp_top/base/3_place.def"

# The lane is hardened on its own. Its views are written from its routed
# layout (its placed one before it is routed), and its GDS is the lane flow's.
[[macro]]
name = "warp_lane"
lef = "build/flow_top/lane_views/warp_lane.lef"
gds = "build/flow_lane/results/ihp-sg13g2/warp_lane/base/6_final.gds"
lib = { slow = "build/flow_top/lane_views/warp_lane_slow.lib", typical = "build/flow_top/lane_views/warp_lane_typ.lib", fast = "build/flow_top/lane_views/warp_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's five chains are stitched after the first placement, and the RTL ties their outputs low"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.br_req", "u_ahb_slave.bus_ready"]
reason = "bridge request and the registered AHB reset state, each into a two-flop sync_bit of the core half"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.br_ack", "u_core_regs.commit_pending", "u_core_reset.sync"]
reason = "bridge acknowledge, commit pending and the core reset state, each into a two-flop sync_bit of the AHB half"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.br_write", "u_ahb_slave.br_addr", "u_ahb_slave.br_wdata"]
reason = "held from before the request rises until the synchronized acknowledge is seen; the core half captures them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.br_error", "u_bridge_core.br_rdata"]
reason = "held while the acknowledge is high; the AHB half captures them on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts at any time and is released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives every core and lane reset directly, past reset_sync and the lane reset register; the tester holds it high while it shifts"

