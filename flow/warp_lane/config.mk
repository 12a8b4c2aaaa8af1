export DESIGN_NAME = warp_lane
export DESIGN_NICKNAME = warp_lane
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

# DESIGN

export VERILOG_FILES = $(PROJECT_DIR)/rtl/warp_lane.v \
                       $(wildcard $(PROJECT_DIR)/rtl/lane_*.v) \
                       $(PROJECT_DIR)/rtl/sram_256x64.v \
                       $(PROJECT_DIR)/rtl/clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/warp_lane_func.sdc

# The banks' views come from the PDK. The flow platform's copy of their Liberty
# gives the read data's capacitance limit in farads in a picofarad library,
# which no wire can meet.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds

# Both corners are timed and repaired, each with the banks' own view.
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib

# The pin script is the footprint, so the pad ring's views are not wanted.
export LOAD_ADDITIONAL_FILES = 0

# FLOORPLAN

# Core of 1933 sites by 221 rows: the scan netlist takes 51.9 % of the area
# left by the banks, and four lanes under the top's strip give the engine
# 2.5 : 1. The banks take 207.5 rows from the south edge, which leaves a band
# of rows above them. The physical design notes derive it.
export DIE_AREA = 0 0 937.44 842.94
export CORE_AREA = 4.80 3.78 932.64 839.16

# The platform's tracks miss the cell grid, which slowed the router threefold.
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl

# The lane routes signals on Metal2 to Metal5 only; TopMetal1 carries its supply.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export FOOTPRINT_TCL = $(FLOW_DIR)/warp_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/warp_lane/banks.tcl
# Keep-out around each bank as the rows are cut: 4.8 um along its pin and back edges, a row at its ends.
export MACRO_PLACE_HALO = 4.8 3.78

# The kit has no well taps; rows are only cut around the banks.
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export PDN_TCL = $(FLOW_DIR)/warp_lane/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/warp_lane/supply_links.tcl

# Synthesis buffers were sized on wire estimates; placement builds them again.
export REMOVE_ABC_BUFFERS = 1

# Scan flops replace the plain ones before placement, so that placement and
# repair see their real size and pins.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
# Spare cells are made once the macro step has placed the banks and the
# window region, which the floorplan hook runs before.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/spare_cells.tcl

# PLACEMENT

# Two chains, each of at most 1,500 flops, stitched by location after a quick
# first placement; the reset and scan enable get their trees at the same time.
export SCAN_CHAINS = 2
export SCAN_CHAIN_MAX = 1500
export FANOUT_TREE_PORTS = rst_n scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/first_placement.tcl

# Every data port's buffer goes to its pin after the port buffering: 174
# inputs and 14 outputs, less clk and the two ports with fanout trees.
export POST_RESIZE_TCL = $(FLOW_DIR)/warp_lane/pin_buffers.tcl
export PORT_BUFFER_COUNT = 186

# The filter's multiplier trees and the read path fill most of the cycle, so
# placement follows the timing as well as the wire length.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The cells fill 56 % of the rows left free by the banks and their keep-outs;
# a target a little above that spreads them evenly over the logic block.
export PLACE_DENSITY = 0.60

# CLOCK TREE

# The kit's fanout limit of 8 binds clock nets too, so a leaf cluster takes
# eight sinks at most. CTS_ARGS replaces every argument that the flow would
# build from CTS_CLUSTER_SIZE and the rest, so the size is given there. The
# skew bound keeps the tree builder from spending skew on timing: sign-off
# holds every port register within 0.5 ns of the mean arrival, and half of
# that is left for routing and the other corner.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25

# Port budgets follow the tree, so the flow's repair after the tree is left
# out and the hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/warp_lane/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# A bank's write data and mask need 1.05 ns of hold at the slow corner and
# 0.41 ns at the fast one, from its own Liberty. Repair covers both corners
# and aims 0.1 ns past every hold check, which the kit's SRAMs have needed to
# pass hold once the wires are extracted.
export HOLD_SLACK_MARGIN = 0.1

# The banks' inputs get 0.2 ns more. Their paths cross up to 0.7 mm, much of
# it on Metal5 over the banks, and from the repair's estimate to sign-off's
# extraction at the fast corner, with coupling left out of the data nets,
# their hold slack fell by up to 0.175 ns (run warp_lane-15). Every path into
# a bank has more than 3 ns of setup to spare at the slow corner.
export BANK_HOLD_MARGIN = 0.2

# GLOBAL ROUTE

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/warp_lane/global_route.tcl

# Nets from the channels cross the banks on long Metal5 wires, so antennas
# are repaired with diodes on the global routes, before detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE

# The router cures what antennas it can itself; the flow's repair then runs
# again on the detailed routes, with a new route after each round.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Paths whose data nets' coupling, counted twice, takes them past the clock
# are repaired on the detailed routes with sign-off's extraction, and hold at
# fast with no coupling, as the crosstalk bound judges both (physical design
# notes, "Crosstalk bound"). Only the changed nets are routed again. Cells
# and macros fill 85 % of the core at most.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/xtalk_eco.tcl
export XTALK_ECO_ROUNDS = 3
export XTALK_ECO_UTILIZATION = 85
export XTALK_ECO_EXTRACTOR ?= openroad
export PROJECT_SCRIPTS = $(PROJECT_DIR)/scripts

# FILL

# Fill cells alone: the kit's decap cells break rule M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL

# No metal fill: the lane's sign-off runs no density rules, and the top's
# fill covers the whole die.
export USE_FILL = 0
