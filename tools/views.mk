# HAND-OFF VIEWS OF BOTH LEVELS

# Each level's views come from its final routed layout, which the stages in
# VIEWS_STAGES bring up to date first. VIEWS_TOP_RESULTS names the top's
# results, so that the ECO'd top's views can be written into a folder of
# their own. The other VIEWS_ settings name the lane's results, the lane's
# views and GDS as the top's flow read them, the top's flow configuration and
# netlist, and the folder of the constraints by mode, so that another build
# of both levels can write its views beside these.
VIEWS ?= build/views
VIEWS_WORK ?= $(VIEWS)_work
VIEWS_STAGES ?= lane-final top-final
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_LANE_RESULTS ?= $(LANE_RESULTS)
VIEWS_LANE_VIEWS ?= $(LANE_VIEWS)
VIEWS_LANE_GDS ?= $(LANE_GDS)
VIEWS_TOP_CONFIG ?= $(TOP_CONFIG)
VIEWS_TOP_NETLIST ?= $(TOP_NETLIST)
VIEWS_CONSTRAINTS ?= constraints
VIEWS_CORES ?= 4
VIEWS_CORNERS := fast typ slow
VIEWS_MODES := func shift

# The lane's views as the top's flow wrote them, and the top's LEFs and slow
# libraries with the lane's taken from there.
views_lane_view_files = $(patsubst $(LANE_VIEWS)/%,$(VIEWS_LANE_VIEWS)/%,$(LANE_VIEW_FILES))
views_top_lefs = $(patsubst $(abspath $(LANE_VIEWS))/%,$(abspath $(VIEWS_LANE_VIEWS))/%,$(TOP_LEFS))

views_src_warp_lane = $(VIEWS_LANE_RESULTS)
views_src_warp_top = $(VIEWS_TOP_RESULTS)
views_libs_warp_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LANE_BANK)_slow_1p08V_125C.lib
views_libs_warp_top = $(patsubst $(abspath $(LANE_VIEWS))/%,$(abspath $(VIEWS_LANE_VIEWS))/%,$(TOP_SLOW_LIBS))

views_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).spef _$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views views-check

views: $(VIEWS_STAGES)
	$(MAKE) --no-print-directory $(call views_files,warp_lane) $(call views_files,warp_top)
	ls -l $(VIEWS)/warp_lane $(VIEWS)/warp_top

# The parasitics come from openroad's extractor on the final DEF, since
# laypnr's own read the top's worst paths up to 75 ps apart from sign-off's
# (run warp_top-22). Each timing view is written in a session of its own:
# with several corners loaded, every view takes the slow clock to output,
# which hides hold misses at the next level up. The constraints lose their
# driving cell first, which the timing model would otherwise count into
# every arc. The lane's LEF, Liberty and SPEF are the ones that the top's
# flow and sign-off read, written the same way.

# $(1) level
define views_sdc_netlist
	for mode in $(VIEWS_MODES); do \
	  DATABASE=$(views_src_$(1))/6_final.odb LIBS="$(views_libs_$(1))" SPEF=$(VIEWS)/$(1)/$(1)_slow.spef \
	  SDC=$(VIEWS_CONSTRAINTS)/$(1)_$$mode.sdc OUTPUT=$(VIEWS)/$(1)/$(1)_$$mode.sdc \
	    $(LAYPNR) -threads $(VIEWS_CORES) -exit flow/common/write_views_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/sdc_$$mode.log; exit 1; }; \
	done

	cp $(views_src_$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds
	DATABASE=$(views_src_$(1))/6_final.odb NETLIST=$(VIEWS)/$(1)/$(1).v \
	  $(LAYPNR) -exit flow/common/write_views_netlist.tcl > $(VIEWS_WORK)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/netlist.log; exit 1; }
endef

$(call views_files,warp_lane) &: $(views_lane_view_files) $(VIEWS_LANE_RESULTS)/6_final.odb $(VIEWS_LANE_RESULTS)/6_final.gds \
		flow/common/write_views_sdc.tcl flow/common/write_views_netlist.tcl tools/views.mk
	rm -rf $(VIEWS_WORK)/warp_lane $(VIEWS)/warp_lane
	mkdir -p $(VIEWS_WORK)/warp_lane $(VIEWS)/warp_lane
	cp $(VIEWS_LANE_VIEWS)/warp_lane.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE_VIEWS)/warp_lane_$(corner).lib \
	  $(VIEWS_LANE_VIEWS)/warp_lane_$(corner).spef) $(VIEWS)/warp_lane/
	$(call views_sdc_netlist,warp_lane)

