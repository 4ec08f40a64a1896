# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

source $::env(ROOT)/flow/settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
    source $::env(FLOORPLAN_SETTINGS)
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc check {name ok detail} {
    global failures
    puts [format "%-28s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# =============================================================================
# Targets of the specification
# =============================================================================

set target_utilization 0.52
set target_halo_pin    40.0
set target_halo_other  20.0
set target_core_margin 340.0
set target_chains      4
set target_chain_spread 0.01
set target_top_signal  Metal5
set target_rows {
    u_detrend_l1 N1 R0
    u_stats      N1 R0
    u_detrend_l2 N2 MX
    u_slip_hist1 S2 R0
    u_record_buf S2 R0
    u_loop_state S1 MX
    u_slip_hist0 S1 MX
}
set target_sides {
    west  {smp_clk smp_l1_* smp_l2_*}
    east  {host_clk host_rx_* host_tx_*}
    south {core_clk rst_n test_mode scan_en scan_in* scan_out*}
    north {pps_in slip_alarm time_mark}
}

# =============================================================================
# Settings
# =============================================================================

check settings_utilization [expr {abs($utilization_target - $target_utilization) < 1e-6}] \
    "utilization_target $utilization_target"
check settings_halos [expr {$halo_pin_edge >= $target_halo_pin && $halo_other >= $target_halo_other}] \
    "pin edge $halo_pin_edge, other $halo_other"
check settings_chains [expr {$scan_chains == $target_chains}] "scan_chains $scan_chains"
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split $signal_layers -] low high
check settings_layers [expr {[lsearch $layers $high] <= [lsearch $layers $target_top_signal] && [lsearch $layers $low] >= 0}] \
    "signal layers $signal_layers"

# =============================================================================
# Die, core and utilization
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
check core_square [expr {abs($core_width - $core_height) < 1.0}] \
    [format "%.2f x %.2f um" $core_width $core_height]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
    if {abs($margin - $target_core_margin) > 1.0} {
        set margin_ok 0
    }
}
check die_margin $margin_ok "core to die [lmap margin $margins {format %.2f $margin}] um"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getType] {
        BLOCK { set macro_area [expr {$macro_area + $area}] }
        CORE* {
            if {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The clock tree, hold cells and repair still to come add a few points, so a
# placed design sits a little under the target and never over it.
check utilization [expr {$utilization <= $target_utilization + 0.02 && $utilization >= $target_utilization - 0.06}] \
    [format "%.1f %% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

# =============================================================================
# SRAM rows, orientation and keep-outs
# =============================================================================

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach {wrapper row orient} $target_rows {
        if {[string match "*${wrapper}\[./\]*" [$inst getName]]} {
            dict set macros $wrapper $inst
        }
    }
}
check sram_count [expr {[dict size $macros] == 7}] "[dict size $macros] of 7 found"

set row_ok 1
set row_detail {}
foreach {wrapper row orient} $target_rows {
    if {![dict exists $macros $wrapper]} continue
    set inst [dict get $macros $wrapper]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        set row_ok 0
        lappend row_detail "$wrapper [$inst getOrient]"
    }
    set centre($wrapper) [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $row {
        N1 { set edge_ok [expr {[um [expr {[$core yMax] - [$box yMax]}]] < 5.0}] }
        S1 { set edge_ok [expr {[um [expr {[$box yMin] - [$core yMin]}]] < 5.0}] }
        default { set edge_ok 1 }
    }
    if {!$edge_ok} {
        set row_ok 0
        lappend row_detail "$wrapper off its edge"
    }
}
foreach {upper lower} {u_detrend_l1 u_detrend_l2 u_detrend_l2 u_slip_hist1 u_slip_hist1 u_loop_state} {
    if {[info exists centre($upper)] && [info exists centre($lower)] && $centre($upper) <= $centre($lower)} {
        set row_ok 0
        lappend row_detail "$upper not above $lower"
    }
}
check sram_rows $row_ok [join $row_detail "; "]

if {[dict exists $macros u_loop_state] && [dict exists $macros u_slip_hist0]} {
    set hist_box [[dict get $macros u_slip_hist0] getBBox]
    set loop_box [[dict get $macros u_loop_state] getBBox]
    set gap [um [expr {[$hist_box xMin] - [$loop_box xMax]}]]
    check clock_gap [expr {$gap >= 100.0}] [format "%.1f um in row S1" $gap]
}

# No cell within the halo: 40 um on the pin edge, 20 um elsewhere
set intruders {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $target_halo_other * $dbu}]
    set x1 [expr {[$box xMax] + $target_halo_other * $dbu}]
    set y0 [expr {[$box yMin] - $target_halo_other * $dbu}]
    set y1 [expr {[$box yMax] + $target_halo_other * $dbu}]
    if {[$inst getOrient] in {R0 MY}} {
        set y0 [expr {[$box yMin] - $target_halo_pin * $dbu}]
    } else {
        set y1 [expr {[$box yMax] + $target_halo_pin * $dbu}]
    }
    set halo($wrapper) [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach wrapper [dict keys $macros] {
        lassign $halo($wrapper) x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders "[$inst getName] near $wrapper"
        }
    }
}
check sram_halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside halos [lrange $intruders 0 2]"

# =============================================================================
# Pads: sixteen a side, each signal on its side, a core pair on every side
# =============================================================================

proc side_of {inst} {
    global die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    set width  [$die dx]
    set height [$die dy]
    set distances [list [list west $x] [list east [expr {$width - $x}]] \
                        [list south $y] [list north [expr {$height - $y}]]]
    lindex [lsort -integer -index 1 $distances] 0 0
}

set side_count [dict create west 0 east 0 south 0 north 0]
set side_vdd   [dict create west 0 east 0 south 0 north 0]
set side_vss   [dict create west 0 east 0 south 0 north 0]
set misplaced {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set side [side_of $inst]
    dict incr side_count $side
    if {$master eq "sg13g2_IOPadVdd"} { dict incr side_vdd $side }
    if {$master eq "sg13g2_IOPadVss"} { dict incr side_vss $side }
    set pin [$inst findITerm pad]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set port [string map {\\ {}} [[$pin getNet] getName]]
    set expected ""
    foreach {target_side patterns} $target_sides {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set expected $target_side
            }
        }
    }
    if {$expected ne $side} {
        lappend misplaced "$port on $side, not [expr {$expected eq {} ? {listed} : $expected}]"
    }
}
set count_ok 1
set pair_ok 1
foreach side {west east south north} {
    if {[dict get $side_count $side] != 16} { set count_ok 0 }
    if {[dict get $side_vdd $side] < 1 || [dict get $side_vss $side] < 1} { set pair_ok 0 }
}
check pads_per_side $count_ok $side_count
check core_pair_per_side $pair_ok "VDD $side_vdd, VSS $side_vss"
check pin_sides [expr {[llength $misplaced] == 0}] [join $misplaced "; "]

