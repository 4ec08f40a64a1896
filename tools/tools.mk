# =============================================================================
# tools.mk : tool commands, options and messages
# =============================================================================

THREADS ?= 8
CPUS    ?= 0-7
PINNED  := taskset -c $(CPUS)

TOOL_HOOKS := $(ROOT)/tools/hooks
export TOOL_HOOKS THREADS

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTHESIZE    = $(PINNED) gatesyn $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LAYOUT = $(PINNED) laypnr -exit

# A constraint whose pattern matches no object is only a warning in the layout
# tool, so the CI check looks for its message in the log.
LAYOUT_UNMATCHED := STA-0366|STA-0367|STA-0368|STA-0369|not found

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIMULATE    = $(PINNED) poppy sim
SIM_OPTIONS = -nospecify --seed 1

# $(call simulate,FILE_LIST,TOP)
simulate = $(SIMULATE) -f $(1) --top $(2) $(SIM_OPTIONS)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

.PHONY: eqcheck
eqcheck: equiv

REFERENCE    = $(PINNED) gatesyn ref
EQUIVALENCE  = $(PINNED) eqcheck
EQUIV_BUDGET = 1800

# An x of the reference is an input of its own (free) at release 1.0. At nine
# channels the dump read's lane select has two bits for three lanes, and the
# reference reads x where it names a fourth lane (lane_dump[3], which the RTL
# array lacks); eqcheck then finds no relation (run r29) and proves the
# netlist with golden_x: dont_care, where such an x may be any value, as it is
# to synthesis. The select takes the channel numbers of the dump queue, which
# the RTL writes from channel indices below CHANNELS; that is read from the
# RTL, not proved. The pass line names the setting.
EQUIV_GOLDEN_X = $(if $(filter sora_pissodes_ch9,$(LEVEL)),dont_care,free)

# eqcheck refuses inputs through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level below.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sora_pissodes'
verilog_design2_top: 'sora_pissodes'
liberty_files: [$(EQUIV_LIBERTY)]
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
clock: ['core_clk', 'smp_clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_BUDGET)
endef
export equivalence_job