$(call views_files,warp_top) &: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.def \
		$(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP_RESULTS)/6_final.sdc $(views_lane_view_files) \
		flow/common/write_spef.tcl flow/common/write_views_sdc.tcl flow/common/write_views_netlist.tcl tools/views.mk
	rm -rf $(VIEWS_WORK)/warp_top $(VIEWS)/warp_top
	mkdir -p $(VIEWS_WORK)/warp_top/results/ihp-sg13g2/warp_top/base $(VIEWS)/warp_top

	DEF=$(VIEWS_TOP_RESULTS)/6_final.def LEFS="$(views_top_lefs)" SPEF=$(VIEWS)/warp_top/warp_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_splash -threads $(VIEWS_CORES) -exit flow/common/write_spef.tcl > $(VIEWS_WORK)/warp_top/spef.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/warp_top/spef.log; exit 1; }

	cp $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_WORK)/warp_top/results/ihp-sg13g2/warp_top/base/
	sed '/set_driving_cell/d' $(VIEWS_TOP_RESULTS)/6_final.sdc > $(VIEWS_WORK)/warp_top/results/ihp-sg13g2/warp_top/base/6_final.sdc
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS)/warp_top/warp_top_$$corner.spef $(VIEWS_WORK)/warp_top/results/ihp-sg13g2/warp_top/base/6_final.spef; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(VIEWS_TOP_CONFIG)) \
	    WORK_HOME=$(abspath $(VIEWS_WORK)/warp_top) \
	    OPENROAD_EXE=$(LAYPNR) \
	    NUM_CORES=$(VIEWS_CORES) \
	    ABSTRACT_SOURCE=6_final \
	    CORNERS=$$corner \
	    LANE_VIEWS=$(abspath $(VIEWS_LANE_VIEWS)) LANE_GDS=$(abspath $(VIEWS_LANE_GDS)) SYNTH_NETLIST_FILES=$(abspath $(VIEWS_TOP_NETLIST)) \
	    do-generate_abstract > $(VIEWS_WORK)/warp_top/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/warp_top/abstract_$$corner.log; exit 1; }; \
	  grep -q "read_spef" $(VIEWS_WORK)/warp_top/abstract_$$corner.log \
	    || { echo "the warp_top $$corner view was written without parasitics"; exit 1; }; \
	  cp $(VIEWS_WORK)/warp_top/results/ihp-sg13g2/warp_top/base/warp_top_$$corner.lib $(VIEWS)/warp_top/; \
	done
	cp $(VIEWS_WORK)/warp_top/results/ihp-sg13g2/warp_top/base/warp_top.lef $(VIEWS)/warp_top/
	$(call views_sdc_netlist,warp_top)

# CHECKS

# Each level's views against its final DEF and database: the LEF's size, pins
# and obstructions, arcs on every pin of each timing view, the SPEF on the
# netlist, and each timing view against its own level's port timing.
VIEWS_CHECK_WORK ?= $(VIEWS_WORK)/check
VIEWS_TIMING = $(LAYPNR) -threads $(VIEWS_CORES) -exit

views-check: views
	status=0; \
	$(PYTHON) scripts/check_views.py warp_lane $(VIEWS)/warp_lane $(VIEWS_LANE_RESULTS)/6_final.def \
	  --supply-layer TopMetal1 --timing "$(VIEWS_TIMING)" --libs "$(views_libs_warp_lane)" \
	  --database $(VIEWS_LANE_RESULTS)/6_final.odb --work $(VIEWS_CHECK_WORK)/warp_lane || status=1; \
	$(PYTHON) scripts/check_views.py warp_top $(VIEWS)/warp_top $(VIEWS_TOP_RESULTS)/6_final.def \
	  --supply-layer TopMetal2 --timing "$(VIEWS_TIMING)" --libs "$(views_libs_warp_top)" \
	  --database $(VIEWS_TOP_RESULTS)/6_final.odb --work $(VIEWS_CHECK_WORK)/warp_top || status=1; \
	exit $$status
