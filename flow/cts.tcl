# =============================================================================
# cts.tcl : clock trees and functional repair
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/2_place.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set cts_options [list \
    -sink_clustering_size $cts_cluster_size \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers]
flow_hook cts
clock_tree_synthesis {*}$cts_options
source $::env(ROOT)/flow/sram_clock.tcl
detailed_placement
flow_hook cts_built
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/3_cts.latency.rpt
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_stage 3_cts_func
save_stage 3_cts_func
