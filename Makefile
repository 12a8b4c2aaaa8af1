# Warp engine: models, bench, both levels' layouts and sign-off.

.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: all

# Every result of this stage of the design, rebuilt from committed files.
all: lane-place lane-timing lane-picture top-place top-timing top-picture
