# =============================================================================
# branch_delay.tcl : a buffer behind each clock gate that branch_measure.tcl
# lists, on the routed database, in func
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/5_eco.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers

set file [open $build/branch_delay.list]
set gates [string trim [read $file]]
close $file

set block [ord::get_db_block]
extract_wires 5_skew_before
report_stage 5_skew_before

# -----------------------------------------------------------------------------
# Buffers after the gates' outputs, placed by the tool beside each gate; hold
# is repaired in the same round, as the later branches capture later
# -----------------------------------------------------------------------------

if {[llength $gates]} {
    remove_fillers
    global_route -start_incremental
    set count 0
    foreach entry $gates {
        lassign $entry gate cell
        if {[string first / $gate] >= 0} {
            # A single sink: the buffer drives that pin alone
            insert_buffer -load_pins [get_pins $gate] -buffer_cell $cell \
                -buffer_name clock_delay_$count -net_name clock_delay_net_$count
            incr count
            continue
        }
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} {
            error "branch delay: no clock gate $gate"
        }
        set net [[$inst findITerm GCLK] getNet]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
            -buffer_name clock_delay_$count -net_name clock_delay_net_$count
        incr count
    }
    if {[sta::worst_slack -min] < 0.0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/5_skew.drc.rpt -verbose 1
    extract_wires 5_skew
    puts "branch delay: $count buffers inserted"
}
report_stage 5_skew

# -----------------------------------------------------------------------------
# A round of repair where paths still miss on the extracted wires, with a
# wider hold margin at the SRAM inputs
# -----------------------------------------------------------------------------

# Sign-off times hold at the SRAM inputs tighter than these wires do, so the
# SRAM clock pins carry more hold uncertainty while hold is repaired here.
set sram_clock_pins [get_pins *u_macro/?_CLK]
if {![llength $sram_clock_pins]} {
    error "branch delay: no SRAM clock pins"
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins

set setup_misses [expr {[sta::worst_slack -max] < 0.0}]
set hold_misses  [expr {[sta::worst_slack -min] < 0.0}]
if {$setup_misses || $hold_misses} {
    remove_fillers
    global_route -start_incremental
    if {$setup_misses} {
        repair_timing -setup
    }
    if {$hold_misses} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/5_skew_eco.drc.rpt -verbose 1
    extract_wires 5_skew_eco
}
unset_clock_uncertainty -hold $sram_clock_pins
if {$setup_misses || $hold_misses} {
    report_stage 5_skew_eco
}

save_stage 5_skew