# =============================================================================
# Scan chains, traced from each scan_in pad to its scan_out pad
# =============================================================================

proc pad_pin {port pin} {
    global block
    set net [$block findNet $port]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm $pin]
        }
    }
    return ""
}

proc clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [$net getName] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_IOPad* $master] || [string match sg13g2_mux2* $master]} {
            return [$cell getName]
        }
        set next "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs of flops and lockup latches behind a net, through buffers and
# delay cells that placement and hold repair put on the chain
proc scan_loads {net depth} {
    global lockup_latch
    set found {}
    if {$depth > 16} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_latch)} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The scan output pad, reached through buffers from the last flop
proc reaches {net target depth} {
    if {$net eq $target} { return 1 }
    if {$depth > 16} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" &&
                    [reaches [$out getNet] $target [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set scan_masters [dict values $scan_flops]
set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_total }
}

set lengths {}
set chain_faults {}
set visited 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set start [pad_pin "scan_in\[$chain\]" p2c]
    set finish [pad_pin "scan_out\[$chain\]" c2p]
    if {$start eq "" || $finish eq "" || [$start getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        lappend lengths 0
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    set last_root ""
    while {1} {
        set found [scan_loads $net 0]
        if {[llength $found] > 1} {
            lappend chain_faults "chain $chain forks after [$net getName]"
        }
        set next [lindex $found 0]
        if {$next eq ""} break
        set inst [$next getInst]
        if {[[$inst getMaster] getName] eq $lockup_latch} {
            set last_root "lockup"
        } else {
            set root [clock_root $inst CLK]
            if {$last_root ne "" && $last_root ne "lockup" && $root ne $last_root} {
                lappend chain_faults "chain $chain passes from $last_root to $root without a lockup latch"
            }
            set last_root $root
            set last $inst
            incr length
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_total} break
    }
    if {$net eq "NULL" || ![reaches $net [$finish getNet] 0]} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr visited $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check scan_chains [expr {[llength $chain_faults] == 0}] [join $chain_faults "; "]
check scan_coverage [expr {$visited == $scan_total && $scan_total > 0}] "$visited of $scan_total scan flops in chains"
check scan_balance [expr {$longest > 0 && ($longest - $shortest) <= max(1, $target_chain_spread * $longest)}] \
    "lengths $lengths"

# =============================================================================
# Routing layers of signal wires, where the design is routed
# =============================================================================

# Signal nets are read from the DEF, whose NETS section holds their wires.
set high_wires 0
set def_file [file rootname $::env(CHECK_DB)].def
if {[file exists $def_file]} {
    set upper [lrange $layers [expr {[lsearch $layers $target_top_signal] + 1}] end]
    set in_nets 0
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        if {[regexp {^END NETS} $line]} { set in_nets 0 }
        if {$in_nets} {
            foreach layer $upper {
                if {[string first " $layer " $line] >= 0} { incr high_wires }
            }
        }
    }
    close $file
}
check signal_layers [expr {$high_wires == 0}] "$high_wires wire segments above $target_top_signal"

if {$failures} {
    error "floorplan check: $failures failures"
}
puts "floorplan check: all pass"
