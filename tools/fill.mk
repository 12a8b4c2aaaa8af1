# TOOLS

# laypnr puts the fill into a copy of each level's routed database and times
# both copies, openroad extracts them as sign-off does, and KLayout streams
# the GDS the way the flow does and runs the kit's density deck.
FILL_LAYPNR ?= /usr/local/bin/laypnr
FILL_OPENROAD ?= openroad
FILL_KLAYOUT ?= klayout
FILL_PYTHON ?= python3
FILL_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FILL_THREADS ?= 4
FILL_DIR ?= build/fill
FILL_FLOW_HOME ?= /opt/orfs/flow
FILL_PLATFORM := $(FILL_FLOW_HOME)/platforms/ihp-sg13g2
FILL_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FILL_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
FILL_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILL_EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_RULES := flow/common/metal_fill.json
FILL_SCRIPT := flow/common/metal_fill.tcl
FILL_FITTED_SCRIPT := scripts/fill_fitted.py
FILL_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# INPUTS

# Each level's routed results, and the lane's LEF and timing views as the top
# used them, by default those of the working build. They are spelled out
# because this file is read before the flow's own. The copies are timed with
# the constraints by mode in FILL_CONSTRAINTS.
FILL_LANE_RESULTS ?= build/flow_lane/results/ihp-sg13g2/warp_lane/base
FILL_TOP_RESULTS ?= build/flow_top/results/ihp-sg13g2/warp_top/base
FILL_LANE_VIEWS ?= build/flow_top/lane_views
FILL_CONSTRAINTS ?= constraints

# FILL_DAMAGE = LAYER drops every fill shape of that layer from the lane,
# which must fail the run.
FILL_DAMAGE ?=

# FILL_FITTED_DAMAGE = 1 leaves the fitted fill's wide pieces uncut, so that
# they break MFil.a2, which must fail the run.
FILL_FITTED_DAMAGE ?=

FILL_LEVELS := lane top
FILL_CELL_lane := warp_lane
FILL_CELL_top := warp_top
FILL_RESULTS_lane = $(FILL_LANE_RESULTS)
FILL_RESULTS_top = $(FILL_TOP_RESULTS)
FILL_BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
FILL_TOP_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Fitted fill replaces the pattern on Metal2 of the lane, which misses M2.j
# with the pattern alone. The top meets every minimum with the pattern and
# keeps it, so that its own wires see no more fill than they need. Cells
# whose outlines get no fitted fill are the SRAMs, and at the top the lanes,
# which fill themselves.
FILL_FITTED_lane := Metal2
FILL_FITTED_top :=
FILL_KEEP_FREE_lane := $(FILL_BANK)
FILL_KEEP_FREE_top := $(FILL_TOP_SRAMS) warp_lane

# The lane owns Metal1 to TopMetal1 and leaves TopMetal2 to the top, whose
# supply grid runs over it. The top fills TopMetal2 over the whole die and
# the other layers outside the lanes.
FILL_LAYERS_lane := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_top := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_DROP_lane := $(FILL_DAMAGE)
FILL_DROP_top :=

# The lane's GDS has no TopMetal2 of its own, so its global TopMetal2 minimum
# (TM2.c) can only be met on the merged top, whose run judges it. Every other
# rule is judged on both levels.
FILL_TOP_RULES_lane := TM2.c
FILL_TOP_RULES_top :=

FILL_LEFS_lane = $(FILL_PLATFORM)/lef/sg13g2_tech.lef $(FILL_PLATFORM)/lef/sg13g2_stdcell.lef $(FILL_SRAM_DIR)/lef/$(FILL_BANK).lef
FILL_LEFS_top = $(FILL_PLATFORM)/lef/sg13g2_tech.lef $(FILL_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(FILL_TOP_SRAMS),$(FILL_SRAM_DIR)/lef/$(sram).lef) $(FILL_DIR)/top/inputs/warp_lane.lef
FILL_GDS_lane = $(FILL_PLATFORM)/gds/sg13g2_stdcell.gds $(FILL_SRAM_DIR)/gds/$(FILL_BANK).gds
FILL_GDS_top = $(FILL_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(FILL_TOP_SRAMS),$(FILL_SRAM_DIR)/gds/$(sram).gds) \
	$(FILL_DIR)/lane/filled.gds

