# CONTINUOUS INTEGRATION

CI_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CI_DIR ?= build/ci

# Mutants joined once the bench passed, and coverage at RTL freeze. The
# mutant check runs as a sign-off run of its own beside the other checks.
CI_BENCH_CHECKS ?= lock,design,bench,coverage
CI_NUM_CORES ?= 6
CI_SYNTH_CORES ?= 4
CI_SIGNOFF_CORES ?= 6
CI_BENCH_CORES ?= 3

# The mutant check replaces a lost reset only when one of its analyses of it
# ends within a CPU-time limit of 43 s. For entry1 of the position FIFO the
# analysis takes one of several courses from run to run on the same input:
# on the usual one it ends in 37 to 43 s of CPU, on others it stops at the
# limit, alone on the machine as well (runs mutants-1 to mutants-3, ci-21).
# The top's bench reaches the bar only when that mutant is replaced
# (verification notes, "Mutants not caught"). The check gets five jobs, as
# in those runs.
CI_MUTANT_CORES ?= 5

CI_LANE_DEF := build/flow_lane/results/ihp-sg13g2/warp_lane/base/3_place.def
CI_TOP_NETLIST := build/flow_top/synth/warp_top.v
CI_LAYOUT_SCRIPT := scripts/check_lane_layout.tcl

CI_FLOW_STEPS := ci-lane-flow ci-equiv ci-lane-early ci-top-synth ci-top-early ci-layout-check
CI_STEPS := ci-lock ci-bench $(CI_FLOW_STEPS)

.PHONY: ci ci-flow ci-bench-checks ci-bench-grade ci-mutants $(CI_STEPS)

# The bench step and the flow's steps share no files, so they run side by
# side: the bench's checks and the mutants on CI_BENCH_CORES and
# CI_MUTANT_CORES, the flow on CI_NUM_CORES. The flow's
# steps run in order and stop at the first failure. Each step's time goes to
# $(CI_DIR)/times.txt, and the bench step's output is shown when it ends.
ci:
	mkdir -p $(CI_DIR)
	: > $(CI_DIR)/times.txt
	@echo "CI STEP ci-lock"
	@$(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci-lock || { echo "CI FAIL at ci-lock"; exit 1; }
	@echo "CI STEP sources"
	@$(MAKE) --no-print-directory grade-sources || { echo "CI FAIL at sources"; exit 1; }
	@echo "CI STEP ci-bench, beside the flow; its output is in $(CI_DIR)/bench.log"
	@{ start=$$(date +%s); \
	   if $(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci-bench > $(CI_DIR)/bench.log 2>&1; \
	   then echo "ci-bench pass $$(( $$(date +%s) - start ))" > $(CI_DIR)/bench.time; \
	   else echo "ci-bench FAIL $$(( $$(date +%s) - start ))" > $(CI_DIR)/bench.time; fi; } & \
	  bench=$$!; \
	  $(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci-flow; flow=$$?; \
	  wait $$bench; \
	  echo "CI STEP ci-bench output"; cat $(CI_DIR)/bench.log; \
	  cat $(CI_DIR)/bench.time >> $(CI_DIR)/times.txt; \
	  cat $(CI_DIR)/times.txt; \
	  if [ $$flow -ne 0 ] || ! grep -q "^ci-bench pass" $(CI_DIR)/bench.time; then echo "CI FAIL"; exit 1; fi
	@echo "CI PASS"

ci-flow:
	@for step in $(CI_FLOW_STEPS); do \
	  echo "CI STEP $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step \
	    || { echo "$$step FAIL $$(( $$(date +%s) - start ))" >> $(CI_DIR)/times.txt; \
	         echo "CI FAIL at $$step"; exit 1; }; \
	  echo "$$step pass $$(( $$(date +%s) - start ))" >> $(CI_DIR)/times.txt; \
	done

# STEPS

ci-lock:
	signoff lock

# ECO 1's patched copy of the RTL and bench and the grade's constraints are
# written before the bench and the flow start, so that both only read them.
ci-bench:
	$(MAKE) --no-print-directory -j 3 -f $(CI_MAKEFILE) ci-bench-checks ci-bench-grade ci-mutants

# The released top's bench checks, then the test of core resets during grid
# writes at both periods.
ci-bench-checks:
	signoff run signoff/warp_top.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/top-bench
	$(MAKE) --no-print-directory grid-reset grid-reset-148mhz

# Both levels of the 148.5 MHz grade on the patched copy at the grade's
# period, beside the released ones.
ci-bench-grade:
	signoff run signoff/warp_top_148mhz.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/top-148mhz-bench
	signoff run signoff/warp_lane_148mhz.toml -j $(CI_BENCH_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/lane-148mhz-bench

ci-mutants:
	signoff run signoff/warp_top.toml -j $(CI_MUTANT_CORES) --only lock,mutants --out $(CI_DIR)/top-mutants

ci-lane-flow:
	$(MAKE) -f tools/flow.mk lane-place NUM_CORES=$(CI_NUM_CORES)

ci-equiv:
	$(MAKE) -f tools/equiv.mk equiv-lane

ci-lane-early:
	signoff run signoff/warp_lane.toml -j $(CI_SIGNOFF_CORES) --early $(CI_LANE_DEF) --out $(CI_DIR)/lane-early

# The top is not placed in CI, so its synthesized netlist stands for it. The
# lane's views for that synthesis are written from the lane just placed.
ci-top-synth:
	$(MAKE) -f tools/flow_top.mk top-synth NUM_CORES=$(CI_SYNTH_CORES) LANE_STAGE=3_place TOP_SOURCES=

ci-top-early:
	signoff run signoff/warp_top.toml -j $(CI_SIGNOFF_CORES) --early $(CI_TOP_NETLIST) --out $(CI_DIR)/top-early

ci-layout-check:
	test -f $(CI_LAYOUT_SCRIPT) \
	  || { echo "CI FAIL: the floorplan and scan target script $(CI_LAYOUT_SCRIPT) does not exist"; exit 1; }
	$(MAKE) -f tools/flow.mk lane-check NUM_CORES=$(CI_NUM_CORES)
