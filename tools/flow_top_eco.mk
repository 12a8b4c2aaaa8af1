# ECO 1 ON RELEASE 1.2'S ROUTED TOP

# gatesyn synthesizes the patched RTL for sign-off's equivalence; laypnr
# edits the routed top and routes the patch nets; KLayout merges the GDS as
# the base flow does. The base (rtl/, the flow, the constraints) is release
# 1.2's, so its routed top is the ECO's start in every build.
ECO1_DIR ?= build/eco1
ECO1_SRC ?= $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/warp_top.v
ECO1_WORK := $(ECO1_DIR)/work
ECO1_RESULTS := $(ECO1_DIR)/results/ihp-sg13g2/warp_top/base
ECO1_START = $(TOP_RESULTS)
ECO1_CORES ?= 4

.PHONY: eco1-synth eco1-final

# SYNTHESIS OF THE PATCHED RTL

# The same script, settings and macro views as the base's synthesis, on the
# patched copy's RTL. The netlist is sign-off's reference for the ECO'd top.
ECO1_RTL = $(filter-out $(ECO1_SRC)/rtl/warp_lane.v $(ECO1_SRC)/rtl/lane_%.v $(ECO1_SRC)/rtl/sram_256x64.v,\
	$(sort $(wildcard $(ECO1_SRC)/rtl/*.v)))

eco1-synth: $(ECO1_NETLIST)

$(ECO1_SYNTH)/inputs.sha256: FORCE | eco1-src
	mkdir -p $(@D)
	sha256sum $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl $(SYNTH_KIT_MADE) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sha256 $(SYNTH_KIT_MADE)
	mkdir -p $(@D)
	SYNTH_TOP=warp_top \
	SYNTH_RTL="$(ECO1_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_MACROS="$(TOP_SRAMS) warp_lane" \
	SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	SYNTH_GOAL=$(TOP_SYNTH_GOAL) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	PDK_ROOT=$(abspath $(SYNTH_KIT)) \
	NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046|Warning" $(@D)/synth.log || true
	sha256sum $(ECO1_RTL) > $(@D)/rtl.txt

# THE ECO STAGE

# Three sessions on the routed top's DEF. The first makes the patch's
# connections on the spare cells and clears the wires of every net whose pins
# changed. The second loads that DEF with every other net held as a special
# net, routes only the patch nets up to Metal4 and writes them out; its
# wiring is spliced into the first DEF. The third reads the result for the
# database that the views and own checks take. The GDS is merged from the
# final DEF as the base flow merges its own.
ECO1_SCRIPTS := flow/warp_top/eco1_patch.tcl flow/warp_top/eco1_route.tcl scripts/def_splice.py \
	flow/warp_top/eco1_attributes.tcl flow/warp_top/eco1_database.tcl
ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(ECO1_DIR)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(ECO1_CORES) \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_GDS=$(abspath $(LANE_GDS)) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST))

$(ECO1_WORK)/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO1_START)/6_final.def $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.sdc $(LANE_GDS) \
	  $(LANE_VIEWS)/warp_lane.lef $(ECO1_SCRIPTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1-final: $(ECO1_RESULTS)/6_final.gds

# Each step's results go before it runs, so that no stale file of the ECO'd
# top stays beside a new one.
$(ECO1_RESULTS)/6_final.def: $(ECO1_WORK)/inputs.sha256
	rm -rf $(ECO1_RESULTS) $(ECO1_WORK)/route
	mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)/route
	LEFS="$(TOP_LEFS)" DEF=$(ECO1_START)/6_final.def OUTPUT=$(ECO1_WORK)/patched.def NETS=$(ECO1_WORK)/patch_nets.txt \
	  CHANGED=$(ECO1_WORK)/changed_nets.txt SPARES=$(ECO1_WORK)/spares_used.txt \
	  $(LAYPNR) -exit flow/warp_top/eco1_patch.tcl > $(ECO1_WORK)/patch.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/patch.log; exit 1; }
	LEFS="$(TOP_LEFS)" DEF=$(ECO1_WORK)/patched.def NETS=$(ECO1_WORK)/patch_nets.txt OUTPUT=$(ECO1_WORK)/route/routed.def \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(ECO1_WORK)/route \
	  $(LAYPNR) -threads $(ECO1_CORES) -exit flow/warp_top/eco1_route.tcl > $(ECO1_WORK)/route.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/route.log; exit 1; }
	$(PYTHON) scripts/def_splice.py --base $(ECO1_WORK)/patched.def --routed $(ECO1_WORK)/route/routed.def \
	  --nets $(ECO1_WORK)/patch_nets.txt --output $@.tmp
	mv $@.tmp $@

# The database is read from the final DEF, with the base database's
# dont_touch marks, placement statuses and routing layers, which the DEF
# does not carry.
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.def
	rm -f $@ $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_1_merged.gds
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	DATABASE=$(ECO1_START)/6_final.odb OUTPUT=$(ECO1_WORK)/attributes.txt \
	  $(LAYPNR) -exit flow/warp_top/eco1_attributes.tcl > $(ECO1_WORK)/attributes.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/attributes.log; exit 1; }
	LEFS="$(TOP_LEFS)" DEF=$< ATTRIBUTES=$(ECO1_WORK)/attributes.txt DATABASE=$@.tmp \
	  $(LAYPNR) -exit flow/warp_top/eco1_database.tcl > $(ECO1_WORK)/database.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/database.log; exit 1; }
	mv $@.tmp $@

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	rm -f $(ECO1_RESULTS)/6_1_merged.gds $@
	mkdir -p $(ECO1_DIR)/logs/ihp-sg13g2/warp_top/base
	$(ECO1_FLOW) -o $(abspath $(ECO1_RESULTS))/6_final.def do-gds > $(ECO1_WORK)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/gds.log; exit 1; }
	test -s $@

# SLACK OF THE TOUCHED PATHS

# Setup at slow and hold at fast, in the functional mode, at every register
# that the patch's gates drive, on release 1.2's routed top and on the ECO'd
# one, each with parasitics extracted from its DEF as sign-off extracts them.
ECO1_PATHS := $(ECO1_DIR)/paths
ECO1_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_core_regs.overrun_count[$(bit)]\$$_DFFE_PP0P_ \
	u_core_regs.drop_count[$(bit)]\$$_DFFE_PP0P_) u_core_regs.overrun_flag\$$_DFFE_PP0P_ \
	u_ahb_slave.hrdata[0]\$$_DFFE_PN0P_ u_ahb_slave.hrdata[1]\$$_DFFE_PN0P_

.PHONY: eco1-paths

eco1-paths: $(ECO1_RESULTS)/6_final.odb
	rm -rf $(ECO1_PATHS)
	mkdir -p $(ECO1_PATHS)
	for register in $(ECO1_REGISTERS); do \
	  echo "max {$$register/D}"; echo "min {$$register/D}"; \
	done > $(ECO1_PATHS)/endpoints.txt
	for top in base eco1; do \
	  results=$$([ $$top = base ] && echo $(ECO1_START) || echo $(ECO1_RESULTS)); \
	  DEF=$$results/6_final.def LEFS="$(TOP_LEFS)" SPEF=$(ECO1_PATHS)/$$top PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_splash -threads $(ECO1_CORES) -exit flow/common/write_spef.tcl > $(ECO1_PATHS)/extract_$$top.log 2>&1 \
	    || { tail -20 $(ECO1_PATHS)/extract_$$top.log; exit 1; }; \
	  DATABASE=$$results/6_final.odb PARASITICS=extracted SPEF=$(ECO1_PATHS)/$$top \
	  SDC=constraints/warp_top_func.sdc ENDPOINTS=$(ECO1_PATHS)/endpoints.txt REPORT=$(ECO1_PATHS)/$$top.tsv \
	  SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -threads $(ECO1_CORES) -exit flow/warp_top/endpoint_timing.tcl > $(ECO1_PATHS)/$$top.log 2>&1 \
	    || { tail -20 $(ECO1_PATHS)/$$top.log; exit 1; }; \
	done
	for top in base eco1; do \
	  results=$$([ $$top = base ] && echo $(ECO1_START) || echo $(ECO1_RESULTS)); \
	  DATABASE=$$results/6_final.odb NETS=$(ECO1_WORK)/changed_nets.txt REPORT=$(ECO1_PATHS)/wire_$$top.tsv \
	    $(LAYPNR) -exit flow/warp_top/eco1_wire.tcl > $(ECO1_PATHS)/wire_$$top.log 2>&1 \
	    || { tail -20 $(ECO1_PATHS)/wire_$$top.log; exit 1; }; \
	done
	paste $(ECO1_PATHS)/wire_base.tsv $(ECO1_PATHS)/wire_eco1.tsv | awk -F'\t' \
	  '{before += $$2; after += $$6; printf "%-40s %9.2f %9.2f um\n", $$1, $$2, $$6} \
	  END {printf "%-40s %9.2f %9.2f um, %+.2f um\n", "total", before, after, after - before}' > $(ECO1_PATHS)/wire.txt
	tail -1 $(ECO1_PATHS)/wire.txt
	paste $(ECO1_PATHS)/base.tsv $(ECO1_PATHS)/eco1.tsv | awk -F'\t' '$$2 != $$6 {print "endpoints differ: " $$2 " " $$6; exit 1} \
	  {printf "%s\t%s\t%.3f\t%.3f\t%+.3f\n", $$1, $$2, $$3, $$7, $$7 - $$3}' > $(ECO1_PATHS)/slack.tsv
	sort -t'	' -k4 -g $(ECO1_PATHS)/slack.tsv | awk -F'\t' '$$1 == "max"' | head -3
	sort -t'	' -k4 -g $(ECO1_PATHS)/slack.tsv | awk -F'\t' '$$1 == "min"' | head -3

# PICTURES

# The ECO'd top as the base's routed picture draws it, and the patch's corner
# of the strip with the patch nets' wires alone.
ECO1_AREA := 2920 1330 3620 1550

.PHONY: eco1-picture

eco1-picture: $(ECO1_RESULTS)/6_final.def
	LEFS="$(TOP_LEFS)" DEF=$< IMAGE=$(ECO1_WORK)/warp_top_eco1_routed_full.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/warp_top/picture.tcl > $(ECO1_WORK)/routed_picture.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/routed_picture.log; exit 1; }
	pngquant 16 --force --output runs/warp_top_eco1_routed.png $(ECO1_WORK)/warp_top_eco1_routed_full.png
	LEFS="$(TOP_LEFS)" DEF=$(ECO1_WORK)/route/routed.def AREA="$(ECO1_AREA)" IMAGE=$(ECO1_WORK)/warp_top_eco1_patch_full.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/warp_top/eco1_picture.tcl > $(ECO1_WORK)/patch_picture.log 2>&1 \
	  || { tail -20 $(ECO1_WORK)/patch_picture.log; exit 1; }
	pngquant 16 --force --output runs/warp_top_eco1_patch.png $(ECO1_WORK)/warp_top_eco1_patch_full.png
	ls -l runs/warp_top_eco1_routed.png runs/warp_top_eco1_patch.png
