# =============================================================================
# cts_shift.tcl : hold repair of the shift paths
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/3_cts_func.odb $::env(ROOT)/constraints/shift.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Every register shifts on host_clk, so each chain link from one flop to the
# next is a hold path of its own.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_stage 3_cts_shift
save_stage 3_cts
