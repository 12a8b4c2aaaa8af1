# OWN CHECKS OF THE 148.5 MHZ GRADE

# Both grade levels are checked by the same targets as release 1.3's levels,
# with the inputs moved to the grade's builds, its constraints and its RTL,
# and every result written under GRADE_CHECK_OUT (views, own, scan, equiv,
# decks and fill). Each setting can be pointed elsewhere, for example at the
# released layouts, so that a check can be run before the grade is built.
GRADE_CHECK_OUT ?= $(GRADE_BUILD)
GRADE_CHECK_LANE_BUILD ?= $(GRADE_BUILD)/flow_lane
GRADE_CHECK_TOP_BUILD ?= $(GRADE_BUILD)/flow_top
GRADE_CHECK_LANE_RESULTS ?= $(GRADE_CHECK_LANE_BUILD)/results/ihp-sg13g2/warp_lane/base
GRADE_CHECK_LANE_REPORTS ?= $(GRADE_CHECK_LANE_BUILD)/reports/ihp-sg13g2/warp_lane/base
GRADE_CHECK_LANE_SYNTH ?= $(GRADE_CHECK_LANE_BUILD)/synth/warp_lane.v
GRADE_CHECK_TOP_RESULTS ?= $(GRADE_CHECK_TOP_BUILD)/results/ihp-sg13g2/warp_top/base
GRADE_CHECK_TOP_REPORTS ?= $(GRADE_CHECK_TOP_BUILD)/reports/ihp-sg13g2/warp_top/base
GRADE_CHECK_TOP_SYNTH ?= $(GRADE_CHECK_TOP_BUILD)/synth/warp_top.v
GRADE_CHECK_TOP_SYNTH_KIT ?= $(GRADE_CHECK_TOP_BUILD)/synth_kit
GRADE_CHECK_TOP_CONFIG ?= flow/warp_top_148mhz/config.mk
GRADE_CHECK_LANE_VIEWS ?= $(GRADE_CHECK_TOP_BUILD)/lane_views
GRADE_CHECK_LANE_SIGNOFF ?= $(GRADE_BUILD)/signoff_lane
GRADE_CHECK_TOP_SIGNOFF ?= $(GRADE_BUILD)/signoff_top
GRADE_CHECK_CONSTRAINTS ?= $(GRADE_CONSTRAINTS)
GRADE_CHECK_PERIOD ?= $(GRADE_PERIOD)
GRADE_CHECK_SRC ?= $(ECO1_SRC)
GRADE_CHECK_LANE_DESIGN ?= designs/warp_lane_148mhz.json
GRADE_CHECK_STAGES ?= grade-lane-final grade-top-final
GRADE_CHECK_SOURCES ?= eco1-src grade-constraints

# The top's synthesis as the grade runs it, which the multiply-accumulate
# proof repeats with its stages written.
GRADE_CHECK_TOP_EFFORT ?= high
GRADE_CHECK_TOP_GOAL ?= area

# Release 1.3's rows: the lane's, and those of release 1.2's top, whose
# strip ECO 1 kept. The grade's floorplans must keep them and start at a
# utilization that still rounds to 52 % of them.
GRADE_CHECK_LANE_ROWS ?= $(LANE_RESULTS)/2_floorplan.odb
GRADE_CHECK_TOP_ROWS ?= $(TOP_RESULTS)/2_floorplan.odb

GRADE_CHECK_VIEWS = $(GRADE_CHECK_OUT)/views
GRADE_CHECK_RTL = $(patsubst rtl/%,$(GRADE_CHECK_SRC)/rtl/%,$(TOP_RTL))

# The levels are named by their absolute paths, which no rule makes, so that
# no check brings a level's flow up to date on its own. The views' stages
# and the lead's flow targets do that.
grade_check_lane = $(abspath $(GRADE_CHECK_LANE_RESULTS))
grade_check_top = $(abspath $(GRADE_CHECK_TOP_RESULTS))
grade_check_lane_views = $(abspath $(GRADE_CHECK_LANE_VIEWS))

