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
# Bond pads and port pins
# -----------------------------------------------------------------------------

set pad_names [lmap inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    $inst getName
}]
place_bondpad -bond $bond_pad -offset {5.0 -70.0} {*}$pad_names
place_io_terminals [lmap inst [dict values $signal_pad] {format %s/pad [$inst getName]}]

remove_io_rows
global_connect
