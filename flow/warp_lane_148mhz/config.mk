include $(dir $(lastword $(MAKEFILE_LIST)))../warp_lane/config.mk

GRADE_DIR := $(PROJECT_DIR)/build/grade_148mhz
GRADE_SOURCE ?= $(PROJECT_DIR)/build/eco1/src

# DESIGN

# Release 1.3's lane RTL from the ECO's patched copy, timed at 6.734 ns.
export VERILOG_FILES = $(GRADE_SOURCE)/rtl/warp_lane.v \
                       $(wildcard $(GRADE_SOURCE)/rtl/lane_*.v) \
                       $(GRADE_SOURCE)/rtl/sram_256x64.v \
                       $(GRADE_SOURCE)/rtl/clock_gate.v
export SDC_FILE = $(GRADE_DIR)/constraints/warp_lane_func.sdc
