# =============================================================================
# macros.tcl : SRAM rows, halos and channel blockages
# =============================================================================

set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap {value pitch direction} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {round($steps * $pitch * 1000) / 1000.0}
}

# -----------------------------------------------------------------------------
# SRAMs by wrapper instance
# -----------------------------------------------------------------------------

set sram [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach {wrapper row end orient} $sram_rows {
        if {[string match "*${wrapper}\[./\]*" [$inst getName]]} {
            dict set sram $wrapper $inst
        }
    }
}
foreach {wrapper row end orient} $sram_rows {
    if {![dict exists $sram $wrapper]} {
        error "no SRAM macro found in $wrapper"
    }
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc row_height {row} {
    global sram_rows sram
    set height 0.0
    foreach {wrapper macro_row end orient} $sram_rows {
        if {$macro_row eq $row} {
            set height [expr {max($height, [lindex [macro_size [dict get $sram $wrapper]] 1])}]
        }
    }
    return $height
}

# -----------------------------------------------------------------------------
# Row heights from the core edges inward
# -----------------------------------------------------------------------------

set row_bottom(N1) [expr {$core_y1 - [row_height N1]}]
set row_bottom(N2) [expr {$row_bottom(N1) - $filter_channel - [row_height N2]}]
set row_bottom(S1) $core_y0
set row_bottom(S2) [expr {$core_y0 + [row_height S1] + $loop_channel}]

# -----------------------------------------------------------------------------
# Placement: pushed to one end of the row, bottom or top aligned to the edge
# -----------------------------------------------------------------------------

foreach {wrapper row end orient} $sram_rows {
    set inst [dict get $sram $wrapper]
    lassign [macro_size $inst] width height
    if {$end eq "west"} {
        set x [snap $core_x0 0.48 up]
    } else {
        set x [snap [expr {$core_x1 - $width - $east_edge_gap}] 0.48 down]
    }
    if {$row eq "N1"} {
        set y [snap [expr {$core_y1 - $height}] 0.42 down]
    } else {
        set y [snap $row_bottom($row) 0.42 up]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Gap for the clock root, reset and test nets in row S1
set loop_box [[dict get $sram u_loop_state] getBBox]
set hist_box [[dict get $sram u_slip_hist0] getBBox]
set clock_gap [expr {([$hist_box xMin] - [$loop_box xMax]) / double($dbu)}]
if {$clock_gap < $clock_gap_least} {
    error "row S1 leaves $clock_gap um for the clock root, less than $clock_gap_least"
}

# -----------------------------------------------------------------------------
# Halos: rows cut on every side, and a deeper keep-out on the pin edge
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

proc hard_blockage {x0 y0 x1 y1} {
    global block dbu
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    return $blockage
}

foreach {wrapper row end orient} $sram_rows {
    set box [[dict get $sram $wrapper] getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo_other}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo_other}]
    if {$orient in {R0 MY}} {
        set y1 [expr {[$box yMin] / double($dbu)}]
        hard_blockage $x0 [expr {$y1 - $halo_pin_edge}] $x1 $y1
    } else {
        set y0 [expr {[$box yMax] / double($dbu)}]
        hard_blockage $x0 $y0 $x1 [expr {$y0 + $halo_pin_edge}]
    }
}

# Channels between two macros of a row that are too narrow for logic
set least_channel 60.0
foreach row {N1 N2 S2 S1} {
    set boxes {}
    foreach {wrapper macro_row end orient} $sram_rows {
        if {$macro_row eq $row} {
            lappend boxes [[dict get $sram $wrapper] getBBox]
        }
    }
    if {[llength $boxes] != 2} continue
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] left right
    set gap [expr {([$right xMin] - [$left xMax]) / double($dbu) - 2 * $halo_other}]
    if {$gap > 0 && $gap < $least_channel} {
        hard_blockage [expr {[$left xMax] / double($dbu)}] \
            [expr {min([$left yMin], [$right yMin]) / double($dbu)}] \
            [expr {[$right xMin] / double($dbu)}] \
            [expr {max([$left yMax], [$right yMax]) / double($dbu)}]
    }
}

# Soft blockages at channel mouths, added only where global routing showed
# overflow: a strip beyond the halo on one side of a macro, its full height.
foreach {wrapper side depth} $channel_mouths {
    set box [[dict get $sram $wrapper] getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu) - $halo_pin_edge}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo_other}]
    switch $side {
        west { set strip [list [expr {$x0 - $halo_other - $depth}] $y0 [expr {$x0 - $halo_other}] $y1] }
        east { set strip [list [expr {$x1 + $halo_other}] $y0 [expr {$x1 + $halo_other + $depth}] $y1] }
    }
    set blockage [hard_blockage {*}$strip]
    $blockage setSoft
}
