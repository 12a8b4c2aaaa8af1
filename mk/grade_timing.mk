# OWN TIMING CHECKS OF THE GRADE

# Flat timing, the crosstalk bound, the noise bound and the bus plan of the
# grade are the released targets, with the grade's levels and constraints
# handed to each in its environment, which their ?= defaults give way to.
# Every result goes under GRADE_OWN_OUT. Each input is a variable of its
# own, so that the same checks can time another pair of layouts at the
# grade's period, as the grade's first run timed release 1.3's. The bus plan
# also holds the top to GRADE_OWN_LEAST_SPARE of setup spare under the
# crosstalk bound on every lane port.
GRADE_OWN_OUT ?= $(GRADE_BUILD)/own
GRADE_OWN_CONSTRAINTS ?= $(GRADE_CONSTRAINTS)
GRADE_OWN_LANE_RESULTS ?= $(GRADE_LANE_RESULTS)
GRADE_OWN_LANE_SIGNOFF ?= $(GRADE_BUILD)/signoff_lane
GRADE_OWN_LANE_VIEWS ?= $(GRADE_BUILD)/views/warp_lane
GRADE_OWN_TOP_RESULTS ?= $(GRADE_TOP_RESULTS)
GRADE_OWN_TOP_SIGNOFF ?= $(GRADE_BUILD)/signoff_top
GRADE_OWN_TOP_VIEWS ?= $(GRADE_BUILD)/views/warp_top
GRADE_OWN_LANE_LEF ?= $(GRADE_TOP_BUILD)/lane_views/warp_lane.lef
GRADE_OWN_LANE_CONFIG ?= signoff/warp_lane_148mhz.toml
GRADE_OWN_LEAST_SPARE ?= 0.1

GRADE_OWN_CHECKS := flat-timing crosstalk-bound noise-bound bus-plan
GRADE_OWN_TARGETS := $(addsuffix -148mhz,$(GRADE_OWN_CHECKS))

# The views and layouts are named by their absolute paths, which no rule
# makes, so that a check never rebuilds the views or layouts that it reads.
GRADE_OWN_SETTINGS = OWN_DIR=$(GRADE_OWN_OUT) OWN_CONSTRAINTS=$(GRADE_OWN_CONSTRAINTS) \
	OWN_LANE_RESULTS=$(abspath $(GRADE_OWN_LANE_RESULTS)) OWN_LANE_SIGNOFF=$(GRADE_OWN_LANE_SIGNOFF) \
	OWN_LANE_VIEWS=$(abspath $(GRADE_OWN_LANE_VIEWS)) OWN_TOP_RESULTS=$(abspath $(GRADE_OWN_TOP_RESULTS)) \
	OWN_TOP_SIGNOFF=$(GRADE_OWN_TOP_SIGNOFF) OWN_TOP_VIEWS=$(abspath $(GRADE_OWN_TOP_VIEWS)) \
	BUS_PLAN_LANE_LEF=$(GRADE_OWN_LANE_LEF) BUS_PLAN_BUDGETS=$(abspath $(GRADE_OWN_LANE_VIEWS))/warp_lane \
	BUS_PLAN_LANE_CONFIG=$(GRADE_OWN_LANE_CONFIG) BUS_PLAN_LEAST_SPARE=$(GRADE_OWN_LEAST_SPARE)

grade_own_inputs = $(GRADE_OWN_TOP_VIEWS)/warp_top.v $(GRADE_OWN_LANE_VIEWS)/warp_lane.v \
	$(GRADE_OWN_TOP_RESULTS)/6_final.def $(GRADE_OWN_LANE_RESULTS)/6_final.def \
	$(foreach name,$(GRADE_SDC_NAMES),$(GRADE_OWN_CONSTRAINTS)/$(name).sdc) \
	$(if $(filter bus-plan-148mhz,$(1)),$(GRADE_OWN_LANE_LEF) $(GRADE_OWN_LANE_CONFIG) \
	  $(GRADE_OWN_LANE_VIEWS)/warp_lane_func.sdc $(GRADE_OWN_LANE_VIEWS)/warp_lane_shift.sdc)

.PHONY: $(GRADE_OWN_TARGETS) grade-bus-plan-derive

$(GRADE_OWN_TARGETS): grade-constraints
	@for file in $(call grade_own_inputs,$@); do \
	  test -f $$file || { echo "GRADE CHECK FAIL: no $$file for $@"; exit 1; }; \
	done
	$(GRADE_OWN_SETTINGS) $(MAKE) --no-print-directory $(@:-148mhz=)

# BUS PLAN AT THE GRADE'S PERIOD

