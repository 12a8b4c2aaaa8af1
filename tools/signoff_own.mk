# TOOLS

# laypnr times the flat design, writes the top's netlist and estimated wires
# from its layout databases, and runs the floorplan check; Poppy simulates the
# netlists for the latencies, with the kit's cell models and no delays.
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
PYTHON ?= python3
OWN_THREADS ?= 4
OWN_DIR ?= build/own
OWN_PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: flat-timing latency-netlist top-check-own

# LEVELS

# Each level's netlist is its hand-off netlist, written from the final
# database with the antenna diodes that the parasitics join. Its parasitics
# are those of its whole sign-off run, where that run has left them, and the
# hand-off SPEF otherwise, which is extracted the same way. The DEF is the
# one that sign-off reads.
OWN_TOP_SIGNOFF ?= build/signoff_top
OWN_LANE_SIGNOFF ?= build/signoff_lane
OWN_TOP_RESULTS ?= build/flow_top/results/ihp-sg13g2/warp_top/base
OWN_LANE_RESULTS ?= build/flow_lane/results/ihp-sg13g2/warp_lane/base
OWN_TOP_VIEWS ?= build/views/warp_top
OWN_LANE_VIEWS ?= build/views/warp_lane
OWN_CORNER_slow := slow_1p08V_125C
OWN_CORNER_fast := fast_1p32V_m40C

# The folder of both levels' constraints by mode (warp_top_func.sdc and so
# on), and the clk period of its functional mode.
OWN_CONSTRAINTS ?= constraints
OWN_PERIOD = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) \[get_ports clk\]$$/\1/p' $(OWN_CONSTRAINTS)/warp_top_func.sdc 2>/dev/null)

OWN_LANE_NETLIST := $(OWN_LANE_VIEWS)/warp_lane.v
ifneq ($(wildcard $(OWN_LANE_SIGNOFF)/parasitics/$(OWN_CORNER_slow).spef),)
OWN_LANE_FROM := netlist $(OWN_LANE_NETLIST), parasitics of sign-off run $(OWN_LANE_SIGNOFF)
own_lane_spef = $(OWN_LANE_SIGNOFF)/parasitics/$(OWN_CORNER_$(1)).spef
else
OWN_LANE_FROM := hand-off netlist and parasitics $(OWN_LANE_VIEWS)
own_lane_spef = $(OWN_LANE_VIEWS)/warp_lane_$(1).spef
endif

ifneq ($(wildcard $(OWN_TOP_RESULTS)/6_final.def),)
OWN_TOP_NETLIST := $(OWN_TOP_VIEWS)/warp_top.v
ifneq ($(wildcard $(OWN_TOP_SIGNOFF)/parasitics/$(OWN_CORNER_slow).spef),)
OWN_TOP_FROM := netlist $(OWN_TOP_NETLIST), parasitics of sign-off run $(OWN_TOP_SIGNOFF)
own_top_spef = $(OWN_TOP_SIGNOFF)/parasitics/$(OWN_CORNER_$(1)).spef
else
OWN_TOP_FROM := hand-off netlist and parasitics $(OWN_TOP_VIEWS)
own_top_spef = $(OWN_TOP_VIEWS)/warp_top_$(1).spef
endif
else
OWN_TOP_FROM := none
endif

# Newest placed or routed database of the top, for the runs that may take a
# layout before it is routed.
OWN_TOP_STAGES := 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb
own_newest = $(if $(1),$(firstword $(shell ls -t $(1))))
OWN_TOP_DATABASE ?= $(call own_newest,$(wildcard $(addprefix $(OWN_TOP_RESULTS)/,$(OWN_TOP_STAGES))))

# FLAT TIMING

# Setup and hold of every path across the lanes' boundaries, with the lane
# netlists linked under u_lane0 to u_lane3 and each level's parasitics, one
# timing run for each corner and mode, setup and hold in each run. The typical
# corner is timed here only, so the bus plan and the crosstalk bound keep
# their slow and fast runs. The inputs are copied first, so that a
# flow that writes its results meanwhile can't mix two runs. FLAT_TOP =
# placed times the newest placed top on wires estimated from its placement,
# before the top is routed. FLAT_DAMAGE = lane-spef cuts the lanes' SPEF after
# its first net, and period cuts the functional clock from the period of
# OWN_CONSTRAINTS to 5 ns; either run must fail.
FLAT_DIR := $(OWN_DIR)/flat
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_TOP ?= routed
FLAT_DAMAGE ?=
FLAT_DAMAGE_PERIOD := 5.0
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TIMING_CORNERS := slow typ fast
FLAT_TIMING_RUNS := $(words $(foreach corner,$(FLAT_TIMING_CORNERS),$(FLAT_MODES)))
OWN_CORNER_typ := typ_1p20V_25C
FLAT_SRAM_CORNER_slow := slow_1p08V_125C
FLAT_SRAM_CORNER_typ := typ_1p20V_25C
FLAT_SRAM_CORNER_fast := fast_1p32V_m55C
flat_libs = $(OWN_PLATFORM)/lib/sg13g2_stdcell_$(OWN_CORNER_$(1)).lib \
	$(foreach sram,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lib/$(sram)_$(FLAT_SRAM_CORNER_$(1)).lib)
FLAT_LEFS := $(OWN_PLATFORM)/lef/sg13g2_tech.lef $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lef/$(sram).lef)
flat_sdc = $(if $(filter period,$(FLAT_DAMAGE)),$(FLAT_DIR)/warp_top_$(1).sdc,$(OWN_CONSTRAINTS)/warp_top_$(1).sdc)

