# =============================================================================
# handoff_readback.tcl : hand-off views read back in a fresh session
# =============================================================================

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Abstract and timing models, as the chip's integrator reads them
# -----------------------------------------------------------------------------

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/sora_pissodes.lef
set master [[ord::get_db] findMaster sora_pissodes]
if {$master eq "NULL"} {
    error "the LEF abstract has no macro sora_pissodes"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
puts [format "LEF abstract: %s, class %s, %.2f x %.2f um, %d pins, %d obstruction shapes" \
    [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [llength $lef_pins] [llength [$master getObstructions]]]

foreach corner {slow fast} {
    read_liberty $views/sora_pissodes_$corner.lib
    set cell [get_lib_cells sora_pissodes_$corner/sora_pissodes]
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_full_name $pin}]]
    set lib_pins [lmap pin $lib_pins {lindex [split $pin /] end}]
    set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS|IOVDD|IOVSS)$}]
    set missing [lmap pin $signal_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    puts [format "Liberty %-5s library sora_pissodes_%s, %d pins, LEF signal pins missing from it: %s" \
        $corner $corner [llength $lib_pins] [expr {[llength $missing] ? $missing : "none"}]]
}
