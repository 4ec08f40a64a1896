# ----------------------------------------------------------------------------
# sora_pissodes.setup.toml : modes, corners, timing budgets, crossings,
# benches and faults of the flat chip, shared by the sign-off configurations
# of both levels (sora_pissodes and sora_pissodes_ch9); each level's own file
# names its design description and built files
# ----------------------------------------------------------------------------

# Power is measured on the workload's busy window by default. The idle check
# runs the same item again with -D on the idle run and its quiet window.
[vars]
power_run  = "test=workload"
power_from = "load_from_ns"
power_to   = "load_to_ns"

# The layout was made with the kit's technology, cell and I/O LEFs and the
# flow platform's bond pad. The stock list lacks the I/O cells and the bond
# pad, and its technology LEF lacks the top via rules of the power grid.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]


[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Output pads drive the board's 10 pF, above their Liberty limit but inside their tables
[[timing.macro_pin]]
name   = ["u_pad_host_tx_valid.u_pad/pad", "u_pad_host_tx_data0.u_pad/pad", "u_pad_host_tx_data1.u_pad/pad", "u_pad_host_tx_data2.u_pad/pad", "u_pad_host_tx_data3.u_pad/pad", "u_pad_slip_alarm.u_pad/pad", "u_pad_time_mark.u_pad/pad", "u_pad_scan_out0.u_pad/pad", "u_pad_scan_out1.u_pad/pad", "u_pad_scan_out2.u_pad/pad", "u_pad_scan_out3.u_pad/pad"]
reason = "board load of 10 pF, within the pad's delay tables though above its max_capacitance"

# Scan is inserted in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

# Synthesis simplifies the next state of these registers, so that the
# register-by-register comparison with the RTL finds states in which they
# differ (run r06). The equivalence check of the final netlist against the RTL
# (make equiv) proves every output and macro pin equal (run r07).
[[retimed]]
registers = ["u_core.u_config_regs.accept", "u_core.u_config_regs.channel_active_bits*",
             "u_core.u_config_regs.decode_value*"]
reason    = "next states simplified in synthesis; the final netlist is proved equal to the RTL at every output and macro pin by make equiv"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Corners, with the pad ring's Liberty beside the kit's cells and SRAMs
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Power on a bench run's activity
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# Port budgets that the specification sets beyond the locked ones
# slip_alarm and time_mark: core_clk outputs that the board reads as levels
[[timing.port]]
name      = ["slip_alarm", "time_mark"]
modes     = ["func"]
output_ns = [0.0, 0.0]
load_ff   = 10000

# Scan outputs carry nothing in func
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.0]
load_ff   = 10000

# Shift: every register on host_clk, the tester at the host link's budgets
[[timing.port]]
name     = ["scan_in*", "host_rx_valid", "host_rx_data*", "host_tx_ready"]
modes    = ["shift"]
input_ns = [2.0, 18.0]

[[timing.port]]
name     = ["smp_l1_*", "smp_l2_*"]
modes    = ["shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name      = ["scan_out*", "host_tx_valid", "host_tx_data*", "slip_alarm", "time_mark"]
modes     = ["shift"]
output_ns = [0.0, 28.0]
load_ff   = 10000

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pps_in"]
reason = "PPS from the board, asynchronous to every clock, into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_if.write_gray", "u_core.u_sample_if.read_gray", "u_core.u_sample_if.overrun_toggle",
          "u_core.u_host_link.req_wr_ptr", "u_core.u_host_link.resp_wr_ptr", "u_core.u_host_link.resp_rd_ptr",
          "u_core.u_host_link.rb_rd_gray", "u_core.u_record_writer.wr_gray"]
reason = "Gray-coded FIFO pointers and the sample overrun toggle, each into its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a reset synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_reset.sample_hold", "u_core.u_clock_reset.fifo_hold", "u_core.u_clock_reset.link_pulse"]
reason = "sample hold, sample FIFO hold and link pulse on host_clk, each into its own two-flop synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.core_hold", "u_core.u_clock_reset.sample_hold", "u_core.u_clock_reset.fifo_hold",
          "u_core.u_clock_reset.link_pulse", "u_core.u_clock_reset.u_sample_hold_sync.stage2",
          "u_core.u_clock_reset.u_fifo_hold_sync.stage2", "u_core.u_clock_reset.u_link_pulse_sync.stage2"]
reason = "core hold on host_clk into the core_clk and FIFO reset synchronisers; the sample hold, sample FIFO hold and link pulse assert their resets from their core_clk copies and release them from their host_clk flops"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.u_core_sync.stage2", "u_core.u_host_link.core_live", "u_core.u_host_link.host_live"]
reason = "core reset state and each request or response FIFO side's reset state, into a level synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_if.memory"]
reason = "sample FIFO words, read only once the synchronised Gray write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host_link.rx_packet"]
reason = "request FIFO entry, read on core_clk only once the synchronised write pointer shows it"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_host_link.response_entry"]
reason = "response FIFO entry, read on host_clk only once the synchronised write pointer shows it"

[[crossing]]
scheme = "static"
from   = ["u_core.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the scan chains' last flops drive scan_out, which carries nothing in func with scan_en held at 0"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The full-buffer run needs 48 epochs, with a slip record from every channel at
# every dump from the 34th on. It counts for coverage and mutants but is kept
# out of the gate-level repeats.
[[extra_bench]]
top      = "sora_tb"
files    = ["tb/sora_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=record_full"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# seed_idle places host and rate writes to lane 0 in empty frames, and its
# record must catch a lane that then takes the held word as a sample.
[[fault]]
patch = "tests/faults/s5_write_reprocess.patch"
fails = "bench:run/test=seed_idle"

# A mark that follows its count in every cycle differs only before the first
# pop after a core reset or a MARK_PERIOD write. reset_core times the former.
[[fault]]
patch = "tests/faults/mark_before_pop.patch"
fails = "bench:run/test=reset_core"
