# SPARE CELL TABLES

# Every spare cell of each level with its cell and place, read from the
# level's final DEF, so run after lane-final and top-final.
PYTHON ?= python3

.PHONY: spare-tables spare-cells

spare-tables:
	$(PYTHON) scripts/spare_table.py $(LANE_RESULTS)/6_final.def doc/spare_cells_warp_lane.csv
	$(PYTHON) scripts/spare_table.py $(TOP_RESULTS)/6_final.def doc/spare_cells_warp_top.csv

# SPARE CELL CHECK

# Each level's final DEF, by default the working build's, is held to about
# 1 % spare cells of its logic cells and to no cell farther than 150 um from
# a cluster's centre, and its table is written to SPARE_DIR. The lane's LEF
# is the one that the top's flow read. SPARE_DAMAGE = every-other-cluster
# judges each level without every other cluster, which must fail.
SPARE_DIR ?= $(OWN_DIR)/spares
SPARE_LANE_DEF ?= $(LANE_RESULTS)/6_final.def
SPARE_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
SPARE_LANE_LEF ?= $(LANE_VIEWS)/warp_lane.lef
SPARE_SHARE := 0.75 1.5
SPARE_REACH := 150
SPARE_DAMAGE ?=
spare_lefs_warp_lane = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(LANE_BANK).lef
spare_lefs_warp_top = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(SPARE_LANE_LEF)
spare_def_warp_lane = $(SPARE_LANE_DEF)
spare_def_warp_top = $(SPARE_TOP_DEF)

spare-cells:
	rm -rf $(SPARE_DIR)
	mkdir -p $(SPARE_DIR)
	@failed=""; \
	for level in warp_lane warp_top; do \
	  case $$level in warp_lane) def=$(spare_def_warp_lane); lefs="$(spare_lefs_warp_lane)";; \
	    *) def=$(spare_def_warp_top); lefs="$(spare_lefs_warp_top)";; esac; \
	  echo "$$level: $$def"; \
	  $(PYTHON) scripts/spare_table.py $$def $(SPARE_DIR)/spare_cells_$$level.csv $$(printf -- '--lef %s ' $$lefs) \
	    --share $(SPARE_SHARE) --reach $(SPARE_REACH) $(if $(SPARE_DAMAGE),--damage $(SPARE_DAMAGE)) \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "SPARE CELLS FAIL:$$failed"; exit 1; fi; \
	echo "SPARE CELLS PASS (lane and top, tables in $(SPARE_DIR))"
