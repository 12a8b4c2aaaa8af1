# TOOLS

# gatesyn synthesizes; laypnr runs every layout stage of the ORFS make flow;
# openroad draws the pictures, which laypnr can't, and pngquant shrinks them.
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
NUM_CORES ?= 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TOP_BUILD ?= build/flow_top
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/warp_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/ihp-sg13g2/warp_top/base
TOP_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# LANE VIEWS

# The lane's LEF and timing views come from its own database, the routed one
# with its parasitics where the lane has been routed, else the placed one.
# The flow's abstract step writes them here, one corner to a session: with
# several corners loaded every view takes the slow clock to output. The
# constraints lose their driving cell first, which the timing model would
# otherwise count into every arc.
LANE_WORK ?= build/flow_lane
LANE_SOURCE := $(LANE_WORK)/results/ihp-sg13g2/warp_lane/base
LANE_STAGE ?= $(if $(wildcard $(LANE_SOURCE)/6_final.odb),6_final,3_place)
LANE_ABSTRACT := $(TOP_BUILD)/lane_abstract
LANE_ABSTRACT_RESULTS := $(LANE_ABSTRACT)/results/ihp-sg13g2/warp_lane/base
LANE_VIEWS := $(TOP_BUILD)/lane_views
LANE_VIEW_FILES := $(LANE_VIEWS)/warp_lane.lef $(foreach corner,slow fast typ,$(LANE_VIEWS)/warp_lane_$(corner).lib)

LANE_ABSTRACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/warp_lane/config.mk) \
	WORK_HOME=$(abspath $(LANE_ABSTRACT)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	ABSTRACT_SOURCE=$(LANE_STAGE)

.PHONY: top-lane-views top-synth top-floorplan top-place top-timing top-picture top-early

top-lane-views: $(LANE_VIEW_FILES)

# A stamp names the stage that the views come from, so that they are written
# again when the lane reaches another stage.
LANE_VIEW_STAMP := $(LANE_VIEWS)/from_$(LANE_STAGE)

$(LANE_VIEW_STAMP):
	mkdir -p $(@D)
	rm -f $(LANE_VIEWS)/from_*
	touch $@

$(LANE_VIEW_FILES) &: $(LANE_SOURCE)/$(LANE_STAGE).odb $(LANE_SOURCE)/$(LANE_STAGE).sdc $(LANE_VIEW_STAMP)
	rm -rf $(LANE_ABSTRACT)
	mkdir -p $(LANE_ABSTRACT_RESULTS) $(LANE_VIEWS)
	cp $(LANE_SOURCE)/$(LANE_STAGE).odb $(LANE_ABSTRACT_RESULTS)/
	if [ -f $(LANE_SOURCE)/$(LANE_STAGE).spef ]; then cp $(LANE_SOURCE)/$(LANE_STAGE).spef $(LANE_ABSTRACT_RESULTS)/; fi
	sed '/set_driving_cell/d' $(LANE_SOURCE)/$(LANE_STAGE).sdc > $(LANE_ABSTRACT_RESULTS)/$(LANE_STAGE).sdc
	for corner in fast typ slow; do \
	  $(LANE_ABSTRACT_FLOW) CORNERS=$$corner do-generate_abstract > $(LANE_ABSTRACT)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_ABSTRACT)/abstract_$$corner.log; exit 1; }; \
	  cp $(LANE_ABSTRACT_RESULTS)/warp_lane_$$corner.lib $(LANE_VIEWS)/; \
	done
	cp $(LANE_ABSTRACT_RESULTS)/warp_lane.lef $(LANE_VIEWS)/

# SYNTHESIS

