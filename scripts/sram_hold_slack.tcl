# =============================================================================
# sram_hold_slack.tcl : hold slack at every SRAM input, one SPEF
# =============================================================================

source $::env(ROOT)/flow/common.tcl

# One corner a session, so that no other corner's delays reach these
read_physical
define_corners fast
read_libraries fast
read_db $::env(SRAM_HOLD_DB)
read_sdc $::env(ROOT)/constraints/func.sdc
source $platform/setRC.tcl
read_spef $::env(SRAM_HOLD_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(SRAM_HOLD_OUT) w]
set count 0
foreach pin [get_pins -hierarchical *u_macro/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {/[AB]_(CLK|BIST_.*)$} [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack in {"" INF -INF}} continue
    puts $out [format "%s\t%.4f" [get_full_name $pin] $slack]
    incr count
}
close $out
if {$count == 0} {
    error "sram hold slack: no timed SRAM input"
}
puts "sram hold slack: $count SRAM inputs timed"
