# =============================================================================
# eco.tcl : laypnr's repair of the routed clock tree, where the level asks
# =============================================================================

# Evens out the routed tree against the extracted wires, judged by skew; a
# round that loses is undone by the tool. The database keeps the new wires,
# and the next stage extracts them again.
if {$routed_tree_repair} {
    repair_clock_tree -max_skew $cts_repair_skew -no_timing -judge_by skew -rounds 4 \
        -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults]
    extract_wires 5_eco_tree
    report_stage 5_eco_tree
}
