# =============================================================================
# synth.tcl : gatesyn synthesis of sora_pissodes
# =============================================================================

set root     $::env(ROOT)
set out      $::env(SYNTH_DIR)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first Liberty file sets the time unit, so the standard cells go first.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads, scan flops, latches and delay cells are placed by the RTL or the layout
# flow, never chosen by mapping.
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set_design_rules -same_polarity

# Registers keep their RTL names and are never merged, so the sign-off
# comparison against the RTL pairs every flop.
set_register_policy keep
set_keep_registers

# The netlist for layout is built flat. A second build for the unit report
# keeps the units as modules, so that their cells carry the unit's path.
if {$::env(SYNTH_UNITS)} {
    set_keep_hierarchy {
        clock_reset sample_if sample_bus lane dump_queue loop_engine slip_test
        filter_engine record_writer host_link config_regs
    }
}

# CHANNELS is the top's default, from the level's size package among RTL_FILES
read_rtl -top sora_pissodes {*}$::env(RTL_FILES)
link_design sora_pissodes

# Instantiated clock gates and pads stay, also a gate whose enable is constant
# and a scan input pad that drives nothing before the chains are stitched.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]

# The test clock muxes and the reset bypass muxes are kit cells in the RTL, so
# that the crossing check sees test_mode cut the functional path; they stay.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]

read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# -----------------------------------------------------------------------------
# Mapping and reports
# -----------------------------------------------------------------------------

synthesize -stages $out/stages
report_results
report_cell_usage -flat
report_checks -path_count 10 -format end
write_netlist -flat -paths $out/sora_pissodes.v
