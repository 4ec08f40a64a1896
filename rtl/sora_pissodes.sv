// ----------------------------------------------------------------------------
// sora_pissodes.sv : chip top with pad ring
// ----------------------------------------------------------------------------
module sora_pissodes #(
  parameter int CHANNELS = sora_size::CHANNELS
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

  logic       core_clk_core;
  logic       smp_clk_core;
  logic       host_clk_core;
  logic       rst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;
  logic [1:0] smp_l1_i_core;
  logic [1:0] smp_l1_q_core;
  logic [1:0] smp_l2_i_core;
  logic [1:0] smp_l2_q_core;
  logic       host_rx_valid_core;
  logic [3:0] host_rx_data_core;
  logic       host_tx_ready_core;
  logic       host_tx_valid_core;
  logic [3:0] host_tx_data_core;
  logic       pps_in_core;
  logic       slip_alarm_core;
  logic       time_mark_core;

  // ==========================================================================
  // West: sample interface
  // ==========================================================================
  pad_in u_pad_smp_clk   (.pad(smp_clk),     .core(smp_clk_core));
  pad_in u_pad_smp_l1_i0 (.pad(smp_l1_i[0]), .core(smp_l1_i_core[0]));
  pad_in u_pad_smp_l1_i1 (.pad(smp_l1_i[1]), .core(smp_l1_i_core[1]));
  pad_in u_pad_smp_l1_q0 (.pad(smp_l1_q[0]), .core(smp_l1_q_core[0]));
  pad_in u_pad_smp_l1_q1 (.pad(smp_l1_q[1]), .core(smp_l1_q_core[1]));
  pad_in u_pad_smp_l2_i0 (.pad(smp_l2_i[0]), .core(smp_l2_i_core[0]));
  pad_in u_pad_smp_l2_i1 (.pad(smp_l2_i[1]), .core(smp_l2_i_core[1]));
  pad_in u_pad_smp_l2_q0 (.pad(smp_l2_q[0]), .core(smp_l2_q_core[0]));
  pad_in u_pad_smp_l2_q1 (.pad(smp_l2_q[1]), .core(smp_l2_q_core[1]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // ==========================================================================
  // East: host link
  // ==========================================================================
  pad_in  u_pad_host_clk      (.pad(host_clk),        .core(host_clk_core));
  pad_in  u_pad_host_rx_valid (.pad(host_rx_valid),   .core(host_rx_valid_core));
  pad_in  u_pad_host_rx_data0 (.pad(host_rx_data[0]), .core(host_rx_data_core[0]));
  pad_in  u_pad_host_rx_data1 (.pad(host_rx_data[1]), .core(host_rx_data_core[1]));
  pad_in  u_pad_host_rx_data2 (.pad(host_rx_data[2]), .core(host_rx_data_core[2]));
  pad_in  u_pad_host_rx_data3 (.pad(host_rx_data[3]), .core(host_rx_data_core[3]));
  pad_in  u_pad_host_tx_ready (.pad(host_tx_ready),   .core(host_tx_ready_core));
  pad_out u_pad_host_tx_valid (.core(host_tx_valid_core),   .pad(host_tx_valid));
  pad_out u_pad_host_tx_data0 (.core(host_tx_data_core[0]), .pad(host_tx_data[0]));
  pad_out u_pad_host_tx_data1 (.core(host_tx_data_core[1]), .pad(host_tx_data[1]));
  pad_out u_pad_host_tx_data2 (.core(host_tx_data_core[2]), .pad(host_tx_data[2]));
  pad_out u_pad_host_tx_data3 (.core(host_tx_data_core[3]), .pad(host_tx_data[3]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // ==========================================================================
  // South: core clock, reset and test
  // ==========================================================================
  pad_in  u_pad_core_clk  (.pad(core_clk),   .core(core_clk_core));
  pad_in  u_pad_rst_n     (.pad(rst_n),      .core(rst_n_core));
  pad_in  u_pad_test_mode (.pad(test_mode),  .core(test_mode_core));
  pad_in  u_pad_scan_en   (.pad(scan_en),    .core(scan_en_core));
  pad_in  u_pad_scan_in0  (.pad(scan_in[0]), .core(scan_in_core[0]));
  pad_in  u_pad_scan_in1  (.pad(scan_in[1]), .core(scan_in_core[1]));
  pad_in  u_pad_scan_in2  (.pad(scan_in[2]), .core(scan_in_core[2]));
  pad_in  u_pad_scan_in3  (.pad(scan_in[3]), .core(scan_in_core[3]));
  pad_out u_pad_scan_out0 (.core(scan_out_core[0]), .pad(scan_out[0]));
  pad_out u_pad_scan_out1 (.core(scan_out_core[1]), .pad(scan_out[1]));
  pad_out u_pad_scan_out2 (.core(scan_out_core[2]), .pad(scan_out[2]));
  pad_out u_pad_scan_out3 (.core(scan_out_core[3]), .pad(scan_out[3]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // ==========================================================================
  // North: PPS, slip alarm and time mark
  // ==========================================================================
  pad_in  u_pad_pps_in     (.pad(pps_in),     .core(pps_in_core));
  pad_out u_pad_slip_alarm (.core(slip_alarm_core), .pad(slip_alarm));
  pad_out u_pad_time_mark  (.core(time_mark_core),  .pad(time_mark));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n2   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n3   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n3   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // ==========================================================================
  // Core
  // ==========================================================================
  sora_core #(
    .CHANNELS (CHANNELS)
  ) u_core (
    .core_clk      (core_clk_core),
    .smp_clk       (smp_clk_core),
    .host_clk      (host_clk_core),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core),
    .scan_out      (scan_out_core),
    .smp_l1_i      (smp_l1_i_core),
    .smp_l1_q      (smp_l1_q_core),
    .smp_l2_i      (smp_l2_i_core),
    .smp_l2_q      (smp_l2_q_core),
    .host_rx_valid (host_rx_valid_core),
    .host_rx_data  (host_rx_data_core),
    .host_tx_ready (host_tx_ready_core),
    .host_tx_valid (host_tx_valid_core),
    .host_tx_data  (host_tx_data_core),
    .pps_in        (pps_in_core),
    .slip_alarm    (slip_alarm_core),
    .time_mark     (time_mark_core)
  );

endmodule
