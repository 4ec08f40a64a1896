# =============================================================================
# floorplan.tcl : die, pad ring, SRAM rows, scan swap and power grid
# =============================================================================

source $::env(ROOT)/flow/common.tcl

read_physical
load_corners
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(ROOT)/constraints/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# =============================================================================
# Core size
# =============================================================================

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
        BLOCK   { set macro_area [expr {$macro_area + [master_area $master]}] }
        CORE    -
        CORE_TIEHIGH -
        CORE_TIELOW {
            set cell_area [expr {$cell_area + [master_area $master]}]
            if {[dict exists $scan_flops [$master getName]]} {
                set scan_master [$db findMaster [dict get $scan_flops [$master getName]]]
                set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
            }
        }
    }
}

if {$core_side eq ""} {
    set expected [expr {($cell_area + $scan_area) * (1.0 + $repair_share) + $macro_area}]
    set core_side [expr {sqrt($expected / $utilization_target)}]
}

# The core starts and ends on the site grid (0.48 um) across and on the row
# grid (3.78 um) upward, so its sides differ by less than one site.
set core_x0     [format %.2f [expr {ceil($core_margin / 0.48) * 0.48}]]
set core_y0     [format %.2f [expr {ceil($core_margin / 3.78) * 3.78}]]
set core_height [format %.2f [expr {round($core_side / 3.78) * 3.78}]]
set core_width  [format %.2f [expr {round($core_height / 0.48) * 0.48}]]
set die_side    [expr {max($core_width, $core_height) + 2 * $core_margin}]

set out [open $reports/floorplan_size.txt w]
puts $out [format "standard cells   %12.1f um2" $cell_area]
puts $out [format "scan swap        %12.1f um2" $scan_area]
puts $out [format "macros           %12.1f um2" $macro_area]
puts $out [format "core             %12.2f x %.2f um" $core_width $core_height]
puts $out [format "die side         %12.2f um" $die_side]
puts $out [format "synthesis util   %12.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
close $out

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
    -site CoreSite

# Tracks on the cells' own grid for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# =============================================================================
# Pads, SRAMs, scan flops and power grid
# =============================================================================

source $::env(ROOT)/flow/pads.tcl
source $::env(ROOT)/flow/macros.tcl
source $::env(ROOT)/flow/clock_root.tcl

# The scan swap runs before the grid exists, because the swap breaks on a
# database that already holds supply wiring.
source $::env(ROOT)/flow/scan_swap.tcl

# Regions take their members after the swap, which makes new flop instances
source $::env(ROOT)/flow/regions.tcl
source $::env(ROOT)/flow/pdn.tcl

flow_hook floorplan
save_stage 1_floorplan
