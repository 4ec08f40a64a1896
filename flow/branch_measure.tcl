# =============================================================================
# branch_measure.tcl : gated branches of core_clk that arrive early
# =============================================================================

# The tree builder balances the sinks below each clock gate among themselves,
# and the gates as sinks of the tree above them, but a small branch below a
# gate still reaches its registers sooner than the rest (run r14: the slip
# test's branch at 2.149 ns early against 2.218 ns for the ungated registers,
# which leaves the skew target 5 ps). A gated branch whose earliest sink comes
# before the earliest ungated sink spends skew that no data path asks for, and
# one buffer behind its gate takes that lead away. This session measures the
# routed tree at the slow corner alone, with the derates of the constraints,
# and lists the gates that get such a buffer, each with its cell;
# branch_delay.tcl inserts them.

source $::env(ROOT)/flow/common.tcl

read_physical
define_corners slow
read_libraries slow
read_db $build/5_eco.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
extract_wires 5_eco_measure

set block [ord::get_db_block]

# Sinks below a net, each with the clock gate above it, through the buffers
# and inverters of the tree and the test clock mux
proc branch_sinks {net gate} {
    global sinks parent_gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            if {$pin ne "CLK"} continue
            set output [[$inst findITerm GCLK] getNet]
            dict set parent_gate [$inst getName] $gate
            if {$output ne "NULL"} {
                branch_sinks $output [$inst getName]
            }
        } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master] || [string match sg13g2_clk* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    branch_sinks [$out getNet] $gate
                }
            }
        } elseif {$pin in {CLK A_CLK B_CLK GATE_N}} {
            lappend sinks [list "[$inst getName]/$pin" $gate]
        }
    }
}

set pad_net [$block findNet core_clk]
set pad "NULL"
foreach iterm [$pad_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
        set pad [$iterm getInst]
    }
}
if {$pad eq "NULL"} {
    error "branch measure: no pad cell on core_clk"
}
set sinks {}
set parent_gate [dict create]
branch_sinks [[$pad findITerm p2c] getNet] ""

# Earliest early and latest late arrival of each branch; "" is the ungated part
set early [dict create]
set late  [dict create]
foreach sink $sinks {
    lassign $sink pin gate
    set e [get_property [get_pins $pin] arrival_min_rise]
    set l [get_property [get_pins $pin] arrival_max_rise]
    if {$e in {"" INF -INF} || $l in {"" INF -INF}} {
        error "branch measure: no arrival at $pin"
    }
    if {![dict exists $early $gate] || $e < [dict get $early $gate]} {
        dict set early $gate $e
    }
    if {![dict exists $late $gate] || $l > [dict get $late $gate]} {
        dict set late $gate $l
    }
}
if {![dict exists $early ""]} {
    error "branch measure: the tree has no ungated sink"
}
set floor  [dict get $early ""]
set latest [tcl::mathfunc::max {*}[dict values $late]]

# A gate is listed where its branch leads the floor by more than
# branch_lead_min, with the first cell whose largest delay keeps the
# branch's latest sink within the latest of the tree. A buffer behind a gate
# also delays the gates below it (a lane's own gate and its banks' gates), so
# the gates are taken from the top down, each with the delay of the buffers
# above it.
proc gate_depth {gate} {
    global parent_gate
    set depth 0
    while {$gate ne ""} {
        set gate [dict get $parent_gate $gate]
        incr depth
    }
    return $depth
}

proc delay_above {gate} {
    global parent_gate added
    set delay 0.0
    while {[set gate [dict get $parent_gate $gate]] ne ""} {
        if {[dict exists $added $gate]} {
            set delay [expr {$delay + [dict get $added $gate]}]
        }
    }
    return $delay
}

set out [open $reports/branch_delay.txt w]
puts $out [format "core_clk branches at the slow corner with derates: %d sinks, earliest ungated %.3f ns, latest %.3f ns" \
    [llength $sinks] $floor $latest]
