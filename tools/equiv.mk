# TOOLS

# laypnr writes the netlist from the placed database, gatesyn writes the RTL
# as eqcheck's reference, and eqcheck proves the two equal.
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# LANE

# The last database of the lane flow that CI runs: global placement, with the
# scan flops swapped and the chains stitched, then repair and detailed placement.
LANE_BUILD ?= build/flow_lane
EQUIV_LANE_STAGE ?= 3_place
EQUIV_LANE_DATABASE ?= $(LANE_BUILD)/results/ihp-sg13g2/warp_lane/base/$(EQUIV_LANE_STAGE).odb
EQUIV_LANE_DESIGN := designs/warp_lane.json
EQUIV_LANE_DIR ?= build/ci/equiv_lane
EQUIV_LANE_FAULT_DIR ?= build/ci/equiv_lane_fault
EQUIV_LANE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The RTL leaves the scan outputs tied and the layout drives them from the
# chains, so they are taken off both designs and scan_en is held at 0.
EQUIV_LANE_SCAN_OUTPUTS := scan_out

.PHONY: equiv-lane equiv-lane-fault

# Netlist, reference and job in folder $(1). eqcheck refuses a path through a
# symbolic link and inputs in its own folder, so every path in the job is
# resolved, and the designs lie in ref/ and net/ below the job.
define equiv_lane_prepare
	test -f $(EQUIV_LANE_DATABASE) \
	  || { echo "EQUIV FAIL warp_lane: no database $(EQUIV_LANE_DATABASE); run the lane flow first"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net

	DATABASE=$(EQUIV_LANE_DATABASE) NETLIST=$(1)/warp_lane_$(EQUIV_LANE_STAGE).v \
	  $(LAYPNR) -exit flow/common/write_netlist.tcl > $(1)/write_netlist.log 2>&1 \
	  || { tail -20 $(1)/write_netlist.log; exit 1; }

	liberty="$$(realpath -e $(EQUIV_LANE_LIBERTY))" || exit 1; \
	rtl="$$($(PYTHON) tools/equiv/design.py $(EQUIV_LANE_DESIGN) files)" || exit 1; \
	$(GATESYN) ref --top warp_lane $$(printf -- '--lib %s ' $$liberty) \
	  $(addprefix --remove-port ,$(EQUIV_LANE_SCAN_OUTPUTS)) \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/warp_lane.v $$rtl > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(1)/ref/findings.txt || true

	$(PYTHON) tools/equiv/remove_ports.py $(1)/warp_lane_$(EQUIV_LANE_STAGE).v $(1)/net/warp_lane.v \
	  --top warp_lane $(addprefix --remove-port ,$(EQUIV_LANE_SCAN_OUTPUTS))

	liberty="$$(realpath -e $(EQUIV_LANE_LIBERTY) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')" || exit 1; \
	clocks="$$($(PYTHON) tools/equiv/design.py $(EQUIV_LANE_DESIGN) clocks | tr ' ' '\n' | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')" || exit 1; \
	sed -e "s|@TOP@|warp_lane|g" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$$clocks|" \
	  -e "s|@CONSTANTS@|scan_en: 0|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/equiv/job.yaml.in > $(1)/job.yaml
endef

# Runs the job in folder $(1) and leaves its exit code in $(1)/exit.
define equiv_run
	cd "$$(realpath $(1))" && { start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit; \
	  echo "$$(( $$(date +%s) - start )) s" > seconds; }
endef

# Only exit 0 passes: 1 is a difference, and 2 (no answer within the budget)
# can hide one as well.
equiv-lane:
	$(call equiv_lane_prepare,$(EQUIV_LANE_DIR))
	$(call equiv_run,$(EQUIV_LANE_DIR))
	status=$$(cat $(EQUIV_LANE_DIR)/exit); \
	grep -h 'Verdict' $(EQUIV_LANE_DIR)/eqcheck.out || tail -20 $(EQUIV_LANE_DIR)/eqcheck.out; \
	if [ "$$status" -ne 0 ]; then \
	  echo "EQUIV FAIL warp_lane $(EQUIV_LANE_STAGE) (exit $$status, $$(cat $(EQUIV_LANE_DIR)/seconds))"; exit 1; \
	fi; \
	echo "EQUIV PASS warp_lane $(EQUIV_LANE_STAGE) ($$(cat $(EQUIV_LANE_DIR)/seconds))"

# The same job on a copy of the netlist in which the first nand2 is made a
# nor2. It passes only when eqcheck finds the difference (exit 1).
equiv-lane-fault:
	$(call equiv_lane_prepare,$(EQUIV_LANE_FAULT_DIR))
	mv $(EQUIV_LANE_FAULT_DIR)/net/warp_lane.v $(EQUIV_LANE_FAULT_DIR)/good.v
	awk '!done && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	  $(EQUIV_LANE_FAULT_DIR)/good.v > $(EQUIV_LANE_FAULT_DIR)/net/warp_lane.v
	! cmp -s $(EQUIV_LANE_FAULT_DIR)/good.v $(EQUIV_LANE_FAULT_DIR)/net/warp_lane.v
	diff $(EQUIV_LANE_FAULT_DIR)/good.v $(EQUIV_LANE_FAULT_DIR)/net/warp_lane.v || true
	$(call equiv_run,$(EQUIV_LANE_FAULT_DIR))
	status=$$(cat $(EQUIV_LANE_FAULT_DIR)/exit); \
	grep -h 'Verdict' $(EQUIV_LANE_FAULT_DIR)/eqcheck.out; \
	grep -h -m1 'suspect' $(EQUIV_LANE_FAULT_DIR)/eqcheck.out; \
	if [ "$$status" -ne 1 ]; then \
	  echo "FAULT NOT SHOWN warp_lane nand2 to nor2 (exit $$status)"; exit 1; \
	fi; \
	echo "FAULT SHOWN warp_lane nand2 to nor2 ($$(cat $(EQUIV_LANE_FAULT_DIR)/seconds))"