FILL_SLOW_LIBS_lane = $(FILL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FILL_SRAM_DIR)/lib/$(FILL_BANK)_slow_1p08V_125C.lib
FILL_FAST_LIBS_lane = $(FILL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FILL_SRAM_DIR)/lib/$(FILL_BANK)_fast_1p32V_m55C.lib
FILL_SLOW_LIBS_top = $(FILL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(FILL_TOP_SRAMS),$(FILL_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(FILL_DIR)/top/inputs/warp_lane_slow.lib
FILL_FAST_LIBS_top = $(FILL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(FILL_TOP_SRAMS),$(FILL_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(FILL_DIR)/top/inputs/warp_lane_fast.lib

FILL_MODES := func shift
FILL_RUNS := unfilled filled bound

.PHONY: fill fill-lane fill-top fill-damaged

fill: $(FILL_DIR)/lane/report.txt $(FILL_DIR)/top/report.txt
	@cat $^ | tee $(FILL_DIR)/report.txt
	@failed=""; for level in $(FILL_LEVELS); do \
	  tail -1 $(FILL_DIR)/$$level/report.txt | grep -q "^FILL PASS" || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FILL FAIL:$$failed"; exit 1; fi; \
	echo "FILL PASS (lane and top, report $(FILL_DIR)/report.txt)"

fill-lane: $(FILL_DIR)/lane/report.txt
	@cat $<
	@tail -1 $< | grep -q "^FILL PASS"

fill-top: $(FILL_DIR)/top/report.txt
	@cat $<
	@tail -1 $< | grep -q "^FILL PASS"

# The lane with no fill on the layer named, Metal3 unless told; it must fail.
fill-damaged:
	$(MAKE) --no-print-directory fill-lane FILL_DAMAGE=$(or $(FILL_DAMAGE),Metal3) FILL_DIR=$(FILL_DIR)/damaged

# $(1) level
define fill_level

# COPIES

# The inputs are copied first, so that a flow that writes its results
# meanwhile can't mix two runs. The copies take the time of copying, not
# the source's, so that every result made from an earlier copy is remade.
$(FILL_DIR)/$(1)/inputs/6_final.odb: $(FILL_RESULTS_$(1))/6_final.odb
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(FILL_RESULTS_$(1))/6_final.odb $(FILL_RESULTS_$(1))/6_final.def $(FILL_RESULTS_$(1))/6_final.gds $$(@D)/
	$(if $(filter top,$(1)),cp $(FILL_LANE_VIEWS)/warp_lane.lef $(FILL_LANE_VIEWS)/warp_lane_slow.lib $(FILL_LANE_VIEWS)/warp_lane_fast.lib $$(@D)/)
	cd $$(@D) && sha256sum * > inputs.sha256

# FILL

# The fitted fill is cut from the level's unfilled GDS, which holds the
# cells' and the SRAMs' own metal as the deck sees it.
$(FILL_DIR)/$(1)/fitted.txt: $(FILL_DIR)/$(1)/inputs/6_final.odb $(FILL_RULES) $(FILL_FITTED_SCRIPT)
	$(FILL_KLAYOUT_PYTHON) $(FILL_FITTED_SCRIPT) --gds $(FILL_DIR)/$(1)/inputs/6_final.gds --top $(FILL_CELL_$(1)) \
	  --rules $(FILL_RULES) --layers "$(FILL_FITTED_$(1))" --keep-free $(FILL_KEEP_FREE_$(1)) $(if $(FILL_FITTED_DAMAGE),--damage) \
	  --output $$@.tmp > $(FILL_DIR)/$(1)/fitted.log 2>&1 || { tail -5 $(FILL_DIR)/$(1)/fitted.log; exit 1; }
	mv $$@.tmp $$@

$(FILL_DIR)/$(1)/filled.odb: $(FILL_DIR)/$(1)/inputs/6_final.odb $(FILL_DIR)/$(1)/fitted.txt $(FILL_RULES) $(FILL_SCRIPT)
	DATABASE=$$< FILL_RULES=$(FILL_RULES) FILL_LAYERS="$(FILL_LAYERS_$(1))" FILL_DROP="$(FILL_DROP_$(1))" \
	FILL_FITTED=$(FILL_DIR)/$(1)/fitted.txt \
	FILL_PARTITIONS=warp_lane FILL_SUMMARY=$(FILL_DIR)/$(1)/fill.txt FILL_OUT=$(FILL_DIR)/$(1)/filled \
	  $(FILL_LAYPNR) -threads $(FILL_THREADS) -exit $(FILL_SCRIPT) > $(FILL_DIR)/$(1)/fill.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/$(1)/fill.log; exit 1; }

# GDS

# Streamed from the filled DEF as the flow streams its own, with the cells',
# the SRAMs' and, at the top, the filled lane's GDS merged in.
$(FILL_DIR)/$(1)/filled.gds: $(FILL_DIR)/$(1)/filled.odb $(if $(filter top,$(1)),$(FILL_DIR)/lane/filled.gds)
	$(FILL_KLAYOUT_PYTHON) $(FILL_FLOW_HOME)/util/generate_klayout_tech.py --template $(FILL_PLATFORM)/sg13g2.lyt \
	  --output $(FILL_DIR)/$(1)/klayout.lyt --lef-files $(FILL_LEFS_$(1)) --reference-dir $(abspath $(FILL_DIR)/$(1)) \
	  --map-files $(FILL_PLATFORM)/sg13g2.map > $(FILL_DIR)/$(1)/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(FILL_ALLOW_EMPTY)' $(FILL_KLAYOUT) -zz -rd design_name=$(FILL_CELL_$(1)) \
	  -rd in_def=$(FILL_DIR)/$(1)/filled.def -rd in_files="$(FILL_GDS_$(1))" -rd seal_file="" \
	  -rd out_file=$(FILL_DIR)/$(1)/streamed.gds -rd tech_file=$(FILL_DIR)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FILL_FLOW_HOME)/util/def2stream.py >> $(FILL_DIR)/$(1)/gds.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FILL_DIR)/$(1)/gds.log | head; tail -5 $(FILL_DIR)/$(1)/gds.log; exit 1; }
	mv $(FILL_DIR)/$(1)/streamed.gds $$@

# DENSITY

$(FILL_DIR)/$(1)/windows_unfilled.txt: $(FILL_DIR)/$(1)/inputs/6_final.odb scripts/density_windows.py
	$(FILL_KLAYOUT_PYTHON) scripts/density_windows.py $(FILL_DIR)/$(1)/inputs/6_final.gds $(FILL_CELL_$(1)) $$@.tmp $(FILL_THREADS) \
	  > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	mv $$@.tmp $$@

$(FILL_DIR)/$(1)/windows_filled.txt: $(FILL_DIR)/$(1)/filled.gds scripts/density_windows.py
	$(FILL_KLAYOUT_PYTHON) scripts/density_windows.py $$< $(FILL_CELL_$(1)) $$@.tmp $(FILL_THREADS) > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	mv $$@.tmp $$@

# The kit's deck on the filled GDS, which must pass every rule.
$(FILL_DIR)/$(1)/density.lyrdb: $(FILL_DIR)/$(1)/filled.gds
	rm -f $$@
	/usr/bin/time -f "density $(1) %e s %M kB" $(FILL_KLAYOUT) -b -r $(FILL_DECK) \
	  -rd input=$(abspath $(FILL_DIR)/$(1)/filled.gds) -rd topcell=$(FILL_CELL_$(1)) -rd report=$(abspath $(FILL_DIR)/$(1)/density.lyrdb).tmp \
	  -rd log=$(abspath $(FILL_DIR)/$(1))/density.drc.log -rd threads=$(FILL_THREADS) > $(FILL_DIR)/$(1)/density.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/$(1)/density.log; exit 1; }
	mv $$@.tmp $$@

# The kit's filler table (MFil.c and MFil.a2 on Metal1 to Metal5) on the
# filled GDS, through the kit's DRC runner. The runner exits 1 on a
# violation as on a fault, so its report alone is judged.
$(FILL_DIR)/$(1)/filler.txt: $(FILL_DIR)/$(1)/filled.gds scripts/fill_kit_rules.py
	rm -rf $(FILL_DIR)/$(1)/filler_run
	$(FILL_KLAYOUT_PYTHON) $(FILL_DRC_RUNNER) --path=$(abspath $(FILL_DIR)/$(1)/filled.gds) --topcell=$(FILL_CELL_$(1)) \
	  --table=metalnfiller --no_density --mp=1 --run_dir=$(abspath $(FILL_DIR)/$(1)/filler_run) > $(FILL_DIR)/$(1)/filler.log 2>&1 || true
	$(FILL_KLAYOUT_PYTHON) scripts/fill_kit_rules.py --name $(1) --run-dir $(FILL_DIR)/$(1)/filler_run > $$@.tmp; \
	  echo "filler status $$$$?" >> $$@.tmp
	mv $$@.tmp $$@

# EXTRACTION

# Both copies are extracted as sign-off extracts, one file a corner.
$(FILL_DIR)/$(1)/unfilled_slow.spef: $(FILL_DIR)/$(1)/inputs/6_final.odb flow/common/write_spef.tcl
	DEF=$(FILL_DIR)/$(1)/inputs/6_final.def LEFS="$(FILL_LEFS_$(1))" SPEF=$(FILL_DIR)/$(1)/unfilled PLATFORM_DIR=$(FILL_PLATFORM) \
	  $(FILL_OPENROAD) -no_splash -threads $(FILL_THREADS) -exit flow/common/write_spef.tcl > $(FILL_DIR)/$(1)/unfilled_spef.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/$(1)/unfilled_spef.log; exit 1; }

$(FILL_DIR)/$(1)/filled_slow.spef: $(FILL_DIR)/$(1)/filled.odb flow/common/write_spef.tcl
	DEF=$(FILL_DIR)/$(1)/filled_extraction.def LEFS="$(FILL_LEFS_$(1))" SPEF=$(FILL_DIR)/$(1)/filled PLATFORM_DIR=$(FILL_PLATFORM) \
	  $(FILL_OPENROAD) -no_splash -threads $(FILL_THREADS) -exit flow/common/write_spef.tcl > $(FILL_DIR)/$(1)/filled_spef.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/$(1)/filled_spef.log; exit 1; }

