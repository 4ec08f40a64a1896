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

# Where the level asks for it, the tree is measured with the database's metal
# fill in place, as the final database will have it; the fill is not saved.
# In the nine-channel layout of the repaired RTL the fill moved the late
# arrivals of the lanes 0.055 to 0.081 ns, and those of the slip test only
# 0.042 ns, so a branch buffer that fitted below the latest sink before the
# fill passed it after (run r42 trial).
if {$branch_measure_fill} {
    density_fill -rules $::env(ROOT)/flow/fill.json
}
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
# branch's latest sink within the latest of the tree, less
# branch_room_margin. A buffer behind a gate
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
            if {$delay + $branch_room_margin < $room} {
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

# Leaf buffers where the level asks for it: below a gate, a leaf buffer whose
# earliest sink leads the floor gets a buffer ahead of it in the same way,
# with the delay of the buffers above it. A large gated
# branch spreads over more than one branch's worth of skew (the slip test's,
# 563 sinks from the west slip history to the east one), so its earliest
# leaves lead the floor while its latest sink is the latest of the tree, and
# no buffer behind its gate fits. Only leaves of flop clock pins alone are
# taken; SRAM clock pins and latches follow below.
proc leaf_driver {pin} {
    global block
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set driver [net_driver_term [$iterm getNet]]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return $driver
}

proc net_driver_term {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set leaf_added [dict create]
set sink_leaf  [dict create]
if {$branch_delay_leaves} {
    set leaf_early [dict create]
    set leaf_late  [dict create]
    set leaf_gate  [dict create]
    set leaf_mixed [dict create]
    foreach sink $sinks {
        lassign $sink pin gate
        if {$gate eq ""} continue
        set driver [leaf_driver $pin]
        if {$driver eq ""} continue
        set leaf [[$driver getInst] getName]
        dict set sink_leaf $pin $leaf
        dict set leaf_gate $leaf $gate
        if {![string match */CLK $pin]} {
            dict set leaf_mixed $leaf 1
        }
        set e [get_property [get_pins $pin] arrival_min_rise]
        set l [get_property [get_pins $pin] arrival_max_rise]
        if {![dict exists $leaf_early $leaf] || $e < [dict get $leaf_early $leaf]} {
            dict set leaf_early $leaf $e
        }
        if {![dict exists $leaf_late $leaf] || $l > [dict get $leaf_late $leaf]} {
            dict set leaf_late $leaf $l
        }
    }
    set leaf_count 0
    foreach leaf [lsort [dict keys $leaf_early]] {
        if {[dict exists $leaf_mixed $leaf]} continue
        set gate [dict get $leaf_gate $leaf]
        set above [delay_above $gate]
        if {[dict exists $added $gate]} {
            set above [expr {$above + [dict get $added $gate]}]
        }
        set lead [expr {$floor - [dict get $leaf_early $leaf] - $above}]
        set room [expr {$latest - [dict get $leaf_late $leaf] - $above}]
        if {$lead <= $branch_lead_min} continue
        set choice none
        foreach {cell delay} $branch_delay_cells {
            if {$delay + $branch_room_margin < $room} {
                lappend listed [list "$leaf/A" $cell]
                dict set leaf_added $leaf $delay
                set choice $cell
                incr leaf_count
                break
            }
        }
        lappend lines [format "%-64s %8.3f %8.3f %8.3f %s" "$leaf/A" [dict get $leaf_early $leaf] [dict get $leaf_late $leaf] $lead $choice]
    }
    puts "branch measure: $leaf_count leaf buffers get a delay buffer"
}

# Single early sinks where the level asks for it: an SRAM clock pin or a
# lockup latch that leads the floor gets its own buffer in the same way, with
# the delay of the buffers above it. A lockup latch, which only the shift
# path uses, takes its cell or chain of cells from lockup_delay_cells by its
# lead.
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
        if {$lead > $branch_lead_min && [string match scan_lockup_* $pin]} {
            # The smallest cell that takes the whole lead away, else the
            # largest that fits
            set fits {}
            foreach {cell delay} $lockup_delay_cells {
                if {$delay + $branch_room_margin < $room} {
                    lappend fits $cell $delay
                }
            }
            foreach {cell delay} $fits {
                if {$choice eq "none" || $delay >= $lead} {
                    set choice $cell
                }
            }
            # A chain of cells is listed cell by cell: each one goes in
            # between the pin and the cell before it
            foreach cell $choice {
                if {$cell ne "none"} {
                    lappend listed [list $pin $cell]
                }
            }
            set choice [join $choice +]
        } elseif {$lead > $branch_lead_min} {
            foreach {cell delay} $branch_delay_cells {
                if {$delay + $branch_room_margin < $room} {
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

# Clock pins of the registers whose outputs drive a net, through the buffers
# and delay cells that timing repair put on it
proc source_clock {net depth} {
    if {$depth > 8} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst  [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            return "[$inst getName]/CLK"
        }
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [source_clock [$input getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

# SRAM clock pins where the level asks for it, on core_clk and outside it
# (the record buffer's port B on host_clk): the lead is the mean late arrival
# of the registers that the port reads into, directly or through repair
# buffers, or for a port that only writes of the registers that drive it, less
# the pin's own late arrival, as the clock reports measure it. On core_clk the
# buffers listed above for the gates over the pin and over each register count
# into their arrivals. A pin leading by more than sram_lead_max gets the first
# cell of branch_delay_cells whose delay is no larger than its lead and keeps
# it within the latest sink of the tree, so that the pin does not pass its
# registers. A pin that already has a buffer of its own above is left out.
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

# Delay that the listed buffers add above a core_clk sink: those of its gate
# and of the gates over it
proc added_above {pin} {
    global sink_gate added sink_leaf leaf_added
    if {![dict exists $sink_gate $pin]} {
        return 0.0
    }
    set gate [dict get $sink_gate $pin]
    if {$gate eq ""} {
        return 0.0
    }
    set delay [delay_above $gate]
    if {[dict exists $added $gate]} {
        set delay [expr {$delay + [dict get $added $gate]}]
    }
    if {[dict exists $sink_leaf $pin] && [dict exists $leaf_added [dict get $sink_leaf $pin]]} {
        set delay [expr {$delay + [dict get $leaf_added [dict get $sink_leaf $pin]]}]
    }
    return $delay
}

if {$branch_delay_sinks} {
    set sink_gate [dict create]
    foreach sink $sinks {
        dict set sink_gate [lindex $sink 0] [lindex $sink 1]
    }
    set buffered [lmap entry $listed {lindex $entry 0}]
    set sram_lines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach port {A B} {
            set clock_pin [$inst findITerm ${port}_CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            set pin "[$inst getName]/${port}_CLK"
            if {$pin in $buffered} continue
            set clocks {}
            set kind read
            foreach iterm [$inst getITerms] {
                if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                lappend clocks {*}[read_clocks [$iterm getNet] 0]
            }
            set clocks [lsort -unique $clocks]
            if {![llength $clocks] && [dict exists $sink_gate $pin]} {
                set kind write
                foreach iterm [$inst getITerms] {
                    if {![regexp "^${port}_(ADDR|DIN|MEN|WEN)" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                    set clock [source_clock [$iterm getNet] 0]
                    if {$clock ne ""} {
                        lappend clocks $clock
                    }
                }
            }
            if {![llength $clocks]} {
                error "branch measure: $pin reads into and is written by no register"
            }
            set values [lmap clock $clocks {
                expr {[get_property [get_pins $clock] arrival_max_rise] + [added_above $clock]}
            }]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set l [expr {[get_property [get_pins $pin] arrival_max_rise] + [added_above $pin]}]
            set lead [expr {$mean - $l}]
            set room [expr {[dict exists $sink_gate $pin] ? $latest - $l : 1e9}]
            set choice none
            if {$lead > $sram_lead_max} {
                foreach {cell delay} $branch_delay_cells {
                    if {$delay <= $lead && $delay + $branch_room_margin < $room} {
                        lappend listed [list $pin $cell]
                        set choice $cell
                        break
                    }
                }
            }
            lappend sram_lines [format "%-64s %8.3f %8.3f %8.3f %-5s %s" $pin $l $mean $lead $kind $choice]
        }
    }
    puts $out ""
    puts $out [format "SRAM clock pins without a buffer above: lead over their registers (at most %.3f ns kept)" $sram_lead_max]
    puts $out [format "%-64s %8s %8s %8s %-5s %s" pin late regs lead port buffer]
    puts $out [join [lsort $sram_lines] \n]
}
close $out

# In the order of the gates' names, as the buffers are named in that order
set out [open $build/branch_delay.list w]
puts $out [lsort -index 0 $listed]
close $out
puts "branch measure: [llength $listed] delay buffers listed, for gates, leaf buffers and single sinks"
