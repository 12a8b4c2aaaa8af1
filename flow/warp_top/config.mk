export DESIGN_NAME = warp_top
export DESIGN_NICKNAME = warp_top
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The lane's LEF and timing views, written from its own layout.
LANE_VIEWS ?= $(PROJECT_DIR)/build/flow_top/lane_views

# DESIGN

export VERILOG_FILES = $(filter-out %/warp_lane.v %/sram_256x64.v $(wildcard $(PROJECT_DIR)/rtl/lane_*.v), \
                       $(wildcard $(PROJECT_DIR)/rtl/*.v))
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
# and one row of margin. The lane's size is read from its LEF. The strip's 166
# rows put the top's cells at 52 % of its free rows; the physical design notes
# derive it.
STRIP_ROWS = 166
CHANNEL = 39.84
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

# PLACEMENT

# No chain may hold more than 1,500 flops; the stitch stops the flow past it.
export SCAN_CHAIN_MAX = 1500

# scan_en reaches every flop and clock gate. The core reset comes from a
# register, not a port, and gets its tree from the top's own script.
export FANOUT_TREE_PORTS = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/warp_top/first_placement.tcl

# Buses run up to 4 mm along the strip, so placement weighs both timing and
# routing.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The cells fill 52 % of the strip's rows; 0.60 spreads them over the strip and
# leaves room for the repair buffers.
export PLACE_DENSITY = 0.60