puts $out [format "%-64s %8s %8s %8s %s" gate early late lead buffer]
set listed {}
set lines  {}
set added [dict create]
set gates [lsort [lsearch -all -inline -not -exact [dict keys $early] ""]]
set gates [lsort -command {apply {{a b} {expr {[gate_depth $a] - [gate_depth $b]}}}} $gates]
foreach gate $gates {
    set above [delay_above $gate]
    set lead [expr {$floor - [dict get $early $gate] - $above}]
    set room [expr {$latest - [dict get $late $gate] - $above}]
    set choice none
    if {$lead > $branch_lead_min} {
        foreach {cell delay} $branch_delay_cells {
            if {$delay < $room} {
                lappend listed [list $gate $cell]
                dict set added $gate $delay
                set choice $cell
                break
            }
        }
    }
    if {$lead > $branch_lead_min - 0.05} {
        lappend lines [format "%-64s %8.3f %8.3f %8.3f %s" $gate [dict get $early $gate] [dict get $late $gate] $lead $choice]
    }
}

# Single early sinks where the level asks for it: an SRAM clock pin or a
# lockup latch that leads the floor gets its own buffer in the same way, with
# the delay of the buffers above it
if {$branch_delay_sinks} {
    foreach sink $sinks {
        lassign $sink pin gate
        if {![string match *u_macro/?_CLK $pin] && ![string match scan_lockup_*/GATE_N $pin]} continue
        set above 0.0
        if {$gate ne ""} {
            set above [delay_above $gate]
            if {[dict exists $added $gate]} {
                set above [expr {$above + [dict get $added $gate]}]
            }
        }
        set e [get_property [get_pins $pin] arrival_min_rise]
        set l [get_property [get_pins $pin] arrival_max_rise]
        set lead [expr {$floor - $e - $above}]
        set room [expr {$latest - $l - $above}]
        set choice none
        if {$lead > $branch_lead_min} {
            foreach {cell delay} $branch_delay_cells {
                if {$delay < $room} {
                    lappend listed [list $pin $cell]
                    set choice $cell
                    break
                }
            }
        }
        if {$lead > $branch_lead_min - 0.05} {
            lappend lines [format "%-64s %8.3f %8.3f %8.3f %s" $pin $e $l $lead $choice]
        }
    }
}
puts $out [join [lsort $lines] \n]

# SRAM clock pins outside the core_clk tree (the record buffer's port B on
# host_clk) where the level asks for it: the lead is the mean late arrival of
# the registers that the port reads into, directly or through repair buffers,
# less the pin's own late arrival, as the clock hand-off report measures it. A pin leading by more than
# sram_lead_max gets the first cell of branch_delay_cells whose delay is no
# larger than its lead, so that the pin does not pass its registers.
# Clock pins of the registers that a net reaches at D or SCD, directly or
# through the buffers and delay cells that timing repair put on it
proc read_clocks {net depth} {
    set clocks {}
    if {$depth > 8} {
        return $clocks
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst  [$load getInst]
        set clock [$inst findITerm CLK]
        if {[[$load getMTerm] getName] in {D SCD} && $clock ne "NULL"} {
            lappend clocks "[$inst getName]/CLK"
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend clocks {*}[read_clocks [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $clocks
}

if {$branch_delay_sinks} {
    set core_pins [lmap sink $sinks {lindex $sink 0}]
    set host_lines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach port {A B} {
            set clock_pin [$inst findITerm ${port}_CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            set pin "[$inst getName]/${port}_CLK"
            if {$pin in $core_pins} continue
            set clocks {}
            foreach iterm [$inst getITerms] {
                if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                lappend clocks {*}[read_clocks [$iterm getNet] 0]
            }
            set values [lmap clock [lsort -unique $clocks] {get_property [get_pins $clock] arrival_max_rise}]
            if {![llength $values]} {
                error "branch measure: $pin reads into no register"
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set l [get_property [get_pins $pin] arrival_max_rise]
            set lead [expr {$mean - $l}]
            set choice none
            if {$lead > $sram_lead_max} {
                foreach {cell delay} $branch_delay_cells {
                    if {$delay <= $lead} {
                        lappend listed [list $pin $cell]
                        set choice $cell
                        break
                    }
                }
            }
            lappend host_lines [format "%-64s %8.3f %8.3f %8.3f %s" $pin $l $mean $lead $choice]
        }
    }
    if {[llength $host_lines]} {
        puts $out ""
        puts $out [format "SRAM clock pins outside core_clk: lead over the registers read into (at most %.3f ns kept)" $sram_lead_max]
        puts $out [format "%-64s %8s %8s %8s %s" pin late regs lead buffer]
        puts $out [join [lsort $host_lines] \n]
    }
}
close $out

# In the order of the gates' names, as the buffers are named in that order
set out [open $build/branch_delay.list w]
puts $out [lsort -index 0 $listed]
close $out
puts "branch measure: [llength $listed] gates get a delay buffer"
