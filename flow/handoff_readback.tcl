# =============================================================================
# handoff_readback.tcl : hand-off views read back in a fresh session
# =============================================================================

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(HANDOFF_DIR)
set name  $::env(LEVEL)

# -----------------------------------------------------------------------------
# Abstract and timing models, as the chip's integrator reads them
# -----------------------------------------------------------------------------

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    error "the LEF abstract has no macro $name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
puts [format "LEF abstract: %s, class %s, %.2f x %.2f um, %d pins, %d obstruction shapes" \
    [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [llength $lef_pins] [llength [$master getObstructions]]]

foreach corner {slow fast} {
    read_liberty $views/${name}_$corner.lib
    set cell [get_lib_cells ${name}_$corner/$name]
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_full_name $pin}]]
    set lib_pins [lmap pin $lib_pins {lindex [split $pin /] end}]
    set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS|IOVDD|IOVSS)$}]
    set missing [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    puts [format "Liberty %-5s library %s_%s, %d pins, LEF signal pins missing from it: %s" \
        $corner $name $corner [llength $lib_pins] [expr {[llength $missing] ? $missing : "none"}]]
}
