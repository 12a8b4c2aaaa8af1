# KIT DECKS ON BOTH LEVELS

KLAYOUT ?= klayout
PYTHON ?= python3
DECKS_DIR ?= build/decks
DECKS_LEVELS ?= lane top
DECKS_THREADS ?= 2
DECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DECKS_LANE_RESULTS ?= $(LANE_RESULTS)
DECKS_TOP_RESULTS ?= $(TOP_RESULTS)
DECKS_LANE_GDS ?= $(DECKS_LANE_RESULTS)/6_final.gds
DECKS_TOP_GDS ?= $(DECKS_TOP_RESULTS)/6_final.gds
DECKS_LANE_DEF ?= $(DECKS_LANE_RESULTS)/6_final.def
DECKS_TOP_DEF ?= $(DECKS_TOP_RESULTS)/6_final.def

.PHONY: antenna-strict antenna-strict-damaged density density-damaged

# STRICT ANTENNA DECK

# The kit's deck lets a diode anywhere on a finished net protect every gate
# of it, although a driver that only a higher metal joins was not yet joined
# while the lower layers were etched. The run-time copy drops the diode flag
# and counts a layer's ratio only where no diode is joined up to that layer.
# Each edit must match exactly once, or the copy is not the stricter deck.
$(DECKS_DIR)/antenna_strict.drc: $(DECKS_KIT)/antenna.drc mk/decks.mk
	mkdir -p $(@D)
	sed -e "/put('has_diode'/s/area(d) > 0\.16 ? 1 : 0/0/" \
	    -e "s/{ var => eval(layer\.to_s) }/{ 'd' => diode, var => eval(layer.to_s) }/" \
	    -e "/put('#{ratio_name}'/s|area(#{var}) / area|(area(d) > 0.16 ? 0 : area(#{var}) / area)|" \
	    -e "s|^\( *script_dir = \).*|\1'$(DECKS_KIT)'|" \
	    $< > $@.tmp
	test "$$(grep -c "put('has_diode', 0)" $@.tmp)" = 1
	test "$$(grep -c "{ 'd' => diode, var => eval(layer.to_s) }" $@.tmp)" = 1
	test "$$(grep -c "(area(d) > 0.16 ? 0 : area(#{var}) / area)" $@.tmp)" = 1
	test "$$(grep -c "^ *script_dir = '$(DECKS_KIT)'" $@.tmp)" = 1
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# A deck runs again when its GDS's content changes.
.PRECIOUS: $(DECKS_DIR)/gds_%.sha256
$(DECKS_DIR)/gds_%.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(DECKS_GDS_$*) | cut -d' ' -f1 > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DECKS_DIR)/antenna_%.lyrdb: $(DECKS_DIR)/antenna_strict.drc $(DECKS_DIR)/gds_%.sha256
	rm -f $@ $@.tmp
	cd $(DECKS_DIR) && /usr/bin/time -f "antenna $* %e s %M kB" $(KLAYOUT) -b -r antenna_strict.drc \
	  -rd input=$(abspath $(DECKS_GDS_$*)) -rd topcell=$(DECKS_CELL_$*) -rd report=$(abspath $@).tmp \
	  -rd log=$(abspath $(DECKS_DIR))/antenna_$*.drc.log -rd threads=$(DECKS_THREADS) > antenna_$*.log 2>&1 \
	  || { tail -20 antenna_$*.log; exit 1; }
	mv $@.tmp $@

DECKS_GDS_lane = $(DECKS_LANE_GDS)
DECKS_GDS_top = $(DECKS_TOP_GDS)
DECKS_CELL_lane := warp_lane
DECKS_CELL_top := warp_top

# KIT DENSITY DECK

# The kit's deck writes a violating window or layer to its report and the
# global densities to its log. On the hand-off GDS only the maximum rules
# must pass; the minimum rules belong to the filled chip.
$(DECKS_DIR)/density_%.lyrdb: $(DECKS_KIT)/density.drc $(DECKS_DIR)/gds_%.sha256
	mkdir -p $(@D)
	rm -f $@ $@.tmp
	/usr/bin/time -f "density $* %e s %M kB" $(KLAYOUT) -b -r $< \
	  -rd input=$(abspath $(DECKS_GDS_$*)) -rd topcell=$(DECKS_CELL_$*) -rd report=$(abspath $@).tmp \
	  -rd log=$(abspath $(DECKS_DIR))/density_$*.drc.log -rd threads=$(DECKS_THREADS) > $(DECKS_DIR)/density_$*.log 2>&1 \
	  || { tail -20 $(DECKS_DIR)/density_$*.log; exit 1; }
	mv $@.tmp $@

density: $(foreach level,$(DECKS_LEVELS),$(DECKS_DIR)/density_$(level).lyrdb)
	@failed=""; \
	for level in $(DECKS_LEVELS); do \
	  $(PYTHON) scripts/density_report.py --rules maximum --name $$level --report $(DECKS_DIR)/density_$$level.lyrdb \
	    --log $(DECKS_DIR)/density_$$level.drc.log > $(DECKS_DIR)/density_$$level.txt || failed="$$failed $$level"; \
	  cat $(DECKS_DIR)/density_$$level.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "DENSITY FAIL:$$failed"; exit 1; fi; \
	echo "DENSITY PASS"

# Bad input for the density check: the lane with a plate of Metal1 over its
# whole outline, which breaks the maximum rules.
$(DECKS_DIR)/density_plate.gds: scripts/density_plate.py
	mkdir -p $(@D)
	$(KLAYOUT) -b -r $< -rd input=$(abspath $(DECKS_LANE_GDS)) -rd topcell=warp_lane -rd output=$(abspath $@) \
	  > $(DECKS_DIR)/density_plate.gds.log 2>&1 || { tail -5 $(DECKS_DIR)/density_plate.gds.log; exit 1; }

DECKS_GDS_plate = $(DECKS_DIR)/density_plate.gds
$(DECKS_DIR)/density_plate.lyrdb: $(DECKS_DIR)/density_plate.gds
$(DECKS_DIR)/gds_plate.sha256: $(DECKS_DIR)/density_plate.gds
DECKS_CELL_plate := warp_lane

density-damaged: $(DECKS_DIR)/density_plate.lyrdb
	$(PYTHON) scripts/density_report.py --rules maximum --name plate --report $< --log $(DECKS_DIR)/density_plate.drc.log

# STRICT ANTENNA CHECK

antenna-strict: $(foreach level,$(DECKS_LEVELS),$(DECKS_DIR)/antenna_$(level).lyrdb)
	@failed=""; \
	for level in $(DECKS_LEVELS); do \
	  $(PYTHON) scripts/antenna_report.py --name $$level --report $(DECKS_DIR)/antenna_$$level.lyrdb || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ANTENNA STRICT FAIL:$$failed"; exit 1; fi; \
	echo "ANTENNA STRICT PASS"

antenna-strict-damaged: $(DECKS_DIR)/antenna_damaged.lyrdb
	$(PYTHON) scripts/antenna_report.py --name damaged --report $<

# Bad input for the strict antenna check: the top without the diodes beside
# the lane pins, which must fail.
$(DECKS_DIR)/antenna_damaged.gds: scripts/antenna_damage.py
	mkdir -p $(@D)
	$(KLAYOUT) -b -r $< -rd input=$(abspath $(DECKS_TOP_GDS)) -rd topcell=warp_top -rd def_file=$(abspath $(DECKS_TOP_DEF)) \
	  -rd cell_width=1.44 -rd cell_height=3.78 \
	  -rd output=$(abspath $@) > $(DECKS_DIR)/antenna_damaged.gds.log 2>&1 || { tail -5 $(DECKS_DIR)/antenna_damaged.gds.log; exit 1; }
	cat $(DECKS_DIR)/antenna_damaged.gds.log

DECKS_GDS_damaged = $(DECKS_DIR)/antenna_damaged.gds
$(DECKS_DIR)/antenna_damaged.lyrdb: $(DECKS_DIR)/antenna_damaged.gds
$(DECKS_DIR)/gds_damaged.sha256: $(DECKS_DIR)/antenna_damaged.gds
DECKS_CELL_damaged := warp_top
