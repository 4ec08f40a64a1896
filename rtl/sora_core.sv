// ----------------------------------------------------------------------------
// sora_core.sv : core, units and memories
// ----------------------------------------------------------------------------
module sora_core
  import sora_pkg::*;
#(
  parameter int CHANNELS = 6,
  parameter int LANES    = (CHANNELS + 2) / 3,
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic       core_clk,
  input  logic       smp_clk,
  input  logic       host_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [1:0] smp_l1_i,
  input  logic [1:0] smp_l1_q,
  input  logic [1:0] smp_l2_i,
  input  logic [1:0] smp_l2_q,
  input  logic       host_rx_valid,
  input  logic [3:0] host_rx_data,
  input  logic       host_tx_ready,
  output logic       host_tx_valid,
  output logic [3:0] host_tx_data,
  input  logic       pps_in,
  output logic       slip_alarm,
  output logic       time_mark
);

  // Scan chains are stitched in the layout; the RTL only reserves the ports
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk_root;
  logic smp_clk_root;
  logic host_clk_root;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_link_n;
  logic rst_sfifo_core_n;
  logic rst_sfifo_smp_n;
  logic rst_hfifo_core_n;
  logic rst_hfifo_host_n;
  logic clock_gate_test;
  logic hold_write;
  logic hold_core_value;
  logic hold_sample_value;
  logic link_reset_request;
  logic core_hold;
  logic sample_hold;
  logic sample_hold_core;
  logic fifo_hold_core;
  logic link_pulse_core;
  logic core_in_reset;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .smp_clk            (smp_clk),
    .host_clk           (host_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .hold_write         (hold_write),
    .hold_core_value    (hold_core_value),
    .hold_sample_value  (hold_sample_value),
    .link_reset_request (link_reset_request),
    .core_clk_root      (core_clk_root),
    .smp_clk_root       (smp_clk_root),
    .host_clk_root      (host_clk_root),
    .rst_core_n         (rst_core_n),
    .rst_smp_n          (rst_smp_n),
    .rst_link_n         (rst_link_n),
    .rst_sfifo_core_n   (rst_sfifo_core_n),
    .rst_sfifo_smp_n    (rst_sfifo_smp_n),
    .rst_hfifo_core_n   (rst_hfifo_core_n),
    .rst_hfifo_host_n   (rst_hfifo_host_n),
    .core_hold          (core_hold),
    .sample_hold        (sample_hold),
    .sample_hold_core   (sample_hold_core),
    .fifo_hold_core     (fifo_hold_core),
    .link_pulse_core    (link_pulse_core),
    .core_in_reset      (core_in_reset),
    .clock_gate_test    (clock_gate_test)
  );

  // ==========================================================================
  // Sample capture and frame bus
  // ==========================================================================
  logic        fifo_pop;
  logic [7:0]  fifo_word;
  logic        fifo_empty;
  logic [15:0] sample_overruns;

  sample_if u_sample_if (
    .smp_clk          (smp_clk_root),
    .core_clk         (core_clk_root),
    .rst_smp_n        (rst_smp_n),
    .rst_sfifo_smp_n  (rst_sfifo_smp_n),
    .rst_sfifo_core_n (rst_sfifo_core_n),
    .rst_core_n       (rst_core_n),
    .fifo_hold_core   (fifo_hold_core),
    .clock_gate_test  (clock_gate_test),
    .sample_pins      ({smp_l2_q, smp_l2_i, smp_l1_q, smp_l1_i}),
    .fifo_pop         (fifo_pop),
    .fifo_word        (fifo_word),
    .fifo_empty       (fifo_empty),
    .overrun_count    (sample_overruns)
  );

  logic        any_active;
  logic        bus_valid;
  logic [7:0]  bus_word;
  logic [31:0] bus_time;
  logic [1:0]  frame_phase;
  logic [31:0] timebase;
  logic [31:0] pps_time;
  logic [31:0] mark_period;
  logic        mark_restart;

  sample_bus u_sample_bus (
    .core_clk        (core_clk_root),
    .rst_core_n      (rst_core_n),
    .clock_gate_test (clock_gate_test),
    .fifo_empty      (fifo_empty),
    .fifo_word       (fifo_word),
    .fifo_pop        (fifo_pop),
    .any_active      (any_active),
    .bus_valid       (bus_valid),
    .bus_word        (bus_word),
    .bus_time        (bus_time),
    .frame_phase     (frame_phase),
    .timebase        (timebase),
    .pps_in          (pps_in),
    .pps_time        (pps_time),
    .mark_period     (mark_period),
    .mark_restart    (mark_restart),
    .time_mark       (time_mark)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic                  cfg_wr_valid;
  logic                  cfg_wr_ready;
  logic [3:0]            cfg_wr_lane;
  logic [1:0]            cfg_wr_slot;
  logic [3:0]            cfg_wr_field;
  logic [31:0]           cfg_wr_data;
  logic [3:0]            cfg_wr_gen;
  logic                  eng_wr_valid;
  logic [3:0]            eng_wr_lane;
  logic [1:0]            eng_wr_slot;
  logic [3:0]            eng_wr_field;
  logic [31:0]           eng_wr_data;
  logic [3:0]            eng_wr_gen;
  logic [LANES-1:0]      lane_wr_valid;
  logic [1:0]            lane_wr_slot;
  logic [3:0]            lane_wr_field;
  logic [31:0]           lane_wr_data;
  logic [3:0]            lane_wr_gen;
  logic [LANES-1:0]      dump_event;
  logic [2*LANES-1:0]    dump_slot;
  logic [3:0]            dump_sel_lane;
  logic [1:0]            dump_sel_slot;
  dump_t                 lane_dump [LANES];
  dump_t                 dump_data;
  logic [3*LANES-1:0]    lane_tracking;
  logic [LANES-1:0]      late_rate;
  logic [LANES-1:0]      rate_event;

  // Lane write port: the loop engine always wins, the host path waits
  assign cfg_wr_ready  = !eng_wr_valid;
  assign lane_wr_slot  = eng_wr_valid ? eng_wr_slot  : cfg_wr_slot;
  assign lane_wr_field = eng_wr_valid ? eng_wr_field : cfg_wr_field;
  assign lane_wr_data  = eng_wr_valid ? eng_wr_data  : cfg_wr_data;
  assign lane_wr_gen   = eng_wr_valid ? eng_wr_gen   : cfg_wr_gen;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    localparam int SLOTS = (CHANNELS - 3 * lane_index) < 3 ? (CHANNELS - 3 * lane_index) : 3;

    assign lane_wr_valid[lane_index] = eng_wr_valid ? (eng_wr_lane == lane_index)
                                                    : (cfg_wr_valid && cfg_wr_lane == lane_index);

    lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .core_clk        (core_clk_root),
      .rst_core_n      (rst_core_n),
      .clock_gate_test (clock_gate_test),
      .bus_valid       (bus_valid),
      .bus_word        (bus_word),
      .bus_time        (bus_time),
      .frame_phase     (frame_phase),
      .wr_valid        (lane_wr_valid[lane_index]),
      .wr_slot         (lane_wr_slot),
      .wr_field        (lane_wr_field),
      .wr_data         (lane_wr_data),
      .wr_gen          (lane_wr_gen),
      .dump_event      (dump_event[lane_index]),
      .dump_slot       (dump_slot[2*lane_index +: 2]),
      .dump_sel_slot   (dump_sel_slot),
      .dump_data       (lane_dump[lane_index]),
      .tracking        (lane_tracking[3*lane_index +: 3]),
      .late_rate       (late_rate[lane_index]),
      .rate_event      (rate_event[lane_index])
    );
  end

  assign dump_data = lane_dump[dump_sel_lane[LANE_BITS-1:0]];

  // ==========================================================================
  // Dump queue, loop engine and slip test
  // ==========================================================================
  logic        q_valid;
  logic [3:0]  q_channel;
  logic [15:0] q_wait;
  logic        q_uncontended;
  logic        q_pop;
  logic        engine_idle;

  dump_queue #(
    .CHANNELS (CHANNELS),
    .LANES    (LANES)
  ) u_dump_queue (
    .core_clk        (core_clk_root),
    .rst_core_n      (rst_core_n),
    .clock_gate_test (clock_gate_test),
    .dump_event      (dump_event),
    .dump_slot       (dump_slot),
    .engine_idle     (engine_idle),
    .q_valid         (q_valid),
    .q_channel       (q_channel),
    .q_wait          (q_wait),
    .q_uncontended   (q_uncontended),
    .q_pop           (q_pop)
  );

  logic [3:0]            seed_channel;
  logic [31:0]           seed_l1_rate;
  logic [31:0]           seed_l2_rate;
  logic [31:0]           seed_code_rate;
  logic [4*CHANNELS-1:0] generation;
  logic                  park_valid;
  logic [3:0]            park_channel;
  logic [23:0]           loop_gains;
  logic [255:0]          squaring_table;
  logic                  slip_start;
  slip_job_t             slip_job;
  logic                  slip_busy;
  logic                  hz_valid;
  hz_t                   hz_data;
  logic                  hz_ready;
  logic                  loop_sram_clk;
  logic                  loop_enable;
  logic                  loop_write;
  logic [7:0]            loop_address;
  logic [63:0]           loop_write_data;
  logic [63:0]           loop_read_data;
  logic [11:0]           loop_latency_max;
  logic [15:0]           queue_wait_max;

  loop_engine #(
    .CHANNELS (CHANNELS),
    .LANES    (LANES)
  ) u_loop_engine (
    .core_clk         (core_clk_root),
    .rst_core_n       (rst_core_n),
    .clock_gate_test  (clock_gate_test),
    .q_valid          (q_valid),
    .q_channel        (q_channel),
    .q_wait           (q_wait),
    .q_uncontended    (q_uncontended),
    .q_pop            (q_pop),
    .engine_idle      (engine_idle),
    .dump_sel_lane    (dump_sel_lane),
    .dump_sel_slot    (dump_sel_slot),
    .dump_data        (dump_data),
    .seed_channel     (seed_channel),
    .seed_l1_rate     (seed_l1_rate),
    .seed_l2_rate     (seed_l2_rate),
    .seed_code_rate   (seed_code_rate),
    .generation       (generation),
    .park_valid       (park_valid),
    .park_channel     (park_channel),
    .loop_gains       (loop_gains),
    .squaring_table   (squaring_table),
    .wr_valid         (eng_wr_valid),
    .wr_lane          (eng_wr_lane),
    .wr_slot          (eng_wr_slot),
    .wr_field         (eng_wr_field),
    .wr_data          (eng_wr_data),
    .wr_gen           (eng_wr_gen),
    .slip_start       (slip_start),
    .slip_job         (slip_job),
    .slip_busy        (slip_busy),
    .hz_valid         (hz_valid),
    .hz_data          (hz_data),
    .hz_ready         (hz_ready),
    .sram_clk         (loop_sram_clk),
    .sram_enable      (loop_enable),
    .sram_write       (loop_write),
    .sram_address     (loop_address),
    .sram_write_data  (loop_write_data),
    .sram_read_data   (loop_read_data),
    .rate_event       (rate_event),
    .rate_slot        (dump_slot),
    .loop_latency_max (loop_latency_max),
    .queue_wait_max   (queue_wait_max)
  );

  sram_sp_256x64 u_loop_state (
    .clk        (loop_sram_clk),
    .enable     (loop_enable),
    .write      (loop_write),
    .address    (loop_address),
    .write_data (loop_write_data),
    .read_data  (loop_read_data)
  );

  logic [31:0] slip_threshold;
  logic [3:0]  slip_spacing;
  logic [2:0]  control;
  logic        slip_set_valid;
  logic [3:0]  slip_set_channel;
  logic        slip_rec_valid;
  logic [159:0] slip_rec_data;
  logic        slip_rec_ready;
  logic        slip_sram_clk;
  logic        hist0_enable;
  logic        hist0_write;
  logic [8:0]  hist0_address;
  logic [31:0] hist0_write_data;
  logic [31:0] hist0_read_data;
  logic        hist1_enable;
  logic        hist1_write;
  logic [8:0]  hist1_address;
  logic [31:0] hist1_write_data;
  logic [31:0] hist1_read_data;

  slip_test #(
    .CHANNELS (CHANNELS)
  ) u_slip_test (
    .core_clk         (core_clk_root),
    .rst_core_n       (rst_core_n),
    .clock_gate_test  (clock_gate_test),
    .start            (slip_start),
    .job              (slip_job),
    .busy             (slip_busy),
    .generation       (generation),
    .park_valid       (park_valid),
    .park_channel     (park_channel),
    .slip_threshold   (slip_threshold),
    .slip_spacing     (slip_spacing),
    .records_on       (control[2]),
    .slip_set_valid   (slip_set_valid),
    .slip_set_channel (slip_set_channel),
    .rec_valid        (slip_rec_valid),
    .rec_data         (slip_rec_data),
    .rec_ready        (slip_rec_ready),
    .sram_clk         (slip_sram_clk),
    .hist0_enable     (hist0_enable),
    .hist0_write      (hist0_write),
    .hist0_address    (hist0_address),
    .hist0_write_data (hist0_write_data),
    .hist0_read_data  (hist0_read_data),
    .hist1_enable     (hist1_enable),
    .hist1_write      (hist1_write),
    .hist1_address    (hist1_address),
    .hist1_write_data (hist1_write_data),
    .hist1_read_data  (hist1_read_data)
  );

  sram_sp_512x32 u_slip_hist0 (
    .clk        (slip_sram_clk),
    .enable     (hist0_enable),
    .write      (hist0_write),
    .address    (hist0_address),
    .write_data (hist0_write_data),
    .read_data  (hist0_read_data)
  );

  sram_sp_512x32 u_slip_hist1 (
    .clk        (slip_sram_clk),
    .enable     (hist1_enable),
    .write      (hist1_write),
    .address    (hist1_address),
    .write_data (hist1_write_data),
    .read_data  (hist1_read_data)
  );

  // ==========================================================================
  // Filter engine
  // ==========================================================================
  logic [15:0]  stats_interval;
  logic [11:0]  filter_gains;
  logic         filter_rec_valid;
  logic [159:0] filter_rec_data;
  logic         filter_rec_ready;
  logic         filter_sram_clk;
  logic         detrend_l1_enable;
  logic         detrend_l1_write;
  logic [7:0]   detrend_l1_address;
  logic [63:0]  detrend_l1_write_data;
  logic [63:0]  detrend_l1_read_data;
  logic         detrend_l2_enable;
  logic         detrend_l2_write;
  logic [7:0]   detrend_l2_address;
  logic [63:0]  detrend_l2_write_data;
  logic [63:0]  detrend_l2_read_data;
  logic         stats_enable;
  logic         stats_write;
  logic [7:0]   stats_address;
  logic [47:0]  stats_write_data;
  logic [47:0]  stats_read_data;

  filter_engine #(
    .CHANNELS (CHANNELS)
  ) u_filter_engine (
    .core_clk              (core_clk_root),
    .rst_core_n            (rst_core_n),
    .clock_gate_test       (clock_gate_test),
    .hz_valid              (hz_valid),
    .hz_data               (hz_data),
    .hz_ready              (hz_ready),
    .generation            (generation),
    .park_valid            (park_valid),
    .park_channel          (park_channel),
    .stats_interval        (stats_interval),
    .filter_gains          (filter_gains),
    .hz_records_on         (control[0]),
    .stats_records_on      (control[1]),
    .rec_valid             (filter_rec_valid),
    .rec_data              (filter_rec_data),
    .rec_ready             (filter_rec_ready),
    .sram_clk              (filter_sram_clk),
    .detrend_l1_enable     (detrend_l1_enable),
    .detrend_l1_write      (detrend_l1_write),
    .detrend_l1_address    (detrend_l1_address),
    .detrend_l1_write_data (detrend_l1_write_data),
    .detrend_l1_read_data  (detrend_l1_read_data),
    .detrend_l2_enable     (detrend_l2_enable),
    .detrend_l2_write      (detrend_l2_write),
    .detrend_l2_address    (detrend_l2_address),
    .detrend_l2_write_data (detrend_l2_write_data),
    .detrend_l2_read_data  (detrend_l2_read_data),
    .stats_enable          (stats_enable),
    .stats_write           (stats_write),
    .stats_address         (stats_address),
    .stats_write_data      (stats_write_data),
    .stats_read_data       (stats_read_data)
  );

  sram_sp_256x64 u_detrend_l1 (
    .clk        (filter_sram_clk),
    .enable     (detrend_l1_enable),
    .write      (detrend_l1_write),
    .address    (detrend_l1_address),
    .write_data (detrend_l1_write_data),
    .read_data  (detrend_l1_read_data)
  );

  sram_sp_256x64 u_detrend_l2 (
    .clk        (filter_sram_clk),
    .enable     (detrend_l2_enable),
    .write      (detrend_l2_write),
    .address    (detrend_l2_address),
    .write_data (detrend_l2_write_data),
    .read_data  (detrend_l2_read_data)
  );

  sram_sp_256x48 u_stats (
    .clk        (filter_sram_clk),
    .enable     (stats_enable),
    .write      (stats_write),
    .address    (stats_address),
    .write_data (stats_write_data),
    .read_data  (stats_read_data)
  );

  // ==========================================================================
  // Record writer and record buffer
  // ==========================================================================
  logic        record_sram_clk;
  logic        record_write_enable;
  logic [8:0]  record_write_address;
  logic [31:0] record_write_data;
  logic        record_read_enable;
  logic [8:0]  record_read_address;
  logic [31:0] record_read_data;
  logic [9:0]  record_wr_gray;
  logic [9:0]  record_rd_gray;
  logic [15:0] record_drops;

  record_writer u_record_writer (
    .core_clk         (core_clk_root),
    .rst_core_n       (rst_core_n),
    .rst_hfifo_core_n (rst_hfifo_core_n),
    .link_pulse_core  (link_pulse_core),
    .clock_gate_test  (clock_gate_test),
    .filter_valid     (filter_rec_valid),
    .filter_data      (filter_rec_data),
    .filter_ready     (filter_rec_ready),
    .slip_valid       (slip_rec_valid),
    .slip_data        (slip_rec_data),
    .slip_ready       (slip_rec_ready),
    .sram_clk         (record_sram_clk),
    .sram_enable      (record_write_enable),
    .sram_address     (record_write_address),
    .sram_write_data  (record_write_data),
    .wr_gray          (record_wr_gray),
    .rd_gray          (record_rd_gray),
    .record_drops     (record_drops)
  );

  sram_tp_512x32 u_record_buf (
    .write_clk     (record_sram_clk),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_clk      (host_clk_root),
    .read_enable   (record_read_enable),
    .read_address  (record_read_address),
    .read_data     (record_read_data)
  );

  // ==========================================================================
  // Host link
  // ==========================================================================
  logic        req_valid;
  logic [47:0] req_data;
  logic        req_pop;
  logic        resp_push;
  logic [47:0] resp_data;
  logic        resp_full;

  host_link u_host_link (
    .host_clk           (host_clk_root),
    .rst_link_n         (rst_link_n),
    .rst_hfifo_host_n   (rst_hfifo_host_n),
    .core_clk           (core_clk_root),
    .rst_hfifo_core_n   (rst_hfifo_core_n),
    .clock_gate_test    (clock_gate_test),
    .rx_valid           (host_rx_valid),
    .rx_data            (host_rx_data),
    .tx_ready           (host_tx_ready),
    .tx_valid           (host_tx_valid),
    .tx_data            (host_tx_data),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_pop            (req_pop),
    .resp_push          (resp_push),
    .resp_data          (resp_data),
    .resp_full          (resp_full),
    .rb_read_enable     (record_read_enable),
    .rb_read_address    (record_read_address),
    .rb_read_data       (record_read_data),
    .rb_wr_gray         (record_wr_gray),
    .rb_rd_gray         (record_rd_gray),
    .hold_write         (hold_write),
    .hold_core_value    (hold_core_value),
    .hold_sample_value  (hold_sample_value),
    .link_reset_request (link_reset_request),
    .core_hold          (core_hold),
    .sample_hold        (sample_hold),
    .core_in_reset      (core_in_reset)
  );

  // ==========================================================================
  // Configuration and status registers
  // ==========================================================================

  config_regs #(
    .CHANNELS (CHANNELS),
    .LANES    (LANES)
  ) u_config_regs (
    .core_clk         (core_clk_root),
    .rst_core_n       (rst_core_n),
    .clock_gate_test  (clock_gate_test),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_pop          (req_pop),
    .resp_push        (resp_push),
    .resp_data        (resp_data),
    .resp_full        (resp_full),
    .wr_valid         (cfg_wr_valid),
    .wr_ready         (cfg_wr_ready),
    .wr_lane          (cfg_wr_lane),
    .wr_slot          (cfg_wr_slot),
    .wr_field         (cfg_wr_field),
    .wr_data          (cfg_wr_data),
    .wr_gen           (cfg_wr_gen),
    .park_valid       (park_valid),
    .park_channel     (park_channel),
    .generation       (generation),
    .any_active       (any_active),
    .tracking         (lane_tracking[CHANNELS-1:0]),
    .timebase         (timebase),
    .pps_time         (pps_time),
    .sample_overruns  (sample_overruns),
    .loop_latency_max (loop_latency_max),
    .queue_wait_max   (queue_wait_max),
    .record_drops     (record_drops),
    .late_rate        (late_rate),
    .slip_set_valid   (slip_set_valid),
    .slip_set_channel (slip_set_channel),
    .slip_alarm       (slip_alarm),
    .control          (control),
    .stats_interval   (stats_interval),
    .mark_period      (mark_period),
    .mark_restart     (mark_restart),
    .slip_threshold   (slip_threshold),
    .slip_spacing     (slip_spacing),
    .loop_gains       (loop_gains),
    .filter_gains     (filter_gains),
    .squaring_table   (squaring_table),
    .seed_channel     (seed_channel),
    .seed_l1_rate     (seed_l1_rate),
    .seed_l2_rate     (seed_l2_rate),
    .seed_code_rate   (seed_code_rate)
  );

endmodule
