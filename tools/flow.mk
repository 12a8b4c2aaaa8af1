# TOOLS

# gatesyn synthesizes; laypnr runs every layout stage of the ORFS make flow.
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
NUM_CORES ?= 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# LANE

LANE_BUILD ?= build/flow_lane
LANE_RTL := rtl/warp_lane.v $(sort $(wildcard rtl/lane_*.v)) rtl/sram_256x64.v rtl/clock_gate.v
LANE_SDC := constraints/warp_lane_func.sdc
LANE_NETLIST := $(LANE_BUILD)/synth/warp_lane.v
LANE_RESULTS := $(LANE_BUILD)/results/ihp-sg13g2/warp_lane/base
LANE_REPORTS := $(LANE_BUILD)/reports/ihp-sg13g2/warp_lane/base

# The flow's own synthesis step copies the netlist again on every call and so
# redoes every stage after it; -o keeps it out, and the rule for 1_synth.odb
# below hands over a new netlist instead.
LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/warp_lane/config.mk) \
	WORK_HOME=$(abspath $(LANE_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) \
	-o $(abspath $(LANE_RESULTS))/1_2_yosys.v \
	-o $(abspath $(LANE_RESULTS))/1_2_yosys.sdc

.PHONY: lane-synth lane-floorplan lane-place lane-timing lane-picture lane-check lane-early

lane-synth: $(LANE_NETLIST)

$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=warp_lane \
	SYNTH_RTL="$(LANE_RTL)" \
	SYNTH_SDC=$(LANE_SDC) \
	SYNTH_MACROS=RM_IHPSG13_1P_256x64_c2_bm_bist \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|Warning" $(@D)/synth.log || true

$(LANE_RESULTS)/1_synth.odb: $(LANE_NETLIST) $(LANE_SDC)
	mkdir -p $(@D)
	cp -p $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp -p $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth

# A changed script or setting removes the stage that runs it, so that the flow
# redoes that stage and every stage after it.
LANE_FLOORPLAN_INPUTS := flow/warp_lane/config.mk flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/common/scan_swap.tcl
LANE_PLACE_INPUTS := flow/common/first_placement.tcl flow/common/scan_stitch.tcl flow/common/fanout_trees.tcl

$(LANE_BUILD)/stamps/floorplan: $(LANE_FLOORPLAN_INPUTS)
	rm -f $(LANE_RESULTS)/2_1_floorplan.odb
	mkdir -p $(@D)
	touch $@

$(LANE_BUILD)/stamps/place: $(LANE_PLACE_INPUTS)
	rm -f $(LANE_RESULTS)/3_1_place_gp_skip_io.odb $(LANE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	touch $@

lane-floorplan: $(LANE_RESULTS)/1_synth.odb $(LANE_BUILD)/stamps/floorplan
	$(LANE_FLOW) floorplan
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/2_floorplan.def

lane-place: lane-floorplan $(LANE_BUILD)/stamps/place
	$(LANE_FLOW) place
	$(MAKE) -f tools/flow.mk $(LANE_RESULTS)/3_1_place_gp_skip_io.def \
		$(LANE_RESULTS)/3_3_place_gp.def $(LANE_RESULTS)/3_place.def

# A DEF beside each stage's database, for the programs that can't read it.
$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $@.log 2>&1

# Slack at both corners after global and after detailed placement.
lane-timing: lane-place
	for stage in 3_3_place_gp 3_place; do \
	  DATABASE=$(LANE_RESULTS)/$$stage.odb SDC=$(LANE_RESULTS)/2_floorplan.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(LANE_REPORTS)/$$stage.timing.txt \
	  $(LAYPNR) -exit flow/common/report_timing.tcl > $(LANE_REPORTS)/$$stage.timing.log 2>&1 || exit 1; \
	  grep -E "^(setup|hold)" $(LANE_REPORTS)/$$stage.timing.txt; \
	done

# Picture of the placed lane for the documents, kept under 300 kB.
lane-picture: lane-place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRA_LEFS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	DEF=$(LANE_RESULTS)/3_place.def IMAGE=runs/warp_lane_placed.png RESOLUTION=2.2 \
	openroad -exit flow/common/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

# Floorplan and scan targets of the lane: utilization, banks, keep-outs, pins and chains.
lane-check: lane-place
	STAGE=floorplan DATABASE=$(LANE_RESULTS)/2_floorplan.odb $(LAYPNR) -exit scripts/check_lane_layout.tcl
	STAGE=placed DATABASE=$(LANE_RESULTS)/3_place.odb $(LAYPNR) -exit scripts/check_lane_layout.tcl

# Constraints and taps of the placed lane against its sign-off configuration.
lane-early: lane-place
	signoff run signoff/warp_lane.toml --early $(LANE_RESULTS)/3_place.def
