# TOOLS

# laypnr writes each level's stitched netlist from its latest layout database.
# Poppy simulates the netlists with the kit's cell models and specify blocks
# off, and the top's RTL in four states for the unknown-output check.
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
PYTHON ?= python3
SCAN_THREADS ?= 4
SCAN_DIR ?= build/scan
SCAN_SEED ?= 1

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM_MODELS := $(SCAN_KIT)/sg13g2_sram/verilog
SCAN_CELL_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The SRAM models need FUNCTIONAL for a model without timing.
POPPY_FLAGS := +define+FUNCTIONAL -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
	$(addprefix -v ,$(SCAN_CELL_MODELS))

# SCAN_DAMAGE = cut, swap or lane-reset runs the scan shift on a damaged copy
# of the netlist, and allowance-shift with the allowance for unknown samples
# put one shift late; each must fail.
SCAN_DAMAGE ?=

# LEVELS

# Each level's newest stage database: routed once the flow has routed it,
# placed until then.
SCAN_STAGES := 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
SCAN_LANE_RESULTS ?= build/flow_lane/results/ihp-sg13g2/warp_lane/base
SCAN_LANE_REPORTS ?= build/flow_lane/reports/ihp-sg13g2/warp_lane/base
SCAN_TOP_RESULTS ?= build/flow_top/results/ihp-sg13g2/warp_top/base
SCAN_TOP_REPORTS ?= build/flow_top/reports/ihp-sg13g2/warp_top/base
scan_newest = $(if $(1),$(firstword $(shell ls -t $(1))))
SCAN_LANE_DATABASE ?= $(call scan_newest,$(wildcard $(addprefix $(SCAN_LANE_RESULTS)/,$(SCAN_STAGES))))
SCAN_TOP_DATABASE ?= $(call scan_newest,$(wildcard $(addprefix $(SCAN_TOP_RESULTS)/,$(SCAN_STAGES))))

.PHONY: scan-shift-lane scan-shift-top sim-four-state

# Netlist of database $(1) into file $(2).
define scan_netlist
	test -f "$(1)" || { echo "SCAN SHIFT FAIL: no placed or routed database, run the layout flow first"; exit 1; }
	mkdir -p $(dir $(2))
	DATABASE=$(1) NETLIST=$(2) $(LAYPNR) -exit flow/common/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	echo "netlist of $(1)"
endef

# The testbench prints SCAN SHIFT PASS as its last line only when every
# chain passed, and stops with an error otherwise.
define scan_simulate
	start=$$(date +%s%N); \
	$(POPPY) sim $(POPPY_FLAGS) --top scan_shift_tb $(addprefix $(1)/,$(2) scan_shift_tb.sv) > $(1)/simulation.log 2>&1; \
	status=$$?; \
	echo "simulation: $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(1)/simulation.log; \
	grep -v warning $(1)/simulation.log | tail -30; \
	test $$status -eq 0 && test "$$(grep -v '^simulation:' $(1)/simulation.log | tail -1)" = "SCAN SHIFT PASS"
endef

scan-shift-lane:
	rm -rf $(SCAN_DIR)/lane
	$(call scan_netlist,$(SCAN_LANE_DATABASE),$(SCAN_DIR)/lane/stitched/warp_lane.v)
	$(PYTHON) scripts/scan_shift.py --top warp_lane --netlist $(SCAN_DIR)/lane/stitched/warp_lane.v \
	  --stitched $(SCAN_LANE_REPORTS)/scan_chains.txt --out $(SCAN_DIR)/lane \
	  $(if $(SCAN_DAMAGE),--damage $(SCAN_DAMAGE))
	$(call scan_simulate,$(SCAN_DIR)/lane,warp_lane.v)

# The top's own netlist holds the lanes as hardened blocks, so the lanes' own
# stitched netlist is bound under u_lane0 to u_lane3.
scan-shift-top:
	rm -rf $(SCAN_DIR)/top
	$(call scan_netlist,$(SCAN_LANE_DATABASE),$(SCAN_DIR)/top/stitched/warp_lane.v)
	$(call scan_netlist,$(SCAN_TOP_DATABASE),$(SCAN_DIR)/top/stitched/warp_top.v)
	$(PYTHON) scripts/scan_shift.py --top warp_top --netlist $(SCAN_DIR)/top/stitched/warp_top.v \
	  --stitched $(SCAN_TOP_REPORTS)/scan_chains.txt \
	  --block $(SCAN_DIR)/top/stitched/warp_lane.v:$(SCAN_LANE_REPORTS)/scan_chains.txt --block-offset 10 \
	  --bypassed-register 'lane_reset_q' --out $(SCAN_DIR)/top \
	  $(if $(SCAN_DAMAGE),--damage $(SCAN_DAMAGE))
	$(call scan_simulate,$(SCAN_DIR)/top,stitched/warp_lane.v warp_top.v)

