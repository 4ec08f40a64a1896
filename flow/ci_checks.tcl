# =============================================================================
# ci_checks.tcl : gates of the placed design in one mode
# =============================================================================

source $::env(ROOT)/flow/common.tcl

set mode $::env(CHECK_MODE)
load_stage $build/2_place.odb $::env(CHECK_SDC)
estimate_parasitics -placement

set failures {}
proc check {name ok detail} {
    global failures mode
    puts [format "check %-6s %-26s %s  %s" $mode $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/ci_$mode.check_setup.rpt
set text [read [set file [open $reports/ci_$mode.check_setup.rpt]]]
close $file
check constrained_endpoints [expr {![regexp -nocase {unconstrained|unclocked|no clock|loop} $text]}] \
    "$reports/ci_$mode.check_setup.rpt"

# -----------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, in a legal orientation
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set bad {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend bad "[$inst getName] not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend bad "[$inst getName] in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
check legal_macros [expr {[llength $bad] == 0}] [join $bad "; "]

if {[catch {check_placement -verbose -report_file_name $reports/ci_$mode.placement.rpt} message]} {
    check legal_placement 0 $message
} else {
    check legal_placement 1 ""
}

# -----------------------------------------------------------------------------
# Supplies: every supply pin on its net, each net one connected grid
# -----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set signal [[$iterm getMTerm] getSigType]
        if {$signal in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supply_pins [expr {[llength $open_pins] == 0}] [lrange $open_pins 0 9]

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -error_file $reports/ci_$mode.grid_$net.rpt} message]}]
    check grid_$net $ok [expr {$ok ? "" : $message}]
}

if {[llength $failures]} {
    error "CI checks failed in $mode: $failures"
}
