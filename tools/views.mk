# HAND-OFF VIEWS OF BOTH LEVELS

# Each level's views come from its final routed layout, which the stages in
# VIEWS_STAGES bring up to date first.
VIEWS ?= build/views
VIEWS_WORK ?= $(VIEWS)_work
VIEWS_STAGES ?= lane-final top-final
VIEWS_CORES ?= 4
VIEWS_CORNERS := fast typ slow
VIEWS_MODES := func shift

views_src_warp_lane = $(LANE_RESULTS)
views_src_warp_top = $(TOP_RESULTS)
views_config_warp_lane = $(LANE_CONFIG)
views_config_warp_top = $(TOP_CONFIG)
views_flow_warp_lane =
views_flow_warp_top = LANE_VIEWS=$(abspath $(LANE_VIEWS)) LANE_GDS=$(abspath $(LANE_GDS)) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST))
views_lefs_warp_lane = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_BANK_LEF)
views_lefs_warp_top = $(TOP_LEFS)
views_libs_warp_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LANE_BANK)_slow_1p08V_125C.lib
views_libs_warp_top = $(TOP_SLOW_LIBS)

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
# every arc.

# $(1) level
define views_level
$(call views_files,$(1)) &: $(views_src_$(1))/6_final.odb $(views_src_$(1))/6_final.def $(views_src_$(1))/6_final.gds \
		$(views_src_$(1))/6_final.sdc \
		flow/common/write_spef.tcl flow/common/write_views_sdc.tcl flow/common/write_views_netlist.tcl tools/views.mk
	rm -rf $(VIEWS_WORK)/$(1) $(VIEWS)/$(1)
	mkdir -p $(VIEWS_WORK)/$(1)/results/ihp-sg13g2/$(1)/base $(VIEWS)/$(1)

	DEF=$(views_src_$(1))/6_final.def LEFS="$(views_lefs_$(1))" SPEF=$(VIEWS)/$(1)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_splash -threads $(VIEWS_CORES) -exit flow/common/write_spef.tcl > $(VIEWS_WORK)/$(1)/spef.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/spef.log; exit 1; }

	cp $(views_src_$(1))/6_final.odb $(VIEWS_WORK)/$(1)/results/ihp-sg13g2/$(1)/base/
	sed '/set_driving_cell/d' $(views_src_$(1))/6_final.sdc > $(VIEWS_WORK)/$(1)/results/ihp-sg13g2/$(1)/base/6_final.sdc
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS)/$(1)/$(1)_$$$$corner.spef $(VIEWS_WORK)/$(1)/results/ihp-sg13g2/$(1)/base/6_final.spef; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(views_config_$(1))) \
	    WORK_HOME=$(abspath $(VIEWS_WORK)/$(1)) \
	    OPENROAD_EXE=$(LAYPNR) \
	    NUM_CORES=$(VIEWS_CORES) \
	    ABSTRACT_SOURCE=6_final \
	    CORNERS=$$$$corner \
	    $(views_flow_$(1)) \
	    do-generate_abstract > $(VIEWS_WORK)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	  grep -q "read_spef" $(VIEWS_WORK)/$(1)/abstract_$$$$corner.log \
	    || { echo "the $(1) $$$$corner view was written without parasitics"; exit 1; }; \
	  cp $(VIEWS_WORK)/$(1)/results/ihp-sg13g2/$(1)/base/$(1)_$$$$corner.lib $(VIEWS)/$(1)/; \
	done
	cp $(VIEWS_WORK)/$(1)/results/ihp-sg13g2/$(1)/base/$(1).lef $(VIEWS)/$(1)/

	for mode in $(VIEWS_MODES); do \
	  DATABASE=$(views_src_$(1))/6_final.odb LIBS="$(views_libs_$(1))" SPEF=$(VIEWS)/$(1)/$(1)_slow.spef \
	  SDC=constraints/$(1)_$$$$mode.sdc OUTPUT=$(VIEWS)/$(1)/$(1)_$$$$mode.sdc \
	    $(LAYPNR) -threads $(VIEWS_CORES) -exit flow/common/write_views_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)/sdc_$$$$mode.log; exit 1; }; \
	done

	cp $(views_src_$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds
	DATABASE=$(views_src_$(1))/6_final.odb NETLIST=$(VIEWS)/$(1)/$(1).v \
	  $(LAYPNR) -exit flow/common/write_views_netlist.tcl > $(VIEWS_WORK)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/netlist.log; exit 1; }
endef

$(eval $(call views_level,warp_lane))
$(eval $(call views_level,warp_top))

# CHECKS

# Each level's views against its final DEF and database: the LEF's size, pins
# and obstructions, arcs on every pin of each timing view, the SPEF on the
# netlist, and each timing view against its own level's port timing.
VIEWS_CHECK_WORK ?= $(VIEWS_WORK)/check
VIEWS_TIMING = $(LAYPNR) -threads $(VIEWS_CORES) -exit

views-check:
	status=0; \
	$(PYTHON) scripts/check_views.py warp_lane $(VIEWS)/warp_lane $(LANE_RESULTS)/6_final.def \
	  --supply-layer TopMetal1 --timing "$(VIEWS_TIMING)" --libs "$(views_libs_warp_lane)" \
	  --database $(LANE_RESULTS)/6_final.odb --work $(VIEWS_CHECK_WORK)/warp_lane || status=1; \
	$(PYTHON) scripts/check_views.py warp_top $(VIEWS)/warp_top $(TOP_RESULTS)/6_final.def \
	  --supply-layer TopMetal2 --timing "$(VIEWS_TIMING)" --libs "$(views_libs_warp_top)" \
	  --database $(TOP_RESULTS)/6_final.odb --work $(VIEWS_CHECK_WORK)/warp_top || status=1; \
	exit $$status