ifeq ($(FLAT_TOP),placed)
FLAT_TOP_FROM := placed database $(OWN_TOP_DATABASE), wires estimated from the placement
else
FLAT_TOP_FROM := $(OWN_TOP_FROM)
endif

# $(1) file, $(2) its copy
own_copy = if [ -f "$(1)" ]; then cp -p $(1) $(2); else echo "FLAT TIMING FAIL: no file '$(1)'"; fi

# $(1) corner, $(2) mode
define flat_corner_mode
	@echo "timing $(2) at $(1)"
	@MODE=$(2) CORNER=$(1) LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(1))" SDC=$(call flat_sdc,$(2)) \
	TOP_NETLIST=$(FLAT_INPUTS)/warp_top.v TOP_SPEF=$(FLAT_INPUTS)/warp_top_$(1).spef \
	LANE_NETLIST=$(FLAT_INPUTS)/warp_lane.v LANE_SPEF=$(FLAT_INPUTS)/warp_lane_$(1).spef \
	REPORT=$(FLAT_DIR)/$(2)_$(1).rpt \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(2)_$(1).log 2>&1; \
	echo $$? > $(FLAT_DIR)/$(2)_$(1).status; \
	grep -E "^FAIL" $(FLAT_DIR)/$(2)_$(1).log | head -6; \
	grep -E "^(FLAT TIMING|TOTAL)" $(FLAT_DIR)/$(2)_$(1).log || tail -3 $(FLAT_DIR)/$(2)_$(1).log

endef

flat-timing: $(OWN_LANE_NETLIST) $(if $(filter placed,$(FLAT_TOP)),,$(OWN_TOP_NETLIST))
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_INPUTS)
	@echo "top:  $(FLAT_TOP_FROM)"
	@echo "lane: $(OWN_LANE_FROM)"
ifeq ($(FLAT_TOP),placed)
	test -n "$(OWN_TOP_DATABASE)" || { echo "FLAT TIMING FAIL: the top has no placed database"; exit 1; }
	ESTIMATE_DATABASE=$(OWN_TOP_DATABASE) LIBS="$(call flat_libs,slow)" LANE_LIB=$(OWN_LANE_VIEWS)/warp_lane_slow.lib \
	PLATFORM_DIR=$(OWN_PLATFORM) TOP_NETLIST=$(FLAT_INPUTS)/warp_top.v TOP_SPEF=$(FLAT_INPUTS)/warp_top_slow.spef \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/estimate.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/estimate.log; exit 1; }
	$(foreach corner,$(filter-out slow,$(FLAT_TIMING_CORNERS)),cp -p $(FLAT_INPUTS)/warp_top_slow.spef $(FLAT_INPUTS)/warp_top_$(corner).spef;)
else
	@$(call own_copy,$(OWN_TOP_NETLIST),$(FLAT_INPUTS)/warp_top.v)
	@$(foreach corner,$(FLAT_TIMING_CORNERS),$(call own_copy,$(call own_top_spef,$(corner)),$(FLAT_INPUTS)/warp_top_$(corner).spef);)
endif
	@$(call own_copy,$(OWN_LANE_NETLIST),$(FLAT_INPUTS)/warp_lane.v)
	@$(foreach corner,$(FLAT_TIMING_CORNERS),$(call own_copy,$(call own_lane_spef,$(corner)),$(FLAT_INPUTS)/warp_lane_$(corner).spef);)
ifeq ($(filter lane-spef,$(FLAT_DAMAGE)),lane-spef)
	for corner in $(FLAT_TIMING_CORNERS); do \
	  sed -n '1,/^\*END/p' $(FLAT_INPUTS)/warp_lane_$$corner.spef > $(FLAT_INPUTS)/cut.spef; \
	  mv $(FLAT_INPUTS)/cut.spef $(FLAT_INPUTS)/warp_lane_$$corner.spef; \
	done
endif
ifeq ($(filter period,$(FLAT_DAMAGE)),period)
	@awk 'BEGIN { exit !("$(OWN_PERIOD)" + 0 > $(FLAT_DAMAGE_PERIOD)) }' \
	  || { echo "FLAT TIMING FAIL: the functional clk period '$(OWN_PERIOD)' of $(OWN_CONSTRAINTS) is not above $(FLAT_DAMAGE_PERIOD) ns to cut"; exit 1; }
	for mode in $(FLAT_MODES); do \
	  sed 's/-name clk -period $(OWN_PERIOD)/-name clk -period $(FLAT_DAMAGE_PERIOD)/' $(OWN_CONSTRAINTS)/warp_top_$$mode.sdc > $(FLAT_DIR)/warp_top_$$mode.sdc; \
	done
	! cmp -s $(OWN_CONSTRAINTS)/warp_top_func.sdc $(FLAT_DIR)/warp_top_func.sdc \
	  || { echo "FLAT TIMING FAIL: the functional clock period was not found to cut"; exit 1; }
