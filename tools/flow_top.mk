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
PYTHON ?= python3

TOP_BUILD ?= build/flow_top
# A grade names its own configuration, which includes the top's, and the
# stamps then read both.
TOP_CONFIG ?= flow/warp_top/config.mk
TOP_SETTINGS ?= $(TOP_CONFIG)
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/warp_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/ihp-sg13g2/warp_top/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# LANE VIEWS

# The lane's LEF and timing views come from its routed database, with
# parasitics that openroad extracts from its DEF as sign-off does, one file a
# corner. The flow's abstract step writes them here, one corner a session:
# with several corners loaded every view takes the slow clock to output. The
# constraints lose their driving cell first, which the timing model would
# otherwise count into every arc. Each view then takes the lane's port
# budgets as its pins' limits. These are also the lane's hand-off views. The
# lane flow's own final SPEF is not used: its views read lane input holds up
# to 0.08 ns and the internal worst path 0.21 ns kinder than the lane's own
# timing on sign-off's extraction. The GDS is the one that the lane's
# sign-off checked.
LANE_WORK ?= build/flow_lane
LANE_VIEW_SDC ?= constraints/warp_lane_func.sdc
LANE_VIEW_CONFIG ?= flow/warp_lane/config.mk
LANE_SOURCE := $(LANE_WORK)/results/ihp-sg13g2/warp_lane/base
LANE_STAGE ?= 6_final
# CI synthesizes the top against the placed lane, which has no parasitics yet.
LANE_VIEW_DEF := $(if $(filter 6_final,$(LANE_STAGE)),$(LANE_SOURCE)/$(LANE_STAGE).def)
LANE_VIEW_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LANE_ABSTRACT := $(TOP_BUILD)/lane_abstract
LANE_ABSTRACT_RESULTS := $(LANE_ABSTRACT)/results/ihp-sg13g2/warp_lane/base
LANE_VIEWS := $(TOP_BUILD)/lane_views
LANE_GDS := $(LANE_SOURCE)/6_final.gds
LANE_VIEW_FILES := $(LANE_VIEWS)/warp_lane.lef $(foreach corner,slow fast typ,$(LANE_VIEWS)/warp_lane_$(corner).lib) \
	$(if $(LANE_VIEW_DEF),$(foreach corner,slow fast typ,$(LANE_VIEWS)/warp_lane_$(corner).spef))

