# =============================================================================
# checks.mk : simulator and equivalence commands of the own checks
# =============================================================================

# The SRAM models need FUNCTIONAL for their behavioural cores without timing
# checks. The RTL files set no time unit, so one is given for them.
xcheck_simulate = $(SIMULATE) $(SIM_OPTIONS) --threads $(THREADS) -D FUNCTIONAL \
                  --timescale 1ns/1ps --top xcheck_tb -f $(1)

# $(call bench_simulate,FILE_LIST,RUN): one run of the testbench
bench_simulate  = $(SIMULATE) $(SIM_OPTIONS) --threads $(THREADS) -D FUNCTIONAL \
                  --timescale 1ns/1ps -I $(ROOT)/tb --top sora_tb -f $(1) \
                  +test=$(2) +period_ns=8.333

# =============================================================================
# Equivalence of the placed netlist with the RTL
# =============================================================================

EQUIV_DIR     := $(realpath $(BUILD))/flow/equiv
EQUIV_NETLIST ?= $(FLOW_BUILD)/2_place.v
EQUIV_LIBS    := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT)/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv
equiv:
	$(call built,$(EQUIV_NETLIST))
	$(call built,$(SYNTH_DIR)/stages)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(REFERENCE) --top sora_pissodes $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		--all-boxes --remove-port scan_out -o $(EQUIV_DIR)/in/ref_raw.v $(RTL_FILES) > $(LOGS)/equiv_ref.log 2>&1 \
		|| { tail -20 $(LOGS)/equiv_ref.log; exit 1; }
	python3 $(ROOT)/tools/netlist_for_equiv.py $(EQUIV_DIR)/in/ref_raw.v $(EQUIV_DIR)/in/ref.v
	cp $(EQUIV_DIR)/in/ref_raw.v.boxes $(EQUIV_DIR)/in/ref.v.boxes
	python3 $(ROOT)/tools/netlist_for_equiv.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	for stage in $(EQUIV_DIR)/in/stages/*.v; do \
		python3 $(ROOT)/tools/netlist_for_equiv.py $$stage $$stage.wires scan_out && mv $$stage.wires $$stage || exit 1; \
	done
	echo "$$equivalence_job" > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yml > $(LOGS)/equiv.log 2>&1; \
	status=$$?; tail -15 $(LOGS)/equiv.log; exit $$status