endif
	$(foreach corner,$(FLAT_TIMING_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_corner_mode,$(corner),$(mode))))
	@{ echo "top:  $(FLAT_TOP_FROM)"; echo "lane: $(OWN_LANE_FROM)"; \
	   cd $(FLAT_INPUTS) && sha256sum * | awk '{print "  " substr($$1, 1, 12), $$2}'; cd $(CURDIR); \
	   echo "SPEF warnings on pins that the netlists lack: $$(grep -c 'STA-16\(47\|54\)' $(FLAT_DIR)/func_slow.log)"; \
	   printf '%-6s %-5s %8s %8s %9s %8s %8s %9s\n' mode corner "setup at" worst TNS "hold at" worst total; \
	   for mode in $(FLAT_MODES); do for corner in $(FLAT_TIMING_CORNERS); do \
	     grep -h "^TOTAL" $(FLAT_DIR)/$${mode}_$$corner.log || echo "TOTAL $$mode $$corner setup - - - hold - - -"; \
	   done; done | awk '{printf "%-6s %-5s %8s %8s %9s %8s %8s %9s\n", $$2, $$3, $$5, $$6, $$7, $$9, $$10, $$11}'; \
	} | tee $(FLAT_DIR)/summary.txt
	@failed=0; \
	for corner in $(FLAT_TIMING_CORNERS); do for mode in $(FLAT_MODES); do \
	  test "$$(cat $(FLAT_DIR)/$${mode}_$$corner.status 2>/dev/null)" = 0 || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS ($(FLAT_TIMING_RUNS) corner and mode runs)"; \
	else echo "FLAT TIMING FAIL ($$failed of $(FLAT_TIMING_RUNS) corner and mode runs)"; exit 1; fi

# BUS PLAN

# Every bus across a lane boundary, lane by lane: its cells and wires from the
# top's routed DEF, the way from each lane port to its first register from
# the lane's, and the slack of its paths by flat timing on each level's
# netlist and parasitics, setup at slow and hold at fast in both modes. The
# DEFs come from the same runs as the netlists. The lane's budgets are
# derived from the plan first, and the run fails unless the constraints and
# the sign-off configuration carry them. Each timing run is repeated on the
# parasitics that crosstalk-bound leaves in BUS_PLAN_BOUND, with the data
# nets' coupling counted twice at slow and not at all at fast, and the top
# must keep every lane budget both ways. The run fails when that folder holds
# no such parasitics, when its run timed other netlists or parasitics, or when
# its own check of the rewritten parasitics or of the clocks failed, or when
# it timed other constraints. The ceiling is a third of the clk period of
# OWN_CONSTRAINTS, and a derived budget over it fails the run at its report,
# after the measures. BUS_PLAN_LANE_CONFIG is the lane's sign-off
# configuration, whose port budgets must equal the derived ones.
# BUS_PLAN_LEAST_SPARE is the setup spare in ns that the top must keep under
# the bound on every lane port; at 0 only an exceeded budget fails.
# BUS_PLAN_DAMAGE = lane takes u_lane2 out of the copy of the top's DEF, and
# budgets takes 0.5 ns off the fill, command and weight budgets in the copy of
# the lane's functional constraints; either run must fail.
.PHONY: bus-plan
BUS_PLAN_DIR := $(OWN_DIR)/bus_plan
BUS_PLAN_INPUTS := $(BUS_PLAN_DIR)/inputs
BUS_PLAN_REPORT ?= $(BUS_PLAN_DIR)/bus_plan.rpt
BUS_PLAN_DAMAGE ?=
BUS_PLAN_LANE_LEF ?= build/flow_top/lane_views/warp_lane.lef
BUS_PLAN_LANE_CONFIG ?= signoff/warp_lane.toml
BUS_PLAN_LEAST_SPARE ?= 0
# The lane's budgets as plain numbers, from its stand-alone constraints.
BUS_PLAN_BUDGETS ?= build/views/warp_lane/warp_lane
BUS_PLAN_BOUND ?= $(OWN_DIR)/crosstalk
BUS_PLAN_CASES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
# what the crosstalk bound run must have timed, as copied into its inputs
BUS_PLAN_BOUND_INPUTS := warp_top.v warp_lane.v $(foreach corner,$(FLAT_CORNERS),warp_top_$(corner).spef warp_lane_$(corner).spef)

BUS_PLAN_TOP_DEF := $(OWN_TOP_RESULTS)/6_final.def
BUS_PLAN_LANE_DEF := $(OWN_LANE_RESULTS)/6_final.def

# $(1) file, $(2) its copy
bus_plan_copy = if [ -f "$(1)" ]; then cp -p $(1) $(2); else echo "BUS PLAN FAIL: no file '$(1)'"; exit 1; fi

# $(1) step, $(2) log, then the step's settings
bus_plan_step = STEP=$(1) $(3) $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/bus_plan.tcl > $(BUS_PLAN_DIR)/$(2).log 2>&1 \
	  || { grep -E "BUS PLAN FAIL|Error" $(BUS_PLAN_DIR)/$(2).log || tail -5 $(BUS_PLAN_DIR)/$(2).log; exit 1; }

# $(1) level, $(2) mode, $(3) corner, $(4) nominal or bound
bus_plan_spef = $(BUS_PLAN_INPUTS)/warp_$(1)_$(if $(filter bound,$(4)),$(2)_$(3)_bound,$(3)).spef

# $(1) mode, $(2) corner, $(3) nominal or bound
define bus_plan_timing
	@echo "timing $(1) at $(2), $(3) parasitics"
	@$(call bus_plan_step,timing,$(1)_$(2)_$(3),MODE=$(1) CORNER=$(2) PARASITICS=$(3) LEFS="$(FLAT_LEFS)" \
	  LIBS="$(call flat_libs,$(2))" SDC=$(OWN_CONSTRAINTS)/warp_top_$(1).sdc TOP_NETLIST=$(BUS_PLAN_INPUTS)/warp_top.v \
	  TOP_SPEF=$(call bus_plan_spef,top,$(1),$(2),$(3)) LANE_NETLIST=$(BUS_PLAN_INPUTS)/warp_lane.v \
	  LANE_SPEF=$(call bus_plan_spef,lane,$(1),$(2),$(3)) TOP_DATA=$(BUS_PLAN_DIR)/top.data \
	  LANE_BUDGETS=$(BUS_PLAN_INPUTS)/warp_lane_$(1).sdc OUT=$(BUS_PLAN_DIR)/$(1)_$(2)_$(3).data)

