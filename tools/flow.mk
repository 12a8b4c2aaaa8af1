# TOOLS

# gatesyn synthesizes; laypnr runs every layout stage of the ORFS make flow;
# openroad draws the pictures and KLayout streams the GDS.
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
NUM_CORES ?= 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# LANE

LANE_BUILD ?= build/flow_lane
# A grade names its own configuration, which includes the lane's, and its
# own sources and constraints; the stamps then read both configurations.
LANE_CONFIG ?= flow/warp_lane/config.mk
LANE_SETTINGS ?= $(LANE_CONFIG)
LANE_RTL ?= rtl/warp_lane.v $(sort $(wildcard rtl/lane_*.v)) rtl/sram_256x64.v rtl/clock_gate.v
LANE_SDC ?= constraints/warp_lane_func.sdc
LANE_NETLIST := $(LANE_BUILD)/synth/warp_lane.v
LANE_RESULTS := $(LANE_BUILD)/results/ihp-sg13g2/warp_lane/base
LANE_REPORTS := $(LANE_BUILD)/reports/ihp-sg13g2/warp_lane/base
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
LANE_BANK_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(LANE_BANK).lef

# Scripts that the flow names as prerequisites of its own stages. It would
# redo a stage whenever one of them is touched, so it is told to take them as
# old (-o), and the content stamps below decide instead.
LANE_HOOKS := flow/warp_lane/pins.tcl flow/warp_lane/banks.tcl flow/warp_lane/window_region.tcl flow/common/rows.tcl flow/warp_lane/pdn.tcl \
	flow/common/fastroute.tcl flow/warp_lane/global_route.tcl $(LANE_EXTRA_HOOKS)