# BOUND

# The most capacitance per micron that fill can add, from the extraction's
# rules, put on every data net of the unfilled copy's slow parasitics. This
# bounds what the fill does to setup, also where the extraction of the
# filled copy does not see it.
$(FILL_DIR)/$(1)/rules.txt: $(FILL_RULES) $(FILL_SCRIPT)
	STEP=rules FILL_RULES=$(FILL_RULES) EXTRACTION_RULES=$(FILL_EXTRACTION_RULES) FILL_LAYERS="$(FILL_LAYERS_$(1))" RULES_REPORT=$$@ \
	  $(FILL_LAYPNR) -exit $(FILL_SCRIPT) > $(FILL_DIR)/$(1)/rules.log 2>&1 || { tail -20 $(FILL_DIR)/$(1)/rules.log; exit 1; }

$(FILL_DIR)/$(1)/bound_slow.spef: $(FILL_DIR)/$(1)/unfilled_slow.spef $(FILL_DIR)/$(1)/rules.txt
	STEP=bound DATABASE=$(FILL_DIR)/$(1)/inputs/6_final.odb SDC=$(FILL_CONSTRAINTS)/$(FILL_CELL_$(1))_func.sdc \
	SLOW_LIBS="$(FILL_SLOW_LIBS_$(1))" FAST_LIBS="$(FILL_FAST_LIBS_$(1))" \
	SPEF_slow=$(FILL_DIR)/$(1)/unfilled_slow.spef SPEF_fast=$(FILL_DIR)/$(1)/unfilled_fast.spef BOUND_SPEF=$$@.tmp \
	FILL_ADDED_PF_PER_UM=$$$$(awk '/^added capacitance bound/ {print $$$$4}' $(FILL_DIR)/$(1)/rules.txt) \
	  $(FILL_LAYPNR) -threads $(FILL_THREADS) -exit $(FILL_SCRIPT) > $(FILL_DIR)/$(1)/bound.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/$(1)/bound.log; exit 1; }
	mv $$@.tmp $$@

