# =============================================================================
# cts_built.tcl : laypnr's tree repair after the SRAM pins moved
# =============================================================================

# Evens out the tree once the SRAM clock pins hang beside their registers.
estimate_parasitics -placement
repair_clock_tree -max_skew $cts_repair_skew -no_timing -judge_by skew -rounds 4
