# SIGN-OFF OF EVERY LEVEL

# Each level is rebuilt to GDS from the committed files, the lane first, then
# the top, then the grade's levels, and the rebuilt layouts are held to their
# record, which stops the run on a difference. Then the command runs on each
# level, the grade's after the released ones, then the project's own scripts
# on the released levels and on both grade levels.
# Every step after the record's check runs even when an earlier one fails, and
# the target fails if any did.
SIGNOFF_OWN := grid-reset scan-shift-lane scan-shift-top sim-four-state flat-timing crosstalk-bound bus-plan noise-bound latency-netlist lane-check \
	top-check-own top-correlation equiv-lane-full equiv-top-mac views-check antenna-strict density fill
SIGNOFF_RUNS := signoff-lane signoff-top signoff-lane-148mhz signoff-top-148mhz

# The decks and the fill of both tops take longer than every other own check
# together, so once the sign-off runs are over they run beside the others in
# four streams of two to four threads. They read only finished layouts and
# write only their own folders. Each stream's output is printed at the end.
SIGNOFF_BESIDE_DIR := build/signoff_beside
SIGNOFF_STREAMS := decks fill decks-148mhz fill-148mhz
SIGNOFF_STREAM_decks := antenna-strict density
SIGNOFF_STREAM_fill := fill
SIGNOFF_STREAM_decks-148mhz := antenna-strict-148mhz density-148mhz
SIGNOFF_STREAM_fill-148mhz := fill-148mhz
SIGNOFF_BESIDE := $(foreach stream,$(SIGNOFF_STREAMS),$(SIGNOFF_STREAM_$(stream)))

# The grade's own checks: its hand-off views are written before the streams
# start, then every check of mk/grade_checks.mk and mk/grade_timing.mk and
# the grade top's flow timing against its sign-off run.
SIGNOFF_OWN_148MHZ = grid-reset-148mhz $(addsuffix -148mhz,$(GRADE_CHECKS)) $(GRADE_TIMING_CHECKS) top-correlation-148mhz
SIGNOFF_FOLLOW = $(filter-out $(SIGNOFF_BESIDE),$(SIGNOFF_OWN) $(SIGNOFF_OWN_148MHZ))

.PHONY: signoff signoff-lane signoff-top signoff-lane-148mhz signoff-top-148mhz signoff-own

signoff:
	@$(MAKE) --no-print-directory released-layouts \
	  || { echo "SIGNOFF STOPPED: a released layout no longer rebuilds to its recorded DEF"; exit 1; }
	@failed=""; \
	for step in $(SIGNOFF_RUNS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory views-148mhz || failed="$$failed views-148mhz"; \
	rm -rf $(SIGNOFF_BESIDE_DIR); \
	mkdir -p $(SIGNOFF_BESIDE_DIR); \
	$(foreach stream,$(SIGNOFF_STREAMS),{ for step in $(SIGNOFF_STREAM_$(stream)); do \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_BESIDE_DIR)/$(stream).failed; \
	done > $(SIGNOFF_BESIDE_DIR)/$(stream).log 2>&1; } & ) \
	for step in $(SIGNOFF_FOLLOW); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	for stream in $(SIGNOFF_STREAMS); do \
	  cat $(SIGNOFF_BESIDE_DIR)/$$stream.log; \
	  if [ -f $(SIGNOFF_BESIDE_DIR)/$$stream.failed ]; then failed="$$failed $$(cat $(SIGNOFF_BESIDE_DIR)/$$stream.failed)"; fi; \
	done; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED: $$failed"; exit 1; fi

signoff-lane: lane-final
	signoff run signoff/warp_lane.toml --out build/signoff_lane

signoff-top: top-final
	signoff run signoff/warp_top.toml --out build/signoff_top

# The grade's levels, each from its own build folder. The top's run reads the
# grade lane's report, so the lane goes first.
signoff-lane-148mhz: grade-lane-final
	signoff run signoff/warp_lane_148mhz.toml --out $(GRADE_BUILD)/signoff_lane

signoff-top-148mhz: grade-top-final
	signoff run signoff/warp_top_148mhz.toml --out $(GRADE_BUILD)/signoff_top

signoff-own:
	@failed=""; \
	for step in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi
