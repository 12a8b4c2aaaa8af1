# CROSSTALK BOUND

# Flat timing of both levels as in flat-timing, with the coupling capacitance
# of the sign-off extraction counted twice on data nets for setup at slow and
# not at all for hold at fast. Clock nets keep theirs. Each mode and corner
# has a nominal run, which finds the clock network and the nominal slacks,
# then the SPEF rewrite and the bounded run. The variables of the levels and
# of flat-timing come from signoff_own.mk, which is read after this file, so
# every variable here that uses them is expanded late. The constraints are
# those of OWN_CONSTRAINTS. XTALK_DAMAGE =
# no-coupling takes every coupling entry out of the copies of the SPEFs, and
# clock-nets leaves only the clock ports in the clock network that the
# rewrite reads, so that the clock nets are scaled as data nets. Either run
# must fail.
.PHONY: crosstalk-bound
XTALK_DIR = $(OWN_DIR)/crosstalk
XTALK_INPUTS = $(XTALK_DIR)/inputs
XTALK_REPORT = $(XTALK_DIR)/crosstalk_bound.rpt
XTALK_DAMAGE ?=
XTALK_CORNERS := slow fast
XTALK_CHECK_slow := setup
XTALK_CHECK_fast := hold
XTALK_FACTOR_slow := 2
XTALK_FACTOR_fast := 0

# $(1) file, $(2) its copy
xtalk_copy = if [ -f "$(1)" ]; then cp -p $(1) $(2); else echo "CROSSTALK BOUND FAIL: no file '$(1)'"; exit 1; fi

# $(1) mode, $(2) corner, $(3) step, $(4) top SPEF, $(5) lane SPEF
xtalk_timer = STEP=$(3) MODE=$(1) CORNER=$(2) CHECK=$(XTALK_CHECK_$(2)) FACTOR=$(XTALK_FACTOR_$(2)) \
	LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(2))" SDC=$(OWN_CONSTRAINTS)/warp_top_$(1).sdc \
	TOP_NETLIST=$(XTALK_INPUTS)/warp_top.v LANE_NETLIST=$(XTALK_INPUTS)/warp_lane.v TOP_SPEF=$(4) LANE_SPEF=$(5) \
	OUT_PREFIX=$(XTALK_DIR)/$(1)_$(2)_$(3) NOMINAL_PREFIX=$(XTALK_DIR)/$(1)_$(2)_nominal \
	NOMINAL_TOP_SPEF=$(XTALK_INPUTS)/warp_top_$(2).spef NOMINAL_LANE_SPEF=$(XTALK_INPUTS)/warp_lane_$(2).spef \
	TOP_TABLE=$(XTALK_DIR)/$(1)_$(2)_top.nets LANE_TABLE=$(XTALK_DIR)/$(1)_$(2)_lane.nets \
	REPORT=$(XTALK_DIR)/$(1)_$(2).rpt \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit scripts/crosstalk_bound.tcl > $(XTALK_DIR)/$(1)_$(2)_$(3).log 2>&1

# $(1) mode, $(2) corner
xtalk_clock_pins = $(XTALK_DIR)/$(1)_$(2)_$(if $(filter clock-nets,$(XTALK_DAMAGE)),damaged,nominal).clock_pins

# $(1) mode, $(2) corner, $(3) level
xtalk_rewrite = $(PYTHON) scripts/spef_coupling.py --level $(3) --factor $(XTALK_FACTOR_$(2)) \
	--clock-pins $(call xtalk_clock_pins,$(1),$(2)) --spef $(XTALK_INPUTS)/warp_$(3)_$(2).spef \
	--out $(XTALK_DIR)/$(1)_$(2)_$(3).spef --table $(XTALK_DIR)/$(1)_$(2)_$(3).nets >> $(XTALK_DIR)/$(1)_$(2)_rewrite.log 2>&1

# $(1) mode, $(2) corner
define xtalk_run
	@echo "$(1) at $(2): $(XTALK_CHECK_$(2)), data coupling times $(XTALK_FACTOR_$(2))"
	@start=$$(date +%s); \
	{ $(call xtalk_timer,$(1),$(2),nominal,$(XTALK_INPUTS)/warp_top_$(2).spef,$(XTALK_INPUTS)/warp_lane_$(2).spef) \
	  $(if $(filter clock-nets,$(XTALK_DAMAGE)),&& grep " port " $(XTALK_DIR)/$(1)_$(2)_nominal.clock_pins > $(call xtalk_clock_pins,$(1),$(2))) \
	  && $(call xtalk_rewrite,$(1),$(2),top) && $(call xtalk_rewrite,$(1),$(2),lane) \
	  && $(call xtalk_timer,$(1),$(2),bound,$(XTALK_DIR)/$(1)_$(2)_top.spef,$(XTALK_DIR)/$(1)_$(2)_lane.spef); }; \
	echo $$? > $(XTALK_DIR)/$(1)_$(2).status; \
	echo "$(1) $(2) $$(( $$(date +%s) - start )) s" >> $(XTALK_DIR)/seconds.txt; \
	for step in nominal rewrite bound; do cat $(XTALK_DIR)/$(1)_$(2)_$$step.log 2>/dev/null; done \
	  | grep -E "^(FAIL|CROSSTALK BOUND|NOMINAL|CLOCK|PARASITICS|Error)" | head -12