endef

bus-plan: $(BUS_PLAN_BUDGETS)_func.sdc $(BUS_PLAN_BUDGETS)_shift.sdc $(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST)
	rm -rf $(BUS_PLAN_DIR)
	mkdir -p $(BUS_PLAN_INPUTS)
	@echo "top:  $(OWN_TOP_FROM), $(BUS_PLAN_TOP_DEF)"
	@echo "lane: $(OWN_LANE_FROM), $(BUS_PLAN_LANE_DEF)"
	@echo "bound: $(BUS_PLAN_BOUND)"
	@test "$(OWN_TOP_FROM)" != none || { echo "BUS PLAN FAIL: the top is not routed"; exit 1; }
	@$(call bus_plan_copy,$(BUS_PLAN_TOP_DEF),$(BUS_PLAN_INPUTS)/warp_top.def)
	@$(call bus_plan_copy,$(BUS_PLAN_LANE_DEF),$(BUS_PLAN_INPUTS)/warp_lane.def)
	@$(call bus_plan_copy,$(OWN_TOP_NETLIST),$(BUS_PLAN_INPUTS)/warp_top.v)
	@$(call bus_plan_copy,$(OWN_LANE_NETLIST),$(BUS_PLAN_INPUTS)/warp_lane.v)
	@$(foreach corner,$(FLAT_CORNERS),$(call bus_plan_copy,$(call own_top_spef,$(corner)),$(BUS_PLAN_INPUTS)/warp_top_$(corner).spef);)
	@$(foreach corner,$(FLAT_CORNERS),$(call bus_plan_copy,$(call own_lane_spef,$(corner)),$(BUS_PLAN_INPUTS)/warp_lane_$(corner).spef);)
	@$(foreach mode,$(FLAT_MODES),$(call bus_plan_copy,$(BUS_PLAN_BUDGETS)_$(mode).sdc,$(BUS_PLAN_INPUTS)/warp_lane_$(mode).sdc);)
	@for file in $(BUS_PLAN_BOUND_INPUTS); do \
	  test -f $(BUS_PLAN_BOUND)/inputs/$$file \
	    || { echo "BUS PLAN FAIL: no crosstalk bound run in $(BUS_PLAN_BOUND) (no inputs/$$file), so budget use under the bound can't be measured; run make crosstalk-bound on the same inputs first"; exit 1; }; \
	  cmp -s $(BUS_PLAN_BOUND)/inputs/$$file $(BUS_PLAN_INPUTS)/$$file \
	    || { echo "BUS PLAN FAIL: the crosstalk bound run in $(BUS_PLAN_BOUND) timed another $$file"; exit 1; }; \
	done
	@for mode in $(FLAT_MODES); do \
	  sdc=$(OWN_CONSTRAINTS)/warp_top_$$mode.sdc; \
	  sum=$$(sha256sum $$sdc 2>/dev/null | cut -c1-12); \
	  test -n "$$sum" || { echo "BUS PLAN FAIL: no file '$$sdc'"; exit 1; }; \
	  grep -q "^  $$sum " $(BUS_PLAN_BOUND)/summary.txt 2>/dev/null \
	    || { echo "BUS PLAN FAIL: the crosstalk bound run in $(BUS_PLAN_BOUND) did not time $$sdc"; exit 1; }; \
	done
	@for case in $(BUS_PLAN_CASES); do \
	  log=$(BUS_PLAN_BOUND)/$${case}_bound.log; \
	  named=$$(echo $$case | tr _ ' '); \
	  for level in top lane; do \
	    test -s $(BUS_PLAN_BOUND)/$${case}_$$level.spef \
	      || { echo "BUS PLAN FAIL: no bounded parasitics $(BUS_PLAN_BOUND)/$${case}_$$level.spef; run make crosstalk-bound first"; exit 1; }; \
	  done; \
	  grep -q "^PARASITICS $$named: " $$log 2>/dev/null && grep -q "^CLOCK ARRIVALS $$named: " $$log \
	    || { echo "BUS PLAN FAIL: the crosstalk bound run has no check of its $$named parasitics and clocks ($$log)"; exit 1; }; \
	  if grep "^FAIL" $$log | grep -qv "^FAIL  \(setup\|hold\) slack "; then \
	    echo "BUS PLAN FAIL: the crosstalk bound run of $$named failed on more than slack:"; \
	    grep "^FAIL" $$log | grep -v "^FAIL  \(setup\|hold\) slack " | head -3; exit 1; \
	  fi; \
	  for level in top lane; do \
	    ln -f $(BUS_PLAN_BOUND)/$${case}_$$level.spef $(BUS_PLAN_INPUTS)/warp_$${level}_$${case}_bound.spef 2>/dev/null \
	      || cp -p $(BUS_PLAN_BOUND)/$${case}_$$level.spef $(BUS_PLAN_INPUTS)/warp_$${level}_$${case}_bound.spef || exit 1; \
	  done; \
	done
	@echo "budgets from the plan"
	@PLATFORM_DIR=$(OWN_PLATFORM) $(PYTHON) scripts/lane_budgets.py --lane-lef $(BUS_PLAN_LANE_LEF) \
	  --top-def $(BUS_PLAN_INPUTS)/warp_top.def --check --tcl $(BUS_PLAN_DIR)/derived.tcl \
	  --func-sdc $(OWN_CONSTRAINTS)/warp_lane_func.sdc --shift-sdc $(OWN_CONSTRAINTS)/warp_lane_shift.sdc \
	  --toml $(BUS_PLAN_LANE_CONFIG) > $(BUS_PLAN_DIR)/derived.log 2>&1; \
	status=$$?; \
	grep -E "FAIL|OVER|^note|^  " $(BUS_PLAN_DIR)/derived.log; \
	test $$status -eq 0 -o $$status -eq 3 || { tail -5 $(BUS_PLAN_DIR)/derived.log; exit 1; }
