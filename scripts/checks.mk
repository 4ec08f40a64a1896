# =============================================================================
# checks.mk : own checks of targets outside sign-off
# =============================================================================

include $(ROOT)/tools/checks.mk

CHECKS_BUILD := $(BUILD)/checks
CASES        := $(ROOT)/tests/cases

.PHONY: check-idle-power check-idle-power-bad power-runs \
        check-hold-buffers check-hold-buffers-bad xcheck xcheck-bad \
        bench-4state bench-4state-bad

# Each -bad target passes only when its check rejects the bad input
define expect_failure
	@rm -f $(CHECKS_BUILD)/$(2).log
	@if $(1) > $(CHECKS_BUILD)/$(2).log 2>&1; then \
		cat $(CHECKS_BUILD)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_BUILD)/$(2).log
endef

# =============================================================================
# Idle power against full load
# =============================================================================

SIGNOFF_CONFIG  := signoff/$(LEVEL).toml
POWER_WORKLOAD  := $(BUILD)/signoff_power_workload
POWER_IDLE      := $(BUILD)/signoff_power_idle
IDLE_POWER      := python3 $(ROOT)/scripts/idle_power.py

# Both runs measure the power item of the sign-off command on the built
# layout, once for each bench run and its window. A failed run leaves a report
# that the script rejects, so its status is not kept here.
power-runs:
	-cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only power -j $(THREADS) --out $(POWER_IDLE) \
		-D power_run=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns
	-cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only power -j $(THREADS) --out $(POWER_WORKLOAD)

check-idle-power:
	$(IDLE_POWER) $(POWER_WORKLOAD)/report.json $(POWER_IDLE)/report.json

check-idle-power-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,$(IDLE_POWER) $(CASES)/idle_power_workload.json $(CASES)/idle_power_busy_idle.json,idle_power_busy,FAIL)
	$(call expect_failure,$(IDLE_POWER) $(CASES)/idle_power_workload.json $(CASES)/idle_power_no_pads_idle.json,idle_power_no_pads,FAIL)
	$(IDLE_POWER) $(CASES)/idle_power_workload.json $(CASES)/idle_power_quiet_idle.json
	@echo "the idle power check rejects both bad inputs and passes the good one"

# =============================================================================
# Hold buffer area
# =============================================================================

HOLD_DEF  ?= $(FLOW_BUILD)/5_final.def
HOLD_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
             $(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
HOLD_BUFFERS := python3 $(ROOT)/scripts/hold_buffers.py

# The DEF is read as it stands and is no prerequisite, because make would
# otherwise rebuild the layout behind the check after any RTL edit.
check-hold-buffers:
	$(HOLD_BUFFERS) $(HOLD_DEF) $(HOLD_LEFS)

check-hold-buffers-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,$(HOLD_BUFFERS) $(CASES)/hold_buffers_bad.def $(HOLD_LEFS),hold_buffers_bad,FAIL)
	$(call expect_failure,$(HOLD_BUFFERS) $(CASES)/hold_buffers_unparsed.def $(HOLD_LEFS),hold_buffers_unparsed,unparsed)
	$(call expect_failure,$(HOLD_BUFFERS) $(CHECKS_BUILD)/missing.def $(HOLD_LEFS),hold_buffers_missing,cannot read)
	@echo "the hold buffer check rejects every bad input"

# =============================================================================
# Hold uncertainty at the SRAM clock pins against sign-off's parasitics
# =============================================================================

# Hold slack at every SRAM input at the fast corner, under the flow's
# extracted wires and under the last full sign-off's, in sessions of their
# own. The setting must cover the constraints' 0.05 ns and the largest
# difference. The -bad test holds a setting of 0.05 ns against the same data.
SRAM_HOLD_DIR  := $(CHECKS_BUILD)/sram_hold
SRAM_HOLD_SPEF ?= $(ROOT)/build/signoff/$(LEVEL)/parasitics/fast_1p32V_m40C.spef
SRAM_HOLD_SET   = $(shell sed -n 's/^set sram_hold_uncertainty *\([0-9.]*\).*/\1/p' $(ROOT)/flow/settings.tcl)
SRAM_HOLD      := python3 $(ROOT)/scripts/sram_hold_compare.py

.PHONY: sram-hold sram-hold-bad
sram-hold:
	$(call built,$(FLOW_BUILD)/5_final.odb)
	$(call built,$(SRAM_HOLD_SPEF))
	@mkdir -p $(SRAM_HOLD_DIR)
	SRAM_HOLD_DB=$(FLOW_BUILD)/5_final.odb SRAM_HOLD_SPEF=$(FLOW_BUILD)/5_final.spef SRAM_HOLD_OUT=$(SRAM_HOLD_DIR)/flow.tsv \
		$(LAYOUT) $(ROOT)/scripts/sram_hold_slack.tcl > $(LOGS)/sram_hold_flow.log 2>&1 \
		|| { tail -20 $(LOGS)/sram_hold_flow.log; exit 1; }
	SRAM_HOLD_DB=$(FLOW_BUILD)/5_final.odb SRAM_HOLD_SPEF=$(SRAM_HOLD_SPEF) SRAM_HOLD_OUT=$(SRAM_HOLD_DIR)/signoff.tsv \
		$(LAYOUT) $(ROOT)/scripts/sram_hold_slack.tcl > $(LOGS)/sram_hold_signoff.log 2>&1 \
		|| { tail -20 $(LOGS)/sram_hold_signoff.log; exit 1; }
	$(SRAM_HOLD) $(SRAM_HOLD_DIR)/flow.tsv $(SRAM_HOLD_DIR)/signoff.tsv --set $(SRAM_HOLD_SET) \
		> $(SRAM_HOLD_DIR)/report.txt; status=$$?; cat $(SRAM_HOLD_DIR)/report.txt; exit $$status

