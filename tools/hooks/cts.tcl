# =============================================================================
# cts.tcl : laypnr options of the clock tree builder
# =============================================================================

# laypnr's builder spends skew on timing unless a bound is given.
lappend cts_options -max_skew $cts_max_skew
