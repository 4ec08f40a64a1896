// ----------------------------------------------------------------------------
// sora_tb_runs.svh  Test sequences, one task per run
// ----------------------------------------------------------------------------

  localparam real SAMPLE_NS = 26.18;
  localparam real HOST_NS   = 40.0;

  localparam logic [31:0] LOOP_GAINS_RESET = 32'h000B_0A0A;
  localparam int          RATE_APPLY       = 256;

  localparam logic [31:0] STATE_PARKED   = 32'd0;
  localparam logic [31:0] STATE_ARMED    = 32'd1;
  localparam logic [31:0] STATE_TRACKING = 32'd2;

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic read_channels();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:8] != 24'h53_5000 || id[7:0] < 8'd6 || id[7:0] > 8'd12)
      fail($sformatf("ID reads %h", id));
    else
      channels = int'(id[7:0]);
  endtask

  // A core reset or rst_n restarts TB and holds time_mark at 0 until the
  // TB 0 word is popped
  function automatic void note_core_release();
    note_sample_release(1'b1);
    expect_first_mark(SAMPLE_NS, 2.0 * core_half);
  endfunction

  // rst_n starts high and falls after a few cycles, so that every
  // asynchronous reset in the design, synchronised ones included, sees an edge.
  task automatic power_on(logic samples_running);
    link_live   = 1'b0;
    smp_running = samples_running;
    repeat (4) @(negedge host_clk);
    #5.9;
    rst_n = 1'b0;
    repeat (4) @(negedge host_clk);
    outputs_defined = 1'b1;
    #7.3;
    rst_n = 1'b1;
    note_core_release();
    repeat (4) @(negedge host_clk);
    link_live = 1'b1;
    read_channels();
  endtask

  function automatic void set_watchdog(longint samples);
    watchdog_ns = $realtime + real'(samples) * SAMPLE_NS + 2.0e6;
  endfunction

  task automatic check_status(int channel, logic [31:0] state, logic [31:0] generation);
    check_reg(channel_reg(channel, CH_STATUS), state | (generation << 8), 32'h0000_0F03);
  endtask

  task automatic configure_globals();
    write_reg(REG_LOOP_GAINS,     scenario[5]);
    write_reg(REG_FILTER_GAINS,   scenario[6]);
    write_reg(REG_STATS_INTERVAL, scenario[7]);
    write_reg(REG_SLIP_SPACING,   scenario[8]);
    write_reg(REG_SLIP_THRESHOLD, scenario[9]);
    write_reg(REG_CONTROL,        scenario[10]);
  endtask

  task automatic seed_channel(int channel, logic [31:0] code_word, logic [31:0] chip_word,
                              logic [31:0] pcode, logic [31:0] rate1, logic [31:0] rate2,
                              logic [31:0] rate_code, logic [31:0] start, logic arm = 1'b1);
    write_reg(channel_reg(channel, CH_SEED_CODE),  code_word);
    write_reg(channel_reg(channel, CH_SEED_CHIP),  chip_word);
    write_reg(channel_reg(channel, CH_SEED_PCODE), pcode);
    write_reg(channel_reg(channel, CH_SEED_L1),    rate1);
    write_reg(channel_reg(channel, CH_SEED_L2),    rate2);
    write_reg(channel_reg(channel, CH_SEED_RATE),  rate_code);
    write_reg(channel_reg(channel, CH_SEED_START), start);
    if (arm)
      write_reg(channel_reg(channel, CH_COMMAND),  32'd2);
  endtask

  // Seed of satellite k for TB start: the code state one sample earlier
  function automatic code_state_t seed_state(int k, logic [31:0] start);
    longint target;
    target = tb_base + longint'(start) - 1;
    if (target < index)
      fail($sformatf("seed for TB %0d asked after the generator passed it", start));
    return code_at(k, target);
  endfunction

  // Satellite k of the scenario file, into its own channel
  task automatic seed_satellite(int k, logic arm = 1'b1);
    code_state_t state;
    logic [31:0] start;
    start = sat_word(k, 11);
    state = seed_state(k, start);
    if (seed_code_word(state) != sat_word(k, 15) || seed_chip_word(state, delay2[k]) != sat_word(k, 16)
        || 32'(state.pstate) != sat_word(k, 17))
      fail($sformatf("satellite %0d: generator state %h %h %h at TB %0d, scenario seeds %h %h %h",
                     k, seed_code_word(state), seed_chip_word(state, delay2[k]), state.pstate, start - 1,
                     sat_word(k, 15), sat_word(k, 16), sat_word(k, 17)));
    seed_channel(int'(sat_word(k, 0)), sat_word(k, 15), sat_word(k, 16), sat_word(k, 17),
                 sat_word(k, 12), sat_word(k, 13), sat_word(k, 14), start, arm);
  endtask

  // Satellite k into any channel, for a start chosen by the bench
  task automatic seed_satellite_at(int k, int channel, logic [31:0] start);
    code_state_t state;
    state = seed_state(k, start);
    seed_channel(channel, seed_code_word(state), seed_chip_word(state, delay2[k]), 32'(state.pstate),
                 sat_word(k, 12), sat_word(k, 13), sat_word(k, 14), start);
  endtask

  function automatic longint last_start();
    longint latest;
    latest = 0;
    for (int k = 0; k < sats; k++)
      if (longint'(sat_word(k, 11)) > latest)
        latest = longint'(sat_word(k, 11));
    return latest;
  endfunction

  task automatic check_all_states(logic [31:0] state);
    for (int k = 0; k < sats; k++)
      check_status(int'(sat_word(k, 0)), state, 32'd0);
  endtask

  // Cases that fill every channel are made for each channel count. Those
  // for a count other than six carry it in their names (workload_ch9).
  function automatic string sized_case(string run);
    if (channels == 6)
      return run;
    return $sformatf("%s_ch%0d", run, channels);
  endfunction

  // Power on with the sample clock stopped, configure and seed every
  // satellite, then start the samples so that TB equals the sample index.
  task automatic start_scenario(string run, logic with_expected);
    logic  ready;
    string name;
    power_on(1'b0);
    name  = sized_case(run);
    ready = load_scenario(name);
    if (with_expected)
      ready = load_expected(name) && ready;
    if (!ready)
      finish_run();
    stim_start();
    stim_enabled = 1'b1;
    if (sats > channels)
      fail($sformatf("scenario has %0d satellites for %0d channels", sats, channels));
    set_watchdog(longint'(scenario[11]) + 200000);
    configure_globals();
    for (int k = 0; k < sats; k++)
      seed_satellite(k);
    check_all_states(STATE_ARMED);
    compare_on    = with_expected;
    compare_limit = scenario[11];
  endtask

  // A case that fills the chip seeds each channel once
  function automatic void check_every_channel();
    logic [15:0] seeded;
    seeded = '0;
    for (int k = 0; k < sats; k++)
      if (sat_word(k, 0) < 32'd16)
        seeded[sat_word(k, 0)] = 1'b1;
    if (sats != channels || seeded != 16'((32'd1 << channels) - 1))
      fail($sformatf("%0d satellites on channels %h, not one on each of %0d channels", sats, seeded, channels));
  endfunction

  function automatic longint epoch_samples(int k);
    return longint'(10230.0 * 4294967296.0 / real'(rate_code[k]));
  endfunction

  task automatic wait_record_start(longint last_sample);
    while (!(packet_count > 0 && packet_length == 40)) begin
      if (pin_index > last_sample) begin
        fail("no record started");
        finish_run();
      end
      @(negedge host_clk);
    end
  endtask

  // ==========================================================================
  // workload: every channel tracking, records against the model
  // ==========================================================================

  // The latency ends where the channel processes sample 256 after its dump
  // sample, so it spans the pops of two words written 256 sample periods
  // apart. A word's write pointer is seen at a fixed count of core edges
  // after the write, less than one cycle of spread, and the word is popped
  // 0 to 2 cycles later at the next frame. The two pops therefore lie 256
  // sample periods apart within 3 cycles either way, which gives 801 to 808
  // cycles at 26.18 and 8.333 ns. A channel processes every sample in the
  // same cycle of its frame, which adds nothing.
  function automatic void check_loop_latency(logic [11:0] latency);
    real span;
    int  shortest;
    int  longest;
    span     = real'(RATE_APPLY) * SAMPLE_NS / (2.0 * core_half);
    shortest = int'($floor(span)) - 3;
    longest  = int'($ceil(span)) + 3;
    if (int'(latency) < shortest || int'(latency) > longest)
      fail($sformatf("LOOP_LATENCY_MAX is %0d, %0d sample periods of %0.2f ns give %0d to %0d core cycles",
                     latency, RATE_APPLY, SAMPLE_NS, shortest, longest));
  endfunction

  task automatic run_workload();
    logic [31:0] value;
    logic [31:0] slips;
    int          wanted;

    start_scenario("workload", 1'b1);
    check_every_channel();
    smp_running = 1'b1;
    wait_samples_until(last_start() + 16);
    check_all_states(STATE_TRACKING);
    $display("FIGURE load_from_ns %0d", longint'($realtime));

    // Data 1 is the park value. Written to a global register whose address
    // bits 7:4 are 0, after channel 0 has left its first dump, it must not
    // reset that channel's engine state.
    wait_samples_until(last_start() + epoch_samples(0) + 200);
    write_reg(REG_SLIP_FLAGS, 32'd1);

    wanted = expected_up_to(compare_limit);
    wait_samples_until(longint'(compare_limit) + 2000);
    while (expect_seen_count < wanted && pin_index < longint'(compare_limit) + 40000)
      @(negedge host_clk);
    $display("FIGURE load_to_ns %0d", longint'($realtime));

    // Figures
    read_reg(REG_LOOP_LATENCY_MAX, value);
    $display("FIGURE loop_latency_cycles %0d", value[11:0]);
    check_loop_latency(value[11:0]);
    read_reg(REG_SAMPLE_OVERRUNS, value);
    $display("FIGURE sample_overruns %0d", value[15:0]);
    if (value[15:0] != 16'd0)
      fail($sformatf("SAMPLE_OVERRUNS is %0d", value[15:0]));
    read_reg(REG_QUEUE_WAIT_MAX, value);
    note($sformatf("QUEUE_WAIT_MAX %0d", value[15:0]));

    // Counters and flags. The case's zero-IF channel must raise no slip
    // either, so the case may list none.
    check_reg(REG_RECORD_DROPS, 32'd0, 32'h0000_FFFF);
    check_reg(REG_LATE_RATES,   32'd0, 32'h0000_FFFF);
    slips = 32'd0;
    for (int r = 0; r < expect_total; r++)
      if (expect_kind(r) == 4'hA && expect_time(r) <= compare_limit)
        slips[expect_channel(r)] = 1'b1;
    if (slips != 32'd0)
      fail($sformatf("the workload case lists slip records on channels %h", slips));
    check_reg(REG_SLIP_FLAGS, slips, (32'd1 << channels) - 1);
    if (slip_alarm !== (slips != 0))
      fail($sformatf("slip_alarm is %b with SLIP_FLAGS %h", slip_alarm, slips));
    compare_summary();
  endtask

  // ==========================================================================
  // idle: samples running, every channel parked
  // ==========================================================================

  task automatic check_error(logic [3:0] cmd, logic [11:0] addr, logic [31:0] data);
    expect_access(cmd, addr, data, RSP_ERROR, 32'd0);
  endtask

  task automatic check_reset_values();
    check_reg(REG_CONTROL,          32'h0000_0007);
    check_reg(REG_PPS_TIME,         32'd0);
    check_reg(REG_STATS_INTERVAL,   32'd6000,      32'h0000_FFFF);
    check_reg(REG_MARK_PERIOD,      32'd38192000);
    check_reg(REG_SLIP_THRESHOLD,   32'h0001_0000);
    check_reg(REG_SLIP_FLAGS,       32'd0,         (32'd1 << channels) - 1);
    check_reg(REG_LOOP_GAINS,       LOOP_GAINS_RESET, 32'h00FF_FFFF);
    check_reg(REG_FILTER_GAINS,     32'h0000_0686, 32'h0000_0FFF);
    check_reg(REG_SAMPLE_OVERRUNS,  32'd0,         32'h0000_FFFF);
    check_reg(REG_LOOP_LATENCY_MAX, 32'd0,         32'h0000_0FFF);
    check_reg(REG_QUEUE_WAIT_MAX,   32'd0,         32'h0000_FFFF);
    check_reg(REG_RECORD_DROPS,     32'd0,         32'h0000_FFFF);
    check_reg(REG_LATE_RATES,       32'd0,         32'h0000_FFFF);
    check_reg(REG_SLIP_SPACING,     32'd10,        32'h0000_000F);
    for (int c = 0; c < channels; c++)
      check_status(c, STATE_PARKED, 32'd0);
    check_reg(REG_LINK_STATUS,      32'd0,         32'h0000_0007);
    check_reg(REG_REQUEST_DROPS,    32'd0,         32'h0000_FFFF);
  endtask

  task automatic check_timebase(string when);
    logic [31:0] value;
    longint      earlier;
    earlier = timebase_now();
    read_reg(REG_TIMEBASE, value);
    if (longint'(value) < earlier - 8 || longint'(value) > timebase_now())
      fail($sformatf("TIMEBASE %s reads %0d, the pins were at TB %0d to %0d", when, value, earlier, timebase_now()));
  endtask

  // The core takes TIMEBASE between a request's last nibble and the last
  // nibble of its response, so two reads bound the frames between them.
  task automatic check_frames(string when, real frame_ns, int gap_cycles);
    logic [31:0] first;
    logic [31:0] second;
    longint      first_sent;
    longint      first_done;
    real         fewest;
    real         most;
    read_reg(REG_TIMEBASE, first);
    first_sent = request_end;
    first_done = server_response.end_cycle;
    idle_host(gap_cycles);
    read_reg(REG_TIMEBASE, second);
    fewest = real'(request_end - first_done) * HOST_NS / frame_ns - 1.0;
    most   = real'(server_response.end_cycle - first_sent) * HOST_NS / frame_ns + 1.0;
    note($sformatf("TIMEBASE %0d then %0d %s", first, second, when));
    if (real'(second - first) < fewest || real'(second - first) > most)
      fail($sformatf("TIMEBASE advanced by %0d %s, one word per frame of %0.1f ns gives %0.0f to %0.0f",
                     second - first, when, frame_ns, fewest, most));
  endtask

  task automatic check_mark(int period, int rises);
    real high;
    real cycle;
    mark_rise.delete();
    mark_fall.delete();
    write_reg(REG_MARK_PERIOD, period);
    wait_samples(longint'(rises * ((period < 2) ? 2 : period) + 20));
    if (mark_rise.size() < rises || mark_fall.size() < rises) begin
      fail($sformatf("MARK_PERIOD %0d: %0d rising and %0d falling time_mark edges", period,
                     mark_rise.size(), mark_fall.size()));
      return;
    end
    cycle = (mark_rise[mark_rise.size() - 1] - mark_rise[1]) / real'(mark_rise.size() - 2);
    if (cycle < (real'((period < 2) ? 2 : period) - 0.1) * SAMPLE_NS
        || cycle > (real'((period < 2) ? 2 : period) + 0.1) * SAMPLE_NS)
      fail($sformatf("MARK_PERIOD %0d: time_mark period %0.1f ns", period, cycle));
    if (period >= 8)
      for (int i = 1; i < mark_rise.size() - 1; i++) begin
        high = mark_fall[i] - mark_rise[i];
        if (mark_fall[0] < mark_rise[0])
          high = mark_fall[i + 1] - mark_rise[i];
        if (high < real'(period / 2) * SAMPLE_NS - 40.0 || high > real'(period / 2) * SAMPLE_NS + 40.0)
          fail($sformatf("MARK_PERIOD %0d: time_mark high for %0.1f ns", period, high));
      end
  endtask

  task automatic run_idle();
    logic [31:0] value;
    longint      pps_tb;
    int          spare;

    noise_scenario();
    stim_start();
    stim_enabled = 1'b1;
    records_allowed = 1'b0;
    power_on(1'b1);
    set_watchdog(60000);
    alarm_forbidden = 1'b1;

    // Reset values
    check_reset_values();
    check_reg(REG_LINK_ID, LINK_ID_VALUE);
    for (int k = 0; k < 16; k++)
      check_reg(REG_SQUARING_TABLE + 12'(k), 32'd256, 32'h0000_FFFF);
    for (int c = 0; c < channels; c++)
      for (int n = CH_SEED_CODE; n <= CH_SEED_START; n++)
        check_reg(channel_reg(c, n), 32'd0);

    // Refused accesses
    check_error(CMD_READ,  12'h020, 32'd0);
    check_error(CMD_READ,  12'h0FF, 32'd0);
    check_error(CMD_READ,  channel_reg(0, 9), 32'd0);
    check_error(CMD_READ,  channel_reg(0, 15), 32'd0);
    if (channels < 16)
      check_error(CMD_READ, channel_reg(channels, CH_STATUS), 32'd0);
    check_error(CMD_WRITE, REG_ID, 32'd1);
    check_error(CMD_WRITE, REG_TIMEBASE, 32'd1);
    check_error(CMD_WRITE, REG_SAMPLE_OVERRUNS, 32'd1);
    check_error(CMD_WRITE, channel_reg(0, CH_STATUS), 32'd1);
    check_error(CMD_WRITE, REG_LINK_STATUS, 32'd1);
    check_error(CMD_WRITE, REG_LINK_ID, 32'd1);
    check_error(CMD_READ,  12'hF03, 32'd0);
    check_error(CMD_READ,  12'hF0F, 32'd0);
    check_error(CMD_READ,  12'hF10, 32'd0);
    check_error(4'h0,      REG_CONTROL, 32'd0);
    check_error(4'h7,      REG_CONTROL, 32'd0);
    check_error(4'hF,      REG_ID, 32'd0);
    check_error(CMD_WRITE, channel_reg(0, CH_COMMAND), 32'd0);
    check_error(CMD_WRITE, channel_reg(0, CH_COMMAND), 32'd3);

    // Read-write registers
    write_reg(REG_CONTROL, 32'd2);
    check_reg(REG_CONTROL, 32'd2, 32'h0000_0007);
    write_reg(REG_STATS_INTERVAL, 32'd1);
    check_reg(REG_STATS_INTERVAL, 32'd1, 32'h0000_FFFF);
    write_reg(REG_SLIP_THRESHOLD, 32'h8765_4321);
    check_reg(REG_SLIP_THRESHOLD, 32'h8765_4321);
    write_reg(REG_LOOP_GAINS, 32'h00A5_C3E1);
    check_reg(REG_LOOP_GAINS, 32'h00A5_C3E1, 32'h00FF_FFFF);
    write_reg(REG_FILTER_GAINS, 32'h0000_0543);
    check_reg(REG_FILTER_GAINS, 32'h0000_0543, 32'h0000_0FFF);
    write_reg(REG_SLIP_SPACING, 32'd0);
    check_reg(REG_SLIP_SPACING, 32'd0, 32'h0000_000F);
    write_reg(REG_SQUARING_TABLE + 12'd5, 32'h0000_ABCD);
    check_reg(REG_SQUARING_TABLE + 12'd5, 32'h0000_ABCD, 32'h0000_FFFF);
    check_reg(REG_SQUARING_TABLE + 12'd6, 32'd256, 32'h0000_FFFF);
    write_reg(REG_SLIP_FLAGS, 32'hFFFF_FFFF);
    check_reg(REG_SLIP_FLAGS, 32'd0, (32'd1 << channels) - 1);

    // Seed registers, arm and park
    spare = channels - 1;
    write_reg(channel_reg(spare, CH_SEED_CODE), 32'h1234_5678);
    check_reg(channel_reg(spare, CH_SEED_CODE), 32'h1234_5678, 32'h7FFF_FFFF);
    write_reg(channel_reg(spare, CH_SEED_CHIP), 32'h0006_5432);
    check_reg(channel_reg(spare, CH_SEED_CHIP), 32'h0006_5432, 32'h0007_7FFF);
    write_reg(channel_reg(spare, CH_SEED_PCODE), 32'h00AB_CDEF);
    check_reg(channel_reg(spare, CH_SEED_PCODE), 32'h00AB_CDEF, 32'h00FF_FFFF);
    write_reg(channel_reg(spare, CH_SEED_RATE), 32'hFEDC_BA98);
    check_reg(channel_reg(spare, CH_SEED_RATE), 32'hFEDC_BA98);
    write_reg(channel_reg(spare, CH_SEED_START), 32'(timebase_now() + 20));
    check_error(CMD_WRITE, channel_reg(spare, CH_COMMAND), 32'd2);
    check_status(spare, STATE_PARKED, 32'd0);
    write_reg(channel_reg(spare, CH_SEED_START), 32'(timebase_now() + 100000));
    write_reg(channel_reg(spare, CH_COMMAND), 32'd2);
    check_status(spare, STATE_ARMED, 32'd0);
    check_error(CMD_WRITE, channel_reg(spare, CH_SEED_L1), 32'd5);
    check_error(CMD_WRITE, channel_reg(spare, CH_COMMAND), 32'd2);
    write_reg(channel_reg(spare, CH_COMMAND), 32'd1);
    check_status(spare, STATE_PARKED, 32'd1);
    write_reg(channel_reg(spare, CH_COMMAND), 32'd1);
    check_status(spare, STATE_PARKED, 32'd2);
    write_reg(channel_reg(spare, CH_SEED_L1), 32'd5);
    check_reg(channel_reg(spare, CH_SEED_L1), 32'd5);

    // Timebase and PPS
    check_timebase("while idle");
    idle_host(3);
    #11.7;
    pps_in = 1'b1;
    pps_tb = timebase_now();
    idle_host(25);
    pps_in = 1'b0;
    read_reg(REG_PPS_TIME, value);
    if (longint'(value) < pps_tb - 8 || longint'(value) > pps_tb)
      fail($sformatf("PPS_TIME reads %0d for a pulse at TB %0d", value, pps_tb));

    // Time mark
    check_mark(40, 6);
    check_mark(1, 20);
    check_mark(0, 20);
    write_reg(REG_MARK_PERIOD, 32'd38192000);
    idle_host(4);
    if (time_mark !== 1'b1)
      fail("time_mark low after MARK_PERIOD restarted the count");

    // Quiet window for idle power
    mark_rise.delete();
    mark_fall.delete();
    idle_host(10);
    tx_forbidden = 1'b1;
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    wait_samples(8000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    tx_forbidden = 1'b0;
    if (mark_rise.size() != 0 || mark_fall.size() != 0)
      fail("time_mark moved in the idle window");

    // Counters after the window
    check_timebase("after the idle window");
    check_reg(REG_SAMPLE_OVERRUNS,  32'd0, 32'h0000_FFFF);
    check_reg(REG_LOOP_LATENCY_MAX, 32'd0, 32'h0000_0FFF);
    check_reg(REG_QUEUE_WAIT_MAX,   32'd0, 32'h0000_FFFF);
    check_reg(REG_RECORD_DROPS,     32'd0, 32'h0000_FFFF);
    check_reg(REG_LATE_RATES,       32'd0, 32'h0000_FFFF);
    for (int c = 0; c < channels; c++)
      check_reg(channel_reg(c, CH_STATUS), STATE_PARKED, 32'h0000_0003);
    if (records_total != 0)
      fail($sformatf("%0d records while every channel was parked", records_total));
  endtask

  // ==========================================================================
  // requests: one outstanding request, drops counted
  // ==========================================================================

  task automatic run_requests();
    response_t   response;

    noise_scenario();
    stim_start();
    stim_enabled = 1'b1;
    records_allowed = 1'b0;
    power_on(1'b1);
    set_watchdog(60000);

    // Three requests back to back while the response cannot leave
    ready_mode = 1;
    send_request(CMD_READ,  REG_ID, 32'd0);
    send_request(CMD_WRITE, REG_CONTROL, 32'd0);
    send_request(CMD_READ,  REG_LINK_ID, 32'd0);
    idle_host(100);
    if (host_tx_valid !== 1'b1)
      fail("no response offered while host_tx_ready was low");
    if (responses.size() != 0)
      fail("a response moved while host_tx_ready was low");
    ready_mode = 0;
    wait_response(response);
    if (response.kind != RSP_READ || response.addr != REG_ID || response.data[31:8] != 24'h53_5000)
      fail($sformatf("first response %h %h %h", response.kind, response.addr, response.data));
    idle_host(200);
    if (responses.size() != 0)
      fail($sformatf("%0d responses to dropped requests", responses.size()));
    responses.delete();
    check_reg(REG_REQUEST_DROPS, 32'd2, 32'h0000_FFFF);
    check_reg(REG_CONTROL, 32'd7, 32'h0000_0007);

    // A request that begins while one is outstanding and ends long after it
    send_request(CMD_READ, REG_TIMEBASE, 32'd0);
    idle_host(2);
    send_request(CMD_WRITE, REG_CONTROL, 32'd1, 3, 80);
    if (responses.size() != 1)
      fail($sformatf("%0d responses during the pause of the dropped request", responses.size()));
    send_request(CMD_READ, REG_LINK_ID, 32'd0);
    wait_response(response);
    if (response.kind != RSP_READ || response.addr != REG_TIMEBASE)
      fail($sformatf("response %h %h, expected the TIMEBASE read", response.kind, response.addr));
    wait_response(response);
    if (response.kind != RSP_READ || response.addr != REG_LINK_ID || response.data != LINK_ID_VALUE)
      fail($sformatf("response %h %h %h, expected LINK_ID", response.kind, response.addr, response.data));
    idle_host(100);
    if (responses.size() != 0)
      fail($sformatf("%0d responses to a dropped request", responses.size()));
    responses.delete();
    check_reg(REG_REQUEST_DROPS, 32'd3, 32'h0000_FFFF);
    check_reg(REG_CONTROL, 32'd7, 32'h0000_0007);

    // A first nibble on the edge of the last response nibble is dropped
    ready_mode = 3;
    host_tx_ready = 1'b0;
    send_request(CMD_READ, REG_ID, 32'd0);
    idle_host(60);
    if (host_tx_valid !== 1'b1 || packet_count != 0)
      fail("response not offered whole while host_tx_ready was low");
    host_tx_ready = 1'b1;
    idle_host(11);
    send_request(CMD_READ, REG_LINK_ID, 32'd0);
    ready_mode = 0;
    wait_response(response);
    if (response.kind != RSP_READ || response.addr != REG_ID || response.end_cycle != request_end - 11)
      fail($sformatf("response %h %h ended in cycle %0d, the next request began in cycle %0d",
                     response.kind, response.addr, response.end_cycle, request_end - 11));
    idle_host(100);
    if (responses.size() != 0)
      fail("a request that began on the last response edge was answered");
    responses.delete();
    check_reg(REG_REQUEST_DROPS, 32'd4, 32'h0000_FFFF);

    // Gaps inside requests
    request_gaps = 1;
    for (int i = 0; i < 6; i++) begin
      write_reg(REG_SLIP_THRESHOLD, bench_random());
      check_reg(REG_LINK_ID, LINK_ID_VALUE);
    end
    write_reg(REG_SLIP_THRESHOLD, 32'h0000_1234);
    check_reg(REG_SLIP_THRESHOLD, 32'h0000_1234);
    request_gaps = 0;

    // Responses under a toggling ready
    ready_mode = 2;
    for (int i = 0; i < 8; i++)
      check_reg(REG_SQUARING_TABLE + 12'(i), 32'd256, 32'h0000_FFFF);
    ready_mode = 0;
    check_reg(REG_REQUEST_DROPS, 32'd4, 32'h0000_FFFF);
    check_reg(REG_LINK_STATUS, 32'd0, 32'h0000_0007);

    // Test mode: every clock from host_clk and rst_n straight to the flops
    link_live = 1'b0;
    rst_n     = 1'b0;
    idle_host(2);
    core_running = 1'b0;
    smp_running  = 1'b0;
    test_mode    = 1'b1;
    idle_host(4);

    // The synchronisers are bypassed and the sample domain runs on host_clk,
    // so the TB 0 word is on the pins at the first host_clk edge.
    rst_n      = 1'b1;
    tb_zero_ns = -1.0;
    expect_first_mark(HOST_NS, HOST_NS);
    @(posedge host_clk);
    tb_zero_ns = $realtime;
    idle_host(4);
    link_live = 1'b1;
    check_reg(REG_LINK_ID, LINK_ID_VALUE);
    check_reg(REG_REQUEST_DROPS, 32'd0, 32'h0000_FFFF);
    read_channels();
    write_reg(REG_CONTROL, 32'd5);
    check_reg(REG_CONTROL, 32'd5, 32'h0000_0007);

    // With core_clk and smp_clk stopped, words are captured on every host_clk
    // edge and popped once per frame of three, so the FIFO stays full.
    check_frames("in test mode", 3.0 * HOST_NS, 300);

    rst_n = 1'b0;
    idle_host(2);
    test_mode    = 1'b0;
    core_running = 1'b1;
    smp_running  = 1'b1;
    idle_host(4);
    rst_n = 1'b1;
    note_core_release();
    idle_host(4);
    check_reg(REG_CONTROL, 32'd7, 32'h0000_0007);
  endtask

  // ==========================================================================
  // reset_core: core hold in mid-record, refusals, release
  // ==========================================================================

  // The aborted record: nibbles sent before the abort match the model,
  // the rest are 0xF apart from the one already offered
  task automatic check_aborted(longint abort_cycle);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [63:0] key;
    logic [31:0] words [5];
    logic [3:0]  expected;
    int          r;
    int          first_after;
    for (int j = 0; j < 8; j++) begin
      w0[31 - 4 * j -: 4] = aborted_nibbles[j];
      w1[31 - 4 * j -: 4] = aborted_nibbles[8 + j];
    end
    key = record_key(w0[27:24], w0[31:28], w1);
    if (aborted_cycles[15] > abort_cycle || !expect_lookup.exists(key)) begin
      fail($sformatf("aborted record %h %h is not a record of the model", w0, w1));
      return;
    end
    r = expect_lookup[key];
    for (int i = 0; i < 5; i++)
      words[i] = expect_word(r, 1 + i);
    first_after = 40;
    for (int i = 39; i >= 0; i--)
      if (aborted_cycles[i] > abort_cycle)
        first_after = i;
    note($sformatf("record channel %0d aborted after %0d nibbles", w0[27:24], first_after));
    for (int i = 0; i < 40; i++) begin
      expected = words[i / 8][31 - 4 * (i % 8) -: 4];
      if (i < first_after && aborted_nibbles[i] != expected)
        fail($sformatf("aborted record nibble %0d is %h before the abort, expected %h", i, aborted_nibbles[i], expected));
      if (i > first_after && aborted_nibbles[i] != 4'hF)
        fail($sformatf("aborted record nibble %0d is %h after the abort", i, aborted_nibbles[i]));
      if (i == first_after && aborted_nibbles[i] != 4'hF && aborted_nibbles[i] != expected)
        fail($sformatf("aborted record nibble %0d is %h at the abort", i, aborted_nibbles[i]));
    end
  endtask

  task automatic check_after_core_reset();
    check_reg(REG_LINK_STATUS, 32'd0, 32'h0000_0007);
    check_reg(REG_CONTROL, 32'h0000_0007);
    check_reg(REG_STATS_INTERVAL, 32'd6000, 32'h0000_FFFF);
    check_reg(REG_LOOP_GAINS, LOOP_GAINS_RESET, 32'h00FF_FFFF);
    check_reg(REG_SLIP_FLAGS, 32'd0, (32'd1 << channels) - 1);
    check_reg(REG_RECORD_DROPS, 32'd0, 32'h0000_FFFF);
    check_reg(REG_LOOP_LATENCY_MAX, 32'd0, 32'h0000_0FFF);
    for (int c = 0; c < channels; c++)
      check_status(c, STATE_PARKED, 32'd0);
    check_timebase("after the reset");
  endtask

  // Channel 0 tracks satellite 0 again, and its first dump raises no slip
  task automatic reseed_after_reset();
    logic [31:0] start;
    start = 32'(timebase_now() + 1500);
    seed_satellite_at(0, 0, start);
    check_status(0, STATE_ARMED, 32'd0);
    alarm_forbidden = 1'b1;
    wait_samples_until(tb_base + longint'(start) + 16);
    check_status(0, STATE_TRACKING, 32'd0);
    wait_samples(epoch_samples(0) + 1500);
    check_reg(REG_SLIP_FLAGS, 32'd0, (32'd1 << channels) - 1);
  endtask

  task automatic run_reset_core();
    response_t response;
    longint    abort_cycle;

    start_scenario("workload", 1'b1);
    lossy = 1'b1;
    smp_running = 1'b1;
    set_watchdog(21 * epoch_samples(0) + 120000);

    // Stall the first record part way through
    wait_record_start(21 * epoch_samples(0));
    ready_mode = 2;
    while (packet_count < 20)
      @(negedge host_clk);
    ready_mode = 1;
    idle_host(60);

    // Core hold while the record is stalled and more are queued
    send_request(CMD_RESET, 12'h000, 32'd1);
    abort_cycle = request_end + 1;
    idle_host(20);
    if (host_tx_valid !== 1'b1)
      fail("host_tx_valid fell while the stalled record waited for host_tx_ready");
    if (time_mark !== 1'b0 || slip_alarm !== 1'b0)
      fail($sformatf("time_mark %b slip_alarm %b while the core is held", time_mark, slip_alarm));
    aborts_allowed = 1'b1;
    ready_mode = 0;
    wait_response(response);
    if (response.kind != RSP_RESET || response.data != 32'd1)
      fail($sformatf("reset request answered %h %h", response.kind, response.data));
    if (records_aborted != 1)
      fail($sformatf("%0d aborted records, expected one", records_aborted));
    else
      check_aborted(abort_cycle);
    aborts_allowed  = 1'b0;
    records_allowed = 1'b0;

    // Refusals while held
    expect_access(CMD_READ,  REG_TIMEBASE, 32'd0, RSP_REFUSED, 32'd0);
    expect_access(CMD_WRITE, REG_CONTROL, 32'd0, RSP_REFUSED, 32'd0);
    expect_access(CMD_READ,  channel_reg(0, CH_STATUS), 32'd0, RSP_REFUSED, 32'd0);
    check_reg(REG_LINK_STATUS, 32'h0000_0005, 32'h0000_0007);
    check_reg(REG_LINK_ID, LINK_ID_VALUE);
    wait_samples(3000);
    expect_access(CMD_WRITE, channel_reg(0, CH_COMMAND), 32'd1, RSP_REFUSED, 32'd0);

    // Release with core_clk stopped. The core reset cannot end without core
    // clock edges, so the domain must still read as in reset and be refused.
    // smp_clk stops as well, so the sample FIFO restarts as a unit.
    core_running = 1'b0;
    smp_running  = 1'b0;
    idle_host(2);
    send_request(CMD_RESET, 12'h000, 32'd0);
    @(posedge host_clk);
    note_core_release();
    @(negedge host_clk);
    wait_response(response);
    if (response.kind != RSP_RESET || response.data != 32'd0)
      fail($sformatf("release answered %h %h", response.kind, response.data));
    check_reg(REG_LINK_STATUS, 32'h0000_0004, 32'h0000_0007);
    expect_access(CMD_READ, REG_TIMEBASE, 32'd0, RSP_REFUSED, 32'd0);
    check_reg(REG_LINK_STATUS, 32'h0000_0004, 32'h0000_0007);

    // Clocks back. The release takes two core edges, so the first
    // LINK_STATUS read must find bit 2 clear, and the next access is served.
    core_running = 1'b1;
    smp_running  = 1'b1;
    check_reg(REG_LINK_STATUS, 32'd0, 32'h0000_0007);
    write_reg(channel_reg(0, CH_SEED_CODE), 32'h0123_4567);
    check_after_core_reset();
    reseed_after_reset();
  endtask

  // ==========================================================================
  // reset_sample: sample hold while channels track
  // ==========================================================================

  task automatic run_reset_sample();
    response_t   response;
    logic [31:0] held;
    logic [31:0] again;
    logic [31:0] value;
    longint      release_pin;
    longint      earlier;

    start_scenario("workload", 1'b1);
    lossy = 1'b1;
    smp_running = 1'b1;
    set_watchdog(40000);
    wait_samples_until(epoch_samples(0) + 800);
    check_all_states(STATE_TRACKING);
    check_timebase("before the sample hold");

    // Hold
    reset_request(32'd2);
    idle_host(20);
    read_reg(REG_TIMEBASE, held);
    idle_host(100);
    read_reg(REG_TIMEBASE, again);
    if (held != again)
      fail($sformatf("TIMEBASE moved from %0d to %0d while the sample domain was held", held, again));
    check_reg(REG_LINK_STATUS, 32'h0000_0002, 32'h0000_0007);
    check_all_states(STATE_TRACKING);
    check_reg(REG_CONTROL, scenario[10], 32'h0000_0007);
    check_reg(REG_SAMPLE_OVERRUNS, 32'd0, 32'h0000_FFFF);

    // Release, then a timebase read as the first access
    send_request(CMD_RESET, 12'h000, 32'd0);
    @(posedge host_clk);
    note_sample_release(1'b0);
    release_pin = pin_index;
    @(negedge host_clk);
    wait_response(response);
    if (response.kind != RSP_RESET || response.data != 32'd0)
      fail($sformatf("release answered %h %h", response.kind, response.data));
    read_reg(REG_TIMEBASE, value);
    if (value < again || longint'(value) > longint'(again) + (pin_index - release_pin))
      fail($sformatf("TIMEBASE %0d after release, held at %0d, %0d samples at the pins since",
                     value, again, pin_index - release_pin));
    earlier = pin_index;
    idle_host(200);
    read_reg(REG_TIMEBASE, held);
    if (longint'(held - value) < (pin_index - earlier) - 12 || longint'(held - value) > (pin_index - earlier) + 4)
      fail($sformatf("TIMEBASE advanced by %0d while %0d samples reached the pins", held - value, pin_index - earlier));
    check_reg(REG_LINK_STATUS, 32'd0, 32'h0000_0007);
    check_all_states(STATE_TRACKING);
    check_reg(REG_SAMPLE_OVERRUNS, 32'd0, 32'h0000_FFFF);
    wait_samples(3000);
    check_reg(REG_SAMPLE_OVERRUNS, 32'd0, 32'h0000_FFFF);
  endtask

  // ==========================================================================
  // reset_link: link reset pulse as the first records are written
  // ==========================================================================

  task automatic run_reset_link();
    response_t response;
    logic [31:0] value;
    longint    pulse_end;
    int        after;
    int        missing;

    start_scenario("workload", 1'b1);
    lossy = 1'b1;
    smp_running = 1'b1;
    set_watchdog(21 * epoch_samples(0) + 60000);
    write_reg(REG_MARK_PERIOD, 32'd1000);

    // One dropped request beforehand
    ready_mode = 1;
    send_request(CMD_READ, REG_ID, 32'd0);
    send_request(CMD_READ, REG_CONTROL, 32'd0);
    ready_mode = 0;
    wait_response(response);
    idle_host(60);
    if (responses.size() != 0)
      fail("a dropped request was answered");
    responses.delete();
    check_reg(REG_REQUEST_DROPS, 32'd1, 32'h0000_FFFF);

    // Reset the link as the twentieth epoch's dumps are processed
    while (epochs[0] < 20)
      @(negedge host_clk);
    if (records_total != 0)
      fail("records before the twentieth epoch");
    send_request(CMD_RESET, 12'h000, 32'd4);
    wait_response(response);
    if (response.kind != RSP_RESET || response.data != 32'd4)
      fail($sformatf("link reset answered %h %h", response.kind, response.data));
    quiet_from = response.end_cycle + 1;
    quiet_to   = response.end_cycle + 16;
    pulse_end  = quiet_to;

    // A request whose first nibble falls in the first cycle after the pulse
    repeat (16) @(negedge host_clk);
    if (host_cycle != pulse_end)
      fail($sformatf("bench lost step: host cycle %0d, pulse ends in %0d", host_cycle, pulse_end));
    expect_access(CMD_READ, REG_REQUEST_DROPS, 32'd0, RSP_READ, 32'd0);
    check_reg(REG_LINK_STATUS, 32'd0, 32'h0000_0007);
    check_reg(REG_MARK_PERIOD, 32'd1000);
    check_reg(REG_CONTROL, scenario[10], 32'h0000_0007);
    check_all_states(STATE_TRACKING);

    // Delivered records are whole and exact
    wait_samples_until(epoch_index[0] + 3000);
    after = 0;
    foreach (record_log[i])
      if (record_log[i].end_cycle > pulse_end)
        after++;
    if (after == 0)
      fail("no record delivered after the link reset");
    read_reg(REG_RECORD_DROPS, value);
    compare_limit = 32'(timebase_now());
    missing = missing_records(1'b0);
    note($sformatf("link reset: %0d records before, %0d after, %0d missing, RECORD_DROPS %0d",
                   records_total - after, after, missing, value[15:0]));
    if (int'(value[15:0]) > missing)
      fail($sformatf("RECORD_DROPS %0d exceeds the %0d records lost", value[15:0], missing));
    if (record_mismatches != 0)
      fail($sformatf("%0d records differed from the model", record_mismatches));
  endtask

  // ==========================================================================
  // reset_por: rst_n in mid-response
  // ==========================================================================

  task automatic run_reset_por();
    int wait_cycles;

    start_scenario("workload", 1'b1);
    lossy = 1'b1;
    smp_running = 1'b1;
    set_watchdog(epoch_samples(0) * 4 + 40000);
    wait_samples_until(epoch_samples(0) + 800);
    check_all_states(STATE_TRACKING);

    // rst_n while a response is on the wire
    send_request(CMD_READ, REG_TIMEBASE, 32'd0);
    wait_cycles = 0;
    while (!(packet_count >= 5 && packet_length == 12) && wait_cycles < 400) begin
      @(negedge host_clk);
      wait_cycles++;
    end
    if (wait_cycles == 400)
      fail("the response never started");
    #7.7;
    rst_n     = 1'b0;
    link_live = 1'b0;
    #9.0;
    reset_outputs = 1'b1;
    #300.0;
    reset_outputs = 1'b0;
    responses.delete();
    if (cut_packets != 1)
      fail($sformatf("%0d packets cut by rst_n, expected one", cut_packets));
    #11.3;
    rst_n = 1'b1;
    note_core_release();
    records_allowed = 1'b0;

    // First nibble in the third host_clk edge after rst_n rises
    @(posedge host_clk);
    @(posedge host_clk);
    @(negedge host_clk);
    link_live = 1'b1;
    expect_access(CMD_READ, REG_LINK_ID, 32'd0, RSP_READ, LINK_ID_VALUE);
    read_channels();
    check_after_core_reset();
    check_reg(REG_REQUEST_DROPS, 32'd0, 32'h0000_FFFF);
    check_reg(REG_SAMPLE_OVERRUNS, 32'd0, 32'h0000_FFFF);
    check_reg(REG_MARK_PERIOD, 32'd38192000);
    reseed_after_reset();
  endtask

  // ==========================================================================
  // record_full: buffer overflow with host_tx_ready low, then toggling
  // ==========================================================================

  localparam int BUFFER_RECORDS = 512 / 5;

  task automatic wait_tb(longint target);
    wait_samples_until(tb_base + target);
  endtask

  // Expected records with times in [first, last] that never arrived
  function automatic int missing_between(longint first, longint last);
    int missing;
    missing = 0;
    for (int r = 0; r < expect_total; r++)
      if (!expect_seen[r] && longint'(expect_time(r)) >= first && longint'(expect_time(r)) <= last)
        missing++;
    return missing;
  endfunction

  task automatic run_record_full();
    logic [31:0] value;
    longint      times [$];
    longint      full_time;
    longint      held_first;
    longint      held_last;
    longint      late_first;
    longint      late_last;
    int          held_made;
    int          held_drops;
    int          early_missing;
    int          held_missing;
    int          late_made;
    int          late_missing;
    int          missing;
    int          quiet;

    start_scenario("record_full", 1'b1);
    check_every_channel();
    lossy = 1'b1;

    // Overflow batch and late batch
    for (int r = 0; r < expect_total; r++)
      times.push_back(longint'(expect_time(r)));
    times.sort();
    if (times.size() <= BUFFER_RECORDS) begin
      fail($sformatf("the case lists %0d records and %0d fit in the buffer", times.size(), BUFFER_RECORDS));
      return;
    end
    full_time  = times[BUFFER_RECORDS];
    held_first = full_time;
    held_last  = full_time;
    late_first = -1;
    late_last  = -1;
    held_made  = 0;
    late_made  = 0;
    foreach (times[i])
      if (times[i] <= full_time + 1000) begin
        held_made++;
        if (times[i] >= full_time - 1000 && times[i] < held_first)
          held_first = times[i];
        if (times[i] > held_last)
          held_last = times[i];
      end else if (late_first < 0 || times[i] <= late_first + 1000) begin
        if (late_first < 0)
          late_first = times[i];
        late_last = times[i];
        late_made++;
      end
    if (late_first < 0) begin
      fail("the case lists no record after the one that overflows the buffer");
      return;
    end
    note($sformatf("record buffer: %0d records by TB %0d, record %0d at TB %0d overflows, %0d more from TB %0d",
                   held_made, held_last, BUFFER_RECORDS + 1, full_time, late_made, late_first));
    set_watchdog(late_last + 40000);

    // Link held until the overflow batch is written
    ready_mode    = 1;
    host_tx_ready = 1'b0;
    smp_running   = 1'b1;
    wait_tb(held_last + 2000);
    if (records_total != 0)
      fail($sformatf("%0d records moved while host_tx_ready was low", records_total));
    if (host_tx_valid !== 1'b1)
      fail("no record offered with the buffer full");

    // First drops, answered behind the record on the pins
    ready_mode = 2;
    read_reg(REG_RECORD_DROPS, value);
    held_drops = int'(value[15:0]);
    note($sformatf("RECORD_DROPS %0d after %0d records behind host_tx_ready low", held_drops, held_made));
    if (held_drops == 0)
      fail($sformatf("the record buffer never overflowed: %0d records made, %0d fit", held_made, BUFFER_RECORDS));
    else if (held_drops > held_made - BUFFER_RECORDS)
      fail($sformatf("RECORD_DROPS %0d after %0d records, but %0d fit", held_drops, held_made, BUFFER_RECORDS));

    // Two records out, then stalled again so that the late batch meets a
    // nearly full buffer while port B is reading
    while (records_total < 2)
      @(negedge host_clk);
    ready_mode    = 1;
    host_tx_ready = 1'b0;
    wait_tb(late_first - 20);
    ready_mode = 5;

    // Drain to a quiet link
    wait_tb(late_last + 2000);
    quiet = 0;
    while (quiet < 64) begin
      @(negedge host_clk);
      quiet = (host_tx_valid === 1'b1) ? 0 : quiet + 1;
    end
    read_reg(REG_RECORD_DROPS, value);
    compare_limit = 32'(timebase_now());

    // Drops account for every record lost, batch by batch
    missing       = missing_records(1'b0);
    early_missing = missing_between(0, held_first - 1);
    held_missing  = missing_between(held_first, held_last);
    late_missing  = missing_between(late_first, late_last);
    note($sformatf("records: %0d delivered, %0d missing (%0d of the overflow batch, %0d of the late batch), RECORD_DROPS %0d",
                   records_total, missing, held_missing, late_missing, value[15:0]));
    if (early_missing != 0)
      fail($sformatf("%0d records made before the buffer filled never arrived", early_missing));
    if (int'(value[15:0]) != missing)
      fail($sformatf("RECORD_DROPS %0d, but %0d records are missing", value[15:0], missing));
    if (held_missing != held_drops)
      fail($sformatf("%0d records of the overflow batch missing, RECORD_DROPS rose by %0d", held_missing, held_drops));
    if (late_missing != int'(value[15:0]) - held_drops)
      fail($sformatf("%0d records of the late batch missing, RECORD_DROPS rose by %0d",
                     late_missing, int'(value[15:0]) - held_drops));
    if (late_missing == late_made)
      fail("no record of the late batch arrived");
    if (record_mismatches != 0)
      fail($sformatf("%0d records differed from the model", record_mismatches));
    if (packet_count != 0 || cut_packets != 0)
      fail($sformatf("packet left open after %0d nibbles, %0d packets cut", packet_count, cut_packets));
    if (value[15:0] == 16'd0)
      fail("the record buffer never overflowed");
  endtask

  // ==========================================================================
  // epochs_park_reseed: coincident epochs, park with the dump queued
  // ==========================================================================

  // Slot c % 3 captures in cycle c % 3 of the frame and its pending bit is
  // set one cycle later. One channel moves into the queue per cycle, lowest
  // first, so channel k is popped k jobs of 30 cycles after channel 0's pop
  // at t = 2, and waits 2 + 30 k - (k % 3) cycles from its own capture.
  function automatic int coincident_wait(int count);
    int longest;
    longest = 0;
    for (int k = 0; k < count; k++)
      if (2 + 30 * k - k % 3 > longest)
        longest = 2 + 30 * k - k % 3;
    return longest;
  endfunction

  task automatic run_epochs_park_reseed();
    code_state_t state;
    logic [31:0] start;
    logic [31:0] value;
    int          parked;
    int          fresh;
    int          group;
    int          seen;
    real         send_at;
    record_t     found [16];
    logic        have [16];
    longint      deadline;

    power_on(1'b0);
    if (!load_scenario("seed_idle"))
      finish_run();
    stim_start();
    stim_enabled = 1'b1;
    compare_on   = 1'b0;
    configure_globals();

    // Every channel but the last on one satellite from the same sample, so
    // that their epochs coincide
    parked = channels - 2;
    fresh  = channels - 1;
    group  = channels - 2;
    start  = 32'd300;
    state  = seed_state(0, start);
    for (int c = 0; c <= parked; c++)
      seed_channel(c, seed_code_word(state), seed_chip_word(state, delay2[0]), 32'(state.pstate),
                   sat_word(0, 12), sat_word(0, 13), sat_word(0, 14), start);
    set_watchdog(24 * epoch_samples(0) + 60000);
    smp_running = 1'b1;

    // Park while the first dump waits behind the others
    while (epochs[0] < 1)
      @(negedge host_clk);
    send_at = epoch_time[0] + 7.5 * SAMPLE_NS + 15.0 * core_period + 350.0 - 11.0 * HOST_NS;
    while ($realtime < send_at)
      @(negedge host_clk);
    write_reg(channel_reg(parked, CH_COMMAND), 32'd1);
    check_status(parked, STATE_PARKED, 32'd1);
    read_reg(REG_QUEUE_WAIT_MAX, value);
    note($sformatf("QUEUE_WAIT_MAX %0d after %0d coincident dumps", value[15:0], parked + 1));
    if (value[15:0] != 16'(coincident_wait(parked + 1)))
      fail($sformatf("QUEUE_WAIT_MAX is %0d after %0d coincident dumps, the queue order gives %0d",
                     value[15:0], parked + 1, coincident_wait(parked + 1)));

    // Reseed it, and a never-used channel, identically
    start = 32'(timebase_now() + 3000);
    seed_satellite_at(0, parked, start);
    seed_satellite_at(0, fresh, start);
    check_status(parked, STATE_ARMED, 32'd1);
    check_status(fresh, STATE_ARMED, 32'd0);
    wait_samples_until(tb_base + longint'(start) + 16);
    check_status(parked, STATE_TRACKING, 32'd1);
    check_status(fresh, STATE_TRACKING, 32'd0);
    for (int c = 0; c < group; c++)
      check_status(c, STATE_TRACKING, 32'd0);

    // Run until both reseeded channels have reported
    deadline = longint'(start) + 21 * epoch_samples(0) + 20000;
    for (int c = 0; c < 16; c++)
      have[c] = 1'b0;
    seen = 0;
    while (!(have[parked] && have[fresh]) && pin_index < deadline) begin
      @(negedge host_clk);
      for (int i = seen; i < record_log.size(); i++)
        if (record_log[i].w0[31:28] == 4'h8 && !have[record_log[i].w0[27:24]]) begin
          found[record_log[i].w0[27:24]] = record_log[i];
          have[record_log[i].w0[27:24]]  = 1'b1;
        end
      seen = record_log.size();
    end
    idle_host(200);
    for (int i = seen; i < record_log.size(); i++)
      if (record_log[i].w0[31:28] == 4'h8 && !have[record_log[i].w0[27:24]]) begin
        found[record_log[i].w0[27:24]] = record_log[i];
        have[record_log[i].w0[27:24]]  = 1'b1;
      end

    // Channels started together report the same record
    for (int c = 0; c < group; c++)
      if (!have[c])
        fail($sformatf("channel %0d sent no 100 Hz record", c));
      else if ({found[c].w0[31:28], found[c].w0[23:0], found[c].w1, found[c].w2, found[c].w3, found[c].w4}
               !== {found[0].w0[31:28], found[0].w0[23:0], found[0].w1, found[0].w2, found[0].w3, found[0].w4})
        fail($sformatf("channel %0d record %h %h %h %h %h differs from channel 0 record %h %h %h %h %h", c,
                       found[c].w0, found[c].w1, found[c].w2, found[c].w3, found[c].w4,
                       found[0].w0, found[0].w1, found[0].w2, found[0].w3, found[0].w4));

    // The reseeded channel shows nothing of its old dump
    if (!have[parked] || !have[fresh])
      fail($sformatf("no 100 Hz record from channel %0d or %0d", parked, fresh));
    else begin
      if (found[parked].w0[23:20] != 4'd1 || found[fresh].w0[23:20] != 4'd0)
        fail($sformatf("generations %0d and %0d in the records of channels %0d and %0d",
                       found[parked].w0[23:20], found[fresh].w0[23:20], parked, fresh));
      if ({found[parked].w0[31:28], found[parked].w0[19:0], found[parked].w1, found[parked].w2, found[parked].w3, found[parked].w4}
          !== {found[fresh].w0[31:28], found[fresh].w0[19:0], found[fresh].w1, found[fresh].w2, found[fresh].w3, found[fresh].w4})
        fail($sformatf("reseeded channel %0d record %h %h %h %h %h differs from fresh channel %0d record %h %h %h %h %h",
                       parked, found[parked].w0, found[parked].w1, found[parked].w2, found[parked].w3, found[parked].w4,
                       fresh, found[fresh].w0, found[fresh].w1, found[fresh].w2, found[fresh].w3, found[fresh].w4));
    end
    check_reg(REG_LATE_RATES, 32'd0, 32'h0000_FFFF);
    check_reg(REG_RECORD_DROPS, 32'd0, 32'h0000_FFFF);
  endtask

  // ==========================================================================
  // seed_idle: one channel seeded from full idle
  // ==========================================================================

  // The lane holds the code state one sample behind the generator and
  // correlates with history tap 3, so channel 0 dumps 5 samples after the
  // generator's epoch.
  localparam int DUMP_OFFSET = 5;
  localparam int DUMP_MARGIN = 8;

  // One edge every 18 sample periods gives about 56 core cycles between pops,
  // enough for the dump sample's pipeline and the rate writes at t = 29 to 31.
  localparam int ISOLATION_GAP = 18;

  int sparse_dumps = 0;

  function automatic void extend_watchdog(real stopped_from);
    watchdog_ns += $realtime - stopped_from;
  endfunction

  // Sparse samples around each predicted dump of channel 0, so that its rate
  // writes reach the lane in empty frames
  task automatic isolate_dumps(longint last_sample);
    longint dump;
    int     seen;
    real    stopped;

    while (1'b1) begin
      seen = epochs[0];
      dump = (seen == 0) ? epoch_samples(0) - 1 : epoch_index[0] + epoch_samples(0);
      dump += DUMP_OFFSET;
      if (dump + DUMP_MARGIN > last_sample)
        return;
      wait_samples_until(dump - DUMP_MARGIN);

      while (pin_index <= dump + DUMP_MARGIN) begin
        @(posedge smp_clk);
        smp_running = 1'b0;
        stopped = $realtime;
        // Raised between two ticks of the clock's 13.09 ns grid, so that the
        // next rising edge keeps its phase
        @(negedge smp_clk);
        #(real'(ISOLATION_GAP - 1) * SAMPLE_NS + 6.5);
        smp_running = 1'b1;
        extend_watchdog(stopped + SAMPLE_NS);
      end

      if (epochs[0] == seen) begin
        fail($sformatf("no epoch of satellite 0 by sample %0d, predicted at %0d", pin_index, dump - DUMP_OFFSET));
        return;
      end
      sparse_dumps++;
    end
  endtask

  // With smp_clk stopped the FIFO drains and every frame is empty. Channel 1
  // shares lane 0 with channel 0, and its arm and park are lane writes.
  task automatic write_lane_stopped(int generation);
    logic [31:0] timebase;
    real         stopped;

    smp_running = 1'b0;
    stopped = $realtime;
    idle_host(50);

    // Every captured word popped
    read_reg(REG_TIMEBASE, timebase);
    if (longint'(timebase) != pin_captured - tb_base - 1)
      fail($sformatf("TIMEBASE %0d with smp_clk stopped, the last word written has TB %0d",
                     timebase, pin_captured - tb_base - 1));

    // Arm and park channel 1
    seed_channel(1, sat_word(0, 15), sat_word(0, 16), sat_word(0, 17), sat_word(0, 12), sat_word(0, 13),
                 sat_word(0, 14), timebase + 32'd50000);
    check_status(1, STATE_ARMED, 32'(generation));
    write_reg(channel_reg(1, CH_COMMAND), 32'd1);
    check_status(1, STATE_PARKED, 32'(generation + 1));
    check_status(0, STATE_TRACKING, 32'd0);

    smp_running = 1'b1;
    extend_watchdog(stopped);
  endtask

  task automatic run_seed_idle();
    power_on(1'b0);
    if (!(load_scenario("seed_idle") && load_expected("seed_idle")))
      finish_run();
    stim_start();
    stim_enabled = 1'b1;
    set_watchdog(longint'(scenario[11]) + 60000);
    configure_globals();
    compare_on    = 1'b1;
    compare_limit = scenario[11];

    // Seed registers first, then the arm with the samples running and every lane gated
    for (int k = 0; k < sats; k++)
      seed_satellite(k, 1'b0);
    smp_running = 1'b1;
    wait_samples_until(100);
    for (int k = 0; k < sats; k++)
      write_reg(channel_reg(int'(sat_word(k, 0)), CH_COMMAND), 32'd2);
    check_all_states(STATE_ARMED);
    wait_samples_until(last_start() + 16);
    check_all_states(STATE_TRACKING);

    // Lane writes in empty frames: rate writes of isolated dumps, and host
    // writes half an epoch before the first, eleventh and twentieth dumps
    fork
      isolate_dumps(longint'(compare_limit) + tb_base);
    join_none
    wait_samples_until(tb_base + epoch_samples(0) / 2);
    write_lane_stopped(0);
    wait_samples_until(tb_base + epoch_samples(0) * 21 / 2);
    write_lane_stopped(1);
    wait_samples_until(tb_base + epoch_samples(0) * 39 / 2);
    write_lane_stopped(2);

    wait_samples_until(longint'(compare_limit) + 2000);
    while (expect_seen_count < expected_up_to(compare_limit) && pin_index < longint'(compare_limit) + 20000)
      @(negedge host_clk);
    note($sformatf("%0d dumps of channel 0 with sparse samples", sparse_dumps));
    if (sparse_dumps < 5)
      fail($sformatf("only %0d dumps of channel 0 with sparse samples", sparse_dumps));
    check_status(1, STATE_PARKED, 32'd3);
    check_reg(REG_RECORD_DROPS, 32'd0, 32'h0000_FFFF);
    check_reg(REG_LATE_RATES, 32'd0, 32'h0000_FFFF);
    compare_summary();
  endtask

  // ==========================================================================
  // slip: half-cycle L1 step, slip record, alarm and flag clearing
  // ==========================================================================

  // Register writes that the scenario places between two dumps, as
  // (TB, address, value) from word 12 on, up to a TB of all ones
  int scenario_write = 0;

  task automatic scenario_writes(longint bound);
    int word;
    word = 12 + 3 * scenario_write;
    while (word + 2 < SCENARIO_HEADER && scenario[word] != 32'hFFFF_FFFF && longint'(scenario[word]) < bound) begin
      wait_samples_until(tb_base + longint'(scenario[word]));
      write_reg(12'(scenario[word + 1]), scenario[word + 2]);
      scenario_write++;
      word += 3;
    end
  endtask

  task automatic run_slip();
    logic [31:0] slips;
    longint      first_slip;

    start_scenario("slip", 1'b1);
    slips      = 32'd0;
    first_slip = -1;
    for (int r = 0; r < expect_total; r++)
      if (expect_kind(r) == 4'hA && expect_time(r) <= compare_limit) begin
        slips[expect_channel(r)] = 1'b1;
        if (first_slip < 0 || longint'(expect_time(r)) < first_slip)
          first_slip = longint'(expect_time(r));
      end
    if (slips == 32'd0) begin
      fail("the slip scenario lists no slip record");
      finish_run();
    end
    for (int lane_number = 0; lane_number < (channels + 2) / 3; lane_number++)
      if (slips[3 * lane_number +: 3] == 3'd0)
        fail($sformatf("the slip scenario lists no slip record in lane %0d", lane_number));

    // STATS_INTERVAL falls from 4 to 2 after the third sample of the
    // interval, so each channel's first statistics record must count four
    for (int r = 0; r < expect_total; r++)
      if (expect_kind(r) == 4'h9 && expect_sequence(r) == 0 && expect_word(r, 1) % 32'h0010_0000 != 32'd4)
        fail($sformatf("the slip scenario's first statistics record of channel %0d has N = %0d",
                       expect_channel(r), expect_word(r, 1) % 32'h0010_0000));
    alarm_with_slips = 1'b1;
    alarm_forbidden  = 1'b1;
    smp_running = 1'b1;
    wait_samples_until(last_start() + 16);
    check_all_states(STATE_TRACKING);

    scenario_writes(first_slip);
    wait_samples_until(first_slip);
    alarm_forbidden = 1'b0;
    scenario_writes(longint'(compare_limit));
    wait_samples_until(longint'(compare_limit) + 2000);
    while (expect_seen_count < expected_up_to(compare_limit) && pin_index < longint'(compare_limit) + 20000)
      @(negedge host_clk);
    compare_summary();

    // Alarm and flags
    if (slip_alarm !== 1'b1)
      fail("slip_alarm low after the slip");
    check_reg(REG_SLIP_FLAGS, slips, (32'd1 << channels) - 1);
    write_reg(REG_SLIP_FLAGS, ~slips);
    check_reg(REG_SLIP_FLAGS, slips, (32'd1 << channels) - 1);
    write_reg(REG_SLIP_FLAGS, slips);
    check_reg(REG_SLIP_FLAGS, 32'd0, (32'd1 << channels) - 1);
    idle_host(2);
    if (slip_alarm !== 1'b0)
      fail("slip_alarm high after SLIP_FLAGS was cleared");
  endtask

  // ==========================================================================
  // overrun: core_clk too slow for the sample rate
  // ==========================================================================

  localparam real OVERRUN_CORE_NS = 9.5;

  task automatic run_overrun();
    logic [31:0] timebase;
    logic [31:0] overruns;
    longint      written;

    // Frames of three 9.5 ns cycles come at 35.1 MHz against 38.19 MHz of
    // samples, so about one word in twelve finds the FIFO full.
    @(negedge host_clk);
    core_half = OVERRUN_CORE_NS / 2.0;
    note($sformatf("core_clk period %0.3f ns", OVERRUN_CORE_NS));
    noise_scenario();
    stim_start();
    stim_enabled    = 1'b1;
    records_allowed = 1'b0;
    power_on(1'b1);
    set_watchdog(40000);

    // A full FIFO gives a word to every frame
    wait_samples(20000);
    check_frames("with the FIFO full", 3.0 * OVERRUN_CORE_NS, 400);

    // Samples stopped and the FIFO drained
    smp_running = 1'b0;
    idle_host(40);
    read_reg(REG_TIMEBASE, timebase);
    read_reg(REG_SAMPLE_OVERRUNS, overruns);
    idle_host(20);
    check_reg(REG_TIMEBASE, timebase);

    // The word of the last edge is still in the capture register. Every
    // earlier word was either popped or counted as an overrun.
    written = pin_captured - tb_base;
    note($sformatf("%0d words written or dropped, TIMEBASE %0d, SAMPLE_OVERRUNS %0d",
                   written, timebase, overruns[15:0]));
    if (overruns[15:0] == 16'd0)
      fail("no overrun with frames slower than the samples");
    if (longint'(overruns[15:0]) != written - longint'(timebase) - 1)
      fail($sformatf("SAMPLE_OVERRUNS %0d, but %0d words were captured and %0d popped",
                     overruns[15:0], written, longint'(timebase) + 1));
    check_reg(REG_SAMPLE_OVERRUNS, overruns, 32'h0000_FFFF);

    // Stalled core: the FIFO takes exactly eight words
    core_half = core_period / 2.0;
    sample_edges(3);
    for (int residue = 0; residue < 4; residue++)
      check_stalled_fill(residue);
  endtask

  // Exactly count rising smp_clk edges, then the clock stops low
  task automatic sample_edges(int count);
    smp_running = 1'b1;
    repeat (count) @(posedge smp_clk);
    smp_running = 1'b0;
    @(negedge smp_clk);
    @(negedge host_clk);
  endtask

  // The write side sees the read pointer only on smp_clk edges, so single
  // edges with the core running first bring its view up to date, and they
  // step the popped count to the wanted value modulo 4. Nine edges with
  // core_clk stopped then offer nine words to the empty FIFO (the one left in
  // the capture register and eight new ones).
  task automatic check_stalled_fill(int residue);
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] overruns;
    logic [31:0] counted;
    int          steps;

    read_reg(REG_TIMEBASE, earlier);
    steps = 0;
    while ((earlier + 1) % 4 != residue && steps < 16) begin
      sample_edges(1);
      idle_host(4);
      read_reg(REG_TIMEBASE, earlier);
      steps++;
    end
    read_reg(REG_SAMPLE_OVERRUNS, overruns);

    core_running = 1'b0;
    idle_host(1);
    sample_edges(9);
    core_running = 1'b1;
    idle_host(20);

    read_reg(REG_TIMEBASE, later);
    read_reg(REG_SAMPLE_OVERRUNS, counted);
    note($sformatf("core stalled after %0d words: %0d popped afterwards, %0d overruns",
                   earlier + 1, later - earlier, counted[15:0] - overruns[15:0]));
    if (later - earlier != 32'd8 || counted[15:0] - overruns[15:0] != 16'd1)
      fail($sformatf("nine words into the empty FIFO of eight after %0d popped: %0d popped, %0d overruns",
                     earlier + 1, later - earlier, counted[15:0] - overruns[15:0]));
  endtask
