# =============================================================================
# settings.tcl : layout settings by stage
# =============================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top        sora_pissodes

set sram_macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# =============================================================================
# Floorplan
# =============================================================================

# Core side from the first synthesis: standard-cell area after the scan swap,
# plus a share for clock tree, hold and repair, and the SRAMs, at the target
# utilization. The share is the growth measured from the scan netlist to the
# routed design in run r01 (8 %). Each level keeps the side that its RTL gave
# at freeze (runs r01 and r26), since the outline is a goal of its sign-off;
# CORE_SIDE set to an empty string sizes the core from synthesis again.
set utilization_target 0.52
set repair_share       0.08
set frozen_core_sides  {sora_pissodes 1908.90 sora_pissodes_ch9 2079.00}
set core_side          [expr {[info exists ::env(CORE_SIDE)] ? $::env(CORE_SIDE) : [dict get $frozen_core_sides $::env(LEVEL)]}]

# Ring from the die edge: bond pad 70, seal ring offset 70, I/O cell 180 and a
# gap of 20 that holds the core supply ring.
set ring_offset        140.0
set io_length          180.0
set core_margin        340.0

# Pad order on each side, west and east from south to north, south and north
# from west to east. Supply tokens take the next pad of that kind on the side.
set pad_order(west) {
    VSS VDD IOVSS IOVDD
    smp_l2_q[1] smp_l2_q[0] smp_l2_i[1] smp_l2_i[0] smp_clk
    smp_l1_i[0] smp_l1_i[1] smp_l1_q[0] smp_l1_q[1]
    IOVSS VDD VSS
}
set pad_order(east) {
    IOVSS host_tx_data[3] host_tx_data[2] host_tx_data[1] host_tx_data[0]
    host_tx_valid VDD host_clk VSS host_tx_ready host_rx_valid
    host_rx_data[0] host_rx_data[1] host_rx_data[2] host_rx_data[3] IOVDD
}
set pad_order(south) {
    scan_in[0] scan_out[0] scan_in[1] scan_out[1] IOVSS IOVDD
    test_mode scan_en rst_n VDD core_clk VSS
    scan_in[2] scan_out[2] scan_in[3] scan_out[3]
}
set pad_order(north) {
    VDD VSS IOVDD VDD VSS IOVSS IOVDD VDD
    pps_in time_mark slip_alarm
    VSS IOVSS IOVDD VDD VSS
}
set supply_masters {
    VDD   sg13g2_IOPadVdd
    VSS   sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# SRAM rows from north to south: instance, row, end of the row it is pushed
# to, orientation. R0 puts the pins on the south edge, MX on the north edge.
set sram_rows {
    u_detrend_l1 N1 west R0
    u_stats      N1 east R0
    u_detrend_l2 N2 west MX
    u_slip_hist1 S2 west R0
    u_record_buf S2 east R0
    u_loop_state S1 west MX
    u_slip_hist0 S1 east MX
}

# Channels between the rows, edge to edge of the macros: filter channel
# between N1 and N2, loop channel between S2 and S1. The nine-channel level
# runs 13 more wires than the channel's adjusted tracks through its east
# mouth, between the two detrend SRAMs (run r26), so it takes 30 um more.
set filter_channel     [expr {$::env(LEVEL) eq "sora_pissodes_ch9" ? 260.0 : 230.0}]
set loop_channel       280.0
set halo_pin_edge      40.0
set halo_other         20.0
set clock_gap_least    100.0

# The east macros stand this far in from the core edge, so that the host link
# pads' wires pass them in the routing layers; flush with the edge, the 20 um
# between core and pads ran out of vertical tracks (run r03).
set east_edge_gap      60.0

# Soft placement blockages at SRAM channel mouths: macro, side and depth in
# um beyond its halo. Global routing overflowed at the north-west corner of
# the record buffer in run r04. At nine channels the wires between the centre
# band and the loop channel also pass the north-east corner of the second slip
# history, where one gcell edge stayed one track over in run r34.
set channel_mouths {
    u_record_buf west 60.0
}
if {$::env(LEVEL) eq "sora_pissodes_ch9"} {
    lappend channel_mouths u_slip_hist1 east 60.0
}

# =============================================================================
# Power grid
# =============================================================================

set ring_width         5.0
set ring_spacing       2.0
set ring_core_offset   3.0
set rail_width         0.44
set mesh_width         2.2
set mesh_pitch         75.6
set mesh_offset        13.6
set sram_strap_width   2.5
set sram_strap_pitch   15.0
set sram_strap_offset  5.0

# =============================================================================
# Scan
# =============================================================================

set scan_chains        4
set scan_flops {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch       sg13g2_dllrq_1
set tie_high           {sg13g2_tiehi L_HI}
set sync_first_stage   {*.stage1*}

# =============================================================================
# Placement
# =============================================================================

set signal_layers      Metal2-Metal5
set place_density      0.60

# At nine channels the slip test's cells sit on both sides of a band of loop
# channel logic at about 60 % density, under the gap between the slip history
# and the record buffer, and the datapath's nets cross it on the vertical
# layers. Global routing of run r34 left 5 gcell edges there one track over, so
# placement at that level spreads cells where its routing estimate congests.
set place_routability  [expr {$::env(LEVEL) eq "sora_pissodes_ch9"}]

# Regions by level: name, units, area (regions.tcl). Release 1.0 has none.
# In the nine-channel core the loop engine and slip test start in the west of
# the loop channel and each lane in a column of the centre band, lane 0
# westmost beside the sample bus. The regions hold only the first global
# placement: kept through the timing-driven one, they took the wire length
# from 5.83 to 6.77 m and the worst routing estimate from 1.1 to 5.8 times
# the target (run r26).
switch $::env(LEVEL) {
    sora_pissodes_ch9 {
        set unit_regions {
            engines {u_loop_engine u_slip_test} loop_west
            lane2   {g_lane[2]}                 band_column
            lane1   {g_lane[1]}                 band_column
            lane0   {g_lane[0]}                 band_column
        }
    }
    default {
        set unit_regions {}
    }
}
if {[info exists ::env(UNIT_REGIONS)]} {
    set unit_regions $::env(UNIT_REGIONS)
}
set region_stage       [expr {[info exists ::env(REGION_STAGE)] ? $::env(REGION_STAGE) : "first"}]
set region_density     [expr {[info exists ::env(REGION_DENSITY)] ? $::env(REGION_DENSITY) : 0.65}]

set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*
}

# =============================================================================
# Clock tree
# =============================================================================

# Liberty limits every net, clock nets too, to a fanout of 8.
set cts_cluster_size   8
set cts_max_skew       0.25
set cts_repair_skew    0.20

# sg13g2_buf_16 is allowed inside the tree, not only at its root. With
# buf_8 and buf_4 alone the spans of 500 to 800 um toward lane 0 took
# 0.2 to 0.26 ns a level, lane 0 became the latest branch, and every other
# branch was padded to it (run r21).
set cts_buffers        {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set cts_root_buffer    sg13g2_buf_16

# The routed tree is evened out once more on its extracted wires where the
# level asks for it. In the nine-channel layout of the repaired RTL the slip
# test's gated branch, 563 sinks from the west slip history to the east one,
# held the latest sinks of the tree (2.876 ns at the routed stage against
# 2.179 ns for the earliest, run r40), and that round took its latest sink
# 0.052 ns earlier. Release 1.0 keeps its layout without it: there the round
# took the latest branch's buffers down a size and raised the skew (run r21).
set routed_tree_repair [expr {$::env(LEVEL) eq "sora_pissodes_ch9"}]
set hold_margin        0.1
set eco_hold_margin    0.03

# Hold margin of the shift repair on the routed database. In release 1.0's
# layout of the repaired RTL, chain 3 starts at a filter engine register
# behind that unit's clock gate, 133 fF of wire from its scan_in pad. The
# flow's wires gave that path +0.050 ns, so the repair did not run, and
# sign-off found -0.038 ns at the slow corner (run r39). The nine-channel
# layout's repair at 0.03 ns passed sign-off (run r40).
set shift_hold_margin  [dict get {sora_pissodes 0.12 sora_pissodes_ch9 0.03} $::env(LEVEL)]

# Hold uncertainty at the SRAM clock pins in the last func repair on
# extracted wires: the constraints' 0.05 ns and 0.15 ns more. Sign-off timed
# a data input of the record buffer at 0.052 ns where these wires gave
# 0.114 ns (fast corner, run r21). Over all 426 SRAM inputs the sign-off's
# parasitics gave up to 0.137 ns less slack than these wires in the layout of
# the repaired RTL (run r37, at u_slip_hist1 A_DIN[2]), against 0.109 ns in
# release 1.0 (run r25), so it needs 0.19 ns and 0.01 ns is kept in hand;
# make sram-hold compares the two on each layout.
set sram_hold_uncertainty 0.20

# A gated branch whose earliest sink leads the earliest ungated sink by more
# than branch_lead_min gets one buffer behind its gate: the first cell of
# branch_delay_cells whose largest late delay, given beside it, keeps the
# branch's latest sink within the latest of the tree, less
# branch_room_margin (branch_measure.tcl). On the routed tree of run r14, with
# wires estimated from placement, sg13g2_buf_1 added 0.085 to 0.094 ns early
# and 0.091 to 0.106 ns late at the slow corner, and sg13g2_buf_2 0.066 early
# and 0.071 late.
# The database's metal fill, which comes later, moved the ungated registers
# 0.054 ns later and the 6 registers of the slip flags' gate only 0.033 ns
# (run r15), so a branch within 0.01 ns of the floor counts as leading. The
# nine-channel level measures the tree with the fill in place
# (branch_measure_fill), and there an sg13g2_buf_2 behind a lane's gate took
# the lane's latest sink 0.143 ns later, 0.063 ns more than allowed for (run
# r42 trial), so its buffers keep 0.07 ns of room below the latest sink.
set branch_lead_min    -0.01
set branch_room_margin [expr {$::env(LEVEL) eq "sora_pissodes_ch9" ? 0.07 : 0.0}]
set branch_delay_cells {sg13g2_buf_1 0.11 sg13g2_buf_2 0.08}

# SRAM clock pins and lockup latches that lead the floor get a buffer of their
# own in the nine-channel level, where the record buffer's write clock led its
# registers by 0.169 ns and a lockup latch set the earliest arrival (run r26).
# Release 1.0 keeps its released layout without them.
set branch_delay_sinks [expr {$::env(LEVEL) eq "sora_pissodes_ch9"}]

# A lockup latch that leads the floor takes the smallest of these buffers or
# chains of buffers whose delay covers its lead, else the largest that fits.
# In the nine-channel layout of the repaired RTL the latch at the head of
# chain 3's slip test part led the floor by 0.136 ns, and one sg13g2_buf_1
# took only 0.076 ns of it away, so that latch set the earliest arrival of the
# tree (run r42 trial). The clock reports trace the tree through buffers, so
# the chain holds buffers only.
set lockup_delay_cells {{sg13g2_buf_1 sg13g2_buf_1} 0.15 sg13g2_buf_1 0.076}

# In the nine-channel level the tree is also measured with the metal fill in
# place, and the leaf buffers of a gated branch whose earliest sinks lead the
# floor get a buffer ahead of them
# (branch_measure.tcl). Release 1.0 keeps its released layout without them.
set branch_measure_fill  [expr {$::env(LEVEL) eq "sora_pissodes_ch9"}]
set branch_delay_leaves  [expr {$::env(LEVEL) eq "sora_pissodes_ch9"}]

# An SRAM clock pin outside core_clk (the record buffer's port B) may lead the
# registers that it reads into by 0.1 ns (the plan's SRAM lead). The metal
# fill moved the gated branches of core_clk up to 0.03 ns against its floor
# (run r26; the host_clk tree was not measured for this), so the layout keeps
# such a pin within 0.07 ns. The nine-channel layout of run r28
# had this pin 0.165 ns ahead of its register; release 1.0 (0.095 ns) keeps its
# released layout.
set sram_lead_max 0.07

# =============================================================================
# Routing and finishing
# =============================================================================

set layer_adjustment   0.20
set antenna_margin     25
set antenna_diode      sg13g2_antennanp
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
