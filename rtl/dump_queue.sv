// ----------------------------------------------------------------------------
// dump_queue.sv : channel dump arbitration and FIFO
// ----------------------------------------------------------------------------
module dump_queue #(
  parameter int CHANNELS = 9,
  parameter int LANES    = (CHANNELS + 2) / 3
) (
  input  logic               core_clk,
  input  logic               rst_core_n,
  input  logic               clock_gate_test,
  input  logic [LANES-1:0]   dump_event,
  input  logic [2*LANES-1:0] dump_slot,
  input  logic               engine_idle,
  output logic               q_valid,
  output logic [3:0]         q_channel,
  output logic [15:0]        q_wait,
  output logic               q_uncontended,
  input  logic               q_pop
);

  logic                gated_clk;
  logic                gate_enable;
  logic [CHANNELS-1:0] captured;
  logic [CHANNELS-1:0] accepted;
  logic [CHANNELS-1:0] lower_captured;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] queued;
  logic [CHANNELS-1:0] uncontended;
  logic [CHANNELS-1:0] move_select;
  logic [CHANNELS-1:0] pop_select;
  logic [3:0]          move_channel;
  logic                move_valid;
  logic                queue_empty;
  logic [15:0]         cycle_count;
  logic [15:0]         stamp [CHANNELS];
  logic [15:0]         head_stamp;
  logic [3:0]          fifo [CHANNELS];
  logic [3:0]          write_pointer;
  logic [3:0]          read_pointer;
  logic [3:0]          fill;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_enable = (|dump_event) || (|pending) || (fill != 4'd0);

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================
  assign queue_empty = (pending == '0) && (fill == 4'd0);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      captured[c] = dump_event[c / 3] && (dump_slot[2 * (c / 3) +: 2] == 2'(c % 3));
    end
  end

  // A channel that still waits is not queued again, because the engine will
  // read the newer dump when its entry comes up
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      accepted[c] = captured[c] && !pending[c] && !(queued[c] && !pop_select[c]);
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      lower_captured[c] = seen;
      seen              = seen || captured[c];
    end
  end

  // ==========================================================================
  // Lowest pending channel
  // ==========================================================================
  always_comb begin
    move_select  = '0;
    move_channel = 4'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        move_select    = '0;
        move_select[c] = 1'b1;
        move_channel   = 4'(c);
      end
    end
  end

  assign move_valid = |pending;

  always_comb begin
    pop_select = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      pop_select[c] = q_pop && (q_channel == 4'(c));
    end
  end

  // ==========================================================================
  // Channel state
  // ==========================================================================
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending     <= '0;
      queued      <= '0;
      uncontended <= '0;
      cycle_count <= 16'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        stamp[c] <= 16'd0;
      end
    end else begin
      pending     <= (pending | accepted) & ~move_select;
      queued      <= (queued | move_select) & ~pop_select;
      cycle_count <= cycle_count + 16'd1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (accepted[c]) begin
          stamp[c]       <= cycle_count;
          uncontended[c] <= queue_empty && engine_idle && !lower_captured[c];
        end
      end
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================
  // Every channel is held at most once, so CHANNELS entries never overflow
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 4'd0;
      for (int e = 0; e < CHANNELS; e++) begin
        fifo[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < CHANNELS; e++) begin
        if (move_valid && write_pointer == 4'(e)) begin
          fifo[e] <= move_channel;
        end
      end

      if (move_valid) begin
        write_pointer <= (write_pointer == 4'(CHANNELS - 1)) ? 4'd0 : write_pointer + 4'd1;
      end

      if (q_pop) begin
        read_pointer <= (read_pointer == 4'(CHANNELS - 1)) ? 4'd0 : read_pointer + 4'd1;
      end

      fill <= fill + {3'd0, move_valid} - {3'd0, q_pop};
    end
  end

  // ==========================================================================
  // Head of queue
  // ==========================================================================
  always_comb begin
    q_channel = 4'd0;
    for (int e = 0; e < CHANNELS; e++) begin
      if (read_pointer == 4'(e)) begin
        q_channel = fifo[e];
      end
    end
  end

  always_comb begin
    head_stamp    = 16'd0;
    q_uncontended = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (q_channel == 4'(c)) begin
        head_stamp    = stamp[c];
        q_uncontended = uncontended[c];
      end
    end
  end

  assign q_valid = (fill != 4'd0);
  assign q_wait  = cycle_count - head_stamp;

endmodule
