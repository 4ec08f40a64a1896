# =============================================================================
# eco.tcl : laypnr's repair of the routed clock tree
# =============================================================================

# Evens out the routed tree against the extracted wires; a round that loses
# slack or skew is undone by the tool.
repair_clock_tree -max_skew $cts_repair_skew -judge_by worst_slack \
    -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults]
