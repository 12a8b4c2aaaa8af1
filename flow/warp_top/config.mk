export DESIGN_NAME = warp_top
export DESIGN_NICKNAME = warp_top
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The lane's LEF and timing views, written from its routed layout, and its GDS.
LANE_VIEWS ?= $(PROJECT_DIR)/build/flow_top/lane_views
LANE_GDS ?= $(PROJECT_DIR)/build/flow_lane/results/ihp-sg13g2/warp_lane/base/6_final.gds

# DESIGN

# The RTL is ECO 1's patched copy of rtl/, which make writes before synthesis.
export VERILOG_FILES = $(filter-out %/warp_lane.v %/sram_256x64.v $(wildcard $(PROJECT_DIR)/build/eco1/src/rtl/lane_*.v), \
                       $(wildcard $(PROJECT_DIR)/build/eco1/src/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/warp_top_func.sdc

# The two-port SRAM is not in the platform, so every SRAM is taken from the kit.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(LANE_VIEWS)/warp_lane.lef

# Both corners are timed and repaired, each with the SRAMs' and the lanes' own view.
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(LANE_VIEWS)/warp_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(LANE_VIEWS)/warp_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(LANE_VIEWS)/warp_lane_typ.lib

# The floorplan script places the pins, so the pad ring's views are not wanted.
export LOAD_ADDITIONAL_FILES = 0

# FLOORPLAN

# Four lanes side by side, Y, Cb, Cr and key, with three channels of 39.84 um
# (83 sites), under a strip for the top's own cells and SRAMs, inside one site
# and one row of margin. The lane's size is read from its LEF. The strip's
# rows were derived from the synthesized netlist (the rows that put the top's
# cells at 52 % of the strip's free rows, within 1 % of 2.5:1), and the
# outline is now frozen at 185 of them: the script checks that the netlist
# still fills them within 2 points of 52 %. A netlist 600 um2 smaller would
# otherwise have taken the strip to 184 rows. The physical design notes
# derive it.
CHANNEL = 39.84
UTILIZATION = 0.52
ASPECT = 2.5
FROZEN_STRIP_ROWS = 185
STRIP_ROWS := $(shell tclsh $(FLOW_DIR)/warp_top/strip_rows.tcl -rows $(FROZEN_STRIP_ROWS) $(SYNTH_NETLIST_FILES) $(LANE_VIEWS)/warp_lane.lef \
  $(CHANNEL) $(UTILIZATION) $(ASPECT) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef))
ifeq ($(STRIP_ROWS),)
$(error the strip's rows could not be derived from '$(SYNTH_NETLIST_FILES)' and $(LANE_VIEWS)/warp_lane.lef)
endif
LANE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LANE_VIEWS)/warp_lane.lef)
export DIE_AREA := $(shell echo $(LANE_SIZE) | \
  awk '{printf "0 0 %.2f %.2f", 2 * 4.80 + 4 * $$1 + 3 * $(CHANNEL), 2 * 3.78 + $$2 + $(STRIP_ROWS) * 3.78}')
export CORE_AREA := $(shell echo $(LANE_SIZE) | \
  awk '{printf "4.80 3.78 %.2f %.2f", 4.80 + 4 * $$1 + 3 * $(CHANNEL), 3.78 + $$2 + $(STRIP_ROWS) * 3.78}')

# The platform's tracks miss the cell grid; the lane's tracks and routing
# settings serve here too.
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl

# Signals may use TopMetal1 at this level; TopMetal2 is left to chip power.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export FOOTPRINT_TCL = $(FLOW_DIR)/warp_top/floorplan.tcl

# Cells keep 9.6 um from the macros' sides and two rows from their edges,
# where the SRAMs' pins and the lanes' ports are reached.
export MACRO_PLACE_HALO = 9.6 7.56

export TAPCELL_TCL = $(FLOW_DIR)/warp_top/rows.tcl
export PDN_TCL = $(FLOW_DIR)/warp_top/pdn.tcl

# Synthesis buffers were sized on wire estimates; placement builds them again.
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/warp_top/post_floorplan.tcl

# The buses' repeaters, placed after the floorplan along straight runs from
# their source registers, two runs a row over any x; the physical design
# notes derive the cell and the pitch. At 900 um a lane pin saw a 0.529 ns
# edge against its limit of 0.5 ns (run warp_top-25).
export BUS_REPEATER_CELL = sg13g2_buf_16
export BUS_REPEATER_PITCH = 800
export BUS_ROW_CAPACITY = 2

# PLACEMENT

# No chain may hold more than 1,500 flops; the stitch stops the flow past it.
export SCAN_CHAIN_MAX = 1500

# scan_en reaches every flop and clock gate. The core reset comes from a
# register, not a port, and gets its tree from the top's own script.
export FANOUT_TREE_PORTS = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/warp_top/first_placement.tcl

# Each fanout tree's root goes back to its pin before the repair.
export PRE_RESIZE_TCL = $(FLOW_DIR)/warp_top/fanout_roots.tcl

