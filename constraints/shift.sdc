# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

# =============================================================================
# Mode
# =============================================================================

# Scan shift: the test clock muxes hand every tree to host_clk, the clock
# gates are forced on and every scan flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Clocks
# =============================================================================

create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_max_fanout 8 [current_design]

# =============================================================================
# Board loads and drive
# =============================================================================

set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# =============================================================================
# host_clk: scan ports
# =============================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set_input_delay -clock host_clk -max 18.0 $scan_inputs
set_input_delay -clock host_clk -min 2.0  $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock host_clk -max 28.0 $scan_outputs
set_output_delay -clock host_clk -min 0.0  $scan_outputs

# =============================================================================
# host_clk: functional ports
# =============================================================================

# Every register runs on host_clk in this mode, so the functional ports keep
# their board budgets against it.
set sample_inputs [get_ports {smp_l1_i[*] smp_l1_q[*] smp_l2_i[*] smp_l2_q[*]}]
set_input_delay -clock host_clk -max 12.0 $sample_inputs
set_input_delay -clock host_clk -min 2.0  $sample_inputs

set host_inputs [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set_input_delay -clock host_clk -max 18.0 $host_inputs
set_input_delay -clock host_clk -min 2.0  $host_inputs

set board_outputs [get_ports {host_tx_valid host_tx_data[*] slip_alarm time_mark}]
set_output_delay -clock host_clk -max 28.0 $board_outputs
set_output_delay -clock host_clk -min 0.0  $board_outputs

# =============================================================================
# Asynchronous inputs
# =============================================================================

# The zero delays give the asynchronous inputs a reference clock only.
set_input_delay -clock host_clk 0.0 [get_ports {pps_in rst_n}]

# pps_in enters a two-flop synchroniser, so only its wire is bounded and its
# hold check is dropped.
set_max_delay 8.333 -from [get_ports pps_in]
set_false_path -hold -from [get_ports pps_in]

# rst_n reaches every flop directly in test mode and is held inactive while
# shifting, so only its wire is bounded and removal is not checked.
set_max_delay 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
