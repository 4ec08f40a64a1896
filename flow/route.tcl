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

# -----------------------------------------------------------------------------
# Diodes at SRAM inputs that one net shares between two macros
# -----------------------------------------------------------------------------

# The SRAM views give the gate area of an input on Metal3 only, so the
# router's antenna check leaves out the Metal2 of a net, while sign-off
# counts it. A net shared by two macros runs its Metal2 across the channel
# between them (run r07: 227 against 200 at an address pin of u_detrend_l1).
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach net [$block getNets] {
    set pins {}
    set macros {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "BLOCK" || ![$iterm isInputSignal]} continue
        lappend pins $iterm
        lappend macros [$inst getName]
    }
    if {[llength [lsort -unique $macros]] < 2} continue
    foreach iterm $pins {
        set inst [odb::dbInst_create $block $diode "sram_diode_[incr diodes]"]
        [$inst findITerm A] connect $net
        set box [$iterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
}
global_connect
puts "diodes at shared SRAM inputs: $diodes"
detailed_placement

global_route -end_incremental

# The margin covers the pin area that the SRAM views give on Metal2, which
# the repair leaves out and sign-off counts (run r06: 227 against 200 on an
# address pin).
repair_antennas -ratio_margin $antenna_margin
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
