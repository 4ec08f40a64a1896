# =============================================================================
# flow.mk : synthesis to GDS, stage by stage
# =============================================================================

PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

FLOW_BUILD  := $(BUILD)/flow
SYNTH_DIR   := $(FLOW_BUILD)/synth
LOGS        := $(FLOW_BUILD)/logs
NETLIST     := $(SYNTH_DIR)/sora_pissodes.v
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
KIT         := $(PDK_ROOT)/ihp-sg13g2
KIT_SCRIPTS := $(KIT)/libs.tech/klayout/tech/scripts
GDS         := $(FLOW_BUILD)/$(LEVEL).gds

export ROOT LEVEL FLOW_BUILD SYNTH_DIR NETLIST RTL_FILES SRAM_MACROS CHANNELS

FLOW_COMMON := $(ROOT)/flow/settings.tcl $(ROOT)/flow/common.tcl $(wildcard $(ROOT)/tools/hooks/*.tcl)
FUNC_SDC    := $(ROOT)/constraints/func.sdc
SHIFT_SDC   := $(ROOT)/constraints/shift.sdc

# $(call layout,SCRIPT,LOG): one session of the layout tool, log kept
define layout
	@mkdir -p $(LOGS)
	$(LAYOUT) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
	@grep -h -E '^[0-9a-z_]+ +wns' $(LOGS)/$(2).log || true
endef

.PHONY: synth floorplan place cts route eco gds image flow-ci ci-place FORCE

synth:     $(NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place:     $(FLOW_BUILD)/2_place.odb
cts:       $(FLOW_BUILD)/3_cts.odb
route:     $(FLOW_BUILD)/4_route.odb
eco:       $(FLOW_BUILD)/5_final.odb
gds:       $(GDS)

# =============================================================================
# Synthesis
# =============================================================================

$(NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC)
	@mkdir -p $(SYNTH_DIR)/units $(LOGS)
	SYNTH_UNITS=0 $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	SYNTH_UNITS=1 SYNTH_DIR=$(SYNTH_DIR)/units $(SYNTHESIZE) > $(LOGS)/synth_units.log 2>&1 \
		|| { tail -40 $(LOGS)/synth_units.log; exit 1; }
	NETLIST=$(SYNTH_DIR)/units/sora_pissodes.v $(LAYOUT) $(ROOT)/flow/unit_report.tcl \
		> $(LOGS)/unit_report.log 2>&1 || { tail -40 $(LOGS)/unit_report.log; exit 1; }
	@cat $(SYNTH_DIR)/units.rpt

# =============================================================================
# Layout stages
# =============================================================================

$(FLOW_BUILD)/1_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) \
		$(addprefix $(ROOT)/flow/,floorplan.tcl pads.tcl macros.tcl regions.tcl clock_root.tcl scan_swap.tcl pdn.tcl)
	@rm -f $(FLOW_BUILD)/reports/summary.txt
	$(call layout,$(ROOT)/flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_place.odb: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) \
		$(ROOT)/flow/place.tcl $(ROOT)/flow/scan_stitch.tcl
	$(call layout,$(ROOT)/flow/place.tcl,2_place)

$(FLOW_BUILD)/3_cts.odb: $(FLOW_BUILD)/2_place.odb $(SHIFT_SDC) $(FLOW_COMMON) \
		$(ROOT)/flow/cts.tcl $(ROOT)/flow/sram_clock.tcl $(ROOT)/flow/cts_shift.tcl
	$(call layout,$(ROOT)/flow/cts.tcl,3_cts_func)
	$(call layout,$(ROOT)/flow/cts_shift.tcl,3_cts_shift)

$(FLOW_BUILD)/4_route.odb: $(FLOW_BUILD)/3_cts.odb $(FLOW_COMMON) $(ROOT)/flow/route.tcl
	$(call layout,$(ROOT)/flow/route.tcl,4_route)

$(FLOW_BUILD)/5_final.odb: $(FLOW_BUILD)/4_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
		$(addprefix $(ROOT)/flow/,eco.tcl branch_measure.tcl branch_delay.tcl eco_shift.tcl finish.tcl fill.json)
	$(call layout,$(ROOT)/flow/eco.tcl,5_eco)
	$(call layout,$(ROOT)/flow/branch_measure.tcl,5_branch_measure)
	@cat $(FLOW_BUILD)/reports/branch_delay.txt
	$(call layout,$(ROOT)/flow/branch_delay.tcl,5_skew)
	$(call layout,$(ROOT)/flow/eco_shift.tcl,5_eco_shift)
	$(call layout,$(ROOT)/flow/finish.tcl,5_final)

# =============================================================================
# GDS: merge, seal ring, and the kit's fill of Activ, GatPoly and every metal
# =============================================================================

# The kit's metal fill goes in after the database's own fill of Metal2 to
# Metal5 and only adds shapes where both leave room: without it Metal1 and
# Metal2 stood at 28.9 % and 30.2 % of the die (run r06), under the 35 % of the
# global density rules, and with it at 39.8 % and 43.7 %.

KLAYOUT_KIT := KLAYOUT_PATH=$(KIT)/libs.tech/klayout PDK=ihp-sg13g2 $(PINNED) klayout -n sg13g2 -zz

$(GDS): $(FLOW_BUILD)/5_final.odb $(ROOT)/flow/merge_gds.py
	$(PINNED) klayout -zz -r $(ROOT)/flow/merge_gds.py \
		-rd def_file=$(FLOW_BUILD)/5_final.def -rd gds_file=$(FLOW_BUILD)/merged.gds \
		> $(LOGS)/gds_merge.log 2>&1 || { tail -20 $(LOGS)/gds_merge.log; exit 1; }
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(FLOW_BUILD)/5_final.def); \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
		-rd input=$(FLOW_BUILD)/merged.gds -rd output=$(FLOW_BUILD)/sealed.gds \
		> $(LOGS)/gds_seal.log 2>&1 || { tail -20 $(LOGS)/gds_seal.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ $(FLOW_BUILD)/sealed.gds \
		> $(LOGS)/gds_fill.log 2>&1 || { tail -20 $(LOGS)/gds_fill.log; exit 1; }

# =============================================================================
# Pictures
# =============================================================================

# Documents of a level other than release 1.0 carry its suffix (_ch9)
DOC_SUFFIX := $(patsubst sora_pissodes%,%,$(LEVEL))

image: $(ROOT)/doc/layout$(DOC_SUFFIX).png $(ROOT)/doc/layout_units$(DOC_SUFFIX).png $(ROOT)/doc/layout_clock$(DOC_SUFFIX).png

$(ROOT)/doc/layout$(DOC_SUFFIX).png: $(FLOW_BUILD)/5_final.odb $(ROOT)/flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(FLOW_BUILD)/5_final.def IMAGE_FILE=$@ IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
		$(PINNED) openroad -exit -no_init $(ROOT)/flow/image.tcl > $(LOGS)/image.log 2>&1 \
		|| { tail -20 $(LOGS)/image.log; exit 1; }

$(ROOT)/doc/layout_units$(DOC_SUFFIX).png: $(FLOW_BUILD)/5_final.odb $(ROOT)/flow/image_units.py
	$(PINNED) klayout -zz -r $(ROOT)/flow/image_units.py -rd def_file=$(FLOW_BUILD)/5_final.def \
		-rd image_file=$@ -rd image_width=1100 > $(LOGS)/image_units.log 2>&1 \
		|| { tail -20 $(LOGS)/image_units.log; exit 1; }
	@cat $(LOGS)/image_units.log

$(ROOT)/doc/layout_clock$(DOC_SUFFIX).png: $(FLOW_BUILD)/5_final.odb $(ROOT)/flow/image_clock.py
	$(PINNED) klayout -zz -r $(ROOT)/flow/image_clock.py -rd def_file=$(FLOW_BUILD)/5_final.def \
		-rd image_file=$@ -rd image_width=1000 > $(LOGS)/image_clock.log 2>&1 \
		|| { tail -20 $(LOGS)/image_clock.log; exit 1; }
	@cat $(LOGS)/image_clock.log

# =============================================================================
# Hand-off views of the final database
# =============================================================================

HANDOFF        := $(BUILD)/handoff

# Hand-off views carry the level's name: the LEF macro, the netlist's top
# module and the SPEF design take it here, the GDS top cell in rename_gds.py,
# the Liberty library and cell in handoff.tcl
RENAME_TOP     := sed -e 's/^MACRO sora_pissodes$$/MACRO $(LEVEL)/' -e 's/^END sora_pissodes$$/END $(LEVEL)/' \
                      -e 's/^module sora_pissodes\b/module $(LEVEL)/' -e 's/^\*DESIGN "sora_pissodes"$$/*DESIGN "$(LEVEL)"/'
HANDOFF_RUN    ?= a draft build
HANDOFF_COMMIT := $(shell git -C $(ROOT) describe --always --dirty 2>/dev/null)
HANDOFF_SOURCE  = the final database of $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)
PINOUT         := python3 $(ROOT)/scripts/pinout.py --level $(LEVEL)

.PHONY: handoff handoff-readback handoff-readback-bad pinout pinout-bad clock-handoff clock-handoff-bad
handoff: $(GDS)
	@mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(LAYOUT) $(ROOT)/flow/handoff.tcl \
			> $(LOGS)/handoff_$$corner.log 2>&1 || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	$(RENAME_TOP) $(HANDOFF)/sora_pissodes.lef > $(HANDOFF)/$(LEVEL).lef.new
	rm -f $(HANDOFF)/sora_pissodes.lef && mv $(HANDOFF)/$(LEVEL).lef.new $(HANDOFF)/$(LEVEL).lef
	$(PINNED) klayout -zz -r $(ROOT)/flow/rename_gds.py -rd input=$(GDS) -rd output=$(HANDOFF)/$(LEVEL).gds \
		-rd old_name=sora_pissodes -rd new_name=$(LEVEL) > $(LOGS)/handoff_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/handoff_gds.log; exit 1; }
	$(RENAME_TOP) $(FLOW_BUILD)/5_final.v > $(HANDOFF)/$(LEVEL).v
	$(RENAME_TOP) $(FLOW_BUILD)/5_final.spef > $(HANDOFF)/$(LEVEL).spef
	cp $(FUNC_SDC) $(HANDOFF)/$(LEVEL)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF)/$(LEVEL)_shift.sdc
	$(PINOUT) $(FLOW_BUILD)/5_final.def $(ROOT)/flow/settings.tcl --source "$(HANDOFF_SOURCE)" \
		--rst $(HANDOFF)/pinout.rst --csv $(HANDOFF)/pinout.csv
	$(MAKE) --no-print-directory clock-handoff CLOCK_HANDOFF=$(HANDOFF)/clock_report.txt
	@ls $(HANDOFF)

# The views in fresh sessions of OpenROAD (abstract and models) and OpenSTA
# (netlist, SPEF and the SDC of each mode), as an integrator reads them
handoff-readback:
	$(call built,$(HANDOFF)/$(LEVEL)_fast.lib)
	HANDOFF_DIR=$(HANDOFF) $(PINNED) openroad -exit -no_init $(ROOT)/flow/handoff_readback.tcl \
		> $(LOGS)/handoff_readback.log 2>&1 || { tail -20 $(LOGS)/handoff_readback.log; exit 1; }
	@grep -E "^(LEF|Liberty)" $(LOGS)/handoff_readback.log
	for mode in func shift; do \
		HANDOFF_DIR=$(HANDOFF) READBACK_MODE=$$mode $(PINNED) sta -exit $(ROOT)/flow/handoff_readback_sta.tcl \
			> $(LOGS)/handoff_readback_$$mode.log 2>&1 || { tail -20 $(LOGS)/handoff_readback_$$mode.log; exit 1; }; \
		cat $(LOGS)/handoff_readback_$$mode.log; \
	done

# The views with the slow Liberty model cut in half, which the read-back must
# reject
handoff-readback-bad:
	$(call built,$(HANDOFF)/$(LEVEL)_slow.lib)
	@mkdir -p $(FLOW_BUILD)/readback_bad
	cp $(HANDOFF)/$(LEVEL).lef $(HANDOFF)/$(LEVEL)_fast.lib $(FLOW_BUILD)/readback_bad/
	head -c $$(( $$(wc -c < $(HANDOFF)/$(LEVEL)_slow.lib) / 2 )) $(HANDOFF)/$(LEVEL)_slow.lib \
		> $(FLOW_BUILD)/readback_bad/$(LEVEL)_slow.lib
	@if HANDOFF_DIR=$(FLOW_BUILD)/readback_bad $(PINNED) openroad -exit -no_init $(ROOT)/flow/handoff_readback.tcl \
		> $(LOGS)/handoff_readback_bad.log 2>&1; then \
		echo "the read-back passed a truncated Liberty model"; exit 1; \
	fi
	@grep -m1 -i "error" $(LOGS)/handoff_readback_bad.log
	@echo "the read-back rejects the truncated Liberty model, as it must"

# The committed pad table, from the final DEF
pinout:
	$(call built,$(FLOW_BUILD)/5_final.def)
	$(PINOUT) $(FLOW_BUILD)/5_final.def $(ROOT)/flow/settings.tcl --source "$(HANDOFF_SOURCE)" \
		--rst $(ROOT)/doc/pinout$(DOC_SUFFIX).rst

# The final DEF with the pads of host_rx_data[0] and [1] swapped, which the
# pinout must reject
pinout-bad:
	$(call built,$(FLOW_BUILD)/5_final.def)
	@mkdir -p $(FLOW_BUILD)/pinout_bad
	sed -e 's/u_pad_host_rx_data0\.u_pad sg13g2/SWAPPED sg13g2/' \
		-e 's/u_pad_host_rx_data1\.u_pad sg13g2/u_pad_host_rx_data0.u_pad sg13g2/' \
		-e 's/SWAPPED sg13g2/u_pad_host_rx_data1.u_pad sg13g2/' \
		$(FLOW_BUILD)/5_final.def > $(FLOW_BUILD)/pinout_bad/swapped.def
	@if $(PINOUT) $(FLOW_BUILD)/pinout_bad/swapped.def $(ROOT)/flow/settings.tcl \
		> $(FLOW_BUILD)/pinout_bad/pinout.log 2>&1; then \
		echo "the pinout passed two swapped pads"; exit 1; \
	fi
	@grep -E "FAIL east pad [0-9]+ is host_rx_data" $(FLOW_BUILD)/pinout_bad/pinout.log
	@echo "the pinout rejects the swapped pads, as it must"

# Clock trees for hand-off, with the sign-off command's own clock figures
# read from the report of the last full run (make signoff), which must exist
CLOCK_HANDOFF  ?= $(ROOT)/doc/clock_report$(DOC_SUFFIX).txt
SIGNOFF_REPORT ?= $(ROOT)/build/signoff/$(LEVEL)/report.json

clock-handoff:
	$(call built,$(CLOCK_DB))
	$(call built,$(CLOCK_SPEF))
	$(call built,$(SIGNOFF_REPORT))
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_HANDOFF=$(CLOCK_HANDOFF) CLOCK_SOURCE="$(HANDOFF_SOURCE)" \
		$(LAYOUT) $(ROOT)/scripts/clock_handoff.tcl > $(LOGS)/clock_handoff.log 2>&1 \
		|| { tail -20 $(LOGS)/clock_handoff.log; exit 1; }
	python3 $(ROOT)/scripts/signoff_clocks.py $(SIGNOFF_REPORT) >> $(CLOCK_HANDOFF)
	@sed -n '/^1. core_clk/,/^spread/p' $(CLOCK_HANDOFF)

# The final tree against a skew target of 0.3 ns, which it must miss
clock-handoff-bad:
	$(call built,$(CLOCK_DB))
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_HANDOFF=$(FLOW_BUILD)/reports/clock_handoff_bad.txt \
		CLOCK_SOURCE=bad CLOCK_TARGET_SKEW=0.3 $(LAYOUT) $(ROOT)/scripts/clock_handoff.tcl \
		> $(LOGS)/clock_handoff_bad.log 2>&1; then \
		echo "the clock hand-off report passed a skew target that the tree misses"; exit 1; \
	fi
	@grep -m1 "^skew" $(FLOW_BUILD)/reports/clock_handoff_bad.txt
	@echo "the clock hand-off report fails a missed target, as it must"

# =============================================================================
# CI: through global placement, with the checks that gate a landing
# =============================================================================

flow-ci: $(FLOW_BUILD)/2_place.odb
	CHECK_MODE=func  CHECK_SDC=$(FUNC_SDC)  $(LAYOUT) $(ROOT)/flow/ci_checks.tcl > $(LOGS)/ci_func.log 2>&1 \
		|| { tail -30 $(LOGS)/ci_func.log; exit 1; }
	CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC) $(LAYOUT) $(ROOT)/flow/ci_checks.tcl > $(LOGS)/ci_shift.log 2>&1 \
		|| { tail -30 $(LOGS)/ci_shift.log; exit 1; }
	@! grep -h -E '$(LAYOUT_UNMATCHED)' $(LOGS)/ci_func.log $(LOGS)/ci_shift.log \
		|| { echo "a constraint matches nothing"; exit 1; }
	@grep -h "^check" $(LOGS)/ci_func.log $(LOGS)/ci_shift.log
	$(MAKE) --no-print-directory check-floorplan
	@mkdir -p $(FLOW_BUILD)/ci
	cp $(FLOW_BUILD)/2_place.def $(FLOW_BUILD)/ci/placed.def
	cp $(FLOW_BUILD)/2_place.v $(FLOW_BUILD)/ci/placed.v

ci-place: flow-ci

# =============================================================================
# Floorplan and scan check, with the bad input that it must reject
# =============================================================================

.PHONY: check-floorplan check-floorplan-bad clock-report clock-report-bad shift-sim

# Checks read the built files as they stand and have none of them as a
# prerequisite, so that an RTL edit never starts a layout behind a check; a
# missing file fails the check.
built = @test -e $(1) || { echo "missing $(1): build it first"; exit 1; }

CHECK_DB ?= $(FLOW_BUILD)/2_place.odb

check-floorplan:
	$(call built,$(CHECK_DB))
	@mkdir -p $(LOGS)
	CHECK_DB=$(CHECK_DB) $(LAYOUT) $(ROOT)/scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	status=$$?; grep -E ' (pass|FAIL) ' $(LOGS)/check_floorplan.log; exit $$status

check-floorplan-bad:
	$(call built,$(CHECK_DB))
	@mkdir -p $(LOGS)
	@if CHECK_DB=$(CHECK_DB) FLOORPLAN_SETTINGS=$(ROOT)/tests/cases/floorplan_bad_settings.tcl \
		$(LAYOUT) $(ROOT)/scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a bad input"; exit 1; \
	fi
	@grep -E ' FAIL ' $(LOGS)/check_floorplan_bad.log
	@echo "the floorplan check rejects the bad input, as it must"

# =============================================================================
# Clock report at the slow corner
# =============================================================================

CLOCK_DB   ?= $(FLOW_BUILD)/5_final.odb
CLOCK_SPEF ?= $(FLOW_BUILD)/5_final.spef

clock-report:
	$(call built,$(CLOCK_DB))
	$(if $(CLOCK_SPEF),$(call built,$(CLOCK_SPEF)))
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_report.txt CLOCK_SPEF=$(CLOCK_SPEF) \
		$(LAYOUT) $(ROOT)/scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 \
		|| { tail -20 $(LOGS)/clock_report.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/clock_report.txt

# The final tree against a skew target of 0.3 ns, which it must miss
clock-report-bad:
	$(call built,$(CLOCK_DB))
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_report_bad.txt CLOCK_SPEF=$(CLOCK_SPEF) \
		CLOCK_TARGET_SKEW=0.3 $(LAYOUT) $(ROOT)/scripts/clock_report.tcl > $(LOGS)/clock_report_bad.log 2>&1; then \
		echo "the clock report passed a skew target that the tree misses"; exit 1; \
	fi
	@grep -m1 "skew with derates" $(FLOW_BUILD)/reports/clock_report_bad.txt
	@echo "the clock report fails a missed target, as it must"

# =============================================================================
# Scan shift simulation of the layout netlist
# =============================================================================

SHIFT_NETLIST ?= $(FLOW_BUILD)/5_final.v
# The kit's cell models have no delays, so a flop behind a deeper branch of
# the clock tree would take its neighbour's new value in the same edge. The
# simulation reads a build copy whose flop and latch outputs lag by 100 ps.
CELL_MODELS := $(FLOW_BUILD)/shift/sg13g2_stdcell_q_delay.v
KIT_VERILOG := \
	$(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CELL_MODELS) \
	$(KIT)/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/libs.ref/sg13g2_sram/verilog/$(macro).v)

$(CELL_MODELS): $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< > $@

shift-sim: $(CELL_MODELS)
	$(call built,$(SHIFT_NETLIST))
	$(call built,$(FLOW_BUILD)/reports/scan_chains.txt)
	@mkdir -p $(FLOW_BUILD)/shift
	printf '%s\n' $(KIT_VERILOG) $(SHIFT_NETLIST) $(ROOT)/scripts/shift_tb.sv > $(FLOW_BUILD)/shift/files.f
	lengths=$$(awk '$$3 == "length" {printf "+length%s=%s ", $$2, $$4}' $(FLOW_BUILD)/reports/scan_chains.txt); \
	$(call simulate,$(FLOW_BUILD)/shift/files.f,shift_tb) $$lengths \
		> $(LOGS)/shift_sim.log 2>&1; status=$$?; \
	grep -E '^(chain|shift)|ERROR' $(LOGS)/shift_sim.log; exit $$status

# Netlists and DEFs are written with each stage's database
$(FLOW_BUILD)/%.v $(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	@test -f $@
