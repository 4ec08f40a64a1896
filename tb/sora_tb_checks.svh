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
  end

  // ==========================================================================
  // time_mark edge times
  // ==========================================================================

  real    mark_rise [$];
  real    mark_fall [$];

  always @(posedge time_mark)
    if (outputs_defined)
      mark_rise.push_back($realtime);

  always @(negedge time_mark)
    if (outputs_defined)
      mark_fall.push_back($realtime);
