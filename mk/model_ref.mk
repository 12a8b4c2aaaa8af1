# REFERENCE MODEL
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
RATE_LINES ?= 540
RATE_TABLE_LINES ?= 16

.PHONY: cases rate

cases:
	cd $(MODEL_ROOT) && $(PYTHON) tests/cases/gen_cases.py

rate:
	cd $(MODEL_ROOT) && $(PYTHON) model/rate.py --lines $(RATE_LINES) --table-lines $(RATE_TABLE_LINES)
