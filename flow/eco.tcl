# =============================================================================
# eco.tcl : last repairs on the routed database, in func
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/4_route.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_wires 5_routed
report_stage 5_routed

set setup_misses [expr {[sta::worst_slack -max] < 0.0}]
set hold_misses  [expr {[sta::worst_slack -min] < 0.0}]

# -----------------------------------------------------------------------------
# A round of repair where paths still miss: fill out, incremental route, back
# -----------------------------------------------------------------------------

if {$setup_misses || $hold_misses} {
    remove_fillers
    global_route -start_incremental
    if {$setup_misses} {
        repair_timing -setup
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/5_final.drc.rpt -verbose 1
    extract_wires 5_eco
}
flow_hook eco

save_stage 5_eco
