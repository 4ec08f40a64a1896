// ----------------------------------------------------------------------------
// sora_tb_checks.svh  Port assertions and output watchers
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Port assertions
  // ==========================================================================

  a_tx_hold: assert property (@(posedge host_clk) disable iff (!link_live || !rst_n)
      (host_tx_valid && !host_tx_ready) |=> (host_tx_valid && $stable(host_tx_data)))
    else fail("host_tx_valid or host_tx_data changed while host_tx_ready was low");

  a_host_defined: assert property (@(posedge host_clk) disable iff (!outputs_defined)
      !$isunknown(host_tx_valid) && (host_tx_valid !== 1'b1 || !$isunknown(host_tx_data)))
    else fail("host_tx_valid or host_tx_data unknown");

  // The core outputs are levels, so host_clk samples them often enough
  a_core_defined: assert property (@(posedge host_clk) disable iff (!outputs_defined)
      !$isunknown({slip_alarm, time_mark}))
    else fail("slip_alarm or time_mark unknown");

  // ==========================================================================
  // First time_mark after a core reset
  // ==========================================================================

  // The TB 0 word is written one sample period after it is on the pins. Its
  // write pointer takes at most two core cycles to cross, the pop waits at
  // most three for the end of a frame, and the registered mark moves one
  // cycle after the pop, so the rise comes within one sample and six core
  // periods of TB 0 reaching the pins.
  logic   first_mark_due = 1'b0;
  real    first_mark_min = 0.0;
  real    first_mark_max = 0.0;

  function automatic void expect_first_mark(real sample_ns, real core_ns);
    if (time_mark !== 1'b0)
      fail($sformatf("time_mark is %b as the core leaves reset", time_mark));
    first_mark_due = 1'b1;
    first_mark_min = sample_ns;
    first_mark_max = sample_ns + 6.0 * core_ns;
  endfunction

  function automatic void check_first_mark();
    first_mark_due = 1'b0;
    if (tb_zero_ns < 0.0)
      fail("time_mark rose after the core reset before the TB 0 word reached the pins");
    else if ($realtime <= tb_zero_ns + first_mark_min)
      fail($sformatf("time_mark rose %0.1f ns after TB 0 reached the pins, before the word was written",
                     $realtime - tb_zero_ns));
    else if ($realtime > tb_zero_ns + first_mark_max)
      fail($sformatf("time_mark rose %0.1f ns after TB 0 reached the pins, the limit is %0.1f ns",
                     $realtime - tb_zero_ns, first_mark_max));
    else
      note($sformatf("time_mark rose %0.1f ns after TB 0 reached the pins", $realtime - tb_zero_ns));
  endfunction

  // ==========================================================================
  // Output watchers
  // ==========================================================================

  logic   tx_forbidden     = 1'b0;
  logic   alarm_forbidden  = 1'b0;
  logic   reset_outputs    = 1'b0;
  logic   tx_seen_reported = 1'b0;
  logic   alarm_reported   = 1'b0;
  logic   reset_reported   = 1'b0;

  always @(posedge host_clk) begin
    if (tx_forbidden && host_tx_valid === 1'b1 && !tx_seen_reported) begin
      tx_seen_reported = 1'b1;
      fail("host_tx_valid asserted where the link must stay quiet");
    end
    if (reset_outputs && !reset_reported && (host_tx_valid !== 1'b0 || slip_alarm !== 1'b0 || time_mark !== 1'b0)) begin
      reset_reported = 1'b1;
      fail($sformatf("outputs during reset: host_tx_valid %b slip_alarm %b time_mark %b",
                     host_tx_valid, slip_alarm, time_mark));
    end
    if (alarm_forbidden && slip_alarm !== 1'b0 && !alarm_reported) begin
      alarm_reported = 1'b1;
      fail("slip_alarm raised where no slip may be seen");
    end
    if (first_mark_due && tb_zero_ns >= 0.0 && $realtime > tb_zero_ns + first_mark_max) begin
      first_mark_due = 1'b0;
      fail($sformatf("time_mark still %b %0.1f ns after TB 0 reached the pins, the limit is %0.1f ns",
                     time_mark, $realtime - tb_zero_ns, first_mark_max));
    end
  end

  // ==========================================================================
  // time_mark edge times
  // ==========================================================================

  real    mark_rise [$];
  real    mark_fall [$];

  always @(posedge time_mark)
    if (outputs_defined) begin
      mark_rise.push_back($realtime);
      if (first_mark_due)
        check_first_mark();
    end

  always @(negedge time_mark)
    if (outputs_defined)
      mark_fall.push_back($realtime);