ifeq ($(BUS_PLAN_DAMAGE),lane)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 - 1, ";"; next } /^ *- u_lane2 / { next } \
	  { gsub(/ \( u_lane2 [^)]*\)/, ""); print }' $(BUS_PLAN_INPUTS)/warp_top.def > $(BUS_PLAN_INPUTS)/damaged.def
	mv $(BUS_PLAN_INPUTS)/damaged.def $(BUS_PLAN_INPUTS)/warp_top.def
else ifeq ($(BUS_PLAN_DAMAGE),budgets)
	awk '/^set_input_delay [0-9.]+ .* -max .*\[get_ports \{(fill_|cmd_)/ { $$2 = sprintf("%.4f", $$2 - 0.5) } { print }' \
	  $(BUS_PLAN_INPUTS)/warp_lane_func.sdc > $(BUS_PLAN_INPUTS)/damaged.sdc
	! cmp -s $(BUS_PLAN_INPUTS)/damaged.sdc $(BUS_PLAN_INPUTS)/warp_lane_func.sdc \
	  || { echo "BUS PLAN FAIL: no fill, command or weight budget was found to cut"; exit 1; }
	mv $(BUS_PLAN_INPUTS)/damaged.sdc $(BUS_PLAN_INPUTS)/warp_lane_func.sdc
else ifneq ($(BUS_PLAN_DAMAGE),)
	@echo "BUS PLAN FAIL: unknown BUS_PLAN_DAMAGE '$(BUS_PLAN_DAMAGE)'"; exit 1
endif
	@echo "top layout"
	@$(call bus_plan_step,top,top,LEFS="$(FLAT_LEFS) $(BUS_PLAN_LANE_LEF)" LIBS="$(call flat_libs,slow)" \
	  DEF=$(BUS_PLAN_INPUTS)/warp_top.def OUT=$(BUS_PLAN_DIR)/top.data)
	@echo "lane layout"
	@$(call bus_plan_step,lane,lane,LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,slow)" \
	  DEF=$(BUS_PLAN_INPUTS)/warp_lane.def OUT=$(BUS_PLAN_DIR)/lane.data)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call bus_plan_timing,$(mode),$(corner),nominal)))
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call bus_plan_timing,$(mode),$(corner),bound)))
	@STEP=report TOP_DATA=$(BUS_PLAN_DIR)/top.data LANE_DATA=$(BUS_PLAN_DIR)/lane.data \
	  TIMING_DATA="$(foreach case,$(BUS_PLAN_CASES),$(BUS_PLAN_DIR)/$(case)_nominal.data)" \
	  BOUND_DATA="$(foreach case,$(BUS_PLAN_CASES),$(BUS_PLAN_DIR)/$(case)_bound.data)" \
	  DERIVED=$(BUS_PLAN_DIR)/derived.tcl REPORT=$(BUS_PLAN_REPORT) LEAST_SPARE=$(BUS_PLAN_LEAST_SPARE) \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/bus_plan.tcl > $(BUS_PLAN_DIR)/report.log 2>&1; \
	status=$$?; \
	test ! -f $(BUS_PLAN_REPORT) || { echo ""; echo "INPUTS"; echo "top:  $(OWN_TOP_FROM)"; echo "lane: $(OWN_LANE_FROM)"; \
	   echo "bound: crosstalk bound run in $(BUS_PLAN_BOUND)"; \
	   sha256sum $(foreach mode,$(FLAT_MODES),$(OWN_CONSTRAINTS)/warp_top_$(mode).sdc) | awk '{print "  " substr($$1, 1, 12), $$2}'; \
	   (cd $(BUS_PLAN_INPUTS) && sha256sum * | awk '{print "  " substr($$1, 1, 12), $$2}'); } >> $(BUS_PLAN_REPORT); \
	test $$status -eq 0 || { grep -E "BUS PLAN FAIL|Error" $(BUS_PLAN_DIR)/report.log || tail -5 $(BUS_PLAN_DIR)/report.log; exit 1; }
	@sed -n '/^LONG RUNS/,/^PATHS AT THE TOP/p' $(BUS_PLAN_REPORT) | head -n -1
	@sed -n '/^SLACK/,/^worst paths/p' $(BUS_PLAN_REPORT) | head -n -1
	@grep -E "^(budgets exceeded|spare under the bound)" $(BUS_PLAN_REPORT)
	@tail -1 $(BUS_PLAN_DIR)/report.log

# LATENCIES ON THE NETLISTS

