# SIGN-OFF OF BOTH LEVELS

# Each level is rebuilt to GDS from the committed files, the lane first, then
# the command runs on each level, then the project's own scripts. Every step
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OWN := scan-shift-lane scan-shift-top sim-four-state flat-timing crosstalk-bound bus-plan noise-bound latency-netlist lane-check \
	top-check-own top-correlation equiv-lane-full equiv-top-mac views-check antenna-strict density fill

.PHONY: signoff signoff-lane signoff-top signoff-own

signoff:
	@failed=""; \
	for step in signoff-lane signoff-top signoff-own; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi

signoff-lane: lane-final
	signoff run signoff/warp_lane.toml --out build/signoff_lane

signoff-top: top-final
	signoff run signoff/warp_top.toml --out build/signoff_top

signoff-own:
	@failed=""; \
	for step in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi
