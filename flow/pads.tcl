# =============================================================================
# pads.tcl : pad ring, sixteen pads a side
# =============================================================================

# -----------------------------------------------------------------------------
# Pads by the port they serve, supply pads by kind and side
# -----------------------------------------------------------------------------

set signal_pad [dict create]
set supply_pad [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set pin [$inst findITerm pad]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict set signal_pad [[$pin getNet] getName] $inst
        continue
    }
    foreach {kind supply_master} $supply_masters {
        if {$master eq $supply_master && [regexp {_([wens])[0-9]+$} [$inst getName] -> side]} {
            dict lappend supply_pad $kind$side $inst
        }
    }
}

# -----------------------------------------------------------------------------
# Ring rows and supplies of the I/O cells
# -----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     sg13g2_cornerSite \
    -offset          $ring_offset

# -----------------------------------------------------------------------------
# Pads at even slots along each side
# -----------------------------------------------------------------------------

set row_start [expr {$ring_offset + $io_length}]
set slot      [expr {($die_side - 2 * $row_start) / 16.0}]
set pad_width 80.0

foreach {side row letter} {west IO_WEST w east IO_EAST e south IO_SOUTH s north IO_NORTH n} {
    set tokens $pad_order($side)
    if {[llength $tokens] != 16} {
        error "pad order of the $side side has [llength $tokens] pads, not 16"
    }
    foreach token $tokens index [lsearch -all $tokens *] {
        if {[dict exists $supply_masters $token]} {
            set pool [dict get $supply_pad $token$letter]
            set inst [lindex $pool 0]
            dict set supply_pad $token$letter [lrange $pool 1 end]
            if {$inst eq ""} {
                error "no $token pad left for the $side side"
            }
        } else {
            if {![dict exists $signal_pad $token]} {
                error "no pad serves port $token"
            }
            set inst [dict get $signal_pad $token]
        }
        set centre [expr {$row_start + ($index + 0.5) * $slot}]
        set location [expr {round(($centre - $pad_width / 2.0) * 1000) / 1000.0}]
        place_pad -row $row -location $location [$inst getName]
    }
}

dict for {key pool} $supply_pad {
    if {[llength $pool]} {
        error "supply pads left without a place: [lmap inst $pool {$inst getName}]"
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# -----------------------------------------------------------------------------
# Port pins on the pads' bond edge
# -----------------------------------------------------------------------------

# The bond pads are drawn by the GDS merge, abutting each pad, and are not in
# the database: so no signal shape stands above Metal5, and each port has one
# pin on its pad's bond edge (5 to 75 um across, 3 um deep, on every metal).
proc bond_edge_pin {bterm inst layer} {
    global tech
    set rect [odb::Rect 5000 0 75000 3000]
    [$inst getTransform] apply $rect
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    $bpin setPlacementStatus FIRM
}

# The port pin lies on the pad's own pin, so the net from pad to port needs no
# wire: it is neither buffered nor given to the router, whose grid has no
# room inside the pad.
dict for {port inst} $signal_pad {
    bond_edge_pin [$block findBTerm $port] $inst Metal5
    set net [$block findNet $port]
    $net setDoNotTouch 1
    $net setSpecial
}

remove_io_rows
global_connect

# Supply ports, one pin on each supply pad, on the top metal
foreach {master net_name use} {
    sg13g2_IOPadVdd   VDD   POWER
    sg13g2_IOPadVss   VSS   GROUND
    sg13g2_IOPadIOVdd IOVDD POWER
    sg13g2_IOPadIOVss IOVSS GROUND
} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType $use
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            bond_edge_pin $bterm $inst TopMetal2
        }
    }
}
