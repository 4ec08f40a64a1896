# =============================================================================
# handoff_readback_sta.tcl : netlist, SPEF and SDC read back in OpenSTA
# =============================================================================

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(HANDOFF_DIR)
set name  $::env(LEVEL)
set mode  $::env(READBACK_MODE)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $views/$name.v
link_design $name
puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

read_spef $views/$name.spef
report_parasitic_annotation -report_unannotated

read_sdc $views/${name}_$mode.sdc
set_propagated_clock [all_clocks]
puts "SDC $mode: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
check_setup
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
