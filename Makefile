# =============================================================================
# Makefile : Sora-Pissodes build entry
# =============================================================================

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD    := $(ROOT)/build
CHANNELS ?= 6

.PHONY: all help
all: gds

help:
	@echo "flow:   synth floorplan place cts route gds eco image"
	@echo "checks: flow-ci equiv check-floorplan check-floorplan-bad shift-sim clock-report"

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
