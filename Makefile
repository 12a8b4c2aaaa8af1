# Warp engine: models, bench, both levels' layouts and sign-off.

.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: all

# Every result of the design, rebuilt from committed files: both levels to
# GDS with the lane's hand-off views, the pictures and the timing reports.
all: lane-final lane-views lane-routed-picture top-final top-timing top-picture