# The flow's own synthesis step copies the netlist again on every call and so
# redoes every stage after it; -o keeps it out, and the rule for 1_synth.odb
# below hands over a new netlist instead. The GDS merge hangs on a phony
# check for KLayout, which would stream the GDS again on every call.
LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
	WORK_HOME=$(abspath $(LANE_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) \
	-o $(abspath $(LANE_RESULTS))/1_2_yosys.v \
	-o $(abspath $(LANE_RESULTS))/1_2_yosys.sdc \
	-o check-klayout \
	$(foreach hook,$(LANE_HOOKS),-o $(abspath $(hook)))

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final \
	lane-timing lane-picture lane-routed-picture lane-check lane-early FORCE

# CONTENT STAMPS

# Each stage has a stamp that holds what its run depends on: the settings of
# its part of the flow configuration (comment lines left out) and a sha256 of
# each of its scripts. The stamp is rewritten only when that text changes, so
# make sees a new date only then, and the stage's first database is removed so
# that the flow redoes that stage and every stage after it, and nothing before.
lane_settings = awk -v wanted='$(1)' 'BEGIN {split(wanted, names, "|"); for (i in names) keep[names[i]] = 1} FNR == 1 {section = "DESIGN"} \
	/^\# [A-Z][A-Z ]*$$/ {section = substr($$0, 3); next} keep[section] && NF && !/^[[:space:]]*\#/' $(LANE_SETTINGS)

# $(1) stage, $(2) configuration sections joined by |, $(3) scripts, $(4) files removed on a change,
# $(5) settings given on make's command line
define lane_stamp
$(LANE_STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ $$(call lane_settings,$(2)); $(if $(3),sha256sum $(3);) $(if $(5),echo '$(5)';) } > $$@.new
	@if cmp -s $$@.new $$@; then \
	  rm $$@.new; \
	else \
	  echo "$(1): inputs changed, the stage is redone"; \
	  rm -f $(4); \
	  mv $$@.new $$@; \
	fi
endef

$(eval $(call lane_stamp,synth,NONE,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,,$(LANE_SYNTH_SETTINGS)))
$(eval $(call lane_stamp,floorplan,DESIGN|FLOORPLAN,flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/spare_cells.tcl \
	flow/common/scan_swap.tcl flow/warp_lane/pins.tcl flow/warp_lane/banks.tcl flow/warp_lane/window_region.tcl flow/common/rows.tcl flow/warp_lane/pdn.tcl \
	flow/warp_lane/supply_links.tcl $(LANE_EXTRA_FLOORPLAN),\
	$(LANE_RESULTS)/2_1_floorplan.odb))
$(eval $(call lane_stamp,place,PLACEMENT,flow/common/first_placement.tcl flow/common/scan_stitch.tcl flow/common/fanout_trees.tcl \
	flow/warp_lane/pin_buffers.tcl $(LANE_EXTRA_PLACE),\
	$(LANE_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call lane_stamp,cts,CLOCK TREE,flow/common/post_cts.tcl flow/warp_lane/post_cts.tcl $(LANE_EXTRA_CTS),$(LANE_RESULTS)/4_1_cts.odb))
$(eval $(call lane_stamp,grt,GLOBAL ROUTE,flow/warp_lane/global_route.tcl $(LANE_EXTRA_GRT),$(LANE_RESULTS)/5_1_grt.odb))
$(eval $(call lane_stamp,route,DETAILED ROUTE,flow/common/xtalk_eco.tcl flow/common/write_spef.tcl scripts/spef_coupling.py,$(LANE_RESULTS)/5_2_route.odb))
$(eval $(call lane_stamp,fill,FILL,,$(LANE_RESULTS)/5_3_fillcell.odb))
$(eval $(call lane_stamp,final,FINAL,,$(LANE_RESULTS)/6_1_fill.odb))

# SYNTHESIS

lane-synth: $(LANE_NETLIST)

$(LANE_NETLIST): $(LANE_STAMPS)/synth
	mkdir -p $(@D)
	SYNTH_TOP=warp_lane \
	SYNTH_RTL="$(LANE_RTL)" \
	SYNTH_SDC=$(LANE_SDC) \
	SYNTH_MACROS=$(LANE_BANK) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) \
	$(LANE_SYNTH_SETTINGS) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|Warning" $(@D)/synth.log || true

$(LANE_RESULTS)/1_synth.odb: $(LANE_NETLIST)
	mkdir -p $(@D)
	cp -p $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp -p $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth

# LAYOUT

# One target a stage. Each writes a DEF beside its databases, for the programs
# that can't read them.
lane-floorplan: $(LANE_RESULTS)/1_synth.odb $(LANE_STAMPS)/floorplan
	$(LANE_FLOW) floorplan
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/2_floorplan.def

lane-place: lane-floorplan $(LANE_STAMPS)/place
	$(LANE_FLOW) place
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/3_1_place_gp_skip_io.def \
		$(LANE_RESULTS)/3_3_place_gp.def $(LANE_RESULTS)/3_place.def

lane-cts: lane-place $(LANE_STAMPS)/cts
	$(LANE_FLOW) cts
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/4_cts.def

lane-grt: lane-cts $(LANE_STAMPS)/grt
	$(LANE_FLOW) grt
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/5_1_grt.def

lane-route: lane-grt $(LANE_STAMPS)/route $(LANE_STAMPS)/fill
	$(LANE_FLOW) route
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/5_2_route.def $(LANE_RESULTS)/5_route.def

# The final step writes 6_final.def itself, before extraction, with the
# router's patches still in it; the GDS is streamed from that DEF.
lane-final: lane-route $(LANE_STAMPS)/final
	$(LANE_FLOW) finish

$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $@.log 2>&1

# REPORTS

# Slack at both corners after global and after detailed placement.
lane-timing: lane-place
	for stage in 3_3_place_gp 3_place; do \
	  DATABASE=$(LANE_RESULTS)/$$stage.odb SDC=$(LANE_RESULTS)/2_floorplan.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(LANE_REPORTS)/$$stage.timing.txt \
	  $(LAYPNR) -exit flow/common/report_timing.tcl > $(LANE_REPORTS)/$$stage.timing.log 2>&1 || exit 1; \
	  grep -E "^(setup|hold)" $(LANE_REPORTS)/$$stage.timing.txt; \
	done

LANE_PLACED_PICTURE ?= runs/warp_lane_placed.png
LANE_ROUTED_PICTURE ?= runs/warp_lane_routed.png

# Picture of the placed lane for the documents, kept under 300 kB.
lane-picture: lane-place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS=$(LANE_BANK_LEF) \
	DEF=$(LANE_RESULTS)/3_place.def IMAGE=$(LANE_PLACED_PICTURE) RESOLUTION=2.2 \
	$(OPENROAD) -exit flow/common/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

# Picture of the routed lane. The drawing's antialiased edges give thousands
# of colours; sixteen keep it under 300 kB.
lane-routed-picture: lane-final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS=$(LANE_BANK_LEF) \
	DEF=$(LANE_RESULTS)/6_final.def IMAGE=$(LANE_REPORTS)/warp_lane_routed_full.png RESOLUTION=1.4 \
	$(OPENROAD) -exit flow/common/picture.tcl > $(LANE_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/routed_picture.log; exit 1; }
	pngquant 16 --force --output $(LANE_ROUTED_PICTURE) $(LANE_REPORTS)/warp_lane_routed_full.png
	ls -l $(LANE_ROUTED_PICTURE)

# Floorplan and scan targets of the lane: utilization, banks, keep-outs, pins and chains.
lane-check: lane-place
	STAGE=floorplan DATABASE=$(LANE_RESULTS)/2_floorplan.odb $(LAYPNR) -exit scripts/check_lane_layout.tcl
	STAGE=placed DATABASE=$(LANE_RESULTS)/3_place.odb $(LAYPNR) -exit scripts/check_lane_layout.tcl

# Constraints and taps of the placed lane against its sign-off configuration.
lane-early: lane-place
	signoff run signoff/warp_lane.toml --early $(LANE_RESULTS)/3_place.def