# Buses run up to 4 mm along the strip, so placement weighs both timing and
# routing.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The cells fill 52 % of the strip's rows; 0.60 spreads them over the strip and
# leaves room for the repair buffers.
export PLACE_DENSITY = 0.60

# CLOCK TREE

# One clk tree drives the strip's registers, the four lane clock pins and the
# SRAMs, and hclk gets its own. The tree builder takes each lane's insertion
# delay from its timing view. The kit's fanout limit of 8 binds clock nets too,
# so a leaf cluster takes eight sinks at most; CTS_ARGS replaces every argument
# that the flow would build from CTS_CLUSTER_SIZE, so the size is given there.
# The skew bound keeps the tree builder from spending skew on timing, since
# sign-off holds every port register within 0.5 ns of the mean arrival.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25

# Port budgets follow the tree, so the flow's repair after the tree is left
# out and the hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/warp_top/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
# The shift constraints, for the repair of the test-mode reset after the tree.
export SHIFT_CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/warp_top_shift.sdc
# The constraints' bound on every crossing and on rst_n, in ns.
export CROSSING_BOUND = 7.0

# The SRAMs need 0.85 to 1.05 ns of hold on their inputs at the slow corner
# and 0.34 to 0.41 ns at the fast one. Repair covers both corners and aims
# 0.15 ns past every hold check: with 0.1 an SRAM address missed hold by
# 13 ps at sign-off (run warp_top-11).
export HOLD_SLACK_MARGIN = 0.15

# The SRAMs' inputs get 0.15 ns more, for the crosstalk bound (see the
# clock tree hook).
export SRAM_HOLD_MARGIN = 0.15

# The registers behind the lanes' result outputs get a hold uncertainty that
# keeps the top's share of those paths above the outputs' hold budget of
# 0 ns. The view's path also holds the lane's clock to output beyond its
# insertion, up to 0.30 ns by the fast view's tables and about 0.21 ns as
# the second layout of release 1.5 measured it. 0.05 + 0.30 - 0.15 = 0.20
# with the repair's general margin of 0.15 ns left the released top's
# results 0.137 to 0.165 ns of hold and at least 0.22 ns of setup spare
# under the crosstalk bound (bus-plan-27).
export RESULT_HOLD_UNCERTAINTY = 0.20

# Repair after the tree works on wires estimated from the placement. On the
# routed netlist of run warp_top-22 that estimate read the 20 worst setup
# endpoints from 0.29 ns slower to 1.54 ns faster than sign-off, and half of
# them within 0.1 ns, so repair aims 0.2 ns past every setup check. The long
# weight bus to lane 3, where the estimate is furthest off, is repaired again
# on the global routes.
export SETUP_SLACK_MARGIN = 0.2

# GLOBAL ROUTE

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/warp_top/global_route.tcl

# The buses' runs are moved to Metal5 and Metal4 on the global routes. They
# keep the minimum spacing: on double spacing the detailed router jogged them
# between tracks, with twice the via cuts and more Metal3 (runs warp_top-24
# and warp_top-25). BUS_SPACING = double brings that rule back.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/warp_top/bus_layers.tcl
export BUS_SPACING ?= single

# The buses run up to 4 mm along the strip, so antennas are repaired with
# diodes on the global routes, before detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE

# The router cures what antennas it can itself; the flow's repair then runs
# again on the detailed routes, with a new route after each round.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Paths whose data nets' coupling, counted twice, takes them past the clock
# are repaired on the detailed routes with sign-off's extraction, and hold at
# fast with no coupling, as the crosstalk bound judges both (physical design
# notes, "Crosstalk bound"). Only the changed nets are routed again. Cells
# and macros fill 90 % of the core at most.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/warp_top/post_route.tcl
export XTALK_ECO_ROUNDS = 3
export XTALK_ECO_CONSTRAINTS = $(FLOW_DIR)/warp_top/lane_port_bounds.tcl
export XTALK_ECO_UTILIZATION = 90
export XTALK_ECO_EXTRACTOR ?= openroad
export PROJECT_SCRIPTS = $(PROJECT_DIR)/scripts

# Before that repair, every net of a bus or across a lane boundary whose
# noise bound on the routed top's own extraction reaches 0.85 of its
# receiver's margin gets a repeater partway along (flow/warp_top/
# noise_repair.tcl). The share leaves room for the lane's part of the net,
# which that bound leaves out, and for the nets that are routed again.
export NOISE_REPAIR_ROUNDS = 10
export NOISE_REPAIR_THRESHOLD = 0.85
export NOISE_REPAIR_CELL = $(BUS_REPEATER_CELL)
export NOISE_MARGINS = $(PROJECT_DIR)/doc/noise_margins.csv

# FILL

# Fill cells alone: the kit's decap cells break rule M1.b beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL

# The GDS is merged with the lanes' and the SRAMs' own.
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(LANE_GDS)

# No metal fill yet: the kit's density rules are not part of this sign-off.
export USE_FILL = 0
