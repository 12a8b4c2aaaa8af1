# CONTINUOUS INTEGRATION

CI_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CI_DIR ?= build/ci

# Mutants join since the bench passes; coverage joins at RTL freeze.
CI_BENCH_CHECKS ?= lock,design,bench,mutants
CI_NUM_CORES ?= 8
CI_SYNTH_CORES ?= 4
CI_SIGNOFF_CORES ?= 8

CI_LANE_DEF := build/flow_lane/results/ihp-sg13g2/warp_lane/base/3_place.def
CI_TOP_NETLIST := build/flow_top/synth/warp_top.v
CI_LAYOUT_SCRIPT := scripts/check_lane_layout.tcl

CI_STEPS := ci-lock ci-bench ci-lane-flow ci-equiv ci-lane-early ci-top-synth ci-top-early ci-layout-check

.PHONY: ci $(CI_STEPS)

# Steps run in order and stop at the first failure. Each step's time goes to
# $(CI_DIR)/times.txt.
ci:
	mkdir -p $(CI_DIR)
	: > $(CI_DIR)/times.txt
	@for step in $(CI_STEPS); do \
	  echo "CI STEP $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step \
	    || { echo "$$step FAIL $$(( $$(date +%s) - start ))" >> $(CI_DIR)/times.txt; \
	         cat $(CI_DIR)/times.txt; echo "CI FAIL at $$step"; exit 1; }; \
	  echo "$$step pass $$(( $$(date +%s) - start ))" >> $(CI_DIR)/times.txt; \
	done
	@cat $(CI_DIR)/times.txt
	@echo "CI PASS"

# STEPS

ci-lock:
	signoff lock

ci-bench:
	signoff run signoff/warp_top.toml -j $(CI_SIGNOFF_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/top-bench

ci-lane-flow:
	$(MAKE) -f tools/flow.mk lane-place NUM_CORES=$(CI_NUM_CORES)

ci-equiv:
	$(MAKE) -f tools/equiv.mk equiv-lane

ci-lane-early:
	signoff run signoff/warp_lane.toml -j $(CI_SIGNOFF_CORES) --early $(CI_LANE_DEF) --out $(CI_DIR)/lane-early

# The top is not placed in CI, so its synthesized netlist stands for it. The
# lane's views for that synthesis are written from the lane just placed.
ci-top-synth:
	$(MAKE) -f tools/flow_top.mk top-synth NUM_CORES=$(CI_SYNTH_CORES) LANE_STAGE=3_place

ci-top-early:
	signoff run signoff/warp_top.toml -j $(CI_SIGNOFF_CORES) --early $(CI_TOP_NETLIST) --out $(CI_DIR)/top-early

ci-layout-check:
	test -f $(CI_LAYOUT_SCRIPT) \
	  || { echo "CI FAIL: the floorplan and scan target script $(CI_LAYOUT_SCRIPT) does not exist"; exit 1; }
	$(MAKE) -f tools/flow.mk lane-check NUM_CORES=$(CI_NUM_CORES)