# TIMING

# Setup at slow and hold at fast in each mode, on the level's netlist with
# the parasitics of the unfilled copy, of the filled copy, and of the filled
# copy with the bound added. The last two time the first run's worst
# endpoints again.
$(FILL_DIR)/$(1)/timing_unfilled_%.txt: $(FILL_DIR)/$(1)/unfilled_slow.spef
	STEP=timing DATABASE=$(FILL_DIR)/$(1)/inputs/6_final.odb SDC=$(FILL_CONSTRAINTS)/$(FILL_CELL_$(1))_$$*.sdc \
	SLOW_LIBS="$(FILL_SLOW_LIBS_$(1))" FAST_LIBS="$(FILL_FAST_LIBS_$(1))" \
	SPEF_slow=$(FILL_DIR)/$(1)/unfilled_slow.spef SPEF_fast=$(FILL_DIR)/$(1)/unfilled_fast.spef REPORT=$$@.tmp \
	  $(FILL_LAYPNR) -threads $(FILL_THREADS) -exit $(FILL_SCRIPT) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@

$(FILL_DIR)/$(1)/timing_filled_%.txt: $(FILL_DIR)/$(1)/filled_slow.spef $(FILL_DIR)/$(1)/timing_unfilled_%.txt
	STEP=timing DATABASE=$(FILL_DIR)/$(1)/inputs/6_final.odb SDC=$(FILL_CONSTRAINTS)/$(FILL_CELL_$(1))_$$*.sdc \
	SLOW_LIBS="$(FILL_SLOW_LIBS_$(1))" FAST_LIBS="$(FILL_FAST_LIBS_$(1))" AGAIN=$(FILL_DIR)/$(1)/timing_unfilled_$$*.txt \
	SPEF_slow=$(FILL_DIR)/$(1)/filled_slow.spef SPEF_fast=$(FILL_DIR)/$(1)/filled_fast.spef REPORT=$$@.tmp \
	  $(FILL_LAYPNR) -threads $(FILL_THREADS) -exit $(FILL_SCRIPT) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@

