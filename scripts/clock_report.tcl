# =============================================================================
# clock_report.tcl : core_clk insertion and skew by branch and SRAM pin
# =============================================================================

source $::env(ROOT)/flow/common.tcl

read_physical
define_corners slow
read_libraries slow
read_db $::env(CLOCK_DB)
read_sdc $::env(ROOT)/constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set target_insertion 3.5
set target_skew      0.6
set target_lead      0.1

# A tighter skew target stands in for a bad tree in the check's own test
if {[info exists ::env(CLOCK_TARGET_SKEW)]} {
    set target_skew $::env(CLOCK_TARGET_SKEW)
}

# =============================================================================
# Clock network of core_clk, from the pad through the test mux
# =============================================================================

proc driven_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sinks below a net, each with the clock gate above it, through the tree's
# buffers and inverters
proc collect {net gate} {
    global sinks gates
    foreach iterm [driven_pins $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            if {$pin ne "CLK"} continue
            lappend gates [$inst getName]
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                collect $output [$inst getName]
            }
        } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master] || [string match sg13g2_clk* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    collect [$out getNet] $gate
                }
            }
        } elseif {$pin in {CLK A_CLK B_CLK GATE_N}} {
            lappend sinks [list [pin_name $iterm] $gate [[$inst getMaster] getType]]
        }
    }
}

set pad_net [$block findNet core_clk]
set pad ""
foreach iterm [$pad_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
    }
}
set sinks {}
set gates {}
collect [[$pad findITerm p2c] getNet] ungated

# =============================================================================
# Arrivals at the slow corner, derates included
# =============================================================================

proc arrival {pin kind} {
    set value [get_property [get_pins $pin] $kind]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

set rows {}
foreach sink $sinks {
    lassign $sink pin gate type
    set late  [arrival $pin arrival_max_rise]
    set early [arrival $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    lappend rows [list $pin $gate $type $early $late]
}

set all_late  [lmap row $rows {lindex $row 4}]
set all_early [lmap row $rows {lindex $row 3}]
set insertion [tcl::mathfunc::max {*}$all_late]
set skew      [expr {$insertion - [tcl::mathfunc::min {*}$all_early]}]
set spread    [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]

# =============================================================================
# Report
# =============================================================================

set out [open $::env(CLOCK_REPORT) w]
proc line {text} {
    global out
    puts $out $text
    puts $text
}
set missed 0
proc verdict {ok} {
    global missed
    if {!$ok} {
        incr missed
    }
    expr {$ok ? "met" : "MISSED"}
}

line "core_clk tree of [file tail $::env(CLOCK_DB)], slow corner, 5 % derates, parasitics $parasitics"
line ""
line "Arrivals count from the core_clk pad. Skew is the latest late arrival less the"
line "earliest early arrival over every flop and SRAM clock pin of the tree."
line ""
line [format "%-34s %10s %10s %8s" figure value target result]
line [format "%-34s %10d %10s %8s" "sinks" [llength $rows] "" ""]
line [format "%-34s %10.3f %10.2f %8s" "insertion, latest (ns)" $insertion $target_insertion [verdict [expr {$insertion <= $target_insertion}]]]
line [format "%-34s %10.3f %10.2f %8s" "skew with derates (ns)" $skew $target_skew [verdict [expr {$skew <= $target_skew}]]]
line [format "%-34s %10.3f %10s %8s" "spread of late arrivals (ns)" $spread "" ""]
line ""

# The sinks that set the skew
line [format "%-64s %-10s %8s" "earliest and latest sinks" branch arrival]
foreach row [lrange [lsort -real -index 3 $rows] 0 4] {
    line [format "%-64s %-10s %8.3f" [string map {\\ {}} [lindex $row 0]] [expr {[lindex $row 1] eq "ungated" ? "ungated" : "gated"}] [lindex $row 3]]
}
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 4] {
    line [format "%-64s %-10s %8.3f" [string map {\\ {}} [lindex $row 0]] [expr {[lindex $row 1] eq "ungated" ? "ungated" : "gated"}] [lindex $row 4]]
}
line ""

# Gated branches and the ungated part of the tree
line [format "%-64s %6s %8s %8s %8s %8s" branch sinks early late skew result]
foreach gate [concat ungated [lsort -unique $gates]] {
    set members [lsearch -all -inline -exact -index 1 $rows $gate]
    if {![llength $members]} continue
    set early [tcl::mathfunc::min {*}[lmap row $members {lindex $row 3}]]
    set late  [tcl::mathfunc::max {*}[lmap row $members {lindex $row 4}]]
    set ok [expr {$late <= $target_insertion}]
    line [format "%-64s %6d %8.3f %8.3f %8.3f %8s" [string map {\\ {}} $gate] [llength $members] $early $late \
        [expr {$late - $early}] [verdict $ok]]
}
line ""

# Clock pin of the register behind a net, through buffers and delay cells
proc source_clock {net depth} {
    if {$depth > 8} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} { return $clock }
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [source_clock [$input getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

# SRAM clock pins against their read registers: the registers whose data pins
# are driven straight by the macro's outputs
line [format "%-40s %8s %8s %10s %8s %8s" "SRAM clock pin" early late registers lead result]
foreach row $rows {
    lassign $row pin gate type early late
    if {$type ne "BLOCK"} continue
    set macro [[ord::get_db_block] findInst [file dirname $pin]]
    set port  [string index [file tail $pin] 0]
    set register_late {}
    foreach iterm [$macro getITerms] {
        if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [driven_pins [$iterm getNet]] {
            set clock [[$load getInst] findITerm CLK]
            if {$clock ne "NULL" && [[$load getMTerm] getName] in {D SCD}} {
                set value [arrival [pin_name $clock] arrival_max_rise]
                if {$value ne ""} {
                    lappend register_late $value
                }
            }
        }
    }
    # A port that is only written is held against the registers at its inputs
    set kind read
    if {![llength $register_late]} {
        set kind write
        foreach iterm [$macro getITerms] {
            if {![regexp "^${port}_(ADDR|DIN|MEN|WEN)" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set clock [source_clock [$iterm getNet] 0]
            if {$clock ne ""} {
                set value [arrival [pin_name $clock] arrival_max_rise]
                if {$value ne ""} {
                    lappend register_late $value
                }
            }
        }
    }
    if {[llength $register_late]} {
        set mean [expr {[tcl::mathop::+ {*}$register_late] / [llength $register_late]}]
        set lead [expr {$mean - $late}]
        line [format "%-40s %8.3f %8.3f %5s %4d %8.3f %8s" $pin $early $late $kind [llength $register_late] $lead \
            [verdict [expr {$lead <= $target_lead && $late <= $target_insertion}]]]
    } else {
        line [format "%-40s %8.3f %8.3f %10s %8s %8s" $pin $early $late none "" [verdict [expr {$late <= $target_insertion}]]]
    }
}
close $out

if {$missed} {
    puts "clock report: $missed figures missed their targets"
    exit 1
}