GRADE_CHECK_SETTINGS = VIEWS=$(GRADE_CHECK_VIEWS) VIEWS_STAGES='$(GRADE_CHECK_STAGES)' \
	VIEWS_LANE_RESULTS=$(grade_check_lane) VIEWS_TOP_RESULTS=$(grade_check_top) VIEWS_LANE_VIEWS=$(grade_check_lane_views) \
	VIEWS_LANE_GDS=$(grade_check_lane)/6_final.gds VIEWS_TOP_CONFIG=$(GRADE_CHECK_TOP_CONFIG) \
	VIEWS_TOP_NETLIST=$(abspath $(GRADE_CHECK_TOP_SYNTH)) VIEWS_CONSTRAINTS=$(GRADE_CHECK_CONSTRAINTS) \
	OWN_DIR=$(GRADE_CHECK_OUT)/own OWN_LANE_RESULTS=$(grade_check_lane) OWN_TOP_RESULTS=$(grade_check_top) \
	OWN_LANE_SIGNOFF=$(GRADE_CHECK_LANE_SIGNOFF) OWN_TOP_SIGNOFF=$(GRADE_CHECK_TOP_SIGNOFF) \
	OWN_LANE_VIEWS=$(GRADE_CHECK_VIEWS)/warp_lane OWN_TOP_VIEWS=$(GRADE_CHECK_VIEWS)/warp_top \
	OWN_CONSTRAINTS=$(GRADE_CHECK_CONSTRAINTS) LATENCY_BENCH=$(GRADE_CHECK_SRC)/tb LATENCY_CLOCK_PERIOD=$(GRADE_CHECK_PERIOD) \
	LANE_CHECK_START_ROWS=$(GRADE_CHECK_LANE_ROWS) TOP_CHECK_START_ROWS=$(GRADE_CHECK_TOP_ROWS) \
	SCAN_DIR=$(GRADE_CHECK_OUT)/scan SCAN_LANE_RESULTS=$(grade_check_lane) SCAN_LANE_REPORTS=$(GRADE_CHECK_LANE_REPORTS) \
	SCAN_TOP_RESULTS=$(grade_check_top) SCAN_TOP_REPORTS=$(GRADE_CHECK_TOP_REPORTS) \
	FOUR_STATE_SOURCE=$(GRADE_CHECK_SRC)/rtl FOUR_STATE_CLOCK_PERIOD=$(GRADE_CHECK_PERIOD) \
	EQUIV_LANE_DESIGN=$(GRADE_CHECK_LANE_DESIGN) EQUIV_FULL_DIR=$(GRADE_CHECK_OUT)/equiv/lane_full \
	EQUIV_FULL_FAULT_DIR=$(GRADE_CHECK_OUT)/equiv/lane_full_fault EQUIV_FULL_SYNTH=$(abspath $(GRADE_CHECK_LANE_SYNTH)) \
	EQUIV_FULL_DATABASE=$(grade_check_lane)/6_final.odb \
	EQUIV_MAC_DIR=$(GRADE_CHECK_OUT)/equiv/top_mac EQUIV_MAC_FAULT_DIR=$(GRADE_CHECK_OUT)/equiv/top_mac_fault \
	EQUIV_MAC_STAGES=$(GRADE_CHECK_OUT)/equiv/top_stages EQUIV_MAC_NETLIST=$(GRADE_CHECK_VIEWS)/warp_top/warp_top.v \
	EQUIV_MAC_SYNTH=$(abspath $(GRADE_CHECK_TOP_SYNTH)) EQUIV_MAC_LANE_LIBERTY=$(grade_check_lane_views)/warp_lane_slow.lib \
	EQUIV_MAC_RTL='$(GRADE_CHECK_RTL)' EQUIV_MAC_SDC=$(GRADE_CHECK_CONSTRAINTS)/warp_top_func.sdc \
	EQUIV_MAC_EFFORT=$(GRADE_CHECK_TOP_EFFORT) EQUIV_MAC_GOAL=$(GRADE_CHECK_TOP_GOAL) \
	EQUIV_MAC_SYNTH_KIT=$(abspath $(GRADE_CHECK_TOP_SYNTH_KIT)) \
	DECKS_DIR=$(GRADE_CHECK_OUT)/decks DECKS_LANE_RESULTS=$(grade_check_lane) DECKS_TOP_RESULTS=$(grade_check_top) \
	FILL_DIR=$(GRADE_CHECK_OUT)/fill FILL_LANE_RESULTS=$(grade_check_lane) FILL_TOP_RESULTS=$(grade_check_top) \
	FILL_LANE_VIEWS=$(grade_check_lane_views) FILL_CONSTRAINTS=$(GRADE_CHECK_CONSTRAINTS) \
	SPARE_DIR=$(GRADE_CHECK_OUT)/own/spares SPARE_LANE_DEF=$(grade_check_lane)/6_final.def \
	SPARE_TOP_DEF=$(grade_check_top)/6_final.def SPARE_LANE_LEF=$(grade_check_lane_views)/warp_lane.lef

