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
  output logic sample_hold_core,
  output logic fifo_hold_core,
  output logic link_pulse_core,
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
  logic       fifo_hold;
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
      fifo_hold   <= 1'b0;
    end else if (hold_write) begin
      core_hold   <= hold_core_value;
      sample_hold <= hold_sample_value;
      fifo_hold   <= hold_core_value | hold_sample_value;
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
  // Holds and link pulse on core_clk
  // ==========================================================================
  // The sample hold and the link pulse assert their resets only through
  // these flops, so both FIFO sides are reset, and the core side stopped,
  // just after a core_clk edge. rst_n clears them directly. Their inputs are
  // still 0 when rst_n is released.
  sync_2ff u_fifo_hold_sync (
    .clk   (core_clk_root),
    .rst_n (rst_n),
    .d     (fifo_hold),
    .q     (fifo_hold_core)
  );

  sync_2ff u_sample_hold_sync (
    .clk   (core_clk_root),
    .rst_n (rst_n),
    .d     (sample_hold),
    .q     (sample_hold_core)
  );

  sync_2ff u_link_pulse_sync (
    .clk   (core_clk_root),
    .rst_n (rst_n),
    .d     (link_pulse),
    .q     (link_pulse_core)
  );

  // ==========================================================================
  // Reset requests per domain and FIFO unit
  // ==========================================================================
  // The core hold resets the whole core_clk domain, so it may assert the FIFO
  // resets at once. Each other request is asserted by its core_clk copy and
  // released by its own flop, since every synchroniser times the release.
  // fifo_hold is set while either hold is, so a request that swaps the core
  // hold for the sample hold keeps the sample FIFO in reset throughout.
  logic raw_core_n;
  logic raw_smp_n;
  logic raw_link_n;
  logic raw_sfifo_n;
  logic raw_hfifo_n;

  assign raw_core_n  = rst_n & ~core_hold;
  assign raw_smp_n   = rst_n & ~(sample_hold & sample_hold_core);
  assign raw_link_n  = rst_n & ~link_pulse;
  assign raw_sfifo_n = rst_n & ~core_hold & ~(fifo_hold & fifo_hold_core);
  assign raw_hfifo_n = rst_n & ~core_hold & ~(link_pulse & link_pulse_core);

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

  // ==========================================================================
  // Core side FIFO resets in step with core_clk
  // ==========================================================================
  // Outside rst_n, the core hold and test mode, each change of these resets
  // must fall in the time step of a rising core_clk edge. A concurrent check
  // sees core_clk as sampled before that step, so it must be 0, and its
  // action block takes the exemptions as they stand after the step. A
  // procedural check sees core_clk after the step, so it must be 1.
  logic reset_exempt;

  assign reset_exempt = !rst_n || core_hold || test_mode;

  sfifo_fall_step: assert property (@(negedge rst_sfifo_core_n) !core_clk_root)
    else sfifo_fall_exempt: assert (reset_exempt);
  sfifo_rise_step: assert property (@(posedge rst_sfifo_core_n) !core_clk_root)
    else sfifo_rise_exempt: assert (reset_exempt);
  hfifo_fall_step: assert property (@(negedge rst_hfifo_core_n) !core_clk_root)
    else hfifo_fall_exempt: assert (reset_exempt);
  hfifo_rise_step: assert property (@(posedge rst_hfifo_core_n) !core_clk_root)
    else hfifo_rise_exempt: assert (reset_exempt);

  always @(negedge rst_sfifo_core_n) sfifo_fall_edge: assert (reset_exempt || core_clk_root);
  always @(posedge rst_sfifo_core_n) sfifo_rise_edge: assert (reset_exempt || core_clk_root);
  always @(negedge rst_hfifo_core_n) hfifo_fall_edge: assert (reset_exempt || core_clk_root);
  always @(posedge rst_hfifo_core_n) hfifo_rise_edge: assert (reset_exempt || core_clk_root);

endmodule
