# =============================================================================
# common.tcl : library loading and stage bookkeeping
# =============================================================================

source $::env(ROOT)/flow/settings.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries for one corner
# -----------------------------------------------------------------------------

proc read_libraries {corner} {
    global kit sram_macros
    switch $corner {
        slow {
            set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
            set io    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
            set sram  slow_1p08V_125C
        }
        fast {
            set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
            set io    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
            set sram  fast_1p32V_m55C
        }
    }
    read_liberty -corner $corner $cells
    read_liberty -corner $corner $io
    foreach macro $sram_macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${sram}.lib
    }
}

proc read_physical {} {
    global kit sram_macros
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach macro $sram_macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Both corners are loaded so that hold is repaired where it is tightest.
proc load_corners {} {
    define_corners slow fast
    read_libraries slow
    read_libraries fast
}

proc load_stage {db sdc} {
    global platform
    read_physical
    load_corners
    read_db $db
    read_sdc $sdc
    source $platform/setRC.tcl
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The extractor fills the database only, so the timer keeps timing without
# wires until the SPEF is read back. The port nets join pad and bond pad by
# abutment and carry no routed metal, so they are accepted as open.
proc extract_wires {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}

# -----------------------------------------------------------------------------
# Hooks of the layout tool, kept with the tools
# -----------------------------------------------------------------------------

proc flow_hook {name} {
    set hook $::env(TOOL_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# -----------------------------------------------------------------------------
# Stage output
# -----------------------------------------------------------------------------

proc save_stage {name} {
    global build
    write_db      $build/$name.odb
    write_def     $build/$name.def
    write_verilog $build/$name.v
}

# Standard-cell area without fill, and the share of it in hold buffers
proc cell_areas {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0.0
    set hold  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cells [expr {$cells + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
        }
    }
    list $cells $hold
}

proc report_stage {name} {
    global reports
    set slack_setup [sta::worst_slack -max]
    set slack_hold  [sta::worst_slack -min]
    set tns         [sta::total_negative_slack -max]
    lassign [cell_areas] cells hold
    set line [format "%-12s wns %8.3f  tns %10.3f  hold %8.3f  cells %11.1f um2  hold buffers %5.2f %%" \
        $name $slack_setup $tns $slack_hold $cells [expr {100.0 * $hold / $cells}]]
    puts $line
    set out [open $reports/summary.txt a]
    puts $out $line
    close $out
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/$name.setup_ends.rpt
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/$name.hold.rpt
}
