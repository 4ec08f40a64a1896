# Sora-Pissodes nine-channel sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 128000                     # ceiling: about twice the 64,189 cells synthesized at nine channels

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_delay_ns = 8.333               # longest bound on a crossing or an asynchronous input: one core period

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 26.18
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan shift: every tree runs from host_clk
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample interface, SDR on the forwarded sample clock
[[timing.port]]
name = ["smp_l1_*", "smp_l2_*"]
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

# Host link inputs, system-synchronous on host_clk
[[timing.port]]
name = ["host_rx_valid", "host_rx_data*", "host_tx_ready"]
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

# Host link outputs: 12 ns clock-to-out of a 40 ns period, into 10 pF
[[timing.port]]
name = ["host_tx_valid", "host_tx_data*"]
modes = ["func"]
output_ns = [0.0, 28.0]
load_ff = 10000
against = "pin"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Loop engine: one uncontended dump to new NCO rates on both bands, slip test included
[[goal]]
figure = "bench_loop_latency_cycles"
max = 40

# Sustained sample throughput: no sample lost at 38.192 MHz into 120 MHz
[[goal]]
figure = "bench_sample_overruns"
max = 0