# The repeaters, the layout figures and the lane port budgets, derived again
# at the grade's period. The lane's pins stay where release 1.3 placed them,
# so the plan reads release 1.3's lane abstract, its slow timing view and
# its routed top. The budgets are derived twice: with the layout figures that
# release 1.3's budgets were derived from, which the grade's constraints and
# sign-off configuration must carry, and with the same figures measured on
# release 1.3's layouts. Each table goes to GRADE_DERIVE_DIR.
GRADE_DERIVE_DIR ?= $(GRADE_BUILD)/bus_plan
GRADE_DERIVE_LANE_LEF ?= build/flow_top/lane_views/warp_lane.lef
GRADE_DERIVE_LANE_LIB ?= build/flow_top/lane_views/warp_lane_slow.lib
GRADE_DERIVE_TOP_DEF ?= build/flow_top/results/ihp-sg13g2/warp_top/base/6_final.def
GRADE_DERIVE_TOP_SPEF ?= build/signoff_top/parasitics/slow_1p08V_125C.spef

grade_lane_budgets = PLATFORM_DIR=$(OWN_PLATFORM) $(PYTHON) scripts/lane_budgets.py --lane-lef $(GRADE_DERIVE_LANE_LEF) \
	--top-def $(GRADE_DERIVE_TOP_DEF) --func-sdc $(GRADE_OWN_CONSTRAINTS)/warp_lane_func.sdc \
	--shift-sdc $(GRADE_OWN_CONSTRAINTS)/warp_lane_shift.sdc --toml $(GRADE_OWN_LANE_CONFIG) --shares

grade-bus-plan-derive: grade-constraints
	@for file in $(GRADE_DERIVE_LANE_LEF) $(GRADE_DERIVE_LANE_LIB) $(GRADE_DERIVE_TOP_DEF) $(GRADE_DERIVE_TOP_SPEF) \
	    $(GRADE_OWN_LANE_CONFIG); do \
	  test -f $$file || { echo "BUS PLAN DERIVATION FAIL: no $$file"; exit 1; }; \
	done
	rm -rf $(GRADE_DERIVE_DIR)
	mkdir -p $(GRADE_DERIVE_DIR)

	PLATFORM_DIR=$(OWN_PLATFORM) $(PYTHON) scripts/repeater_plan.py --def $(GRADE_DERIVE_TOP_DEF) \
	  --spef $(GRADE_DERIVE_TOP_SPEF) > $(GRADE_DERIVE_DIR)/repeaters.txt \
	  || { tail -3 $(GRADE_DERIVE_DIR)/repeaters.txt; exit 1; }
	PLATFORM_DIR=$(OWN_PLATFORM) $(PYTHON) scripts/budget_figures.py --def $(GRADE_DERIVE_TOP_DEF) \
	  --lane-lef $(GRADE_DERIVE_LANE_LEF) --liberty $(GRADE_DERIVE_LANE_LIB) --run "release 1.3" \
	  --write $(GRADE_DERIVE_DIR)/figures.json > $(GRADE_DERIVE_DIR)/figures.txt \
	  || { tail -3 $(GRADE_DERIVE_DIR)/figures.txt; exit 1; }

	@$(grade_lane_budgets) --check --tcl $(GRADE_DERIVE_DIR)/derived.tcl > $(GRADE_DERIVE_DIR)/budgets.txt; \
	status=$$?; \
	test $$status -eq 0 -o $$status -eq 3 || { tail -5 $(GRADE_DERIVE_DIR)/budgets.txt; exit 1; }
	@$(grade_lane_budgets) --figures $(GRADE_DERIVE_DIR)/figures.json > $(GRADE_DERIVE_DIR)/budgets_remeasured.txt; \
	status=$$?; \
	test $$status -eq 0 -o $$status -eq 3 || { tail -5 $(GRADE_DERIVE_DIR)/budgets_remeasured.txt; exit 1; }

	@{ echo "Bus plan at the clk period of $(GRADE_OWN_CONSTRAINTS)/warp_lane_func.sdc"; \
	   echo "lane pins:   $(GRADE_DERIVE_LANE_LEF)"; \
	   echo "lane loads:  $(GRADE_DERIVE_LANE_LIB)"; \
	   echo "top layout:  $(GRADE_DERIVE_TOP_DEF), $(GRADE_DERIVE_TOP_SPEF)"; \
	   echo ""; echo "REPEATERS"; echo ""; sed -n '/^least area/,$$p' $(GRADE_DERIVE_DIR)/repeaters.txt; \
	   echo ""; echo "LAYOUT FIGURES"; echo ""; sed -n '/^figure /,/^BUDGET FIGURES/p' $(GRADE_DERIVE_DIR)/figures.txt; \
	   echo ""; echo "BUDGETS ON THE FIGURES OF RELEASE 1.3'S DERIVATION"; echo ""; cat $(GRADE_DERIVE_DIR)/budgets.txt; \
	   echo ""; echo "BUDGETS ON THE FIGURES MEASURED ON RELEASE 1.3'S LAYOUTS"; echo ""; cat $(GRADE_DERIVE_DIR)/budgets_remeasured.txt; \
	} > $(GRADE_DERIVE_DIR)/derivation.txt
	@grep -A 4 "^Shares" $(GRADE_DERIVE_DIR)/budgets.txt
	@grep -h -E "^(OVER CEILING|LANE BUDGETS)" $(GRADE_DERIVE_DIR)/budgets.txt || true
	@echo "BUS PLAN DERIVATION WRITTEN: $(GRADE_DERIVE_DIR)/derivation.txt"
