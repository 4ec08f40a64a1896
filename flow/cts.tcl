# =============================================================================
# cts.tcl : clock trees and functional repair
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/2_place.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

set cts_options [list \
    -sink_clustering_size $cts_cluster_size \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers]
flow_hook cts
clock_tree_synthesis {*}$cts_options
source $::env(ROOT)/flow/sram_clock.tcl
detailed_placement
flow_hook cts_built

# -----------------------------------------------------------------------------
# Tree nets over the fanout limit after the SRAM pins moved
# -----------------------------------------------------------------------------

# A moved SRAM pin gets a new buffer beside the leaf buffer of its registers,
# which can take the net above that leaf to nine loads. The net's driver is
# copied at its own level, and the copy takes the loads over the limit, the
# SRAM buffers first, so every load keeps its number of levels.
set work [lsort -unique [lmap inst [$block getInsts] {
    if {![string match sram_clock_* [$inst getName]]} continue
    [$inst findITerm A] getNet
}]]
set copies 0
while {[llength $work]} {
    set work [lassign $work net]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set excess [expr {[llength $loads] - $cts_cluster_size}]
    if {$excess <= 0} continue
    set driver [net_driver_term $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "clock net [$net getName] has [llength $loads] loads and no tree buffer to copy"
    }
    set parent [$driver getInst]
    set input  [[$parent findITerm A] getNet]
    set name   "clock_split_[incr copies]"
    set copy   [odb::dbInst_create $block [$parent getMaster] $name]
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set ordered [concat \
        [lsearch -all -inline -glob [lmap iterm $loads {[$iterm getInst] getName}] sram_clock_*] \
        [lsearch -all -inline -not -glob [lmap iterm $loads {[$iterm getInst] getName}] sram_clock_*]]
    foreach load_name [lrange $ordered 0 $excess] {
        foreach iterm $loads {
            if {[[$iterm getInst] getName] eq $load_name} {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    lassign [$parent getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend work $input
}
puts "clock tree nets split: $copies"
detailed_placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/3_cts.latency.rpt
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_stage 3_cts_func
save_stage 3_cts_func
