# =============================================================================
# route.tcl : global route, antenna repair, fill cells, detailed route
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/3_cts.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
flow_hook route

# -----------------------------------------------------------------------------
# Global route; overflow stops the flow
# -----------------------------------------------------------------------------

file delete -force $reports/4_route.congestion.rpt
global_route -congestion_report_file $reports/4_route.congestion.rpt -verbose

# Detailed routing starts only from a global route without overflow.
set overflow 0
if {[file exists $reports/4_route.congestion.rpt]} {
    set file [open $reports/4_route.congestion.rpt]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
}
if {$overflow} {
    error "global route leaves $overflow congested gcell edges, see $reports/4_route.congestion.rpt"
}
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas
check_placement -verbose

# Fill cells go in before detailed routing, so that the router sees them.
filler_placement $fill_cells
global_connect

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports/4_route.drc.rpt -verbose 1
check_antennas -report_file $reports/4_route.antenna.rpt
flow_hook routed

report_stage 4_route
save_stage 4_route
