# GRID WRITES AGAINST CORE RESETS

# Poppy runs tests/grid_reset_tb.sv on the RTL in GRID_RESET_RTL (every *.v
# there), by default the patched copy of release 1.3, at the clk period
# GRID_RESET_PERIOD in ns. GRID_RESET_ARGS passes plusargs to the testbench,
# such as +no_overlap to place every reset outside the grid writes.
POPPY ?= poppy
GRID_RESET_RTL ?= build/eco1/src/rtl
GRID_RESET_PERIOD ?= 7.2727
GRID_RESET_DIR ?= build/grid_reset
GRID_RESET_SEED ?= 1
GRID_RESET_THREADS ?= 4
GRID_RESET_ARGS ?=

# GRID_RESET_DAMAGE = zero-data runs a copy of the RTL whose clocked core
# reset keeps the grid write's valid, write and address and clears only its
# data, and held-valid one that keeps the valid and write only; either run
# must fail the readback.
GRID_RESET_DAMAGE ?=
GRID_RESET_SOURCE = $(if $(GRID_RESET_DAMAGE),$(GRID_RESET_DIR)/rtl,$(GRID_RESET_RTL))
GRID_RESET_KEPT_zero-data := hg_valid|hg_write|hg_addr
GRID_RESET_KEPT_held-valid := hg_valid|hg_write

GRID_RESET_BENCH := tb/ahb_master.sv tb/raster_gen.sv tb/fs_model.sv tb/cells/sg13g2_slgcp_1.v tests/grid_reset_tb.sv
GRID_RESET_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: grid-reset grid-reset-148mhz

# The testbench prints GRID RESET PASS as its last line only when nothing
# fired, and raises an error otherwise.
grid-reset: $(if $(filter build/eco1/src/rtl,$(GRID_RESET_RTL)),eco1-src)
	rm -rf $(GRID_RESET_DIR)/rtl
ifneq ($(GRID_RESET_DAMAGE),)
	test -n '$(GRID_RESET_KEPT_$(GRID_RESET_DAMAGE))' || { echo "GRID RESET FAIL: unknown GRID_RESET_DAMAGE '$(GRID_RESET_DAMAGE)'"; exit 1; }
	mkdir -p $(GRID_RESET_DIR)/rtl
	cp $(GRID_RESET_RTL)/*.v $(GRID_RESET_DIR)/rtl/
	perl -pi -e '$$clocked = 0 if /^\s*end/; $$clocked = 1 if /else if \(!rst_clocked_n\) begin/;' \
	  -e '$$_ = "" if $$clocked && /^\s*($(GRID_RESET_KEPT_$(GRID_RESET_DAMAGE)))\s*<=/' $(GRID_RESET_DIR)/rtl/core_regs.v
	! cmp -s $(GRID_RESET_RTL)/core_regs.v $(GRID_RESET_DIR)/rtl/core_regs.v \
	  || { echo "GRID RESET FAIL: no clocked reset of the grid write registers was found to damage"; exit 1; }
	diff $(GRID_RESET_RTL)/core_regs.v $(GRID_RESET_DIR)/rtl/core_regs.v || true
endif
	@for file in $(GRID_RESET_SOURCE)/warp_top.v $(GRID_RESET_SOURCE)/grid_buffer.v $(GRID_RESET_BENCH) $(GRID_RESET_SRAM_MODELS); do \
	  test -f $$file || { echo "GRID RESET FAIL: no file $$file"; exit 1; }; \
	done
	@echo "$(GRID_RESET_PERIOD)" | grep -Eq '^[0-9]+(\.[0-9]+)?$$' \
	  || { echo "GRID RESET FAIL: GRID_RESET_PERIOD '$(GRID_RESET_PERIOD)' is no period in ns"; exit 1; }
	mkdir -p $(GRID_RESET_DIR)
	rm -f $(GRID_RESET_DIR)/simulation.log
	@echo "RTL $(GRID_RESET_SOURCE)$(if $(GRID_RESET_DAMAGE), (damage $(GRID_RESET_DAMAGE))), clk period $(GRID_RESET_PERIOD) ns, seed $(GRID_RESET_SEED)"
	@start=$$(date +%s%N); \
	$(POPPY) sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify --threads $(GRID_RESET_THREADS) \
	  --build-threads $(GRID_RESET_THREADS) --seed $(GRID_RESET_SEED) --top grid_reset_tb \
	  $(addprefix -v ,$(GRID_RESET_SRAM_MODELS)) $(GRID_RESET_BENCH) $(GRID_RESET_SOURCE)/*.v \
	  +seed=$(GRID_RESET_SEED) +period_ns=$(GRID_RESET_PERIOD) $(GRID_RESET_ARGS) \
	  > $(GRID_RESET_DIR)/simulation.log 2>&1; \
	status=$$?; \
	echo "simulation: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status" >> $(GRID_RESET_DIR)/simulation.log; \
	grep -E "^ERROR" $(GRID_RESET_DIR)/simulation.log | head -12; \
	grep -E "^(grid|trials|resets|written|rendering|refused|pin check|next state|readback|other|simulation)" $(GRID_RESET_DIR)/simulation.log; \
	last=$$(grep -v '^simulation:' $(GRID_RESET_DIR)/simulation.log | tail -1); \
	echo "$$last"; \
	test $$status -eq 0 && test "$$last" = "GRID RESET PASS"

grid-reset-148mhz:
	$(MAKE) --no-print-directory grid-reset GRID_RESET_PERIOD=6.734 GRID_RESET_DIR=build/grid_reset/148mhz
