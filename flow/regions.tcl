# =============================================================================
# regions.tcl : placement regions of units, by level
# =============================================================================

# The layout tool closes a region that holds cells to every other cell, so a
# region takes every cell of its units: the cells that carry a unit's RTL name
# (registers, clock gates), and each cell between them with the unit of the
# nearest named cell over nets of at most 24 pins, so that clocks, resets,
# scan enable and the broadcast nets carry no unit across the core. Each
# region is cut to its members' area at region_density. The regions steer
# global placement only: place.tcl removes them before repair, so that
# buffers and the clock tree go where their nets need them.

proc cell_units {units} {
    global block
    set unit_of [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set cell_name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_core\.([^.]+)\.} $cell_name -> unit]} {
            dict set unit_of $inst $unit
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set reached {}
        foreach inst $frontier {
            set unit [dict get $unit_of $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 24} continue
                foreach pin $pins {
                    set other [$pin getInst]
                    if {![dict exists $unit_of $other] && [[$other getMaster] getType] eq "CORE"} {
                        dict set unit_of $other $unit
                        lappend reached $other
                    }
                }
            }
        }
        set frontier $reached
    }
    set members {}
    dict for {inst unit} $unit_of {
        if {$unit in $units} {
            lappend members $inst
        }
    }
    return $members
}

proc macro_box {wrapper} {
    global sram dbu
    set box [[dict get $sram $wrapper] getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Areas by name, from the macro rows
# -----------------------------------------------------------------------------

# Loop channel west: the open part of row S2 between the second slip history
# and the record buffer, and the loop channel below it from the core's west
# edge as far east as the rest of the wanted area reaches
proc area_loop_west {wanted} {
    global halo_pin_edge halo_other core_x0
    set s1_top    [expr {max([lindex [macro_box u_loop_state] 3], [lindex [macro_box u_slip_hist0] 3]) + $halo_pin_edge}]
    set s2_bottom [expr {min([lindex [macro_box u_slip_hist1] 1], [lindex [macro_box u_record_buf] 1]) - $halo_pin_edge}]
    set s2_top    [expr {min([lindex [macro_box u_slip_hist1] 3], [lindex [macro_box u_record_buf] 3])}]
    set gap_x0    [expr {[lindex [macro_box u_slip_hist1] 2] + $halo_other}]
    set gap_x1    [expr {[lindex [macro_box u_record_buf] 0] - $halo_other}]
    set gap_area  [expr {($gap_x1 - $gap_x0) * ($s2_top - $s2_bottom)}]
    set width     [expr {max($gap_x0 - $core_x0, ($wanted - $gap_area) / ($s2_bottom - $s1_top))}]
    set x1        [expr {min($gap_x1, round(($core_x0 + $width) / 0.48) * 0.48)}]
    list [list $core_x0 $s1_top $x1 $s2_bottom] [list $gap_x0 $s2_bottom $gap_x1 $s2_top]
}

# Centre band stripe: one of count equal stripes across the band between row
# S2 and row N2, from the core's east edge as far west as the wanted area
# reaches; stripe 0 is the southmost
proc area_band_stripe {wanted index count} {
    global halo_other core_x1
    set band_y0 [expr {max([lindex [macro_box u_slip_hist1] 3], [lindex [macro_box u_record_buf] 3]) + $halo_other}]
    set band_y1 [expr {[lindex [macro_box u_detrend_l2] 1] - $halo_other}]
    set height  [expr {($band_y1 - $band_y0) / $count}]
    set y0      [expr {$band_y0 + $index * $height}]
    set x0      [expr {floor(($core_x1 - $wanted / $height) / 0.48) * 0.48}]
    list [list $x0 $y0 $core_x1 [expr {$y0 + $height}]]
}

# Centre band column: the band's full height, west of the columns made
# before it, from the core's east edge
proc area_band_column {wanted} {
    global halo_other core_x1 band_column_x1
    if {![info exists band_column_x1]} {
        set band_column_x1 $core_x1
    }
    set band_y0 [expr {max([lindex [macro_box u_slip_hist1] 3], [lindex [macro_box u_record_buf] 3]) + $halo_other}]
    set band_y1 [expr {[lindex [macro_box u_detrend_l2] 1] - $halo_other}]
    set x1      $band_column_x1
    set x0      [expr {floor(($x1 - $wanted / ($band_y1 - $band_y0)) / 0.48) * 0.48}]
    set band_column_x1 $x0
    list [list $x0 $band_y0 $x1 $band_y1]
}

# Centre band west: the band's full height from the core's west edge as far
# east as the wanted area reaches
proc area_band_west {wanted} {
    global halo_other core_x0
    set band_y0 [expr {max([lindex [macro_box u_slip_hist1] 3], [lindex [macro_box u_record_buf] 3]) + $halo_other}]
    set band_y1 [expr {[lindex [macro_box u_detrend_l2] 1] - $halo_other}]
    set x1      [expr {ceil(($core_x0 + $wanted / ($band_y1 - $band_y0)) / 0.48) * 0.48}]
    list [list $core_x0 $band_y0 $x1 $band_y1]
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

set out [open $reports/regions.txt w]
puts $out [format "%-10s %-28s %8s %12s %12s %8s" region units members cells_um2 region_um2 share]
foreach {name units where} $unit_regions {
    set members [cell_units $units]
    set cell_area 0.0
    foreach inst $members {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
    set wanted [expr {$cell_area * (1.0 + $repair_share) / $region_density}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set region_area 0.0
    foreach box [area_[lindex $where 0] $wanted {*}[lrange $where 1 end]] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    if {$region_area < $wanted - 1.0} {
        error "region $name offers [format %.0f $region_area] um2 of the [format %.0f $wanted] um2 that its cells want"
    }
    foreach inst $members {
        $region addInst $inst
    }
    puts $out [format "%-10s %-28s %8d %12.0f %12.0f %7.1f%%" $name $units [llength $members] \
        $cell_area $region_area [expr {100.0 * $cell_area / $region_area}]]
}
close $out
