# =============================================================================
# scan_stitch.tcl : four chains by clock tree, gate group and place
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_masters [dict values $scan_flops]

# -----------------------------------------------------------------------------
# Ports and their pads
# -----------------------------------------------------------------------------

proc pad_of_port {port} {
    global block
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        error "no net for port $port"
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $port"
}

proc core_net {port pin} {
    global block
    set iterm [[pad_of_port $port] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_core_scan"]
        $iterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Clock tree and gate group of each flop, found through the clock network
# -----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    set group ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list [$net getName] [expr {$group eq "" ? [$net getName] : $group}]]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master] || [string match sg13g2_mux2* $master]} {
            return [list [$inst getName] [expr {$group eq "" ? [$inst getName] : $group}]]
        }
        if {[string match sg13g2_*lgcp* $master]} {
            if {$group eq ""} {
                set group [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set iterm
            }]
            if {[llength $inputs] != 1} {
                error "clock of [$flop getName] passes [$inst getName], which is no buffer"
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    error "clock of [$flop getName] has no source"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [clock_source $inst] tree group
        lappend flops [list $tree $group {*}[centre $inst] $inst]
    }
}
set total [llength $flops]
if {$total < $scan_chains} {
    error "only $total scan flops"
}

# -----------------------------------------------------------------------------
# Order: trees (sample, core, host), gate groups, then a serpentine by rows
# -----------------------------------------------------------------------------

set band [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc serpentine {members} {
    global band
    set ordered {}
    set rows [dict create]
    foreach member $members {
        dict lappend rows [expr {[lindex $member 3] / $band}] $member
    }
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 2 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        lappend ordered {*}$sorted
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc tree_rank {tree} {
    if {[string match *smp* $tree]} { return 0 }
    if {[string match *core* $tree]} { return 1 }
    return 2
}

set trees [dict create]
foreach flop $flops {
    dict lappend trees [lindex $flop 0] $flop
}
set order {}
foreach tree [lsort -command {apply {{a b} {expr {[tree_rank $a] - [tree_rank $b]}}}} [dict keys $trees]] {
    set groups [dict create]
    foreach flop [dict get $trees $tree] {
        dict lappend groups [lindex $flop 1] $flop
    }
    foreach group [lsort [dict keys $groups]] {
        lappend order {*}[serpentine [dict get $groups $group]]
    }
}

# -----------------------------------------------------------------------------
# Four chains of equal length; none ends on a synchroniser's first stage
# -----------------------------------------------------------------------------

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {($total - $start) / ($scan_chains - $chain)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set last [lindex $members end 4]
    if {[string match $sync_first_stage [$last getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
    incr start $length
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {flop} {
    global block
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [core_net scan_en p2c]
set tie_net ""
set lockups 0
set report [open $reports/scan_chains.txt w]

foreach members $chains chain [lsearch -all $chains *] {
    set previous_net [core_net "scan_in\[$chain\]" p2c]
    set previous_tree ""
    set previous_flop ""
    foreach member $members {
        lassign $member tree group x y flop
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            # Lockup latch, open while the launching clock is low
            if {$tie_net eq ""} {
                set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_lockup_tie]
                set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
                [$tie findITerm [lindex $tie_high 1]] connect $tie_net
                $tie setLocation {*}[lrange [centre $previous_flop] 0 1]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[centre $previous_flop]
            $latch setPlacementStatus PLACED
            puts $report "chain $chain lockup [$latch getName] from $previous_tree to $tree"
            incr lockups
        }
        [$flop findITerm SCD] connect $previous_net
        [$flop findITerm SCE] connect $scan_enable
        set previous_net  [output_net $flop]
        set previous_tree $tree
        set previous_flop $flop
    }

    # The RTL ties each scan output low until the chain takes it over
    set out_pin [[pad_of_port "scan_out\[$chain\]"] findITerm c2p]
    set old_net [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    }
    puts $report "chain $chain length [llength $members] first [[lindex $members 0 4] getName] last [[lindex $members end 4] getName]"
}

foreach members $chains chain [lsearch -all $chains *] {
    foreach member $members {
        puts $report "chain $chain [lindex $member 0] [lindex $member 1] [[lindex $member 4] getName]"
    }
}
close $report
global_connect
puts "scan stitch: $total flops in $scan_chains chains, $lockups lockup latches"
