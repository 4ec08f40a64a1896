// ----------------------------------------------------------------------------
// clock_reset.sv : clock roots, soft resets and reset synchronisers
// ----------------------------------------------------------------------------
module clock_reset (
  input  logic core_clk,
  input  logic smp_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic hold_write,
  input  logic hold_core_value,
  input  logic hold_sample_value,
  input  logic link_reset_request,
  output logic core_clk_root,
  output logic smp_clk_root,
  output logic host_clk_root,
  output logic rst_core_n,
  output logic rst_smp_n,
  output logic rst_link_n,
  output logic rst_sfifo_core_n,
  output logic rst_sfifo_smp_n,
  output logic rst_hfifo_core_n,
  output logic rst_hfifo_host_n,
  output logic core_hold,
  output logic sample_hold,
  output logic core_in_reset,
  output logic clock_gate_test
);

  // The pulse flop is held for 14 cycles. The link synchroniser adds two
  // cycles on release, so the link logic sits in reset for exactly 16 edges.
  localparam logic [3:0] LINK_PULSE_CYCLES = 4'd14;

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  clock_mux u_core_clk_mux (
    .functional_clk (core_clk),
    .test_clk       (host_clk),
    .select_test    (test_mode),
    .clk_out        (core_clk_root)
  );

  clock_mux u_smp_clk_mux (
    .functional_clk (smp_clk),
    .test_clk       (host_clk),
    .select_test    (test_mode),
    .clk_out        (smp_clk_root)
  );

  assign host_clk_root   = host_clk;
  assign clock_gate_test = scan_en;

  // ==========================================================================
  // Hold and link pulse flops
  // ==========================================================================
  logic       rst_host_n;
  logic       link_pulse;
  logic [3:0] pulse_count;

  // Cleared by rst_n only, never by the resets they drive
  reset_sync u_host_sync (
    .clk       (host_clk_root),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_host_n)
  );

  always_ff @(posedge host_clk_root or negedge rst_host_n) begin
    if (!rst_host_n) begin
      core_hold   <= 1'b0;
      sample_hold <= 1'b0;
    end else if (hold_write) begin
      core_hold   <= hold_core_value;
      sample_hold <= hold_sample_value;
    end
  end

  always_ff @(posedge host_clk_root or negedge rst_host_n) begin
    if (!rst_host_n) begin
      link_pulse  <= 1'b0;
      pulse_count <= 4'd0;
    end else if (link_pulse) begin
      link_pulse  <= pulse_count != 4'd0;
      pulse_count <= pulse_count - 4'd1;
    end else if (link_reset_request) begin
      link_pulse  <= 1'b1;
      pulse_count <= LINK_PULSE_CYCLES - 4'd1;
    end
  end

  // ==========================================================================
  // Reset requests per domain and FIFO unit
  // ==========================================================================
  // Two holds that change on one edge can at worst lift a reset that stays
  // asserted for a moment. They can never assert a false one.
  logic raw_core_n;
  logic raw_smp_n;
  logic raw_link_n;
  logic raw_sfifo_n;
  logic raw_hfifo_n;

  assign raw_core_n  = rst_n & ~core_hold;
  assign raw_smp_n   = rst_n & ~sample_hold;
  assign raw_link_n  = rst_n & ~link_pulse;
  assign raw_sfifo_n = rst_n & ~core_hold & ~sample_hold;
  assign raw_hfifo_n = rst_n & ~core_hold & ~link_pulse;

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================
  reset_sync u_core_sync (
    .clk       (core_clk_root),
    .rst_in_n  (raw_core_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_smp_sync (
    .clk       (smp_clk_root),
    .rst_in_n  (raw_smp_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_smp_n)
  );

  reset_sync u_link_sync (
    .clk       (host_clk_root),
    .rst_in_n  (raw_link_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_link_n)
  );

  reset_sync u_sfifo_core_sync (
    .clk       (core_clk_root),
    .rst_in_n  (raw_sfifo_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_sfifo_core_n)
  );

  reset_sync u_sfifo_smp_sync (
    .clk       (smp_clk_root),
    .rst_in_n  (raw_sfifo_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_sfifo_smp_n)
  );

  reset_sync u_hfifo_core_sync (
    .clk       (core_clk_root),
    .rst_in_n  (raw_hfifo_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_hfifo_core_n)
  );

  reset_sync u_hfifo_host_sync (
    .clk       (host_clk_root),
    .rst_in_n  (raw_hfifo_n),
    .test_mode (test_mode),
    .por_n     (rst_n),
    .rst_out_n (rst_hfifo_host_n)
  );

  // ==========================================================================
  // Core reset state seen on host_clk
  // ==========================================================================
  logic core_reset_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_seen (
    .clk   (host_clk_root),
    .rst_n (rst_host_n),
    .d     (~rst_core_n),
    .q     (core_reset_seen)
  );

  assign core_in_reset = core_hold | core_reset_seen;

endmodule
