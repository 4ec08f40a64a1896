// ----------------------------------------------------------------------------
// sora_tb_samples.svh  Sample pins, timebase tracking and scenario loading
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Sample pins
  // ==========================================================================

  logic   stim_enabled     = 1'b0;
  logic   stim_started     = 1'b0;
  logic   release_counting = 1'b0;
  logic   tb_restart       = 1'b0;
  int     release_edges    = 0;
  longint pin_index        = -1;
  longint pin_captured     = -1;
  longint tb_base          = 0;
  real    tb_zero_ns       = -1.0;

  // TB 0 is the word on the pins at the third rising edge after the raw
  // sample reset is released.
  function automatic void note_sample_release(logic restarts_timebase);
    release_counting = 1'b1;
    release_edges    = 0;
    tb_restart       = restarts_timebase;
    if (restarts_timebase)
      tb_zero_ns = -1.0;
  endfunction

  always @(posedge smp_clk) begin
    pin_captured = pin_index;
    if (release_counting) begin
      release_edges++;
      if (release_edges == 3) begin
        release_counting = 1'b0;
        if (tb_restart) begin
          tb_base    = pin_index;
          tb_zero_ns = $realtime;
        end
        tb_restart = 1'b0;
      end
    end
  end

  real    epoch_time [MAX_SATS];

  always @(negedge smp_clk) begin
    int seen [MAX_SATS];
    if (stim_enabled && !stim_started && release_edges >= 2)
      stim_started = 1'b1;
    if (stim_started) begin
      for (int k = 0; k < sats; k++)
        seen[k] = epochs[k];
      smp_word  = stim_next();
      pin_index = index - 1;
      for (int k = 0; k < sats; k++)
        if (epochs[k] != seen[k])
          epoch_time[k] = $realtime;
    end
  end

  function automatic longint timebase_now();
    return pin_index - tb_base;
  endfunction

  task automatic wait_samples_until(longint target);
    while (pin_index < target)
      @(negedge host_clk);
  endtask

  task automatic wait_samples(longint count);
    wait_samples_until(pin_index + count);
  endtask

  // ==========================================================================
  // Scenario files
  // ==========================================================================

  function automatic logic load_scenario(string run);
    string path;
    path = {cases_dir, "/", run, ".scn.hex"};
    for (int i = 0; i < SCENARIO_WORDS; i++)
      scenario[i] = '0;
    $readmemh(path, scenario);
    if (scenario[0] != SCENARIO_MAGIC) begin
      fail($sformatf("cannot read scenario %s (word 0 is %h)", path, scenario[0]));
      return 1'b0;
    end
    if (sat_count() > MAX_SATS) begin
      fail($sformatf("%s has %0d satellites", path, sat_count()));
      return 1'b0;
    end
    note($sformatf("scenario %s: %0d satellites, seed %h, run length %0d",
                   path, sat_count(), scenario[1], scenario[11]));
    return 1'b1;
  endfunction

  // Receiver noise only, for runs without satellites
  function automatic void noise_scenario();
    for (int i = 0; i < SCENARIO_WORDS; i++)
      scenario[i] = '0;
    scenario[0] = SCENARIO_MAGIC;
    scenario[1] = 32'd1;
    scenario[4] = 32'hFFFF_FFFF;
  endfunction