# The routed top with the routed lanes bound under its lane instances; until
# the top is routed, its newest placed database stands in, and the run says
# so. LATENCY_DAMAGE = fill-station bypasses lane 2's fill station valid flop,
# and pixel-stage one stage of the output pipeline's valid; either run must fail.
# LATENCY_BENCH is the folder of the bench's AHB master and field-store model.
# LATENCY_CLOCK_PERIOD, when set, runs a copy of the testbench with that clk
# period in ns; the latencies are counted in cycles of it.
LATENCY_DIR := $(OWN_DIR)/latency
LATENCY_SEED ?= 1
LATENCY_DAMAGE ?=
LATENCY_BENCH ?= build/eco1/src/tb
LATENCY_CLOCK_PERIOD ?=
LATENCY_TESTBENCH = $(if $(LATENCY_CLOCK_PERIOD),$(LATENCY_DIR)/latency_tb.sv,tests/latency_tb.sv)
LATENCY_BYPASS_fill-station := g_fill_station[2].u_fill_station.fill_valid$$_DFF_PP0_
LATENCY_BYPASS_pixel-stage := u_output_fifo.pixel_stage[4]$$_DFF_PP0_
LATENCY_SRAM_MODELS := $(OWN_KIT)/sg13g2_sram/verilog
LATENCY_CELL_MODELS := $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach sram,$(OWN_SRAMS),$(LATENCY_SRAM_MODELS)/$(sram).v) \
	$(LATENCY_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LATENCY_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

ifeq ($(OWN_TOP_FROM),none)
LATENCY_TOP_NETLIST := $(LATENCY_DIR)/placed/warp_top.v
LATENCY_TOP_FROM := placed database $(OWN_TOP_DATABASE) (the top is not routed yet)
else
LATENCY_TOP_NETLIST := $(OWN_TOP_NETLIST)
LATENCY_TOP_FROM := $(OWN_TOP_FROM)
endif

latency-netlist: $(OWN_LANE_NETLIST) $(filter-out $(LATENCY_DIR)/%,$(LATENCY_TOP_NETLIST))
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)/placed
	@echo "top:  $(LATENCY_TOP_FROM)"
	@echo "lane: $(OWN_LANE_FROM)"
ifeq ($(OWN_TOP_FROM),none)
	test -n "$(OWN_TOP_DATABASE)" || { echo "LATENCY FAIL: the top has no placed or routed layout"; exit 1; }
	DATABASE=$(OWN_TOP_DATABASE) NETLIST=$(LATENCY_TOP_NETLIST) $(LAYPNR) -exit flow/common/write_netlist.tcl \
	  > $(LATENCY_DIR)/placed/netlist.log 2>&1 || { tail -5 $(LATENCY_DIR)/placed/netlist.log; exit 1; }
endif
ifneq ($(LATENCY_DAMAGE),)
	test -n '$(LATENCY_BYPASS_$(LATENCY_DAMAGE))' || { echo "LATENCY FAIL: unknown LATENCY_DAMAGE '$(LATENCY_DAMAGE)'"; exit 1; }
endif
ifneq ($(LATENCY_CLOCK_PERIOD),)
	echo '$(LATENCY_CLOCK_PERIOD)' | grep -Eq '^[0-9]+(\.[0-9]+)?$$' && awk 'BEGIN { exit !($(LATENCY_CLOCK_PERIOD) > 0) }' \
	  || { echo "LATENCY FAIL: LATENCY_CLOCK_PERIOD '$(LATENCY_CLOCK_PERIOD)' is no period in ns"; exit 1; }
	sed 's/^  real clk_period = [0-9.]*;$$/  real clk_period = $(LATENCY_CLOCK_PERIOD);/' tests/latency_tb.sv > $(LATENCY_TESTBENCH)
	test "$$(grep -c '^  real clk_period = $(LATENCY_CLOCK_PERIOD);$$' $(LATENCY_TESTBENCH))" = 1 \
	  || { echo "LATENCY FAIL: the testbench's clk period was not found to set to '$(LATENCY_CLOCK_PERIOD)'"; exit 1; }
	@echo "clk period of the testbench: $(LATENCY_CLOCK_PERIOD) ns"
endif
	$(PYTHON) scripts/latency_netlist.py --top $(LATENCY_TOP_NETLIST) --lane $(OWN_LANE_NETLIST) --out $(LATENCY_DIR) \
	  $(if $(LATENCY_DAMAGE),--bypass '$(LATENCY_BYPASS_$(LATENCY_DAMAGE))')
	@start=$$(date +%s%N); \
	$(POPPY) sim +define+FUNCTIONAL -nospecify --threads $(OWN_THREADS) --seed $(LATENCY_SEED) \
	  $(addprefix -v ,$(LATENCY_CELL_MODELS)) +incdir+$(LATENCY_DIR) --top latency_tb \
	  $(LATENCY_BENCH)/ahb_master.sv $(LATENCY_BENCH)/fs_model.sv $(LATENCY_TESTBENCH) $(OWN_LANE_NETLIST) $(LATENCY_DIR)/warp_top.v \
	  > $(LATENCY_DIR)/simulation.log 2>&1; \
	status=$$?; \
	echo "simulation: $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(LATENCY_DIR)/simulation.log; \
	grep -v -i warning $(LATENCY_DIR)/simulation.log | grep -E "^(ERROR|LATENCY|RESULT|simulation)" | head -16; \
	last=$$(grep -E "^LATENCY (PASS|FAIL)" $(LATENCY_DIR)/simulation.log | tail -1); \
	test $$status -eq 0 && test "$$last" = "LATENCY PASS"

# TOP FLOORPLAN AND SCAN TARGETS

