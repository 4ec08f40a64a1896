// =============================================================================
// shift_tb.sv : scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns / 1ps

// The bond pads are metal only.
module bondpad_70x70 (
  inout wire pad
);
endmodule

module shift_tb;

  localparam int  CHAINS      = 4;
  localparam time HALF_PERIOD = 20ns;

  logic             host_clk = 1'b0;
  logic             rst_n    = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int          length [CHAINS];
  int          longest;
  int          cycles;
  logic [31:0] lfsr [CHAINS];
  logic        sent     [CHAINS][$];
  logic        received [CHAINS][$];

  // ---------------------------------------------------------------------------
  // Design in shift: every tree on host_clk, gates forced on
  // ---------------------------------------------------------------------------

  sora_pissodes dut (
    .core_clk      (1'b0),
    .smp_clk       (1'b0),
    .host_clk      (host_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_l1_i      (2'b00),
    .smp_l1_q      (2'b00),
    .smp_l2_i      (2'b00),
    .smp_l2_q      (2'b00),
    .host_rx_valid (1'b0),
    .host_rx_data  (4'h0),
    .host_tx_ready (1'b0),
    .host_tx_valid (),
    .host_tx_data  (),
    .pps_in        (1'b0),
    .slip_alarm    (),
    .time_mark     ()
  );

  always #HALF_PERIOD host_clk = ~host_clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $fatal(1, "no +length%0d given", chain);
      end
      length[chain] = given;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    cycles = 2 * longest + 64;

    // Reset reaches every flop directly in test mode
    repeat (4) @(negedge host_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge host_clk);

    // Inputs change and outputs are read at the falling edge, between the
    // rising edges that shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge host_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    // -------------------------------------------------------------------------
    // Check: each bit leaves its chain exactly length cycles after it entered
    // -------------------------------------------------------------------------

    begin
      automatic int failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int errors = 0;
        automatic int first  = -1;
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          if (received[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (first < 0) first = cycle;
          end
        end
        if (errors) begin
          failed_chains++;
          $display("chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d (got %b)",
                   chain, length[chain], errors, cycles - length[chain], first, received[chain][first]);
        end else begin
          $display("chain %0d: length %0d, %0d bits shifted through", chain, length[chain],
                   cycles - length[chain]);
        end
      end
      if (failed_chains) begin
        $error("shift: %0d of %0d chains broken", failed_chains, CHAINS);
      end else begin
        $display("shift: all %0d chains pass", CHAINS);
      end
    end
    $finish;
  end

endmodule
