// ----------------------------------------------------------------------------
// config_regs.sv : register map, channel commands, status
// ----------------------------------------------------------------------------
module config_regs
  import sora_pkg::*;
#(
  parameter int CHANNELS = 9,
  parameter int LANES    = (CHANNELS + 2) / 3
) (
  input  logic                  core_clk,
  input  logic                  rst_core_n,
  input  logic                  clock_gate_test,
  input  logic                  req_valid,
  input  logic [47:0]           req_data,
  output logic                  req_pop,
  output logic                  resp_push,
  output logic [47:0]           resp_data,
  input  logic                  resp_full,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [3:0]            wr_lane,
  output logic [1:0]            wr_slot,
  output logic [3:0]            wr_field,
  output logic [31:0]           wr_data,
  output logic [3:0]            wr_gen,
  output logic                  park_valid,
  output logic [3:0]            park_channel,
  output logic [4*CHANNELS-1:0] generation,
  output logic                  any_active,
  input  logic [CHANNELS-1:0]   tracking,
  input  logic [31:0]           timebase,
  input  logic [31:0]           pps_time,
  input  logic [15:0]           sample_overruns,
  input  logic [11:0]           loop_latency_max,
  input  logic [15:0]           queue_wait_max,
  input  logic [15:0]           record_drops,
  input  logic [LANES-1:0]      late_rate,
  input  logic                  slip_set_valid,
  input  logic [3:0]            slip_set_channel,
  output logic                  slip_alarm,
  output logic [2:0]            control,
  output logic [15:0]           stats_interval,
  output logic [31:0]           mark_period,
  output logic                  mark_restart,
  output logic [31:0]           slip_threshold,
  output logic [3:0]            slip_spacing,
  output logic [23:0]           loop_gains,
  output logic [11:0]           filter_gains,
  output logic [255:0]          squaring_table,
  input  logic [3:0]            seed_channel,
  output logic [31:0]           seed_l1_rate,
  output logic [31:0]           seed_l2_rate,
  output logic [31:0]           seed_code_rate
);

  localparam logic [3:0]  RESPONSE_WRITE = 4'h1;
  localparam logic [3:0]  RESPONSE_READ  = 4'h2;
  localparam logic [3:0]  RESPONSE_ERROR = 4'h5;
  localparam logic [31:0] ID_VALUE       = 32'h5350_0000 + 32'(CHANNELS);
  localparam logic [31:0] ARM_MARGIN     = 32'd64;

  // Global register indices
  localparam logic [4:0] INDEX_ID               = 5'h00;
  localparam logic [4:0] INDEX_CONTROL          = 5'h01;
  localparam logic [4:0] INDEX_TIMEBASE         = 5'h02;
  localparam logic [4:0] INDEX_PPS_TIME         = 5'h03;
  localparam logic [4:0] INDEX_STATS_INTERVAL   = 5'h04;
  localparam logic [4:0] INDEX_MARK_PERIOD      = 5'h05;
  localparam logic [4:0] INDEX_SLIP_THRESHOLD   = 5'h06;
  localparam logic [4:0] INDEX_SLIP_FLAGS       = 5'h07;
  localparam logic [4:0] INDEX_LOOP_GAINS       = 5'h08;
  localparam logic [4:0] INDEX_FILTER_GAINS     = 5'h09;
  localparam logic [4:0] INDEX_SAMPLE_OVERRUNS  = 5'h0A;
  localparam logic [4:0] INDEX_LOOP_LATENCY_MAX = 5'h0B;
  localparam logic [4:0] INDEX_QUEUE_WAIT_MAX   = 5'h0C;
  localparam logic [4:0] INDEX_RECORD_DROPS     = 5'h0D;
  localparam logic [4:0] INDEX_LATE_RATES       = 5'h0E;
  localparam logic [4:0] INDEX_SLIP_SPACING     = 5'h0F;

  // Channel register offsets, seeds are 2 to 8
  localparam logic [3:0] OFFSET_COMMAND    = 4'd0;
  localparam logic [3:0] OFFSET_STATUS     = 4'd1;
  localparam logic [3:0] OFFSET_SEED_FIRST = 4'd2;
  localparam logic [3:0] OFFSET_SEED_START = 4'd8;
  localparam int         SEEDS             = 7;
  localparam int         SEED_L1_RATE      = 3;
  localparam int         SEED_L2_RATE      = 4;
  localparam int         SEED_CODE_RATE    = 5;
  localparam int         SEED_START        = 6;

  localparam logic [31:0] SEED_MASK [SEEDS] = '{
    32'h7FFF_FFFF,
    32'h0007_7FFF,
    32'h00FF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF
  };

  // ==========================================================================
  // Request sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_CHECK,
    STATE_EXECUTE,
    STATE_LANE_WRITE,
    STATE_RESPOND
  } state_t;

  logic [3:0]  channel;
  logic [3:0]  offset;
  logic [4:0]  global_index;
  logic        global_address;
  logic        global_writable;
  logic        channel_address;
  logic        command_address;
  logic        seed_address;
  logic        park_command;
  logic        arm_command;
  logic        channel_active;
  logic        channel_tracking;
  logic [3:0]  channel_generation;
  logic [31:0] channel_value;
  logic [31:0] global_value;
  logic        channel_active_bits [CHANNELS];
  logic [3:0]  generation_bank [CHANNELS];
  logic [31:0] seed_value [CHANNELS][SEEDS];

  state_t      state;
  state_t      state_next;
  logic [3:0]  request_command;
  logic [11:0] request_address;
  logic [31:0] request_word;
  logic        request_write;
  logic        accept;
  logic        accept_next;
  logic        arm_late;
  logic        arm_late_seen;
  logic        granted;
  logic        response_ok;
  logic [31:0] decode_value;
  logic [31:0] read_value;
  logic        forward;
  logic        execute_write;
  logic        sequence_clk;
  logic [2:0]  replay_step;
  logic        replay_arm;
  logic        replay_done;
  logic [31:0] replay_value;
  logic        request_clk;
  logic        decode_clk;

  assign req_pop       = state == STATE_IDLE && req_valid;
  assign request_write = request_command == 4'h1;
  assign execute_write = state == STATE_EXECUTE && granted && request_write;

  // Parent gate
  logic register_clk;

  // The enable must cover the enable of every gate below, because an edge
  // stopped here is lost to all of them.
  clock_gate u_register_gate (
    .clk         (core_clk),
    .enable      (req_valid || state != STATE_IDLE || slip_set_valid || |late_rate),
    .test_enable (clock_gate_test),
    .gated_clk   (register_clk)
  );

  clock_gate u_sequence_gate (
    .clk         (register_clk),
    .enable      (req_valid || state != STATE_IDLE),
    .test_enable (clock_gate_test),
    .gated_clk   (sequence_clk)
  );

  clock_gate u_request_gate (
    .clk         (register_clk),
    .enable      (req_pop),
    .test_enable (clock_gate_test),
    .gated_clk   (request_clk)
  );

  clock_gate u_decode_gate (
    .clk         (register_clk),
    .enable      (state == STATE_DECODE),
    .test_enable (clock_gate_test),
    .gated_clk   (decode_clk)
  );

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (req_valid) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        state_next = STATE_CHECK;
      end
      STATE_CHECK: begin
        state_next = STATE_EXECUTE;
      end
      STATE_EXECUTE: begin
        state_next = forward ? STATE_LANE_WRITE : STATE_RESPOND;
      end
      STATE_LANE_WRITE: begin
        if (wr_ready && (!replay_arm || replay_done)) begin
          state_next = STATE_RESPOND;
        end
      end
      default: begin
        if (!resp_full) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge sequence_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state         <= STATE_IDLE;
      replay_step   <= 3'd0;
      arm_late_seen <= 1'b0;
      park_valid    <= 1'b0;
      response_ok   <= 1'b0;
    end else begin
      state         <= state_next;
      if (state != STATE_LANE_WRITE) begin
        replay_step <= 3'd0;
      end else if (wr_ready && replay_arm && !replay_done) begin
        replay_step <= replay_step + 3'd1;
      end
      arm_late_seen <= arm_late;
      park_valid    <= execute_write && command_address && park_command;
      if (state == STATE_EXECUTE) begin
        response_ok <= granted;
      end
    end
  end

  always_ff @(posedge request_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_command <= 4'h0;
      request_address <= 12'h000;
      request_word    <= 32'd0;
    end else begin
      request_command <= req_data[47:44];
      request_address <= req_data[43:32];
      request_word    <= req_data[31:0];
    end
  end

  always_ff @(posedge decode_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accept       <= 1'b0;
      decode_value <= 32'd0;
    end else begin
      accept       <= accept_next;
      decode_value <= read_value;
    end
  end

  // Response
  logic [3:0]  response_type;
  logic [31:0] response_word;

  assign response_type = !response_ok  ? RESPONSE_ERROR
                       : request_write ? RESPONSE_WRITE
                       :                 RESPONSE_READ;
  assign response_word = response_ok && !request_write ? decode_value : 32'd0;
  assign resp_push     = state == STATE_RESPOND && !resp_full;
  assign resp_data     = {response_type, request_address, response_word};

  // ==========================================================================
  // Address decode
  // ==========================================================================
  assign channel         = request_address[7:4];
  assign offset          = request_address[3:0];
  assign global_index    = request_address[4:0];
  assign global_address  = request_address[11:5] == 7'd0;
  assign channel_address = request_address[11:8] == 4'h1 && channel < 4'(CHANNELS)
                           && offset <= OFFSET_SEED_START;
  assign command_address = channel_address && offset == OFFSET_COMMAND;
  assign seed_address    = channel_address && offset >= OFFSET_SEED_FIRST;
  assign park_command    = request_word == 32'd1;
  assign arm_command     = request_word == 32'd2;

  always_comb begin
    case (global_index)
      INDEX_CONTROL, INDEX_STATS_INTERVAL, INDEX_MARK_PERIOD, INDEX_SLIP_THRESHOLD,
      INDEX_SLIP_FLAGS, INDEX_LOOP_GAINS, INDEX_FILTER_GAINS, INDEX_SLIP_SPACING:
        global_writable = 1'b1;
      default:
        global_writable = global_index[4];
    endcase
  end

  // Addressed channel
  always_comb begin
    channel_active     = 1'b0;
    channel_tracking   = 1'b0;
    channel_generation = 4'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 4'(c)) begin
        channel_active     = channel_active_bits[c];
        channel_tracking   = tracking[c];
        channel_generation = generation_bank[c];
      end
    end
  end

  // A start fewer than 64 samples ahead could reach the lane too late. The
  // check takes a cycle of its own on SEED_START, which the read path has
  // already registered in decode_value.
  assign arm_late = $signed(decode_value - timebase) < $signed(ARM_MARGIN);
  assign granted  = accept && !(command_address && arm_command && arm_late_seen);

  always_comb begin
    if (request_write) begin
      accept_next = (global_address && global_writable)
                    || (command_address && park_command)
                    || (command_address && arm_command && !channel_active)
                    || (seed_address && !channel_active);
    end else begin
      accept_next = global_address || (channel_address && offset != OFFSET_COMMAND);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [2:0]  control_bits;
  logic [15:0] stats_interval_bits;
  logic [31:0] mark_period_bits;
  logic [31:0] slip_threshold_bits;
  logic [23:0] loop_gains_bits;
  logic [11:0] filter_gains_bits;
  logic [3:0]  slip_spacing_bits;
  logic [15:0] squaring_bits [16];
  logic [CHANNELS-1:0] slip_flags;
  logic [15:0] late_rates;
  logic [1:0]  channel_state;

  always_comb begin
    case (global_index)
      INDEX_ID:               global_value = ID_VALUE;
      INDEX_CONTROL:          global_value = {29'd0, control_bits};
      INDEX_TIMEBASE:         global_value = timebase;
      INDEX_PPS_TIME:         global_value = pps_time;
      INDEX_STATS_INTERVAL:   global_value = {16'd0, stats_interval_bits};
      INDEX_MARK_PERIOD:      global_value = mark_period_bits;
      INDEX_SLIP_THRESHOLD:   global_value = slip_threshold_bits;
      INDEX_SLIP_FLAGS:       global_value = 32'(slip_flags);
      INDEX_LOOP_GAINS:       global_value = {8'd0, loop_gains_bits};
      INDEX_FILTER_GAINS:     global_value = {20'd0, filter_gains_bits};
      INDEX_SAMPLE_OVERRUNS:  global_value = {16'd0, sample_overruns};
      INDEX_LOOP_LATENCY_MAX: global_value = {20'd0, loop_latency_max};
      INDEX_QUEUE_WAIT_MAX:   global_value = {16'd0, queue_wait_max};
      INDEX_RECORD_DROPS:     global_value = {16'd0, record_drops};
      INDEX_LATE_RATES:       global_value = {16'd0, late_rates};
      INDEX_SLIP_SPACING:     global_value = {28'd0, slip_spacing_bits};
      default:                global_value = {16'd0, squaring_bits[global_index[3:0]]};
    endcase
  end

  // CH_STATUS state 2 once the lane has loaded the seed
  always_comb begin
    if (!channel_active) begin
      channel_state = 2'd0;
    end else if (channel_tracking) begin
      channel_state = 2'd2;
    end else begin
      channel_state = 2'd1;
    end
  end

  // A read of CH_COMMAND is refused, so its slot carries SEED_START for an arm
  always_comb begin
    channel_value = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 4'(c) && offset == OFFSET_COMMAND) begin
        channel_value = seed_value[c][SEED_START];
      end
      for (int k = 0; k < SEEDS; k++) begin
        if (channel == 4'(c) && offset == OFFSET_SEED_FIRST + 4'(k)) begin
          channel_value = seed_value[c][k];
        end
      end
    end
    if (offset == OFFSET_STATUS) begin
      channel_value = {20'd0, channel_generation, 6'd0, channel_state};
    end
  end

  assign read_value = global_address ? global_value : channel_value;

  // ==========================================================================
  // Global registers
  // ==========================================================================
  logic control_write;
  logic stats_interval_write;
  logic mark_period_write;
  logic slip_threshold_write;
  logic loop_gains_write;
  logic filter_gains_write;
  logic slip_spacing_write;
  logic slip_flags_write;
  logic control_clk;
  logic stats_interval_clk;
  logic mark_period_clk;
  logic slip_threshold_clk;
  logic loop_gains_clk;
  logic filter_gains_clk;
  logic slip_spacing_clk;

  assign control_write        = execute_write && global_address && global_index == INDEX_CONTROL;
  assign stats_interval_write = execute_write && global_address && global_index == INDEX_STATS_INTERVAL;
  assign mark_period_write    = execute_write && global_address && global_index == INDEX_MARK_PERIOD;
  assign slip_threshold_write = execute_write && global_address && global_index == INDEX_SLIP_THRESHOLD;
  assign loop_gains_write     = execute_write && global_address && global_index == INDEX_LOOP_GAINS;
  assign filter_gains_write   = execute_write && global_address && global_index == INDEX_FILTER_GAINS;
  assign slip_spacing_write   = execute_write && global_address && global_index == INDEX_SLIP_SPACING;
  assign slip_flags_write     = execute_write && global_address && global_index == INDEX_SLIP_FLAGS;

  // The mark counter restarts on the edge that loads the new period
  assign mark_restart = mark_period_write;

  clock_gate u_control_gate (
    .clk         (register_clk),
    .enable      (control_write),
    .test_enable (clock_gate_test),
    .gated_clk   (control_clk)
  );

  clock_gate u_stats_interval_gate (
    .clk         (register_clk),
    .enable      (stats_interval_write),
    .test_enable (clock_gate_test),
    .gated_clk   (stats_interval_clk)
  );

  clock_gate u_mark_period_gate (
    .clk         (register_clk),
    .enable      (mark_period_write),
    .test_enable (clock_gate_test),
    .gated_clk   (mark_period_clk)
  );

  clock_gate u_slip_threshold_gate (
    .clk         (register_clk),
    .enable      (slip_threshold_write),
    .test_enable (clock_gate_test),
    .gated_clk   (slip_threshold_clk)
  );

  clock_gate u_loop_gains_gate (
    .clk         (register_clk),
    .enable      (loop_gains_write),
    .test_enable (clock_gate_test),
    .gated_clk   (loop_gains_clk)
  );

  clock_gate u_filter_gains_gate (
    .clk         (register_clk),
    .enable      (filter_gains_write),
    .test_enable (clock_gate_test),
    .gated_clk   (filter_gains_clk)
  );

  clock_gate u_slip_spacing_gate (
    .clk         (register_clk),
    .enable      (slip_spacing_write),
    .test_enable (clock_gate_test),
    .gated_clk   (slip_spacing_clk)
  );

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_bits <= CONTROL_RESET[2:0];
    end else begin
      control_bits <= request_word[2:0];
    end
  end

  always_ff @(posedge stats_interval_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stats_interval_bits <= STATS_INTERVAL_RESET[15:0];
    end else begin
      stats_interval_bits <= request_word[15:0];
    end
  end

  always_ff @(posedge mark_period_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mark_period_bits <= MARK_PERIOD_RESET;
    end else begin
      mark_period_bits <= request_word;
    end
  end

  always_ff @(posedge slip_threshold_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slip_threshold_bits <= SLIP_THRESHOLD_RESET;
    end else begin
      slip_threshold_bits <= request_word;
    end
  end

  always_ff @(posedge loop_gains_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loop_gains_bits <= LOOP_GAINS_RESET[23:0];
    end else begin
      loop_gains_bits <= request_word[23:0];
    end
  end

  always_ff @(posedge filter_gains_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      filter_gains_bits <= FILTER_GAINS_RESET[11:0];
    end else begin
      filter_gains_bits <= request_word[11:0];
    end
  end

  always_ff @(posedge slip_spacing_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slip_spacing_bits <= SLIP_SPACING_RESET[3:0];
    end else begin
      slip_spacing_bits <= request_word[3:0];
    end
  end

  assign control        = control_bits;
  assign stats_interval = stats_interval_bits;
  assign mark_period    = mark_period_bits;
  assign slip_threshold = slip_threshold_bits;
  assign loop_gains     = loop_gains_bits;
  assign filter_gains   = filter_gains_bits;
  assign slip_spacing   = slip_spacing_bits;

  // Squaring table
  for (genvar k = 0; k < 16; k++) begin : g_squaring
    logic        entry_clk;
    logic [15:0] entry_bits;

    clock_gate u_gate (
      .clk         (register_clk),
      .enable      (execute_write && global_address && global_index == 5'(16 + k)),
      .test_enable (clock_gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        entry_bits <= SQUARING_RESET;
      end else begin
        entry_bits <= request_word[15:0];
      end
    end

    assign squaring_bits[k]           = entry_bits;
    assign squaring_table[16*k +: 16] = entry_bits;
  end

  // ==========================================================================
  // Channel registers
  // ==========================================================================
  logic channel_command;
  logic channel_clk;

  assign channel_command = execute_write && command_address;
  assign park_channel    = channel;

  clock_gate u_channel_state_gate (
    .clk         (register_clk),
    .enable      (channel_command),
    .test_enable (clock_gate_test),
    .gated_clk   (channel_clk)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge channel_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        channel_active_bits[c] <= 1'b0;
        generation_bank[c]     <= 4'd0;
      end else if (channel == 4'(c)) begin
        channel_active_bits[c] <= arm_command;
        if (park_command) begin
          generation_bank[c] <= generation_bank[c] + 4'd1;
        end
      end
    end

    for (genvar k = 0; k < SEEDS; k++) begin : g_seed
      logic seed_clk;
      logic [31:0] seed_bits;

      clock_gate u_gate (
        .clk         (register_clk),
        .enable      (execute_write && seed_address && channel == 4'(c)
                      && offset == OFFSET_SEED_FIRST + 4'(k)),
        .test_enable (clock_gate_test),
        .gated_clk   (seed_clk)
      );

      always_ff @(posedge seed_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          seed_bits <= 32'd0;
        end else begin
          seed_bits <= request_word & SEED_MASK[k];
        end
      end

      assign seed_value[c][k] = seed_bits;
    end

    assign generation[4*c +: 4] = generation_bank[c];
  end

  always_comb begin
    any_active = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      any_active = any_active | channel_active_bits[c];
    end
  end

  // Seed rates for the loop engine
  always_comb begin
    seed_l1_rate   = 32'd0;
    seed_l2_rate   = 32'd0;
    seed_code_rate = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (seed_channel == 4'(c)) begin
        seed_l1_rate   = seed_value[c][SEED_L1_RATE];
        seed_l2_rate   = seed_value[c][SEED_L2_RATE];
        seed_code_rate = seed_value[c][SEED_CODE_RATE];
      end
    end
  end

  // ==========================================================================
  // Lane write port
  // ==========================================================================
  // Offsets 2 to 7 carry their seed field, offset 0 carries PARK or ARM.
  // SEED_START travels with ARM, so offset 8 is not forwarded.
  assign forward  = granted && request_write
                    && (command_address || (seed_address && offset != OFFSET_SEED_START));
  assign wr_valid = state == STATE_LANE_WRITE;
  assign wr_lane  = channel / 4'd3;
  assign wr_slot  = 2'(channel % 4'd3);
  assign wr_gen   = channel_generation;
  // An arm first sends the six seed fields again from their registers, so a
  // channel parked after tracking restarts from its seed and not from old state
  assign replay_arm  = command_address && arm_command;
  assign replay_done = replay_step == 3'd6;

  always_comb begin
    replay_value = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 6; k++) begin
        if (channel == 4'(c) && replay_step == 3'(k)) begin
          replay_value = seed_value[c][k];
        end
      end
    end
  end

  always_comb begin
    if (replay_arm && !replay_done) begin
      wr_field = 4'(replay_step) + 4'd1;
      wr_data  = replay_value;
    end else if (offset == OFFSET_COMMAND) begin
      wr_field = arm_command ? FIELD_ARM : FIELD_PARK;
      wr_data  = decode_value;
    end else begin
      wr_field = offset - 4'd1;
      wr_data  = request_word;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic slip_clk;
  logic late_clk;
  logic [CHANNELS-1:0] slip_flags_next;
  logic [16:0] late_sum;

  clock_gate u_slip_gate (
    .clk         (register_clk),
    .enable      (slip_set_valid || slip_flags_write),
    .test_enable (clock_gate_test),
    .gated_clk   (slip_clk)
  );

  // A slip in the same cycle as a clearing write leaves its bit set
  always_comb begin
    slip_flags_next = slip_flags;
    if (slip_flags_write) begin
      slip_flags_next = slip_flags & ~request_word[CHANNELS-1:0];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (slip_set_valid && slip_set_channel == 4'(c)) begin
        slip_flags_next[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge slip_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slip_flags <= '0;
    end else begin
      slip_flags <= slip_flags_next;
    end
  end

  // The alarm pad is timed over two core cycles, so its level moves only on
  // every other edge
  logic alarm_phase;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      alarm_phase <= 1'b0;
      slip_alarm  <= 1'b0;
    end else begin
      alarm_phase <= !alarm_phase;
      if (alarm_phase) begin
        slip_alarm <= |slip_flags;
      end
    end
  end

  alarm_two_cycles: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    $changed(slip_alarm) |=> $stable(slip_alarm));

  clock_gate u_late_gate (
    .clk         (register_clk),
    .enable      (|late_rate),
    .test_enable (clock_gate_test),
    .gated_clk   (late_clk)
  );

  always_comb begin
    late_sum = {1'b0, late_rates};
    for (int lane = 0; lane < LANES; lane++) begin
      late_sum = late_sum + 17'(late_rate[lane]);
    end
  end

  always_ff @(posedge late_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_rates <= 16'd0;
    end else begin
      late_rates <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
    end
  end

endmodule
