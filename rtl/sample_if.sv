// ----------------------------------------------------------------------------
// sample_if.sv : sample capture and sample clock crossing FIFO
// ----------------------------------------------------------------------------
module sample_if (
  input  logic        smp_clk,
  input  logic        core_clk,
  input  logic        rst_smp_n,
  input  logic        rst_sfifo_smp_n,
  input  logic        rst_sfifo_core_n,
  input  logic        rst_core_n,
  input  logic        fifo_hold_core,
  input  logic        clock_gate_test,
  input  logic [7:0]  sample_pins,
  input  logic        fifo_pop,
  output logic [7:0]  fifo_word,
  output logic        fifo_empty,
  output logic [15:0] overrun_count
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // Every entry is loaded on a gated clock of its own, which lint reports as
  // several drivers. The array keeps one name, so the crossing list finds it.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0] memory [DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0] write_gray;
  logic [3:0] read_gray;

  // ==========================================================================
  // Write side (smp_clk)
  // ==========================================================================
  logic [7:0] capture_word;
  logic       write_enable;
  logic [3:0] write_pointer;
  logic [3:0] read_gray_smp;
  logic       full;
  logic       overrun_toggle;

  always_ff @(posedge smp_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= sample_pins;
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (smp_clk),
    .rst_n (rst_sfifo_smp_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign full = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};

  logic push;

  assign push = write_enable && !full;

  // The enable flop sets on the first edge after the FIFO reset is released,
  // so the first word written is the one captured on that same edge.
  always_ff @(posedge smp_clk or negedge rst_sfifo_smp_n) begin
    if (!rst_sfifo_smp_n) begin
      write_enable   <= 1'b0;
      write_pointer  <= '0;
      write_gray     <= '0;
      overrun_toggle <= 1'b0;
    end else begin
      write_enable <= 1'b1;
      if (write_enable && full) begin
        overrun_toggle <= !overrun_toggle;
      end else if (write_enable) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray    <= to_gray(write_pointer + 4'd1);
      end
    end
  end

  // Storage, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (smp_clk),
      .enable      (push && write_pointer[2:0] == 3'(i)),
      .test_enable (clock_gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_sfifo_smp_n) begin
      if (!rst_sfifo_smp_n) begin
        memory[i] <= '0;
      end else begin
        memory[i] <= capture_word;
      end
    end
  end

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================
  logic [3:0] read_pointer;
  logic [3:0] write_gray_core;
  logic       read_clk;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (rst_sfifo_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // The hold asserts the read side's reset from the same core_clk flop, and
  // shows the FIFO empty at once so that no pop follows the reset's clear.
  assign fifo_empty = read_gray == write_gray_core || fifo_hold_core;
  assign fifo_word  = memory[read_pointer[2:0]];

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (fifo_pop && !fifo_empty),
    .test_enable (clock_gate_test),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_sfifo_core_n) begin
    if (!rst_sfifo_core_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer + 4'd1;
      read_gray    <= to_gray(read_pointer + 4'd1);
    end
  end

  // ==========================================================================
  // Overrun count
  // ==========================================================================
  // Toggle, synchroniser and edge flop all clear with the FIFO reset, which
  // both sides take from one core_clk flop, so a sample reset never counts as
  // an overrun.
  logic overrun_level;
  logic overrun_previous;
  logic overrun_clk;

  sync_2ff u_overrun_sync (
    .clk   (core_clk),
    .rst_n (rst_sfifo_core_n),
    .d     (overrun_toggle),
    .q     (overrun_level)
  );

  always_ff @(posedge core_clk or negedge rst_sfifo_core_n) begin
    if (!rst_sfifo_core_n) begin
      overrun_previous <= 1'b0;
    end else begin
      overrun_previous <= overrun_level;
    end
  end

  clock_gate u_overrun_gate (
    .clk         (core_clk),
    .enable      (overrun_level != overrun_previous && overrun_count != 16'hFFFF),
    .test_enable (clock_gate_test),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

endmodule