LANE_ABSTRACT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LANE_VIEW_CONFIG)) \
	WORK_HOME=$(abspath $(LANE_ABSTRACT)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	ABSTRACT_SOURCE=$(LANE_STAGE)

# CONTENT STAMPS

# As in the lane's flow, each stage has a stamp holding the settings of its
# sections of the configuration (comment lines left out) and a sha256 of each
# of its scripts and inputs. A changed stamp removes the stage's first
# database, and the flow redoes that stage and every one after it.
top_settings = awk -v wanted='$(1)' 'BEGIN {split(wanted, names, "|"); for (i in names) keep[names[i]] = 1} FNR == 1 {section = "DESIGN"} \
	/^\# [A-Z][A-Z ]*$$/ {section = substr($$0, 3); next} keep[section] && NF && !/^[[:space:]]*\#/' $(TOP_SETTINGS)

# $(1) stage, $(2) configuration sections joined by |, $(3) files hashed, $(4) files removed on a change
define top_stamp
$(TOP_STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ $$(call top_settings,$(2)); $(if $(3),sha256sum $(3);) } > $$@.new
	@if cmp -s $$@.new $$@; then \
	  rm $$@.new; \
	else \
	  echo "top $(1): inputs changed, the stage is redone"; \
	  rm -f $(4); \
	  mv $$@.new $$@; \
	fi
endef

# WRITING THE LANE VIEWS

.PHONY: top-lane-views

top-lane-views: $(LANE_VIEW_FILES)

# The views follow the content of the lane's stage and its name, not the
# files' times: views written later from the placed lane would otherwise
# stand in for the routed one.
$(eval $(call top_stamp,lane_views,NONE,$(LANE_SOURCE)/$(LANE_STAGE).odb $(LANE_SOURCE)/$(LANE_STAGE).sdc $(LANE_VIEW_DEF) \
	$(if $(LANE_VIEW_DEF),flow/common/write_spef.tcl) scripts/lane_view_budgets.py $(LANE_VIEW_SDC),))

$(LANE_VIEW_FILES) &: $(TOP_STAMPS)/lane_views
	rm -rf $(LANE_ABSTRACT) $(LANE_VIEWS)
	mkdir -p $(LANE_ABSTRACT_RESULTS) $(LANE_VIEWS)
	cp $(LANE_SOURCE)/$(LANE_STAGE).odb $(LANE_ABSTRACT_RESULTS)/
	sed '/set_driving_cell/d' $(LANE_SOURCE)/$(LANE_STAGE).sdc > $(LANE_ABSTRACT_RESULTS)/$(LANE_STAGE).sdc
	$(if $(LANE_VIEW_DEF),DEF=$(LANE_VIEW_DEF) LEFS="$(LANE_VIEW_LEFS)" SPEF=$(abspath $(LANE_VIEWS))/warp_lane \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/common/write_spef.tcl \
	  > $(LANE_ABSTRACT)/spef.log 2>&1 || { tail -20 $(LANE_ABSTRACT)/spef.log; exit 1; })
	for corner in fast typ slow; do \
	  $(if $(LANE_VIEW_DEF),cp $(LANE_VIEWS)/warp_lane_$$corner.spef $(LANE_ABSTRACT_RESULTS)/$(LANE_STAGE).spef;) \
	  $(LANE_ABSTRACT_FLOW) CORNERS=$$corner do-generate_abstract > $(LANE_ABSTRACT)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_ABSTRACT)/abstract_$$corner.log; exit 1; }; \
	  $(if $(LANE_VIEW_DEF),grep -q "read_spef" $(LANE_ABSTRACT)/abstract_$$corner.log \
	    || { echo "the $$corner view was written without parasitics"; exit 1; };) \
	  cp $(LANE_ABSTRACT_RESULTS)/warp_lane_$$corner.lib $(LANE_VIEWS)/; \
	done
	$(PYTHON) scripts/lane_view_budgets.py $(LANE_VIEW_SDC) $(foreach corner,fast typ slow,$(LANE_VIEWS)/warp_lane_$(corner).lib)
	cp $(LANE_ABSTRACT_RESULTS)/warp_lane.lef $(LANE_VIEWS)/

# SYNTHESIS