# FOUR-STATE SIMULATION

# Every register starts unknown, with no random or zero start, on the RTL in
# FOUR_STATE_SOURCE. FOUR_STATE_DAMAGE = pix_valid runs it on a copy of that
# RTL whose pix_valid register has lost its reset, which must fail.
# FOUR_STATE_CLOCK_PERIOD, when set, runs a copy of the testbench with that
# clk period in ns.
FOUR_STATE_DIR := $(SCAN_DIR)/four_state
FOUR_STATE_SOURCE ?= build/eco1/src/rtl
FOUR_STATE_DAMAGE ?=
FOUR_STATE_CLOCK_PERIOD ?=
FOUR_STATE_RTL = $(if $(FOUR_STATE_DAMAGE),$(FOUR_STATE_DIR)/rtl,$(FOUR_STATE_SOURCE))
FOUR_STATE_TESTBENCH = $(if $(FOUR_STATE_CLOCK_PERIOD),$(FOUR_STATE_DIR)/fourstate_tb.sv,tests/fourstate_tb.sv)
four_state_half = $(shell awk 'BEGIN { period = "$(FOUR_STATE_CLOCK_PERIOD)"; if (period ~ /^[0-9]+(\.[0-9]+)?$$/ && period > 0) printf "%.5f", period / 2 }')

sim-four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
ifeq ($(FOUR_STATE_DAMAGE),pix_valid)
	mkdir -p $(FOUR_STATE_RTL)
	cp $(FOUR_STATE_SOURCE)/*.v $(FOUR_STATE_RTL)/
	perl -0pi -e 's/if \(!rst_n\)\n\s*pix_valid <= 1.b0;\n\s*else if \(field_start\)/if (field_start)/' \
	  $(FOUR_STATE_RTL)/output_fifo.v
	! cmp -s $(FOUR_STATE_SOURCE)/output_fifo.v $(FOUR_STATE_RTL)/output_fifo.v \
	  || { echo "FOUR-STATE FAIL: the pix_valid reset was not found to take out"; exit 1; }
else ifneq ($(FOUR_STATE_DAMAGE),)
	@echo "FOUR-STATE FAIL: unknown FOUR_STATE_DAMAGE '$(FOUR_STATE_DAMAGE)'"; exit 1
endif
ifneq ($(FOUR_STATE_CLOCK_PERIOD),)
	test -n "$(four_state_half)" || { echo "FOUR-STATE FAIL: FOUR_STATE_CLOCK_PERIOD '$(FOUR_STATE_CLOCK_PERIOD)' is no period in ns"; exit 1; }
	sed 's/^  localparam real CLK_HALF = [0-9.]*;$$/  localparam real CLK_HALF = $(four_state_half);/' tests/fourstate_tb.sv > $(FOUR_STATE_TESTBENCH)
	test "$$(grep -c '^  localparam real CLK_HALF = $(four_state_half);$$' $(FOUR_STATE_TESTBENCH))" = 1 \
	  || { echo "FOUR-STATE FAIL: the testbench's clk period was not found to set to '$(FOUR_STATE_CLOCK_PERIOD)'"; exit 1; }
	@echo "clk period of the testbench: $(FOUR_STATE_CLOCK_PERIOD) ns"
endif
	start=$$(date +%s%N); \
	$(POPPY) sim $(POPPY_FLAGS) --top fourstate_tb $(FOUR_STATE_RTL)/*.v $(FOUR_STATE_TESTBENCH) \
	  > $(FOUR_STATE_DIR)/simulation.log 2>&1; \
	status=$$?; \
	echo "simulation: $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(FOUR_STATE_DIR)/simulation.log; \
	grep -v warning $(FOUR_STATE_DIR)/simulation.log | tail -20; \
	test $$status -eq 0 && test "$$(grep -v '^simulation:' $(FOUR_STATE_DIR)/simulation.log | tail -1)" = "FOUR-STATE PASS"
