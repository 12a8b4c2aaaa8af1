include $(dir $(lastword $(MAKEFILE_LIST)))../warp_top/config.mk

GRADE_DIR := $(PROJECT_DIR)/build/grade_148mhz
GRADE_SOURCE ?= $(PROJECT_DIR)/build/eco1/src

# DESIGN

# Release 1.3's top RTL from the ECO's patched copy, timed at 6.734 ns.
export VERILOG_FILES = $(filter-out %/warp_lane.v %/sram_256x64.v $(wildcard $(GRADE_SOURCE)/rtl/lane_*.v), \
                       $(wildcard $(GRADE_SOURCE)/rtl/*.v))
export SDC_FILE = $(GRADE_DIR)/constraints/warp_top_func.sdc

# CLOCK TREE

export SHIFT_CONSTRAINTS_SDC = $(GRADE_DIR)/constraints/warp_top_shift.sdc
export CROSSING_BOUND = 6.5

# At 6.734 ns the same uncertainty took the results to 1.088 ns of their
# 1.0 ns setup budget under the crosstalk bound (bus-plan-28), so the grade
# aims at the measured share: 0.05 + 0.21 - 0.15 = 0.11.
export RESULT_HOLD_UNCERTAINTY = 0.11