$(FILL_DIR)/$(1)/timing_bound_%.txt: $(FILL_DIR)/$(1)/bound_slow.spef $(FILL_DIR)/$(1)/timing_unfilled_%.txt
	STEP=timing DATABASE=$(FILL_DIR)/$(1)/inputs/6_final.odb SDC=$(FILL_CONSTRAINTS)/$(FILL_CELL_$(1))_$$*.sdc \
	SLOW_LIBS="$(FILL_SLOW_LIBS_$(1))" FAST_LIBS="$(FILL_FAST_LIBS_$(1))" AGAIN=$(FILL_DIR)/$(1)/timing_unfilled_$$*.txt \
	SPEF_slow=$(FILL_DIR)/$(1)/bound_slow.spef SPEF_fast=$(FILL_DIR)/$(1)/unfilled_fast.spef REPORT=$$@.tmp \
	  $(FILL_LAYPNR) -threads $(FILL_THREADS) -exit $(FILL_SCRIPT) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@

# REPORT

# Every section must be there, the deck must pass every rule but those that
# belong to the top, and every layer below a minimum before fill must have
# fill.
$(FILL_DIR)/$(1)/report.txt: $(FILL_DIR)/$(1)/windows_unfilled.txt $(FILL_DIR)/$(1)/windows_filled.txt $(FILL_DIR)/$(1)/density.lyrdb \
	$(FILL_DIR)/$(1)/filler.txt \
	$(foreach run,$(FILL_RUNS),$(foreach mode,$(FILL_MODES),$(FILL_DIR)/$(1)/timing_$(run)_$(mode).txt))
	@{ \
	  echo "$(1): generated by tools/fill.mk from $(FILL_RESULTS_$(1))$(if $(filter top,$(1)), and lane views $(FILL_LANE_VIEWS))$(if $(filter-out constraints,$(FILL_CONSTRAINTS)), timed with $(FILL_CONSTRAINTS))"; \
	  echo "inputs:"; sed 's/^/  /' $(FILL_DIR)/$(1)/inputs/inputs.sha256; \
	  echo "FILL SHAPES"; cat $(FILL_DIR)/$(1)/fill.txt; sed -n 's/^# \(Metal\|TopMetal\)/fitted \1/p' $(FILL_DIR)/$(1)/fitted.txt; \
	  echo "DENSITY (global and the 800 um windows, %, unfilled -> filled)"; \
	  printf '%-10s %16s %16s %16s %6s %6s %6s %6s\n' layer global "window min" "window max" min max "w min" "w max"; \
	  awk 'FNR == 1 {file++} /^layer/ {name = $$$$2; global[file, name] = $$$$4; low[file, name] = $$$$6; high[file, name] = $$$$8; \
	    limits[name] = $$$$12 " " $$$$13 " " $$$$14 " " $$$$15; if (file == 1) order[++count] = name} \
	    END {for (i = 1; i <= count; i++) {name = order[i]; split(limits[name], limit, " "); \
	      printf "%-10s %7s -> %6s %7s -> %6s %7s -> %6s %6s %6s %6s %6s\n", name, global[1, name], global[2, name], \
	      low[1, name], low[2, name], high[1, name], high[2, name], limit[1], limit[2], limit[3], limit[4]}}' \
	    $(FILL_DIR)/$(1)/windows_unfilled.txt $(FILL_DIR)/$(1)/windows_filled.txt; \
	  echo "KIT DENSITY DECK ON THE FILLED GDS"; \
	  $(FILL_PYTHON) scripts/density_report.py --rules all --name $(1) --report $(FILL_DIR)/$(1)/density.lyrdb \
	    --log $(FILL_DIR)/$(1)/density.drc.log > $(FILL_DIR)/$(1)/density.txt; echo "deck status $$$$?"; \
	  sed 's/^/  /' $(FILL_DIR)/$(1)/density.txt; \
	  echo "KIT FILLER RULES ON THE FILLED GDS"; sed 's/^/  /' $(FILL_DIR)/$(1)/filler.txt; \
	  echo "EXTRACTION BOUND"; cat $(FILL_DIR)/$(1)/rules.txt; grep -h "^bound parasitics\|^clock nets\|^data nets" $(FILL_DIR)/$(1)/bound.log; \
	  echo "TIMING (ns, unfilled / filled / bound; the bound raises setup only, hold there is the unfilled copy's)"; \
	  for mode in $(FILL_MODES); do \
	    for check in "setup slow" "hold fast"; do \
	      printf '%-6s %-10s' $$$$mode "$$$$check"; \
	      for run in $(FILL_RUNS); do \
	        awk -v check="$$$$check" 'index($$$$0, check " worst") == 1 {printf " %9s", $$$$4}' $(FILL_DIR)/$(1)/timing_$$$${run}_$$$$mode.txt; \
	      done; echo; \
	    done; \
	  done; \
	  for mode in $(FILL_MODES); do \
	    echo "worst paths, $$$$mode (rank, unfilled, filled, bound, endpoint)"; \
	    awk 'FILENAME ~ /unfilled/ && /^path/ {key = $$$$2 " " $$$$3; slack[key] = $$$$4; end[key] = $$$$6; order[++count] = key} \
	      FILENAME ~ /_filled_/ && /^again/ {filled[$$$$2 " " $$$$3] = $$$$4} \
	      FILENAME ~ /bound/ && /^again/ {bound[$$$$2 " " $$$$3] = $$$$4} \
	      END {for (i = 1; i <= count; i++) {key = order[i]; printf "  %-6s %9s %9s %9s  %s\n", key, slack[key], filled[key], bound[key], end[key]}}' \
	      $(FILL_DIR)/$(1)/timing_unfilled_$$$$mode.txt $(FILL_DIR)/$(1)/timing_filled_$$$$mode.txt $(FILL_DIR)/$(1)/timing_bound_$$$$mode.txt; \
	  done; \
	  grep -h "^unannotated" $(foreach run,$(FILL_RUNS),$(FILL_DIR)/$(1)/timing_$(run)_func.txt) | sort | uniq -c | sed 's/^/  runs with /'; \
	} > $$@.tmp
	@problems=""; \
	for section in "FILL SHAPES" "DENSITY" "KIT DENSITY DECK" "KIT FILLER RULES" "EXTRACTION BOUND" "TIMING" "worst paths, func" "worst paths, shift"; do \
	  grep -q "^$$$$section" $$@.tmp || problems="$$$$problems; no section '$$$$section'"; \
	done; \
	test "$$$$(grep -c '^path ' $(FILL_DIR)/$(1)/timing_unfilled_func.txt)" -eq 20 || problems="$$$$problems; fewer than 10 worst paths a check"; \
	test "$$$$(grep -h '^unannotated' $(foreach run,$(FILL_RUNS),$(FILL_DIR)/$(1)/timing_$(run)_func.txt) | sort -u | wc -l)" -eq 1 \
	  || problems="$$$$problems; the runs differ in unannotated drivers"; \
	test "$$$$(grep -cE '^(Activ|GatPoly|Metal[1-5]|TopMetal[12]|LBE) ' $(FILL_DIR)/$(1)/density.txt)" -eq 10 \
	  || problems="$$$$problems; the deck's log does not give all ten layers"; \
	grep -q "DENSITY FAIL: " $(FILL_DIR)/$(1)/density.txt && problems="$$$$problems; the deck's output could not be read"; \
	for rule in $$$$(awk '/^violations:/ {on = 1; next} on && /^  [A-Za-z]/ {print $$$$1}' $(FILL_DIR)/$(1)/density.txt); do \
	  case " $(FILL_TOP_RULES_$(1)) " in *" $$$$rule "*) echo "rule $$$$rule fails here and is judged on the top's merged GDS" >> $$@.tmp;; \
	    *) problems="$$$$problems; rule $$$$rule fails";; esac; \
	done; \
	grep -q "^deck status [01]$$$$" $$@.tmp || problems="$$$$problems; the deck's report could not be judged"; \
	grep -q "^  filler status 0$$$$" $$@.tmp || problems="$$$$problems; the kit's filler table fails or could not be judged"; \
	for layer in $(FILL_LAYERS_$(1)); do \
	  need=$$$$(awk -v name=$$$$layer '$$$$1 == "layer" && $$$$2 == name && (($$$$12 != "-" && $$$$4 < $$$$12) || ($$$$14 != "-" && $$$$6 < $$$$14)) {print 1}' \
	    $(FILL_DIR)/$(1)/windows_unfilled.txt); \
	  shapes=$$$$(awk -v name=$$$$layer '$$$$2 == name {print $$$$3}' $(FILL_DIR)/$(1)/fill.txt); \
	  if [ -n "$$$$need" ] && [ "$$$${shapes:-0}" -eq 0 ]; then problems="$$$$problems; no fill on $$$$layer, which is below a minimum"; fi; \
	done; \
	if [ -n "$$$$problems" ]; then echo "FILL FAIL $(1)$$$$problems" >> $$@.tmp; else echo "FILL PASS $(1)" >> $$@.tmp; fi
	@mv $$@.tmp $$@

endef

$(foreach level,$(FILL_LEVELS),$(eval $(call fill_level,$(level))))
