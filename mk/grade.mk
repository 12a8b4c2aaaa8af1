# THE 148.5 MHZ GRADE

# The grade is release 1.3's function at a clk period of 6.7340 ns, built in
# folders of its own under GRADE_BUILD so that no released result is touched.
GRADE_PERIOD := 6.7340
GRADE_BOUND := 6.5
GRADE_BUILD := build/grade_148mhz
GRADE_CONSTRAINTS := $(GRADE_BUILD)/constraints
GRADE_SDC_NAMES := warp_lane_func warp_lane_shift warp_top_func warp_top_shift
GRADE_SDC := $(foreach name,$(GRADE_SDC_NAMES),$(GRADE_CONSTRAINTS)/$(name).sdc)

.PHONY: grade-constraints grade-constraints-diff

# CONSTRAINTS

# The grade's constraints are release 1.3's with the clk period and the
# crossings' bound replaced. A file is replaced only when its content
# changes, so that a new date alone redoes no stage that reads it.
grade-constraints:
	@rm -rf $(GRADE_CONSTRAINTS).new
	@python3 scripts/grade_constraints.py --period $(GRADE_PERIOD) --bound $(GRADE_BOUND) \
	  --output $(GRADE_CONSTRAINTS).new $(foreach name,$(GRADE_SDC_NAMES),constraints/$(name).sdc) > /dev/null
	@mkdir -p $(GRADE_CONSTRAINTS)
	@for name in $(GRADE_SDC_NAMES); do \
	  cmp -s $(GRADE_CONSTRAINTS).new/$$name.sdc $(GRADE_CONSTRAINTS)/$$name.sdc \
	    || { mv $(GRADE_CONSTRAINTS).new/$$name.sdc $(GRADE_CONSTRAINTS)/$$name.sdc; echo "$(GRADE_CONSTRAINTS)/$$name.sdc written"; }; \
	done
	@rm -rf $(GRADE_CONSTRAINTS).new

# Every line in which the grade's constraints differ from release 1.3's.
grade-constraints-diff: grade-constraints
	@for name in $(GRADE_SDC_NAMES); do \
	  diff -U0 constraints/$$name.sdc $(GRADE_CONSTRAINTS)/$$name.sdc | grep -v '^@@'; \
	done; true

# LAYOUTS

# Each grade level runs the released flow targets with its own configuration,
# which includes the released one, its own build folder, RTL from the ECO's
# patched copy and the grade's constraints. The released layouts are checked
# against their record first, so that a change that moves them stops here.
GRADE_SOURCE := build/eco1/src
GRADE_LANE_BUILD := $(GRADE_BUILD)/flow_lane
GRADE_TOP_BUILD := $(GRADE_BUILD)/flow_top
GRADE_LANE_RESULTS := $(GRADE_LANE_BUILD)/results/ihp-sg13g2/warp_lane/base
GRADE_TOP_RESULTS := $(GRADE_TOP_BUILD)/results/ihp-sg13g2/warp_top/base

GRADE_LANE_SETTINGS = LANE_BUILD=$(GRADE_LANE_BUILD) \
	LANE_CONFIG=flow/warp_lane_148mhz/config.mk \
	LANE_SETTINGS='flow/warp_lane/config.mk flow/warp_lane_148mhz/config.mk' \
	LANE_RTL='$(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(LANE_RTL))' \
	LANE_SDC=$(GRADE_CONSTRAINTS)/warp_lane_func.sdc \
	LANE_PLACED_PICTURE=runs/warp_lane_148mhz_placed.png \
	LANE_ROUTED_PICTURE=runs/warp_lane_148mhz_routed.png

GRADE_TOP_SETTINGS = TOP_BUILD=$(GRADE_TOP_BUILD) \
	TOP_CONFIG=flow/warp_top_148mhz/config.mk \
	TOP_SETTINGS='flow/warp_top/config.mk flow/warp_top_148mhz/config.mk' \
	TOP_RTL='$(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(TOP_RTL))' \
	TOP_SDC=$(GRADE_CONSTRAINTS)/warp_top_func.sdc \
	TOP_SHIFT_SDC=$(GRADE_CONSTRAINTS)/warp_top_shift.sdc \
	LANE_WORK=$(GRADE_LANE_BUILD) \
	LANE_VIEW_SDC=$(GRADE_CONSTRAINTS)/warp_lane_func.sdc \
	LANE_VIEW_CONFIG=flow/warp_lane_148mhz/config.mk \
	TOP_PLACED_PICTURE=runs/warp_top_148mhz_placed.png \
	TOP_ROUTED_PICTURE=runs/warp_top_148mhz_routed.png

GRADE_LANE_TARGETS := synth floorplan place cts grt route final timing routed-picture check
GRADE_TOP_TARGETS := synth floorplan place cts grt route final timing picture routed-picture lane-views

.PHONY: grade-sources $(addprefix grade-lane-,$(GRADE_LANE_TARGETS)) $(addprefix grade-top-,$(GRADE_TOP_TARGETS))

grade-sources: grade-constraints eco1-src

# The grade's own flow folders only; the released ones are never written.
$(addprefix grade-lane-,$(GRADE_LANE_TARGETS)): grade-sources
	$(MAKE) --no-print-directory $(@:grade-%=%) $(GRADE_LANE_SETTINGS)

$(addprefix grade-top-,$(GRADE_TOP_TARGETS)): grade-sources
	$(MAKE) --no-print-directory $(@:grade-%=%) $(GRADE_TOP_SETTINGS)

# FLOW AGAINST SIGN-OFF

# The grade top's flow timing on the worst endpoints of its sign-off run.
.PHONY: top-correlation-148mhz

top-correlation-148mhz: grade-constraints
	$(MAKE) --no-print-directory top-correlation $(GRADE_TOP_SETTINGS) CORRELATION_SIGNOFF=$(GRADE_BUILD)/signoff_top \
	  CORRELATION_DIR=$(GRADE_BUILD)/own/correlation CORRELATION_CONSTRAINTS=$(GRADE_CONSTRAINTS)
