# TOOLS

# laypnr writes the netlist from the placed database, gatesyn writes the RTL
# as eqcheck's reference, and eqcheck proves the two equal.
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3
YOSYS ?= yosys
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# LANE

# The last database of the lane flow that CI runs: global placement, with the
# scan flops swapped and the chains stitched, then repair and detailed placement.
LANE_BUILD ?= build/flow_lane
EQUIV_LANE_STAGE ?= 3_place
EQUIV_LANE_DATABASE ?= $(LANE_BUILD)/results/ihp-sg13g2/warp_lane/base/$(EQUIV_LANE_STAGE).odb
EQUIV_LANE_DESIGN ?= designs/warp_lane.json
EQUIV_LANE_DIR ?= build/ci/equiv_lane
EQUIV_LANE_FAULT_DIR ?= build/ci/equiv_lane_fault
EQUIV_LANE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The RTL leaves the scan outputs tied and the layout drives them from the
# chains, so they are taken off both designs and scan_en is held at 0. The
# spare cells have no partner in the RTL, and eqcheck stops on registers
# without one; they are taken out of the netlist's copy, and the scan inputs
# that spare flops fed, unread with scan_en at 0, are tied low.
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

	$(PYTHON) tools/equiv/remove_ports.py $(1)/warp_lane_$(EQUIV_LANE_STAGE).v $(1)/with_spares.v \
	  --top warp_lane $(addprefix --remove-port ,$(EQUIV_LANE_SCAN_OUTPUTS))
	$(PYTHON) tools/equiv/remove_spares.py $(1)/with_spares.v $(1)/net/warp_lane.v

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

# FULL PROOF OF THE LANE

# Register by register, on the synthesized netlist and on the final one. Each
# is proved against two readings of the RTL, the reference that gatesyn writes
# and one that Yosys writes from read_slang, so that no proof rests on the
# synthesis tool's reading alone. Outside CI, because CI stops before routing.
EQUIV_FULL_DIR ?= build/equiv/lane_full
EQUIV_FULL_FAULT_DIR ?= build/equiv/lane_full_fault
EQUIV_FULL_SYNTH ?= $(LANE_BUILD)/synth/warp_lane.v
EQUIV_FULL_DATABASE ?= $(LANE_BUILD)/results/ihp-sg13g2/warp_lane/base/6_final.odb
EQUIV_FULL_WALL_S ?= 600
EQUIV_FULL_CASES := synth_gatesyn synth_yosys final_gatesyn final_yosys
EQUIV_FULL_FAULT_REGISTER := u_hfilter.g_row[0].partial_high[12]

.PHONY: equiv-lane-full equiv-lane-full-fault

