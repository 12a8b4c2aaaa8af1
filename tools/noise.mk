# NOISE BOUND

# laypnr times the flat design for each net's least transition; the bound and
# the margins are Python with ngspice. The margins table is generated and
# committed; noise-margins writes it again from the kit's models. Inputs are
# the levels and constraints of signoff_own.mk. NOISE_DAMAGE = reset-coupling
# raises one reset net's coupling in a copy of the top's parasitics, which
# must fail.
.PHONY: noise-margins noise-bound
NOISE_DIR = $(OWN_DIR)/noise
NOISE_DAMAGE ?=
NOISE_MARGINS := doc/noise_margins.csv
NOISE_CORNERS := slow fast
NOISE_KIT := $(PDK_ROOT)/ihp-sg13g2
NOISE_CELLS_SPICE := $(NOISE_KIT)/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
NOISE_SPICEINIT := $(NOISE_KIT)/libs.tech/ngspice/.spiceinit

noise-margins: $(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST)
	mkdir -p $(NOISE_DIR)/margins
	$(PYTHON) scripts/noise_margins.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_LANE_NETLIST) \
	  --cells-spice $(NOISE_CELLS_SPICE) --cells-liberty $(OWN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --sram-cdl $(NOISE_KIT)/libs.ref/sg13g2_sram/cdl --spiceinit $(NOISE_SPICEINIT) --work $(NOISE_DIR)/margins \
	  --out $(NOISE_MARGINS) --threads $(OWN_THREADS) --generator "make noise-margins (scripts/noise_margins.py)"

# $(1) corner
define noise_transitions
	MODE=func CORNER=$(1) LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(1))" SDC=$(OWN_CONSTRAINTS)/warp_top_func.sdc \
	TOP_NETLIST=$(NOISE_DIR)/inputs/warp_top.v LANE_NETLIST=$(NOISE_DIR)/inputs/warp_lane.v \
	TOP_SPEF=$(NOISE_DIR)/inputs/warp_top_$(1).spef LANE_SPEF=$(NOISE_DIR)/inputs/warp_lane_$(1).spef \
	OUT=$(NOISE_DIR)/$(1).transitions \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/net_transitions.tcl > $(NOISE_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(NOISE_DIR)/$(1).log; echo "NOISE BOUND FAIL: the $(1) timing run failed"; exit 1; }

endef

noise-bound: $(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST)
	rm -rf $(NOISE_DIR)/inputs $(NOISE_DIR)/bound
	mkdir -p $(NOISE_DIR)/inputs
	@echo "top:  $(OWN_TOP_FROM)"
	@echo "lane: $(OWN_LANE_FROM)"
	@test "$(OWN_TOP_FROM)" != none || { echo "NOISE BOUND FAIL: the top is not routed"; exit 1; }
	@$(call own_copy,$(OWN_TOP_NETLIST),$(NOISE_DIR)/inputs/warp_top.v)
	@$(call own_copy,$(OWN_LANE_NETLIST),$(NOISE_DIR)/inputs/warp_lane.v)
	@$(foreach corner,$(NOISE_CORNERS),$(call own_copy,$(call own_top_spef,$(corner)),$(NOISE_DIR)/inputs/warp_top_$(corner).spef);)
	@$(foreach corner,$(NOISE_CORNERS),$(call own_copy,$(call own_lane_spef,$(corner)),$(NOISE_DIR)/inputs/warp_lane_$(corner).spef);)
	$(foreach corner,$(NOISE_CORNERS),$(call noise_transitions,$(corner)))
	$(PYTHON) scripts/noise_bound.py \
	  $(foreach level,top lane,$(foreach corner,$(NOISE_CORNERS),--$(level)-spef-$(corner) $(NOISE_DIR)/inputs/warp_$(level)_$(corner).spef)) \
	  $(foreach corner,$(NOISE_CORNERS),--transitions-$(corner) $(NOISE_DIR)/$(corner).transitions --liberty-$(corner) $(call flat_libs,$(corner))) \
	  --margins $(NOISE_MARGINS) --sdc $(OWN_CONSTRAINTS)/warp_top_func.sdc --cells-spice $(NOISE_CELLS_SPICE) \
	  --spiceinit $(NOISE_SPICEINIT) --work $(NOISE_DIR)/bound --report $(NOISE_DIR)/noise_bound.rpt \
	  $(if $(NOISE_DAMAGE),--damage $(NOISE_DAMAGE))
