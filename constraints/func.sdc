# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

# =============================================================================
# Mode
# =============================================================================

# Functional mode: the test clock muxes pass the functional clocks and the
# scan flops load their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name smp_clk  -period 26.18 [get_ports smp_clk]
create_clock -name host_clk -period 40.0  [get_ports host_clk]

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
# core_clk
# =============================================================================

# slip_alarm and time_mark
set status_outputs [get_ports {slip_alarm time_mark}]
set_output_delay -clock core_clk -max 0.0 $status_outputs
set_output_delay -clock core_clk -min 0.0 $status_outputs

# The board reads slip_alarm and time_mark as levels through its own
# synchroniser, and each holds its level for far longer than a core cycle, so
# the pad may take two core periods to settle into the 10 pF board load.
set_multicycle_path -setup 2 -to $status_outputs
set_multicycle_path -hold  1 -to $status_outputs

# =============================================================================
# smp_clk: sample interface, SDR
# =============================================================================

set sample_inputs [get_ports {smp_l1_i[*] smp_l1_q[*] smp_l2_i[*] smp_l2_q[*]}]
set_input_delay -clock smp_clk -max 12.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0  $sample_inputs

# =============================================================================
# host_clk: host link, system-synchronous
# =============================================================================

set host_inputs [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set_input_delay -clock host_clk -max 18.0 $host_inputs
set_input_delay -clock host_clk -min 2.0  $host_inputs

set host_outputs [get_ports {host_tx_valid host_tx_data[*]}]
set_output_delay -clock host_clk -max 28.0 $host_outputs
set_output_delay -clock host_clk -min 0.0  $host_outputs

# The chains carry no data in this mode (scan_en is 0). Zero delays keep the
# scan ports constrained, and the crossing bounds below cover their paths.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock host_clk 0.0 $scan_inputs
set_output_delay -clock host_clk 0.0 $scan_outputs

# =============================================================================
# Asynchronous inputs
# =============================================================================

# The zero delays give the asynchronous inputs a reference clock only.
set_input_delay -clock core_clk 0.0 [get_ports {pps_in rst_n}]

# pps_in enters a two-flop synchroniser, so only its wire is bounded and its
# hold check is dropped.
set_max_delay 8.333 -from [get_ports pps_in]
set_false_path -hold -from [get_ports pps_in]

# rst_n is asserted asynchronously and released through a reset synchroniser
# in each domain, so only its wire is bounded and removal is not checked.
set_max_delay 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# Clock domain crossings
# =============================================================================

# Sample FIFO write pointer and overrun toggle into their core_clk
# synchronisers, and the FIFO words that they qualify.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous sample and core clocks.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Sample FIFO read pointer into the write side's synchroniser, and the sample
# hold as seen on core_clk into the capture and write side reset synchronisers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# No hold relation exists between the asynchronous core and sample clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Request FIFO write pointer, response FIFO and record buffer read pointers
# and the host side state into their synchronisers, the request entry that
# the write pointer qualifies, the sample hold and the link pulse into their
# core_clk synchronisers, and the core hold into the core_clk reset
# synchronisers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous host and core clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Record buffer and response FIFO write pointers, the core side state and the
# core reset state into their synchronisers, the response entry that its write
# pointer qualifies, and the link pulse as seen on core_clk into the host side
# FIFO reset synchroniser.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# No hold relation exists between the asynchronous core and host clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Core hold into the sample FIFO write side reset synchroniser.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks smp_clk]
# No hold relation exists between the asynchronous host and sample clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks smp_clk]
