// ----------------------------------------------------------------------------
// sample_bus.sv : frame sequencer, sample broadcast and timebase
// ----------------------------------------------------------------------------
module sample_bus (
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        clock_gate_test,
  input  logic        fifo_empty,
  input  logic [7:0]  fifo_word,
  output logic        fifo_pop,
  input  logic        any_active,
  output logic        bus_valid,
  output logic [7:0]  bus_word,
  output logic [31:0] bus_time,
  output logic [1:0]  frame_phase,
  output logic [31:0] timebase,
  input  logic        pps_in,
  output logic [31:0] pps_time,
  input  logic [31:0] mark_period,
  input  logic        mark_restart,
  output logic        time_mark
);

  // ==========================================================================
  // Frame sequencer and sample timebase
  // ==========================================================================
  // The word for a frame is popped in the last cycle of the frame before, so
  // the bus holds it for the three cycles in which frame_phase is 0, 1 and 2.
  logic        frame_end;
  logic        started;
  logic [31:0] next_time;
  logic        count_clk;

  assign frame_end = frame_phase == 2'd2;
  assign fifo_pop  = frame_end && !fifo_empty;
  assign next_time = started ? timebase + 32'd1 : 32'd0;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_end ? 2'd0 : frame_phase + 2'd1;
    end
  end

  // Timebase and mark counter move on a pop or a mark restart
  clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (fifo_pop || mark_restart),
    .test_enable (clock_gate_test),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started  <= 1'b0;
      timebase <= '0;
    end else if (fifo_pop) begin
      started  <= 1'b1;
      timebase <= next_time;
    end
  end

  // ==========================================================================
  // Bus registers
  // ==========================================================================
  // Word and time load only while a channel is active, so the broadcast to
  // the lanes stays quiet when every channel is parked. The gate also opens
  // at the end of a valid frame, to clear bus_valid.
  logic bus_load;
  logic bus_clk;

  assign bus_load = fifo_pop && any_active;

  clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (bus_load || (frame_end && bus_valid)),
    .test_enable (clock_gate_test),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_valid <= 1'b0;
      bus_word  <= '0;
      bus_time  <= '0;
    end else begin
      bus_valid <= bus_load;
      if (bus_load) begin
        bus_word <= fifo_word;
        bus_time <= next_time;
      end
    end
  end

  // ==========================================================================
  // PPS capture
  // ==========================================================================
  logic pps_level;
  logic pps_previous;
  logic pps_edge;
  logic pps_clk;

  sync_2ff u_pps_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (pps_in),
    .q     (pps_level)
  );

  assign pps_edge = pps_level && !pps_previous;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pps_previous <= 1'b0;
    end else begin
      pps_previous <= pps_level;
    end
  end

  clock_gate u_pps_gate (
    .clk         (core_clk),
    .enable      (pps_edge),
    .test_enable (clock_gate_test),
    .gated_clk   (pps_clk)
  );

  always_ff @(posedge pps_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pps_time <= '0;
    end else begin
      pps_time <= timebase;
    end
  end

  // ==========================================================================
  // Time mark
  // ==========================================================================
  logic [31:0] period;
  logic [31:0] mark_count;
  logic [31:0] mark_count_plus;

  assign period          = (mark_period < 32'd2) ? 32'd2 : mark_period;
  assign mark_count_plus = mark_count + 32'd1;

  // The mark moves only in the cycle after a pop, at most once a frame, which
  // the two-cycle timing of its pad relies on
  logic pop_delayed;

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mark_count <= '0;
    end else if (mark_restart) begin
      mark_count <= '0;
    end else begin
      mark_count <= (mark_count_plus >= period) ? 32'd0 : mark_count_plus;
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pop_delayed <= 1'b0;
      time_mark   <= 1'b0;
    end else begin
      pop_delayed <= fifo_pop;
      if (pop_delayed) begin
        time_mark <= mark_count < (period >> 1);
      end
    end
  end

  // The time mark pad is timed over two core cycles
  mark_two_cycles: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    $changed(time_mark) |=> $stable(time_mark));

endmodule