# CHECKS

# The checks of signoff-own-148mhz, then the bad-input runs, which must fail,
# and the parts of fill that run one level.
GRADE_CHECKS := views-check scan-shift-lane scan-shift-top sim-four-state latency-netlist lane-check top-check-own \
	equiv-lane-full equiv-top-mac antenna-strict density fill spare-cells
GRADE_CHECK_FAULTS := equiv-lane-full-fault equiv-top-mac-fault antenna-strict-damaged density-damaged fill-damaged
GRADE_CHECK_PARTS := fill-lane fill-top
GRADE_CHECK_TARGETS := $(addsuffix -148mhz,$(GRADE_CHECKS) $(GRADE_CHECK_FAULTS) $(GRADE_CHECK_PARTS))
GRADE_TIMING_CHECKS := flat-timing-148mhz crosstalk-bound-148mhz noise-bound-148mhz bus-plan-148mhz

# The lane's layout check of the flow is tied to the flow's own lane, so the
# grade's runs the one that takes its databases by name.
grade_check_target = $(if $(filter lane-check,$(1)),lane-check-own,$(1))

# The final layouts that each check reads, by level. The layout checks look
# for the floorplan and placed databases themselves.
grade_check_lane_files = $(addprefix $(grade_check_lane)/,6_final.odb 6_final.def 6_final.gds)
grade_check_top_files = $(addprefix $(grade_check_top)/,6_final.odb 6_final.def 6_final.gds 6_final.sdc)
grade_check_levels = $(if $(filter scan-shift-lane lane-check equiv-lane-full% fill-lane density-damaged,$(1)),lane,\
	$(if $(filter sim-four-state,$(1)),,lane top))

.PHONY: views-148mhz signoff-own-148mhz $(GRADE_CHECK_TARGETS)

sim-four-state-148mhz equiv-lane-full-148mhz equiv-lane-full-fault-148mhz equiv-top-mac-148mhz equiv-top-mac-fault-148mhz \
	latency-netlist-148mhz: $(filter eco1-src,$(GRADE_CHECK_SOURCES))
views-148mhz views-check-148mhz fill-148mhz fill-lane-148mhz fill-top-148mhz fill-damaged-148mhz equiv-top-mac-148mhz \
	equiv-top-mac-fault-148mhz: $(filter grade-constraints,$(GRADE_CHECK_SOURCES))

views-148mhz $(GRADE_CHECK_TARGETS):
	@for level in $(call grade_check_levels,$(@:-148mhz=)); do \
	  case $$level in lane) files="$(grade_check_lane_files)";; *) files="$(grade_check_top_files)";; esac; \
	  for file in $$files; do \
	    test -f $$file || { echo "GRADE CHECK FAIL: no $$file; the grade's $$level must be built first"; exit 1; }; \
	  done; \
	done
	@test "$(filter top,$(call grade_check_levels,$(@:-148mhz=)))" = "" || test -f $(GRADE_CHECK_TOP_CONFIG) \
	  || { echo "GRADE CHECK FAIL: no flow configuration $(GRADE_CHECK_TOP_CONFIG) of the grade's top"; exit 1; }
	$(GRADE_CHECK_SETTINGS) $(MAKE) --no-print-directory $(call grade_check_target,$(@:-148mhz=))

# Every check of both grade levels, the hand-off views first and the timing
# checks last, each run even when an earlier one fails.
signoff-own-148mhz:
	@failed=""; \
	for step in views-148mhz $(addsuffix -148mhz,$(GRADE_CHECKS)) $(GRADE_TIMING_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS OF THE 148.5 MHZ GRADE FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS OF THE 148.5 MHZ GRADE PASS"
