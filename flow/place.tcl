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

# Regions guide global placement only, up to region_stage (first or
# incremental). Kept longer, they would hold every buffer and clock tree cell
# that repair adds out of them.
proc drop_regions {} {
    foreach region [[ord::get_db_block] getRegions] {
        odb::dbRegion_destroy $region
    }
}

set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement {*}$routability -density $place_density
if {$region_stage eq "first"} {
    drop_regions
}
source $::env(ROOT)/flow/scan_stitch.tcl
global_placement -incremental -timing_driven {*}$routability -density $place_density
drop_regions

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