# The floorplan database is held to the starting utilization, the placed one
# to the rest, and the final one also to its routed layers. Where
# TOP_CHECK_START_ROWS names the floorplan database of an earlier build, the
# floorplan must also keep that build's rows and start at a utilization that
# still rounds to 52 % of them, and the run gives the cell area that may
# still be added.
# TOP_CHECK_DAMAGE = channel moves u_lane1 10 um east in a copy of the placed
# database, and grown makes the cells of a copy of the floorplan database 2 %
# larger, to be judged in the rows of TOP_CHECK_START_ROWS or, without it, of
# the floorplan itself; either run must fail.
TOP_CHECK_DIR := $(OWN_DIR)/top_check
TOP_CHECK_DAMAGE ?=
TOP_CHECK_FLOORPLAN ?= $(OWN_TOP_RESULTS)/2_floorplan.odb
TOP_CHECK_PLACED ?= $(OWN_TOP_RESULTS)/3_place.odb
TOP_CHECK_ROUTED ?= $(OWN_TOP_RESULTS)/6_final.odb
TOP_CHECK_START_ROWS ?=
TOP_CHECK_ROWS_FROM := $(or $(TOP_CHECK_START_ROWS),$(if $(filter grown,$(TOP_CHECK_DAMAGE)),$(TOP_CHECK_FLOORPLAN)))

# A copy of floorplan database $(1) as $(2), with sg13g2_inv_1 cells made
# sg13g2_inv_16 until the standard cells take 2 % more area, and the log of
# that step as $(3).
define own_grown_cells
	printf '%s\n' 'read_db $(1)' 'set block [ord::get_db_block]' \
	  'set larger [[ord::get_db] findMaster sg13g2_inv_16]' 'set area 0.0' 'set added 0.0' \
	  'foreach inst [$$block getInsts] { if {[[$$inst getMaster] isCore]} { set area [expr {$$area + [[$$inst getMaster] getWidth] * double([[$$inst getMaster] getHeight])}] } }' \
	  'foreach inst [$$block getInsts] { if {$$added < 0.02 * $$area && [[$$inst getMaster] getName] eq "sg13g2_inv_1"} { set added [expr {$$added + ([$$larger getWidth] - [[$$inst getMaster] getWidth]) * double([$$larger getHeight])}]; $$inst swapMaster $$larger } }' \
	  'if {$$added < 0.02 * $$area} { error "too few sg13g2_inv_1 cells to add 2 % of the cell area" }' \
	  'puts [format "damage: %.0f um2 added to %.0f um2 of standard cells" [expr {$$added / 1e6}] [expr {$$area / 1e6}]]' \
	  'write_db $(2)' > $(3).tcl
	$(LAYPNR) -exit $(3).tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
	grep "^damage:" $(3).log
endef

top-check-own:
	rm -rf $(TOP_CHECK_DIR)
	mkdir -p $(TOP_CHECK_DIR)
	test -f $(TOP_CHECK_FLOORPLAN) || { echo "CHECK FAIL: the top has no floorplan database"; exit 1; }
	test -f $(TOP_CHECK_PLACED) || { echo "CHECK FAIL: the top has no placed database"; exit 1; }
ifneq ($(TOP_CHECK_ROWS_FROM),)
	test -f $(TOP_CHECK_ROWS_FROM) || { echo "CHECK FAIL: no floorplan database $(TOP_CHECK_ROWS_FROM) to take the rows from"; exit 1; }
	STAGE=rows DATABASE=$(TOP_CHECK_ROWS_FROM) ROWS_OUT=$(TOP_CHECK_DIR)/start_rows.txt $(LAYPNR) -exit scripts/check_top_layout.tcl
endif
ifeq ($(TOP_CHECK_DAMAGE),channel)
	printf '%s\n' 'read_db $(TOP_CHECK_PLACED)' 'set lane [[ord::get_db_block] findInst u_lane1]' \
	  '$$lane setPlacementStatus PLACED' 'lassign [$$lane getLocation] x y' \
	  '$$lane setLocation [expr {$$x + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $$y' \
	  '$$lane setPlacementStatus FIRM' 'write_db $(TOP_CHECK_DIR)/damaged.odb' > $(TOP_CHECK_DIR)/damage.tcl
	$(LAYPNR) -exit $(TOP_CHECK_DIR)/damage.tcl > $(TOP_CHECK_DIR)/damage.log 2>&1 || { tail -5 $(TOP_CHECK_DIR)/damage.log; exit 1; }
	STAGE=placed DATABASE=$(TOP_CHECK_DIR)/damaged.odb $(LAYPNR) -exit scripts/check_top_layout.tcl
else ifeq ($(TOP_CHECK_DAMAGE),grown)
	$(call own_grown_cells,$(TOP_CHECK_FLOORPLAN),$(TOP_CHECK_DIR)/damaged.odb,$(TOP_CHECK_DIR)/damage)
	STAGE=floorplan DATABASE=$(TOP_CHECK_DIR)/damaged.odb START_ROWS=$(TOP_CHECK_DIR)/start_rows.txt $(LAYPNR) -exit scripts/check_top_layout.tcl
else ifneq ($(TOP_CHECK_DAMAGE),)
	@echo "CHECK FAIL: unknown TOP_CHECK_DAMAGE '$(TOP_CHECK_DAMAGE)'"; exit 1
else
	STAGE=floorplan DATABASE=$(TOP_CHECK_FLOORPLAN) $(if $(TOP_CHECK_START_ROWS),START_ROWS=$(TOP_CHECK_DIR)/start_rows.txt )$(LAYPNR) -exit scripts/check_top_layout.tcl
	STAGE=placed DATABASE=$(TOP_CHECK_PLACED) $(LAYPNR) -exit scripts/check_top_layout.tcl
	if [ -f $(TOP_CHECK_ROUTED) ]; then \
	  STAGE=routed DATABASE=$(TOP_CHECK_ROUTED) $(LAYPNR) -exit scripts/check_top_layout.tcl; \
	else \
	  echo "note  the top is not routed, so its routed layers are not checked"; \
	fi