endef

crosstalk-bound:
	rm -rf $(XTALK_DIR)
	mkdir -p $(XTALK_INPUTS)
	@echo "top:  $(OWN_TOP_FROM)"
	@echo "lane: $(OWN_LANE_FROM)"
	@test "$(OWN_TOP_FROM)" != none || { echo "CROSSTALK BOUND FAIL: the top is not routed"; exit 1; }
	@$(call xtalk_copy,$(OWN_TOP_NETLIST),$(XTALK_INPUTS)/warp_top.v)
	@$(call xtalk_copy,$(OWN_LANE_NETLIST),$(XTALK_INPUTS)/warp_lane.v)
	@$(foreach corner,$(XTALK_CORNERS),$(call xtalk_copy,$(call own_top_spef,$(corner)),$(XTALK_INPUTS)/warp_top_$(corner).spef);)
	@$(foreach corner,$(XTALK_CORNERS),$(call xtalk_copy,$(call own_lane_spef,$(corner)),$(XTALK_INPUTS)/warp_lane_$(corner).spef);)
ifeq ($(XTALK_DAMAGE),no-coupling)
	for spef in $(XTALK_INPUTS)/*.spef; do \
	  awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' $$spef > $(XTALK_INPUTS)/cut.spef; \
	  mv $(XTALK_INPUTS)/cut.spef $$spef; \
	done
else ifneq ($(filter-out clock-nets,$(XTALK_DAMAGE)),)
	@echo "CROSSTALK BOUND FAIL: unknown XTALK_DAMAGE '$(XTALK_DAMAGE)'"; exit 1
endif
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(XTALK_CORNERS),$(call xtalk_run,$(mode),$(corner))))
	@{ echo "top:  $(OWN_TOP_FROM)"; echo "lane: $(OWN_LANE_FROM)"; \
	   sha256sum $(foreach mode,$(FLAT_MODES),$(OWN_CONSTRAINTS)/warp_top_$(mode).sdc) | awk '{print "  " substr($$1, 1, 12), $$2}'; \
	   cd $(XTALK_INPUTS) && sha256sum * | awk '{print "  " substr($$1, 1, 12), $$2}'; cd $(CURDIR); \
	   echo ""; \
	   grep -h "^CLOCK NETWORK" $(XTALK_DIR)/*_nominal.log | sort -u; \
	   echo ""; \
	   printf '%-6s %-5s %-5s %7s %7s %7s %9s %9s %11s %11s %13s %6s\n' mode corner level nets clock data couplings "not zero" "on data fF" "on clock fF" "data-clock fF" factor; \
	   for log in $(XTALK_DIR)/*_rewrite.log; do \
	     run=$$(basename $$log _rewrite.log); \
	     grep -h "^NETS" $$log | awk -v run=$$run '{ split(run, part, "_"); \
	       printf "%-6s %-5s %-5s %7s %7s %7s %9s %9s %11s %11s %13s %6s\n", part[1], part[2], $$2, $$3, $$5, $$7, $$9, $$11, $$15, $$17, $$22, $$19 }'; \
	   done; \
	   echo ""; \
	   printf '%-6s %-5s %-5s %17s %17s %9s %17s %9s %8s\n' mode corner check "top worst" "lane worst" crossing "crossing worst" TNS failing; \
	   printf '%-6s %-5s %-5s %17s %17s %9s %17s %9s %8s\n' "" "" "" "nominal  bound" "nominal  bound" endpoints "nominal  bound" bound bound; \
	   cat $(XTALK_DIR)/*_nominal.log $(XTALK_DIR)/*_bound.log 2>/dev/null | grep -h "^RESULT" | awk ' \
	     { key = $$2 " " $$3 " " $$4; top[key, $$5] = $$7; lane[key, $$5] = $$9; count[key] = $$11; worst[key, $$5] = $$12; \
	       if ($$5 == "bound") { tns[key] = $$13; failing[key] = $$14 } keys[key] = 1 } \
	     END { for (key in keys) { split(key, part, " "); \
	       printf "%-6s %-5s %-5s %8s %8s %8s %8s %9s %8s %8s %9s %8s\n", part[1], part[2], part[3], top[key, "nominal"], top[key, "bound"], \
	         lane[key, "nominal"], lane[key, "bound"], count[key], worst[key, "nominal"], worst[key, "bound"], tns[key], failing[key] } }' | sort; \
	   echo ""; \
	   sed 's/^/run time /' $(XTALK_DIR)/seconds.txt; \
	} | tee $(XTALK_DIR)/summary.txt
	@{ cat $(XTALK_DIR)/summary.txt; for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(XTALK_CORNERS),$(mode)_$(corner))); do \
	   echo ""; echo ""; cat $(XTALK_DIR)/$$run.rpt 2>/dev/null || echo "$$run: no report"; done; } > $(XTALK_REPORT)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(XTALK_CORNERS); do \
	  test "$$(cat $(XTALK_DIR)/$${mode}_$$corner.status 2>/dev/null)" = 0 || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "CROSSTALK BOUND PASS"; else echo "CROSSTALK BOUND FAIL ($$failed of 4 mode and corner runs)"; exit 1; fi
