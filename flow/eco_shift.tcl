# =============================================================================
# eco_shift.tcl : hold repair of the shift paths on the routed database
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/5_skew.odb $::env(ROOT)/constraints/shift.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers

# Clock tree changes after the tree stage, now the branch buffers, move the
# shift paths' clock arrivals after their hold repair there (run r06, with a
# repair of the routed tree: scan_in[3] to its first flop, -0.064 ns at the
# slow corner in sign-off).
extract_wires 5_shift
report_stage 5_shift

if {[sta::worst_slack -min] < $shift_hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $shift_hold_margin
    detailed_placement
    global_route -end_incremental
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/5_shift.drc.rpt -verbose 1
    extract_wires 5_shift_eco
    report_stage 5_shift_eco
}
save_stage 5_eco_shift
