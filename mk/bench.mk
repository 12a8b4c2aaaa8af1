# Top-level testbench in Verilator: one build, then every run, failing on any miss

BENCH_DIR := build/bench/verilator
BENCH_RUNS := identity workload random_warp steep backpressure latency swap zoom overrun edges resets both_resets
BENCH_PERIOD := 7.2727
BENCH_SEED ?= 1
BENCH_JOBS ?= 2

BENCH_SOURCES := tb/ahb_master.sv tb/fs_model.sv tb/raster_gen.sv tb/scoreboard.sv tb/warp_tb.sv
BENCH_CELLS := tb/cells/sg13g2_slgcp_1.v
BENCH_RTL = $(wildcard rtl/*.v)

# The kit's SRAM models, read with FUNCTIONAL so that they carry no timing checks
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM_MODELS := $(addprefix $(SRAM_MODEL_DIR)/, \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

BENCH_BINARY := $(BENCH_DIR)/Vwarp_tb

.PHONY: bench-verilator bench-verilator-build

bench-verilator-build: $(BENCH_BINARY)

# Registers and memories start from random values, as on silicon
$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SRAM_MODELS)
	@test -f rtl/warp_top.v || { echo "rtl/warp_top.v is missing"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique +define+FUNCTIONAL \
	  --top-module warp_tb -Mdir $(BENCH_DIR) -o Vwarp_tb \
	  $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SRAM_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, after the simulator's own closing lines, is BENCH PASS
bench-verilator: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(abspath $(BENCH_BINARY)) +test=$$run +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$last"; \
	    grep -m 5 '^ERROR' $(BENCH_DIR)/$$run.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
