# =============================================================================
# floorplan_bad_settings.tcl : settings the floorplan check must reject
# =============================================================================

# A halo cut to 10 um, a denser core and signals let onto TopMetal1
set halo_pin_edge      10.0
set utilization_target 0.60
set signal_layers      Metal2-TopMetal1
set scan_chains        3
