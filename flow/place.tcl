# =============================================================================
# place.tcl : global placement, scan stitching, repair, legalisation
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/1_floorplan.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
flow_hook place

# -----------------------------------------------------------------------------
# First placement, then chains stitched by location
# -----------------------------------------------------------------------------

global_placement -density $place_density
source $::env(ROOT)/flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Repair and legalisation
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

report_stage 2_place
save_stage 2_place