# References and netlists in folder $(1)
define equiv_full_prepare
	test -f $(EQUIV_FULL_SYNTH) \
	  || { echo "EQUIV FAIL warp_lane: no synthesized netlist $(EQUIV_FULL_SYNTH); run lane-synth first"; exit 1; }
	test -f $(EQUIV_FULL_DATABASE) \
	  || { echo "EQUIV FAIL warp_lane: no database $(EQUIV_FULL_DATABASE); run the lane flow to its final stage first"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/reference_gatesyn $(1)/reference_yosys $(1)/netlists

	liberty="$$(realpath -e $(EQUIV_LANE_LIBERTY))" || exit 1; \
	rtl="$$($(PYTHON) tools/equiv/design.py $(EQUIV_LANE_DESIGN) files)" || exit 1; \
	$(GATESYN) ref --top warp_lane $$(printf -- '--lib %s ' $$liberty) \
	  $(addprefix --remove-port ,$(EQUIV_LANE_SCAN_OUTPUTS)) \
	  --findings $(1)/reference_gatesyn/findings.txt -o $(1)/reference_gatesyn/warp_lane.v $$rtl \
	  > $(1)/reference_gatesyn.log 2>&1 || { tail -20 $(1)/reference_gatesyn.log; exit 1; }
	grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(1)/reference_gatesyn/findings.txt || true

	liberty="$$(realpath -e $(EQUIV_LANE_LIBERTY))" || exit 1; \
	rtl="$$($(PYTHON) tools/equiv/design.py $(EQUIV_LANE_DESIGN) files)" || exit 1; \
	REFERENCE_TOP=warp_lane REFERENCE_LIBERTY="$$liberty" REFERENCE_RTL="$$rtl" \
	REFERENCE_REMOVE_PORTS="$(EQUIV_LANE_SCAN_OUTPUTS)" REFERENCE_OUTPUT=$(1)/reference_yosys/warp_lane.v \
	  $(YOSYS) -q -c tools/equiv/reference.tcl > $(1)/reference_yosys.log 2>&1 \
	  || { tail -20 $(1)/reference_yosys.log; exit 1; }
	: > $(1)/reference_yosys/warp_lane.v.boxes

	$(PYTHON) tools/equiv/remove_ports.py $(EQUIV_FULL_SYNTH) $(1)/netlists/synth.v \
	  --top warp_lane $(addprefix --remove-port ,$(EQUIV_LANE_SCAN_OUTPUTS))
	DATABASE=$(EQUIV_FULL_DATABASE) NETLIST=$(1)/netlists/final_written.v \
	  $(LAYPNR) -exit flow/common/write_netlist.tcl > $(1)/write_netlist.log 2>&1 \
	  || { tail -20 $(1)/write_netlist.log; exit 1; }
	$(PYTHON) tools/equiv/remove_ports.py $(1)/netlists/final_written.v $(1)/netlists/final_with_spares.v \
	  --top warp_lane $(addprefix --remove-port ,$(EQUIV_LANE_SCAN_OUTPUTS))
	$(PYTHON) tools/equiv/remove_spares.py $(1)/netlists/final_with_spares.v $(1)/netlists/final.v
endef

# Job in folder $(1) on reference folder $(2) and netlist $(3), from template
# $(4) with the control rule $(5). Its exit code is left in $(1)/exit, and a
# run past the budget is stopped and leaves 124.
define equiv_full_case
	mkdir -p $(1)/ref $(1)/net
	cp $(2)/warp_lane.v $(2)/warp_lane.v.boxes $(1)/ref/
	cp $(3) $(1)/net/warp_lane.v
	liberty="$$(realpath -e $(EQUIV_LANE_LIBERTY) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')" || exit 1; \
	clocks="$$($(PYTHON) tools/equiv/design.py $(EQUIV_LANE_DESIGN) clocks | tr ' ' '\n' | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')" || exit 1; \
	sed -e "s|@TOP@|warp_lane|g" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$$clocks|" \
	  -e "s|@CONSTANTS@|scan_en: 0|" -e "s|@CONTROL_RULE@|$(5)|" \
	  -e "s|@WALL_S@|$(EQUIV_FULL_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  $(4) > $(1)/job.yaml
	cd "$$(realpath $(1))" && { start=$$(date +%s); \
	  timeout $$(( $(EQUIV_FULL_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit; \
	  echo "$$(( $$(date +%s) - start )) s" > seconds; }
endef

# The strict jobs prove every register's next state, the outputs and the bank
# pins. On the final netlist they run with the control rule off, because the
# rule takes the scan data pin of each flop as a reader that the RTL lacks
# (capture_weight[63] into u_window.weight_out[59], a flop on another gated
# clock). The replace job on the final netlist keeps the rule on.
equiv-lane-full:
	$(call equiv_full_prepare,$(EQUIV_FULL_DIR))
	$(call equiv_full_case,$(EQUIV_FULL_DIR)/synth_gatesyn,$(EQUIV_FULL_DIR)/reference_gatesyn,$(EQUIV_FULL_DIR)/netlists/synth.v,tools/equiv/job_strict.yaml.in,on)
	$(call equiv_full_case,$(EQUIV_FULL_DIR)/synth_yosys,$(EQUIV_FULL_DIR)/reference_yosys,$(EQUIV_FULL_DIR)/netlists/synth.v,tools/equiv/job_strict.yaml.in,on)
	$(call equiv_full_case,$(EQUIV_FULL_DIR)/final_gatesyn,$(EQUIV_FULL_DIR)/reference_gatesyn,$(EQUIV_FULL_DIR)/netlists/final.v,tools/equiv/job_strict.yaml.in,off)
	$(call equiv_full_case,$(EQUIV_FULL_DIR)/final_yosys,$(EQUIV_FULL_DIR)/reference_yosys,$(EQUIV_FULL_DIR)/netlists/final.v,tools/equiv/job_strict.yaml.in,off)
	$(call equiv_full_case,$(EQUIV_FULL_DIR)/final_guard,$(EQUIV_FULL_DIR)/reference_gatesyn,$(EQUIV_FULL_DIR)/netlists/final.v,tools/equiv/job.yaml.in,on)
	for case in $(EQUIV_FULL_CASES) final_guard; do \
	  status=$$(cat $(EQUIV_FULL_DIR)/$$case/exit); \
	  verdict="$$(grep -h -m1 'Verdict' $(EQUIV_FULL_DIR)/$$case/eqcheck.out | sed 's/.*Verdict: //')"; \
	  case $$case in final_guard) claim='of mode replace' ;; *) claim='of mode strict, register by register' ;; esac; \
	  result=FAIL; \
	  if [ "$$status" = 0 ] && echo "$$verdict" | grep -q "^EQUIVALENT (exit 0): the Lean checker accepted the certificate $$claim"; then \
	    result=PASS; \
	  fi; \
	  echo "$$result $$case: exit $$status, $$(cat $(EQUIV_FULL_DIR)/$$case/seconds), $${verdict:-no verdict}"; \
	done > $(EQUIV_FULL_DIR)/summary.txt
	cat $(EQUIV_FULL_DIR)/summary.txt
	test "$$(grep -c '^PASS ' $(EQUIV_FULL_DIR)/summary.txt)" -eq 5 \
	  || { echo "EQUIV FAIL warp_lane: the full proof is not complete"; exit 1; }
	@echo "EQUIV PASS warp_lane: synthesized and final netlists proved register by register"

# The same strict jobs on copies of both netlists in which two inputs of one
# a22oi gate, eight gates or more before u_hfilter.g_row[0].partial_high[12],
# are swapped. The target passes only when every job finds the difference (exit 1).
equiv-lane-full-fault:
	$(call equiv_full_prepare,$(EQUIV_FULL_FAULT_DIR))
	for netlist in synth final; do \
	  $(PYTHON) tools/equiv/fault.py $(EQUIV_FULL_FAULT_DIR)/netlists/$$netlist.v $(EQUIV_FULL_FAULT_DIR)/netlists/$${netlist}_fault.v \
	    --register '$(EQUIV_FULL_FAULT_REGISTER)' $(addprefix --lib ,$(EQUIV_LANE_LIBERTY)) || exit 1; \
	  ! cmp -s $(EQUIV_FULL_FAULT_DIR)/netlists/$$netlist.v $(EQUIV_FULL_FAULT_DIR)/netlists/$${netlist}_fault.v || exit 1; \
	done
	$(call equiv_full_case,$(EQUIV_FULL_FAULT_DIR)/synth_gatesyn,$(EQUIV_FULL_FAULT_DIR)/reference_gatesyn,$(EQUIV_FULL_FAULT_DIR)/netlists/synth_fault.v,tools/equiv/job_strict.yaml.in,on)
	$(call equiv_full_case,$(EQUIV_FULL_FAULT_DIR)/synth_yosys,$(EQUIV_FULL_FAULT_DIR)/reference_yosys,$(EQUIV_FULL_FAULT_DIR)/netlists/synth_fault.v,tools/equiv/job_strict.yaml.in,on)
	$(call equiv_full_case,$(EQUIV_FULL_FAULT_DIR)/final_gatesyn,$(EQUIV_FULL_FAULT_DIR)/reference_gatesyn,$(EQUIV_FULL_FAULT_DIR)/netlists/final_fault.v,tools/equiv/job_strict.yaml.in,off)
	$(call equiv_full_case,$(EQUIV_FULL_FAULT_DIR)/final_yosys,$(EQUIV_FULL_FAULT_DIR)/reference_yosys,$(EQUIV_FULL_FAULT_DIR)/netlists/final_fault.v,tools/equiv/job_strict.yaml.in,off)
	for case in $(EQUIV_FULL_CASES); do \
	  status=$$(cat $(EQUIV_FULL_FAULT_DIR)/$$case/exit); \
	  result=MISSED; \
	  if [ "$$status" = 1 ]; then result=SHOWN; fi; \
	  echo "$$result $$case: exit $$status, $$(cat $(EQUIV_FULL_FAULT_DIR)/$$case/seconds), $$(grep -h -m1 'suspect' $(EQUIV_FULL_FAULT_DIR)/$$case/eqcheck.out | sed 's/.*diagnosis: //')"; \
	done > $(EQUIV_FULL_FAULT_DIR)/summary.txt
	cat $(EQUIV_FULL_FAULT_DIR)/summary.txt
	test "$$(grep -c '^SHOWN ' $(EQUIV_FULL_FAULT_DIR)/summary.txt)" -eq 4 \
	  || { echo "FAULT NOT SHOWN warp_lane: a strict job passed a netlist with a swapped gate input"; exit 1; }
	@echo "FAULT SHOWN warp_lane: every strict job found the swapped gate input"

# MULTIPLY-ACCUMULATE OF THE TOP

# The spline evaluator's multiply-accumulate unit (u_spline_eval.u_mac), which
# sign-off's check of the top leaves in part to random cycles. The top's final
# netlist is proved against the RTL whole, with the lanes and the SRAMs as
# boxes compared at their pins, in mode replace from the reset, registers
# free: a register-by-register proof stops on the AHB write-data bits 27 to
# 31, which no register reads and synthesis drops. gatesyn synthesizes the
# top again with its stages written, as hints; that netlist must equal the
# flow's. Both clocks are listed, so the control rule is off. The final
# netlist's spare cells and scan outputs are taken off as in the lane's proof.
# The synthesis again takes the constraints, the effort, the goal and the
# kit's stand-in of the build that made EQUIV_MAC_SYNTH.
EQUIV_MAC_DIR ?= build/equiv/top_mac
EQUIV_MAC_FAULT_DIR ?= build/equiv/top_mac_fault
EQUIV_MAC_NETLIST ?= build/views/warp_top/warp_top.v
EQUIV_MAC_SYNTH ?= build/flow_top/synth/warp_top.v
EQUIV_MAC_LANE_LIBERTY ?= build/flow_top/lane_views/warp_lane_slow.lib
EQUIV_MAC_STAGES ?= build/equiv/top_stages
EQUIV_MAC_WALL_S ?= 1800
EQUIV_MAC_RTL ?= $(TOP_RTL)
EQUIV_MAC_SDC ?= $(TOP_SDC)
EQUIV_MAC_EFFORT ?= high
EQUIV_MAC_GOAL ?= area
EQUIV_MAC_SYNTH_KIT ?= $(TOP_BUILD)/synth_kit
EQUIV_MAC_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	$(EQUIV_MAC_LANE_LIBERTY)

.PHONY: equiv-top-mac equiv-top-mac-fault

# The top's synthesis again, with its stages as hints
$(EQUIV_MAC_STAGES)/warp_top.v: $(EQUIV_MAC_SYNTH) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/stages
	sed 's/^synthesize -effort $$effort -goal $$goal$$/& -stages $$::env(SYNTH_STAGES)/' tools/synth.tcl > $(@D)/synth.tcl
	grep -q -- '-stages' $(@D)/synth.tcl
	SYNTH_TOP=warp_top SYNTH_RTL="$(EQUIV_MAC_RTL)" SYNTH_SDC=$(EQUIV_MAC_SDC) \
	SYNTH_MACROS="$(TOP_SRAMS) warp_lane" SYNTH_EFFORT=$(EQUIV_MAC_EFFORT) SYNTH_GOAL=$(EQUIV_MAC_GOAL) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_STAGES=$(abspath $(@D))/stages \
	PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(abspath $(EQUIV_MAC_SYNTH_KIT)) NUM_CORES=$(NUM_CORES) \
	  $(GATESYN) $(@D)/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cmp -s $@ $(EQUIV_MAC_SYNTH) || { echo "EQUIV FAIL warp_top: synthesis with stages gave another netlist than the flow's"; exit 1; }

# Reference and netlist in folder $(1), from netlist $(2)
define equiv_mac_prepare
	test -f $(2) || { echo "EQUIV FAIL warp_top: no netlist $(2)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net

	liberty="$$(realpath -e $(EQUIV_MAC_LIBERTY))" || exit 1; \
	$(GATESYN) ref --top warp_top $$(printf -- '--lib %s ' $$liberty) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/warp_top.v $(EQUIV_MAC_RTL) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(1)/ref/findings.txt || true

	$(PYTHON) tools/equiv/remove_ports.py $(2) $(1)/with_spares.v --top warp_top --remove-port scan_out
	$(PYTHON) tools/equiv/remove_spares.py $(1)/with_spares.v $(1)/net/warp_top.v
endef

# Runs the job in folder $(1); a run past the budget is stopped and leaves 124.
define equiv_mac_run
	liberty="$$(realpath -e $(EQUIV_MAC_LIBERTY) | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')" || exit 1; \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@HINTS@|$$(realpath -e $(EQUIV_MAC_STAGES)/stages)|" -e "s|@WALL_S@|$(EQUIV_MAC_WALL_S)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv/job_top_mac.yaml.in > $(1)/job.yaml
	cd "$$(realpath $(1))" && { start=$$(date +%s); \
	  timeout $$(( $(EQUIV_MAC_WALL_S) + 120 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit; \
	  echo "$$(( $$(date +%s) - start )) s" > seconds; }
endef

equiv-top-mac: $(EQUIV_MAC_STAGES)/warp_top.v
	$(call equiv_mac_prepare,$(EQUIV_MAC_DIR),$(EQUIV_MAC_NETLIST))
	$(call equiv_mac_run,$(EQUIV_MAC_DIR))
	status=$$(cat $(EQUIV_MAC_DIR)/exit); \
	grep -h 'Verdict' $(EQUIV_MAC_DIR)/eqcheck.out || tail -20 $(EQUIV_MAC_DIR)/eqcheck.out; \
	if [ "$$status" -ne 0 ]; then \
	  echo "EQUIV FAIL warp_top (exit $$status, $$(cat $(EQUIV_MAC_DIR)/seconds))"; exit 1; \
	fi; \
	echo "EQUIV PASS warp_top: final netlist proved whole from the reset, the multiply-accumulate included ($$(cat $(EQUIV_MAC_DIR)/seconds))"

# The same job on a copy of the final netlist in which two inputs of one gate
# before a register are swapped. It passes only when the job finds the
# difference (exit 1). The gate stands one gate before a bit of the spline
# evaluator's grid read address, which drives the grid SRAMs' address pins,
# so that the difference reaches a compare point a few cycles after the
# reset. A swap eight gates before u_spline_eval.u_mac.accumulator[40] is
# named as the suspect but ends undecided (exit 2), because the accumulator
# reaches a compare point only once the host has set up and committed a field
# through the bridge and the set-up programs have run, some hundreds of
# cycles after the reset, and the search for a counterexample does not get
# that far.
EQUIV_MAC_FAULT_REGISTER ?= u_spline_eval.fetch_address[0]
EQUIV_MAC_FAULT_DEPTH ?= 1

equiv-top-mac-fault: $(EQUIV_MAC_STAGES)/warp_top.v
	$(call equiv_mac_prepare,$(EQUIV_MAC_FAULT_DIR),$(EQUIV_MAC_NETLIST))
	$(PYTHON) tools/equiv/fault.py $(EQUIV_MAC_FAULT_DIR)/net/warp_top.v $(EQUIV_MAC_FAULT_DIR)/fault.v \
	  --register '$(EQUIV_MAC_FAULT_REGISTER)' --depth $(EQUIV_MAC_FAULT_DEPTH) $(addprefix --lib ,$(EQUIV_MAC_LIBERTY))
	! cmp -s $(EQUIV_MAC_FAULT_DIR)/net/warp_top.v $(EQUIV_MAC_FAULT_DIR)/fault.v
	mv $(EQUIV_MAC_FAULT_DIR)/fault.v $(EQUIV_MAC_FAULT_DIR)/net/warp_top.v
	$(call equiv_mac_run,$(EQUIV_MAC_FAULT_DIR))
	status=$$(cat $(EQUIV_MAC_FAULT_DIR)/exit); \
	grep -h 'Found difference for\|Verdict' $(EQUIV_MAC_FAULT_DIR)/eqcheck.out; \
	grep -h -m1 'suspect' $(EQUIV_MAC_FAULT_DIR)/eqcheck.out; \
	if [ "$$status" -ne 1 ]; then \
	  echo "FAULT NOT SHOWN warp_top before $(EQUIV_MAC_FAULT_REGISTER) (exit $$status, $$(cat $(EQUIV_MAC_FAULT_DIR)/seconds))"; exit 1; \
	fi; \
	echo "FAULT SHOWN warp_top: the job found the swapped gate input before $(EQUIV_MAC_FAULT_REGISTER) ($$(cat $(EQUIV_MAC_FAULT_DIR)/seconds))"
