# =============================================================================
# unit_report.tcl : cells, area and flops of each unit
# =============================================================================

source $::env(ROOT)/flow/common.tcl

read_physical
define_corners slow
read_libraries slow
read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set units {}
set cells {}
set flops {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[regexp {^u_core[./]([^./\[]+)(\\?\[[0-9]+\\?\])?} $name -> unit index]} {
        set unit [string map {\\ {}} $unit$index]
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
        set unit pads
    } else {
        set unit top
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set flop [regexp {^sg13g2_s?df} [$master getName]]
    dict incr cells $unit
    dict incr flops $unit $flop
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    if {$unit ni $units} {
        lappend units $unit
    }
}

set out [open $::env(SYNTH_DIR)/units.rpt w]
puts $out [format "%-24s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area  0.0
foreach unit [lsort $units] {
    puts $out [format "%-24s %8d %8d %12.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $areas $unit]]
    incr total_cells [dict get $cells $unit]
    incr total_flops [dict get $flops $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $out [format "%-24s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $out
