# =============================================================================
# handoff.tcl : timing model and abstract of the final database
# =============================================================================

source $::env(ROOT)/flow/common.tcl

# One corner a session: with both loaded, the fast model would take the slow
# corner's clock latencies.
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
set name   $::env(LEVEL)

read_physical
define_corners $corner
read_libraries $corner
read_db $build/5_final.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $platform/setRC.tcl
read_spef $build/5_final.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

write_timing_model -library_name ${name}_$corner -cell_name $name -corner $corner $out/${name}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