# The lane is a hardened block: synthesis sees it only as a cell of its slow
# timing view. The synthesis script reads each macro by name from the kit's
# SRAM folder, so the lane's views join links to the kit's SRAM files in a
# folder that stands in for the kit during synthesis.
# The top's RTL is ECO 1's patched copy of rtl/ (mk/eco.mk), which is made
# before the synthesis stamp reads it.
TOP_RTL ?= $(patsubst rtl/%,build/eco1/src/rtl/%,$(filter-out rtl/warp_lane.v rtl/lane_%.v rtl/sram_256x64.v,$(sort $(wildcard rtl/*.v))))
TOP_SOURCES ?= eco1-src
TOP_SDC ?= constraints/warp_top_func.sdc
TOP_SHIFT_SDC ?= constraints/warp_top_shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/warp_top.v

# High effort for area took the top from 53,384 to 51,959 cells with the same
# area and a setup estimate 0.07 ns tighter (run warp_top-16).
TOP_SYNTH_EFFORT ?= high
TOP_SYNTH_GOAL ?= area
SYNTH_KIT := $(TOP_BUILD)/synth_kit
SYNTH_MACRO_DIR := $(SYNTH_KIT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(eval $(call top_stamp,synth,NONE,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow_top.mk,))
$(TOP_STAMPS)/synth: | $(TOP_SOURCES)

# The kit's stand-in is made again when the lane's views change content. Its
# own file marks when: a link would take the time of the slow view, which the
# LEF, copied after it, always overtakes, and every call would then
# synthesize the top again and redo its layout from the floorplan.
SYNTH_KIT_MADE := $(SYNTH_KIT)/made

$(SYNTH_KIT_MADE): $(TOP_STAMPS)/lane_views | $(LANE_VIEW_FILES)
	rm -rf $(SYNTH_KIT)
	mkdir -p $(SYNTH_MACRO_DIR)/lib $(SYNTH_MACRO_DIR)/lef
	for sram in $(TOP_SRAMS); do \
	  ln -s $(SRAM_DIR)/lib/$${sram}_slow_1p08V_125C.lib $(SYNTH_MACRO_DIR)/lib/; \
	  ln -s $(SRAM_DIR)/lef/$$sram.lef $(SYNTH_MACRO_DIR)/lef/; \
	done
	ln -s $(abspath $(LANE_VIEWS))/warp_lane.lef $(SYNTH_MACRO_DIR)/lef/
	ln -s $(abspath $(LANE_VIEWS))/warp_lane_slow.lib $(SYNTH_MACRO_DIR)/lib/warp_lane_slow_1p08V_125C.lib
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-timing top-picture \
	top-routed-picture top-early top-quick FORCE

top-synth: $(TOP_NETLIST)

# The RTL that a netlist was made from is kept beside it (its commit and the
# sha256 of each file), so that every run can name it.
$(TOP_NETLIST): $(TOP_STAMPS)/synth $(SYNTH_KIT_MADE)
	mkdir -p $(@D)
	SYNTH_TOP=warp_top \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_MACROS="$(TOP_SRAMS) warp_lane" \
	SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	SYNTH_GOAL=$(TOP_SYNTH_GOAL) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	PDK_ROOT=$(abspath $(SYNTH_KIT)) \
	NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046|Warning" $(@D)/synth.log || true
	{ git log -1 --format='commit %H %cd' --date=iso; git status --short -- rtl eco; sha256sum $(TOP_RTL); } > $(@D)/rtl.txt

# LAYOUT

# Scripts that the flow names as prerequisites of its own stages. It would
# redo a stage whenever one of them is touched, so it is told to take them as
# old (-o), and the content stamps decide instead. The flow's own synthesis
# step copies the netlist again on every call, so -o keeps it out too, and the
# rule for 1_synth.odb hands over a new netlist instead. The GDS merge hangs on
# a phony check for KLayout, which would stream the GDS again on every call.
TOP_HOOKS := flow/warp_top/floorplan.tcl flow/warp_top/rows.tcl flow/warp_top/pdn.tcl \
	flow/common/fastroute.tcl flow/warp_top/global_route.tcl flow/warp_top/fanout_roots.tcl $(TOP_EXTRA_HOOKS)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(NUM_CORES) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_GDS=$(abspath $(LANE_GDS)) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
	-o $(abspath $(TOP_RESULTS))/1_2_yosys.v \
	-o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc \
	-o check-klayout \
	$(foreach hook,$(TOP_HOOKS),-o $(abspath $(hook)))

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(@D)
	cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(eval $(call top_stamp,floorplan,DESIGN|FLOORPLAN,flow/warp_top/strip_rows.tcl flow/warp_top/floorplan.tcl flow/warp_top/rows.tcl \
	flow/warp_top/pdn.tcl flow/warp_top/post_floorplan.tcl flow/warp_top/station_regions.tcl flow/warp_top/bus_sources.tcl flow/warp_top/bus_repeaters.tcl flow/common/spare_cells.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/common/scan_swap.tcl $(LANE_VIEW_FILES) $(TOP_EXTRA_FLOORPLAN),\
	$(TOP_RESULTS)/2_1_floorplan.odb))
$(eval $(call top_stamp,place,PLACEMENT,flow/warp_top/first_placement.tcl flow/warp_top/bus_nets.tcl flow/warp_top/scan_stitch.tcl \
	flow/warp_top/reset_tree.tcl flow/common/fanout_trees.tcl flow/warp_top/fanout_roots.tcl $(TOP_EXTRA_PLACE),\
	$(TOP_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call top_stamp,cts,CLOCK TREE,flow/warp_top/post_cts.tcl flow/warp_top/bus_nets.tcl flow/common/post_cts.tcl $(TOP_SHIFT_SDC) flow/warp_top/lane_port_bounds.tcl $(TOP_EXTRA_CTS),\
	$(TOP_RESULTS)/4_1_cts.odb))
$(eval $(call top_stamp,grt,GLOBAL ROUTE,flow/warp_top/global_route.tcl flow/warp_top/lane_antennas.tcl flow/warp_top/bus_layers.tcl flow/warp_top/bus_nets.tcl,\
	$(TOP_RESULTS)/5_1_grt.odb))
$(eval $(call top_stamp,route,DETAILED ROUTE,flow/warp_top/post_route.tcl flow/warp_top/noise_repair.tcl scripts/noise_repair.py scripts/noise_bound.py scripts/net_transitions.tcl doc/noise_margins.csv \
	flow/common/xtalk_eco.tcl flow/common/write_spef.tcl scripts/spef_coupling.py flow/warp_top/lane_port_bounds.tcl,$(TOP_RESULTS)/5_2_route.odb))
$(eval $(call top_stamp,fill,FILL,,$(TOP_RESULTS)/5_3_fillcell.odb))
$(eval $(call top_stamp,final,FINAL,$(LANE_GDS),$(TOP_RESULTS)/6_1_fill.odb))

# One target a stage. Each writes a DEF beside its databases, for the programs
# that can't read them.
top-floorplan: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(TOP_FLOW) floorplan
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/2_floorplan.def

top-place: top-floorplan $(TOP_STAMPS)/place
	$(TOP_FLOW) place
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/3_3_place_gp.def $(TOP_RESULTS)/3_place.def

top-cts: top-place $(TOP_STAMPS)/cts
	$(TOP_FLOW) cts
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/4_cts.def

top-grt: top-cts $(TOP_STAMPS)/grt
	$(TOP_FLOW) grt
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/5_1_grt.def

top-route: top-grt $(TOP_STAMPS)/route $(TOP_STAMPS)/fill
	$(TOP_FLOW) route
	$(MAKE) -f tools/flow_top.mk $(TOP_RESULTS)/5_2_route.def $(TOP_RESULTS)/5_route.def

# The final step writes 6_final.def itself, before extraction, with the
# router's patches still in it; the GDS is merged from that DEF with the
# lanes' and the SRAMs' GDS.
top-final: top-route $(TOP_STAMPS)/final
	$(TOP_FLOW) finish

# A DEF beside each stage's database, for the programs that can't read it.
# The final DEF is the flow's own, written before extraction drops the
# router's patches, and is never written again from the database.
$(TOP_RESULTS)/6_final.def: ;

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	DATABASE=$< DEF=$@ $(LAYPNR) -exit flow/common/write_def.tcl > $@.log 2>&1

# REPORTS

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

# PICTURES

TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(abspath $(LANE_VIEWS))/warp_lane.lef

# The drawing's antialiased edges give thousands of colours; sixteen keep the
# picture under 100 kB.
TOP_PLACED_PICTURE ?= runs/warp_top_placed.png
TOP_ROUTED_PICTURE ?= runs/warp_top_routed.png

top-picture: $(TOP_RESULTS)/3_place.def
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$(TOP_REPORTS)/warp_top_placed_full.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/warp_top/picture.tcl > $(TOP_REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/picture.log; exit 1; }
	pngquant 16 --force --output $(TOP_PLACED_PICTURE) $(TOP_REPORTS)/warp_top_placed_full.png
	ls -l $(TOP_PLACED_PICTURE)

top-routed-picture: $(TOP_RESULTS)/6_final.def
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$(TOP_REPORTS)/warp_top_routed_full.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/warp_top/picture.tcl > $(TOP_REPORTS)/routed_picture.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/routed_picture.log; exit 1; }
	pngquant 16 --force --output $(TOP_ROUTED_PICTURE) $(TOP_REPORTS)/warp_top_routed_full.png
	ls -l $(TOP_ROUTED_PICTURE)

# SIGN-OFF

# The constraints and the layout's own checks on the placed top.
top-early: $(TOP_RESULTS)/3_place.def
	signoff run signoff/warp_top.toml --early $< --out $(TOP_BUILD)/signoff_early -j $(NUM_CORES)

# Slack and the electrical limits of the routed top, between layouts.
top-quick: $(TOP_RESULTS)/6_final.def
	signoff run signoff/warp_top.toml --only slack,electrical --out build/signoff_top_quick -j $(NUM_CORES)

# FLOW AGAINST SIGN-OFF

# The routed top's slack on the worst 20 setup and hold endpoints of each mode
# in a sign-off run (CORRELATION_SIGNOFF), timed by laypnr on parasitics that
# openroad extracts from the DEF as sign-off does: laypnr's own extractor read
# the same layout up to 75 ps apart from sign-off's (run warp_top-22). Each
# must agree within 50 ps. The placement estimate, which the repair after the
# tree works on, is timed on the same endpoints and only reported.
CORRELATION_SIGNOFF ?= build/signoff_top
CORRELATION_RESULTS ?= $(TOP_RESULTS)
CORRELATION_DIR ?= $(TOP_BUILD)/correlation
CORRELATION_CONSTRAINTS ?= constraints

.PHONY: top-correlation

top-correlation: $(CORRELATION_RESULTS)/6_final.def
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	DEF=$< LEFS="$(TOP_LEFS)" SPEF=$(CORRELATION_DIR)/extracted PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_splash -threads $(NUM_CORES) -exit flow/common/write_spef.tcl > $(CORRELATION_DIR)/extract.log 2>&1 \
	  || { tail -20 $(CORRELATION_DIR)/extract.log; exit 1; }
	for mode in func shift; do \
	  $(PYTHON) scripts/timing_correlation.py select $(CORRELATION_SIGNOFF) $$mode $(CORRELATION_DIR)/endpoints_$$mode.txt || exit 1; \
	  for parasitics in extracted placement; do \
	    DATABASE=$(CORRELATION_RESULTS)/6_final.odb PARASITICS=$$parasitics SPEF=$(CORRELATION_DIR)/extracted \
	    SDC=$(CORRELATION_CONSTRAINTS)/warp_top_$$mode.sdc ENDPOINTS=$(CORRELATION_DIR)/endpoints_$$mode.txt \
	    REPORT=$(CORRELATION_DIR)/$${parasitics}_$$mode.tsv \
	    SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(LAYPNR) -threads $(NUM_CORES) -exit flow/warp_top/endpoint_timing.tcl > $(CORRELATION_DIR)/$${parasitics}_$$mode.log 2>&1 \
	      || { tail -20 $(CORRELATION_DIR)/$${parasitics}_$$mode.log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/timing_correlation.py compare $(CORRELATION_SIGNOFF) $$mode $(CORRELATION_DIR)/placement_$$mode.tsv \
	    > $(CORRELATION_DIR)/placement_$$mode.txt || exit 1; \
	  tail -1 $(CORRELATION_DIR)/placement_$$mode.txt | sed 's/^/placement estimate: /'; \
	  $(PYTHON) scripts/timing_correlation.py compare $(CORRELATION_SIGNOFF) $$mode $(CORRELATION_DIR)/extracted_$$mode.tsv \
	    --tolerance 0.05 > $(CORRELATION_DIR)/extracted_$$mode.txt; status=$$?; \
	  tail -1 $(CORRELATION_DIR)/extracted_$$mode.txt; test $$status -eq 0 || exit 1; \
	done