# The lane is a hardened block: synthesis sees it only as a cell of its slow
# timing view. The synthesis script reads each macro by name from the kit's
# SRAM folder, so the lane's views join links to the kit's SRAM files in a
# folder that stands in for the kit during synthesis.
TOP_RTL ?= $(filter-out rtl/warp_lane.v rtl/lane_%.v rtl/sram_256x64.v,$(sort $(wildcard rtl/*.v)))
TOP_SDC ?= constraints/warp_top_func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/warp_top.v
SYNTH_KIT := $(TOP_BUILD)/synth_kit
SYNTH_MACRO_DIR := $(SYNTH_KIT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(SYNTH_MACRO_DIR)/lib/warp_lane_slow_1p08V_125C.lib: $(LANE_VIEW_FILES)
	rm -rf $(SYNTH_KIT)
	mkdir -p $(SYNTH_MACRO_DIR)/lib $(SYNTH_MACRO_DIR)/lef
	for sram in $(TOP_SRAMS); do \
	  ln -s $(SRAM_DIR)/lib/$${sram}_slow_1p08V_125C.lib $(SYNTH_MACRO_DIR)/lib/; \
	  ln -s $(SRAM_DIR)/lef/$$sram.lef $(SYNTH_MACRO_DIR)/lef/; \
	done
	ln -s $(abspath $(LANE_VIEWS))/warp_lane.lef $(SYNTH_MACRO_DIR)/lef/
	ln -s $(abspath $(LANE_VIEWS))/warp_lane_slow.lib $@

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SYNTH_MACRO_DIR)/lib/warp_lane_slow_1p08V_125C.lib
	mkdir -p $(@D)
	SYNTH_TOP=warp_top \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_MACROS="$(TOP_SRAMS) warp_lane" \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	PDK_ROOT=$(abspath $(SYNTH_KIT)) \
	NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046|Warning" $(@D)/synth.log || true

# LAYOUT

# The flow's own synthesis step copies the netlist again on every call and so
# redoes every stage after it; -o keeps it out, and the rule for 1_synth.odb
# below hands over a new netlist instead.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/warp_top/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	-o $(abspath $(TOP_RESULTS))/1_2_yosys.v \
	-o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(@D)
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

# A changed script, setting or lane view removes the stage that uses it, so
# that the flow redoes that stage and every stage after it.
TOP_FLOORPLAN_INPUTS := flow/warp_top/config.mk flow/warp_top/floorplan.tcl flow/warp_top/rows.tcl \
	flow/warp_top/pdn.tcl flow/warp_top/post_floorplan.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/common/scan_swap.tcl \
	$(LANE_VIEW_FILES)
TOP_PLACE_INPUTS := flow/warp_top/first_placement.tcl flow/warp_top/scan_stitch.tcl flow/warp_top/reset_tree.tcl \
	flow/common/fanout_trees.tcl

$(TOP_BUILD)/stamps/floorplan: $(TOP_FLOORPLAN_INPUTS)
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	mkdir -p $(@D)
	touch $@

$(TOP_BUILD)/stamps/place: $(TOP_PLACE_INPUTS)
	rm -f $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	touch $@

top-floorplan: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/stamps/floorplan
	$(TOP_FLOW) floorplan
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/2_floorplan.def

top-place: top-floorplan $(TOP_BUILD)/stamps/place
	$(TOP_FLOW) place
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/3_3_place_gp.def $(TOP_RESULTS)/3_place.def

# A DEF beside each stage's database, for the programs that can't read it.
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $@.log 2>&1

# Slack at both corners after global and after detailed placement.
TOP_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(abspath $(LANE_VIEWS))/warp_lane_slow.lib
TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(abspath $(LANE_VIEWS))/warp_lane_fast.lib

top-timing: top-place
	for stage in 3_3_place_gp 3_place; do \
	  DATABASE=$(TOP_RESULTS)/$$stage.odb SDC=$(TOP_RESULTS)/3_place.sdc \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(TOP_REPORTS)/$$stage.timing.txt \
	  $(LAYPNR) -exit flow/warp_top/report_timing.tcl > $(TOP_REPORTS)/$$stage.timing.log 2>&1 \
	    || { tail -20 $(TOP_REPORTS)/$$stage.timing.log; exit 1; }; \
	  grep -E "^(setup|hold|tns)" $(TOP_REPORTS)/$$stage.timing.txt; \
	done

# PICTURE

TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(abspath $(LANE_VIEWS))/warp_lane.lef

# The drawing's antialiased edges give thousands of colours; sixteen keep the
# picture under 100 kB.
top-picture: $(TOP_RESULTS)/3_place.def
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$(TOP_REPORTS)/warp_top_placed_full.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/warp_top/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/picture.log; exit 1; }
	pngquant 16 --force --output runs/warp_top_placed.png $(TOP_REPORTS)/warp_top_placed_full.png
	ls -l runs/warp_top_placed.png

# SIGN-OFF

# The constraints and the layout's own checks on the placed top.
top-early: $(TOP_RESULTS)/3_place.def
	signoff run signoff/warp_top.toml --early $< --out $(TOP_BUILD)/signoff_early -j $(NUM_CORES)
