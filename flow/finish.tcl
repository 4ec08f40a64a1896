# =============================================================================
# finish.tcl : metal fill, antenna check and parasitics of the final database
# =============================================================================

source $::env(ROOT)/flow/common.tcl

load_stage $build/5_eco_shift.odb $::env(ROOT)/constraints/func.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers

# -----------------------------------------------------------------------------
# Metal fill of Metal2 to Metal5 in the database, timed with the design
# -----------------------------------------------------------------------------

# Fill shapes from 1 um up, 0.5 um apart and 0.45 um from wires, reach the
# 25 % that every 800 um window asks on these layers; the kit's own filler,
# which keeps wider margins, left the core at 15 %.
density_fill -rules $::env(ROOT)/flow/fill.json
extract_wires 5_final

check_antennas -report_file $reports/5_final.antenna.rpt
report_stage 5_final
save_stage 5_final
