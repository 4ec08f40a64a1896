// ----------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// A layout netlist holds bond pads, which are metal only
module bondpad_70x70 (
  inout wire pad
);
endmodule

module xcheck_tb;

  localparam real CORE_HALF   = 8.333 / 2.0;
  localparam real SAMPLE_HALF = 26.18 / 2.0;
  localparam real HOST_HALF   = 40.0 / 2.0;
  localparam int  RESET_HOST_CYCLES = 8;
  localparam real RUN_NS      = 20000.0;

  // ==========================================================================
  // Inputs, unknown until the clocks start
  // ==========================================================================

  logic       core_clk;
  logic       smp_clk;
  logic       host_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [7:0] smp_word;
  logic       host_rx_valid;
  logic [3:0] host_rx_data;
  logic       host_tx_ready;
  logic       pps_in;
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
  // Clocks
  // ==========================================================================

  // Odd start offsets keep the three clocks' edges apart
  initial begin
    #2.0;
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #3.375;
    smp_clk = 1'b0;
    forever #(SAMPLE_HALF) smp_clk = ~smp_clk;
  end

  initial begin
    #5.1;
    host_clk = 1'b0;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  // ==========================================================================
  // Samples, new on each falling sample clock edge
  // ==========================================================================

  always @(negedge smp_clk)
    if (rst_n === 1'b1)
      smp_word <= 8'($urandom);

  // ==========================================================================
  // Output check
  // ==========================================================================

  logic checking = 1'b0;
  wire  [10:0] controls = {host_tx_valid, host_tx_data, slip_alarm, time_mark, scan_out};

  task automatic check_controls(string when);
    if ($isunknown(controls)) begin
      $error("unknown control output %s at %0.3f ns: host_tx_valid %b host_tx_data %b slip_alarm %b time_mark %b scan_out %b",
             when, $realtime, host_tx_valid, host_tx_data, slip_alarm, time_mark, scan_out);
      $finish;
    end
  endtask

  always @(controls)
    if (checking)
      check_controls("on a change");

  always @(posedge core_clk)
    if (checking)
      check_controls("at a core_clk edge");

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #10.0;
    rst_n         = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 4'd0;
    smp_word      = 8'd0;
    host_rx_valid = 1'b0;
    host_rx_data  = 4'd0;
    host_tx_ready = 1'b1;
    pps_in        = 1'b0;

    // Reset acts asynchronously, so the outputs must be known before release
    repeat (RESET_HOST_CYCLES) @(posedge host_clk);
    #1.0;
    checking = 1'b1;
    check_controls("in reset");
    @(negedge host_clk);
    rst_n = 1'b1;
    $display("xcheck reset released at %0.3f ns", $realtime);

    #(RUN_NS);
    check_controls("at the end");
    $display("xcheck pass: control outputs known for %0.1f us after reset", RUN_NS / 1000.0);
    $finish;
  end

endmodule
