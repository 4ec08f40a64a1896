# =============================================================================
# Makefile : Sora-Pissodes build entry
# =============================================================================

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The sign-off level to build: sora_pissodes (release 1.0, six channels) or
# sora_pissodes_ch9 (the nine-channel derivative). Each has its own design
# description, sign-off configuration and build folder; release 1.0 keeps
# design.json and build/ itself.
LEVEL    ?= sora_pissodes
ifeq ($(LEVEL),sora_pissodes)
DESIGN   := design.json
BUILD    := $(ROOT)/build
else
DESIGN   := designs/$(LEVEL).json
BUILD    := $(ROOT)/build/$(LEVEL)
endif
ifeq ($(wildcard $(ROOT)/$(DESIGN)),)
$(error no design description $(DESIGN) for level $(LEVEL))
endif

# RTL files from the level's design description; the channel count from the
# size package that it lists, which the top reads as its default
RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/$(DESIGN)'))['files']))"))
SIZE_FILE := $(filter $(ROOT)/rtl/size/%,$(RTL_FILES))
CHANNELS  := $(shell sed -n 's/^ *localparam int CHANNELS *= *\([0-9]*\);.*/\1/p' $(SIZE_FILE))
ifeq ($(words $(SIZE_FILE)) $(words $(CHANNELS)),1 1)
else
$(error $(DESIGN) must list one size package under rtl/size with its CHANNELS)
endif

.PHONY: all help
all: gds

help:
	@echo "flow:     synth floorplan place cts route eco gds image handoff"
	@echo "hand-off: pinout clock-handoff handoff-readback, and their -bad tests"
	@echo "sign-off: signoff (the sign-off command and own-checks), drc-extra-rules"
	@echo "checks:   flow-ci equiv check-floorplan clock-report shift-sim xcheck check-hold-buffers"
	@echo "          power-runs check-idle-power bench-4state, and each check's -bad test"

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# =============================================================================
# Sign-off: the command on the built GDS, then the project's own checks
# =============================================================================

.PHONY: signoff own-checks drc-extra-rules

# For example --record, to keep the run's figures in runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: gds
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: clock-report clock-report-bad check-hold-buffers check-hold-buffers-bad \
		power-runs check-idle-power check-idle-power-bad shift-sim xcheck xcheck-bad \
		check-floorplan check-floorplan-bad bench-4state bench-4state-bad handoff \
		pinout-bad clock-handoff-bad handoff-readback handoff-readback-bad sram-hold sram-hold-bad
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_BUILD)/5_final.v

# DRC of the built GDS with the kit's extra rules, which the full sign-off
# leaves out at this size; over an hour on one core
drc-extra-rules: gds
	signoff run signoff/$(LEVEL).extra_rules.toml --only drc --out $(BUILD)/signoff_extra_rules $(SIGNOFF_FLAGS)