endif

# LANE FLOORPLAN AND SCAN TARGETS

# The lane's floorplan, placed and final databases, by default those of the
# working build, held to the targets that lane-check holds the flow's to, and
# the final one also to its routed layers. LANE_CHECK_START_ROWS and the
# damage grown are as for the top. LANE_CHECK_DAMAGE = layers gives a copy of
# the final database TopMetal1 as its highest routing layer and one net a
# TopMetal1 segment; either damage must fail.
LANE_CHECK_DIR := $(OWN_DIR)/lane_check
LANE_CHECK_DAMAGE ?=
LANE_CHECK_FLOORPLAN ?= $(OWN_LANE_RESULTS)/2_floorplan.odb
LANE_CHECK_PLACED ?= $(OWN_LANE_RESULTS)/3_place.odb
LANE_CHECK_ROUTED ?= $(OWN_LANE_RESULTS)/6_final.odb
LANE_CHECK_START_ROWS ?=
LANE_CHECK_ROWS_FROM := $(or $(LANE_CHECK_START_ROWS),$(if $(filter grown,$(LANE_CHECK_DAMAGE)),$(LANE_CHECK_FLOORPLAN)))

.PHONY: lane-check-own

lane-check-own:
	rm -rf $(LANE_CHECK_DIR)
	mkdir -p $(LANE_CHECK_DIR)
	test -f $(LANE_CHECK_FLOORPLAN) || { echo "CHECK FAIL: the lane has no floorplan database"; exit 1; }
	test -f $(LANE_CHECK_PLACED) || { echo "CHECK FAIL: the lane has no placed database"; exit 1; }
ifneq ($(LANE_CHECK_ROWS_FROM),)
	test -f $(LANE_CHECK_ROWS_FROM) || { echo "CHECK FAIL: no floorplan database $(LANE_CHECK_ROWS_FROM) to take the rows from"; exit 1; }
	STAGE=rows DATABASE=$(LANE_CHECK_ROWS_FROM) ROWS_OUT=$(LANE_CHECK_DIR)/start_rows.txt $(LAYPNR) -exit scripts/check_lane_layout.tcl
endif
ifeq ($(LANE_CHECK_DAMAGE),grown)
	$(call own_grown_cells,$(LANE_CHECK_FLOORPLAN),$(LANE_CHECK_DIR)/damaged.odb,$(LANE_CHECK_DIR)/damage)
	STAGE=floorplan DATABASE=$(LANE_CHECK_DIR)/damaged.odb START_ROWS=$(LANE_CHECK_DIR)/start_rows.txt $(LAYPNR) -exit scripts/check_lane_layout.tcl
else ifeq ($(LANE_CHECK_DAMAGE),layers)
	test -f $(LANE_CHECK_ROUTED) || { echo "CHECK FAIL: the lane has no final database"; exit 1; }
	printf '%s\n' 'read_db $(LANE_CHECK_ROUTED)' 'set block [ord::get_db_block]' 'set layer [[ord::get_db_tech] findLayer TopMetal1]' \
	  'foreach net [$$block getNets] { if {[$$net getSigType] eq "SIGNAL" && ![$$net isSpecial] && [$$net getWire] ne "NULL"} break }' \
	  'set pin [[lindex [$$net getITerms] 0] getBBox]' 'set encoder [odb::dbWireEncoder]' '$$encoder append [$$net getWire]' \
	  '$$encoder newPath $$layer ROUTED' '$$encoder addPoint [$$pin xMin] [$$pin yMin]' \
	  '$$encoder addPoint [expr {[$$pin xMin] + 2000}] [$$pin yMin]' '$$encoder end' \
	  '$$block setMaxRoutingLayer [$$layer getRoutingLevel]' 'puts "damage: [$$net getName] on TopMetal1"' \
	  'write_db $(LANE_CHECK_DIR)/damaged.odb' > $(LANE_CHECK_DIR)/damage.tcl
	$(LAYPNR) -exit $(LANE_CHECK_DIR)/damage.tcl > $(LANE_CHECK_DIR)/damage.log 2>&1 || { tail -5 $(LANE_CHECK_DIR)/damage.log; exit 1; }
	grep "^damage:" $(LANE_CHECK_DIR)/damage.log
	STAGE=routed DATABASE=$(LANE_CHECK_DIR)/damaged.odb $(LAYPNR) -exit scripts/check_lane_layout.tcl
else ifneq ($(LANE_CHECK_DAMAGE),)
	@echo "CHECK FAIL: unknown LANE_CHECK_DAMAGE '$(LANE_CHECK_DAMAGE)'"; exit 1
else
	STAGE=floorplan DATABASE=$(LANE_CHECK_FLOORPLAN) $(if $(LANE_CHECK_START_ROWS),START_ROWS=$(LANE_CHECK_DIR)/start_rows.txt )$(LAYPNR) -exit scripts/check_lane_layout.tcl
	STAGE=placed DATABASE=$(LANE_CHECK_PLACED) $(LAYPNR) -exit scripts/check_lane_layout.tcl
	if [ -f $(LANE_CHECK_ROUTED) ]; then \
	  STAGE=routed DATABASE=$(LANE_CHECK_ROUTED) $(LAYPNR) -exit scripts/check_lane_layout.tcl; \
	else \
	  echo "note  the lane is not routed, so its routed layers are not checked"; \
	fi
endif
