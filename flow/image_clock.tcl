# =============================================================================
# image_clock.tcl : routed core_clk tree from the final database
# =============================================================================

source $::env(ROOT)/flow/settings.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Nets and gates of the tree from the pad, through the functional input of
# the test clock mux, buffers and clock gates, down to the sinks
set block [ord::get_db_block]
set tree_nets {}
set tree_gates {}
proc walk {net} {
    global tree_nets tree_gates
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            if {$pin ne "CLK"} continue
            lappend tree_gates [$inst getName]
        } elseif {[string match sg13g2_mux2* $master]} {
            if {$pin ne "A0"} continue
        } elseif {![regexp {^sg13g2_(buf|inv|clk|dlygate)} $master]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                walk [$out getNet]
            }
        }
    }
}
set pad ""
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
        set pad [$iterm getInst]
    }
}
walk [[$pad findITerm p2c] getNet]
puts "core_clk tree: [llength $tree_nets] nets, [llength $tree_gates] clock gates"

# The picture draws clock nets only, so every net of the tree is typed as a
# clock and the smp_clk and host_clk trees as signals, in this session alone.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setSigType SIGNAL
    }
}
foreach net $tree_nets {
    $net setSigType CLOCK
}

save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/Combinational false} \
    -display_option {Instances/StdCells/Sequential false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/names false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE_FILE)
