# SECOND REVIEW FAULTS

# Each covering run on a copy of the RTL with its fault applied, which must fail

ifndef BENCH_SOURCES
include mk/bench.mk
endif

REVIEW_JOBS ?= 4
REVIEW_SEED ?= 1

.PHONY: review-faults

review-faults:
	BENCH_FILES="$(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_SRAM_MODELS)" REVIEW_JOBS=$(REVIEW_JOBS) \
	  REVIEW_SEED=$(REVIEW_SEED) scripts/review_faults.sh
