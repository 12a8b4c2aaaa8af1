# Top-level testbench in Poppy: every run from one file list, failing on any miss.
# The resets and both_resets runs start the design from random two-state values, the others from X.

POPPY_DIR := build/bench/poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 2

.PHONY: bench

$(POPPY_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SRAM_MODELS)
	@test -f rtl/warp_top.v || { echo "rtl/warp_top.v is missing"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	@{ echo "+define+FUNCTIONAL"; echo "--timescale 1ns/1ps"; \
	   for file in $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SRAM_MODELS); do echo $$file; done; } > $@

# Poppy exits 0 on BENCH FAIL, so the last line decides
bench: $(POPPY_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=""; \
	  if [ $$run = resets ] || [ $$run = both_resets ]; then start="--two-state=random:$(POPPY_SEED) --two-state-module warp_top"; fi; \
	  poppy sim -f $(POPPY_DIR)/files.f --top warp_tb --seed $(POPPY_SEED) --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) $$start \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(POPPY_DIR)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$last"; \
	    grep -m 5 '^ERROR' $(POPPY_DIR)/$$run.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^FIGURE' $(POPPY_DIR)/*.log; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
