# =============================================================================
# cts.tcl : laypnr options of the clock tree builder
# =============================================================================

# laypnr's builder spends skew on timing unless a bound is given.
lappend cts_options -max_skew $cts_max_skew

# No skew on purpose: the builder would otherwise delay the SRAM read
# registers to ease the read paths, and that lateness alone spends the skew
# target.
lappend cts_options -useful_skew 0
