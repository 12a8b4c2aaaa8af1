# Warp engine: models, bench, both levels' layouts and sign-off.

.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: all

# Every result of the design, rebuilt from committed files: both levels to
# GDS, the pictures, the timing reports, both levels' hand-off views and the
# tables of their spare cells, then the 148.5 MHz grade's levels, pictures and
# hand-off views. The layouts are then held to their record.
all: lane-final lane-routed-picture top-final top-timing top-picture views spare-tables \
	grade-lane-final grade-lane-routed-picture grade-top-final grade-top-routed-picture views-148mhz \
	released-layouts