sram-hold-bad:
	$(call built,$(SRAM_HOLD_DIR)/flow.tsv)
	$(call expect_failure,$(SRAM_HOLD) $(SRAM_HOLD_DIR)/flow.tsv $(SRAM_HOLD_DIR)/signoff.tsv --set 0.05,sram_hold_low,FAIL)
	@head -c 200 $(SRAM_HOLD_DIR)/flow.tsv > $(SRAM_HOLD_DIR)/cut.tsv
	$(call expect_failure,$(SRAM_HOLD) $(SRAM_HOLD_DIR)/cut.tsv $(SRAM_HOLD_DIR)/signoff.tsv --set 0.17,sram_hold_cut,FAIL)
	@echo "the SRAM hold comparison rejects a setting below its need and a cut file"

# =============================================================================
# Four-state simulation from reset
# =============================================================================

KIT_MODELS := \
	$(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sg13g2_sram/verilog/$(macro).v)

# The RTL by default; a netlist can stand in (XCHECK_DESIGN=build/flow/5_final.v)
XCHECK_DESIGN ?= $(RTL_FILES)
XCHECK_BENCH  := $(ROOT)/tb/xcheck_tb.sv
XCHECK_TIME   := 900

# $(call xcheck_run,NAME,DESIGN FILES): one simulation, its file list and log
define xcheck_run
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/$(1).log
	printf '%s\n' $(KIT_MODELS) $(2) $(XCHECK_BENCH) > $(CHECKS_BUILD)/$(1).f
	timeout $(XCHECK_TIME) $(call xcheck_simulate,$(CHECKS_BUILD)/$(1).f) > $(CHECKS_BUILD)/$(1).log 2>&1
endef

xcheck:
	$(call xcheck_run,xcheck,$(XCHECK_DESIGN)) \
		|| { tail -20 $(CHECKS_BUILD)/xcheck.log; exit 1; }
	@grep -E '^xcheck pass' $(CHECKS_BUILD)/xcheck.log

# A copy of the output pad wrapper whose pad cell input is left open
xcheck-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if $(MAKE) --no-print-directory xcheck-open-pad > /dev/null 2>&1; then \
		echo "xcheck passed a design with an open output pad"; exit 1; \
	fi
	@grep -m1 'unknown control output' $(CHECKS_BUILD)/xcheck_open_pad.log
	@echo "xcheck rejects the open output pad, as it must"

.PHONY: xcheck-open-pad
xcheck-open-pad:
	$(call xcheck_run,xcheck_open_pad,$(filter-out $(ROOT)/rtl/pad_out.sv,$(RTL_FILES)) $(CASES)/xcheck_pad_out_open.sv)
	@grep -E '^xcheck pass' $(CHECKS_BUILD)/xcheck_open_pad.log

# =============================================================================
# Testbench runs in the four-state simulator
# =============================================================================

BENCH_RUNS ?= workload idle requests reset_core reset_sample reset_link reset_por \
              epochs_park_reseed seed_idle slip overrun record_full
BENCH_DESIGN ?= $(RTL_FILES)
BENCH_DIR    ?= $(CHECKS_BUILD)/bench_4state
BENCH_TIME   := 3000

# Each run must end with the bench's pass line
bench-4state:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(KIT_MODELS) $(BENCH_DESIGN) $(ROOT)/tb/sora_tb.sv > $(BENCH_DIR)/bench.f
	@status=0; for run in $(BENCH_RUNS); do \
		timeout $(BENCH_TIME) $(call bench_simulate,$(BENCH_DIR)/bench.f,$$run) > $(BENCH_DIR)/$$run.log 2>&1; \
		if grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log; then \
			echo "$$run pass"; \
		else \
			echo "$$run FAIL"; grep -m3 -E 'ERROR|BENCH FAIL' $(BENCH_DIR)/$$run.log; status=1; \
		fi; \
	done; exit $$status

# The requests run on the design whose output pad is left open
bench-4state-bad:
	@if $(MAKE) --no-print-directory bench-4state BENCH_RUNS=requests BENCH_DIR=$(CHECKS_BUILD)/bench_4state_bad \
		BENCH_DESIGN="$(filter-out $(ROOT)/rtl/pad_out.sv,$(RTL_FILES)) $(CASES)/xcheck_pad_out_open.sv" \
		> $(CHECKS_BUILD)/bench_4state_bad.log 2>&1; then \
		cat $(CHECKS_BUILD)/bench_4state_bad.log; echo "the four-state bench passed a design with an open output pad"; exit 1; \
	fi
	@grep -m2 -E 'ERROR|FAIL' $(CHECKS_BUILD)/bench_4state_bad.log
	@echo "the four-state bench rejects the open output pad, as it must"
