# OWN CHECKS OF THE ECO'D TOP

# The ECO'd top is checked by the same targets as release 1.2's top, with
# the top's inputs moved to the ECO'd database and every result written to
# a folder of its own under ECO1_OWN_OUT (views_eco1, own_eco1, scan_eco1,
# equiv_eco1, decks_eco1 and fill_eco1). The lane is release 1.2's, so its
# own checks are not run again.
ECO1_OWN_RESULTS ?= $(ECO1_RESULTS)
ECO1_OWN_SRC ?= $(ECO1_SRC)
ECO1_OWN_SYNTH ?= $(ECO1_NETLIST)
ECO1_OWN_SIGNOFF ?= build/signoff_top_eco1
ECO1_OWN_OUT ?= build
ECO1_OWN_DIR = $(ECO1_OWN_OUT)/own_eco1
ECO1_OWN_VIEWS = $(ECO1_OWN_OUT)/views_eco1
ECO1_OWN_STAGES ?= lane-final eco1-final
ECO1_OWN_SOURCES ?= eco1-src
ECO1_OWN_RTL = $(patsubst rtl/%,$(ECO1_OWN_SRC)/rtl/%,$(TOP_RTL))

# The checks name the ECO'd top by its absolute path, which no rule makes.
# The ECO stage is brought up to date only by the views' stages and by
# sign-off, never from a check, so that the decks and the fill can run
# beside the other checks without two runs of the stage's input stamp.
ECO1_OWN_TOP = $(abspath $(ECO1_OWN_RESULTS))

OWN_ECO1 := views-check scan-shift-top sim-four-state flat-timing crosstalk-bound bus-plan noise-bound latency-netlist \
	top-check-own top-correlation equiv-top-mac antenna-strict density fill-top
SIGNOFF_OWN_ECO1 := $(addsuffix -eco1,$(OWN_ECO1))

# The ECO moves and adds no cell, so the floorplan and placed databases and
# the scan chains of the top are release 1.2's. The netlist is proved
# against the patched RTL, whose synthesis gives the proof its hints. The
# settings are handed to each check in its environment, which its ?=
# defaults give way to.
ECO1_SETTINGS = VIEWS=$(ECO1_OWN_VIEWS) VIEWS_STAGES='$(ECO1_OWN_STAGES)' VIEWS_TOP_RESULTS=$(ECO1_OWN_TOP) \
	OWN_DIR=$(ECO1_OWN_DIR) OWN_TOP_RESULTS=$(ECO1_OWN_TOP) OWN_TOP_SIGNOFF=$(ECO1_OWN_SIGNOFF) \
	OWN_TOP_VIEWS=$(ECO1_OWN_VIEWS)/warp_top OWN_LANE_VIEWS=$(ECO1_OWN_VIEWS)/warp_lane \
	BUS_PLAN_BUDGETS=$(ECO1_OWN_VIEWS)/warp_lane/warp_lane \
	TOP_CHECK_FLOORPLAN=$(TOP_RESULTS)/2_floorplan.odb TOP_CHECK_PLACED=$(TOP_RESULTS)/3_place.odb \
	TOP_CHECK_ROUTED=$(ECO1_OWN_TOP)/6_final.odb SPARES_IN_USE=$(abspath $(ECO1_WORK))/spares_used.txt \
	SCAN_DIR=$(ECO1_OWN_OUT)/scan_eco1 SCAN_TOP_DATABASE=$(ECO1_OWN_TOP)/6_final.odb FOUR_STATE_SOURCE=$(ECO1_OWN_SRC)/rtl \
	CORRELATION_SIGNOFF=$(ECO1_OWN_SIGNOFF) CORRELATION_RESULTS=$(ECO1_OWN_TOP) CORRELATION_DIR=$(ECO1_OWN_DIR)/correlation \
	EQUIV_MAC_NETLIST=$(ECO1_OWN_VIEWS)/warp_top/warp_top.v EQUIV_MAC_SYNTH=$(ECO1_OWN_SYNTH) EQUIV_MAC_RTL='$(ECO1_OWN_RTL)' \
	EQUIV_MAC_STAGES=$(ECO1_OWN_OUT)/equiv_eco1/top_stages EQUIV_MAC_DIR=$(ECO1_OWN_OUT)/equiv_eco1/top_mac \
	EQUIV_MAC_FAULT_DIR=$(ECO1_OWN_OUT)/equiv_eco1/top_mac_fault \
	DECKS_DIR=$(ECO1_OWN_OUT)/decks_eco1 DECKS_LEVELS=top DECKS_TOP_RESULTS=$(ECO1_OWN_TOP) \
	FILL_DIR=$(ECO1_OWN_OUT)/fill_eco1 FILL_TOP_RESULTS=$(ECO1_OWN_TOP)

.PHONY: views-eco1 signoff-own-eco1 $(SIGNOFF_OWN_ECO1)

sim-four-state-eco1 equiv-top-mac-eco1: $(ECO1_OWN_SOURCES)

# The top's layout check passes a top that is not routed yet with a note, so
# every check looks for the ECO'd top's files first.
views-eco1 $(SIGNOFF_OWN_ECO1):
	@for file in $(addprefix $(ECO1_OWN_TOP)/6_final.,odb def gds sdc); do \
	  test -f $$file || { echo "ECO CHECK FAIL: no $$file; run make eco1-final first"; exit 1; }; \
	done
	$(ECO1_SETTINGS) $(MAKE) --no-print-directory $(@:-eco1=)

signoff-own-eco1:
	@failed=""; \
	for step in $(SIGNOFF_OWN_ECO1); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS OF THE ECO'D TOP FAILED:$$failed"; exit 1; fi
