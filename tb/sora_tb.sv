// ----------------------------------------------------------------------------
// sora_tb.sv  Self-checking top-level testbench of sora_pissodes
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`include "sora_stim.svh"

module sora_tb;

  import sora_stim_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period  = 8.333;
  real  core_half    = 4.1665;
  logic core_clk     = 1'b0;
  logic smp_clk      = 1'b0;
  logic host_clk     = 1'b0;
  logic core_running = 1'b1;
  logic smp_running  = 1'b0;

  // A fixed half period, rounded to 1 ps, keeps the simulator's scheduling
  // cheap. At 8.333 ns the period comes out 1 ps long. A run may change
  // core_half after the first host_clk edge.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    forever begin
      #(core_half);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  // The sample and host clock phases differ by an odd multiple of 5 ps, so
  // their edges never coincide and the sample index of a reset release is exact.
  initial begin
    #1.375;
    forever begin
      #13.09;
      if (smp_running || smp_clk)
        smp_clk = ~smp_clk;
    end
  end

  initial begin
    #3.1;
    forever #20.0 host_clk = ~host_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       rst_n         = 1'b1;
  logic       test_mode     = 1'b0;
  logic       scan_en       = 1'b0;
  logic [3:0] scan_in       = 4'd0;
  logic [7:0] smp_word      = 8'd0;
  logic       host_rx_valid = 1'b0;
  logic [3:0] host_rx_data  = 4'd0;
  logic       host_tx_ready = 1'b1;
  logic       pps_in        = 1'b0;
  wire  [3:0] scan_out;
  wire        host_tx_valid;
  wire  [3:0] host_tx_data;
  wire        slip_alarm;
  wire        time_mark;

  sora_pissodes dut (
    .core_clk      (core_clk),
    .smp_clk       (smp_clk),
    .host_clk      (host_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_l1_i      (smp_word[1:0]),
    .smp_l1_q      (smp_word[3:2]),
    .smp_l2_i      (smp_word[5:4]),
    .smp_l2_q      (smp_word[7:6]),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .host_tx_ready (host_tx_ready),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .pps_in        (pps_in),
    .slip_alarm    (slip_alarm),
    .time_mark     (time_mark)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name   = "workload";
  string  cases_dir   = "tests/cases";
  int     errors      = 0;
  int     error_limit = 1;
  real    watchdog_ns = 5.0e6;
  int     channels    = 9;
  logic   finished    = 1'b0;

  // Outputs are judged from four cycles into the first reset, and the
  // transmit hold rule only while no reset may legally drop a packet.
  logic   outputs_defined = 1'b0;
  logic   link_live       = 1'b0;

  // A run stops at its first error, so that a caught mutant costs no more
  // simulation than it takes to show. +errors=N lets a run go on to N errors.
  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
    if (errors >= error_limit) begin
      if (errors == 1)
        $display("BENCH FAIL %s: stopped at the first error", test_name);
      else
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      finished = 1'b1;
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    note($sformatf("%0.3f ms simulated", $realtime / 1.0e6));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  always @(posedge host_clk)
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
      finish_run();
    end

  // Bench-side random numbers, for request gaps and ready patterns
  logic [31:0] bench_x = 32'h2545_F491;

  function automatic logic [31:0] bench_random();
    bench_x = xorshift32(bench_x);
    return bench_x;
  endfunction

  `include "sora_tb_samples.svh"
  `include "sora_tb_link.svh"
  `include "sora_tb_records.svh"
  `include "sora_tb_checks.svh"
  `include "sora_tb_runs.svh"

  // One initial block per run keeps each run's code apart in the simulator's build
  localparam int RUN_COUNT = 12;
  localparam string RUN_NAMES [RUN_COUNT] = '{
    "workload", "idle", "requests", "reset_core", "reset_sample", "reset_link",
    "reset_por", "record_full", "epochs_park_reseed", "seed_idle", "slip", "overrun"};

  function automatic logic selected(string name);
    string chosen;
    chosen = "workload";
    void'($value$plusargs("test=%s", chosen));
    return chosen == name;
  endfunction

  initial begin
    logic known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("errors=%d", error_limit));
    known = 1'b0;
    foreach (RUN_NAMES[i])
      if (RUN_NAMES[i] == test_name)
        known = 1'b1;
    note($sformatf("core_clk period %0.3f ns", core_period));
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial if (selected("workload"))           begin run_workload();           finish_run(); end
  initial if (selected("idle"))               begin run_idle();               finish_run(); end
  initial if (selected("requests"))           begin run_requests();           finish_run(); end
  initial if (selected("reset_core"))         begin run_reset_core();         finish_run(); end
  initial if (selected("reset_sample"))       begin run_reset_sample();       finish_run(); end
  initial if (selected("reset_link"))         begin run_reset_link();         finish_run(); end
  initial if (selected("reset_por"))          begin run_reset_por();          finish_run(); end
  initial if (selected("record_full"))        begin run_record_full();        finish_run(); end
  initial if (selected("epochs_park_reseed")) begin run_epochs_park_reseed(); finish_run(); end
  initial if (selected("seed_idle"))          begin run_seed_idle();          finish_run(); end
  initial if (selected("slip"))               begin run_slip();               finish_run(); end
  initial if (selected("overrun"))            begin run_overrun();            finish_run(); end

endmodule
