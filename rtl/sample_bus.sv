// ----------------------------------------------------------------------------
// sample_bus.sv : frame sequencer, sample broadcast and timebase
// ----------------------------------------------------------------------------
module sample_bus (
  input  logic        core_clk,
  input  logic        rst_core_n,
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

  assign frame_end = frame_phase == 2'd2;
  assign fifo_pop  = frame_end && !fifo_empty;
  assign next_time = started ? timebase + 32'd1 : 32'd0;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_phase <= '0;
      started     <= 1'b0;
      timebase    <= '0;
    end else begin
      frame_phase <= frame_end ? 2'd0 : frame_phase + 2'd1;
      if (fifo_pop) begin
        started  <= 1'b1;
        timebase <= next_time;
      end
    end
  end

  // ==========================================================================
  // Bus registers
  // ==========================================================================
  // Word and time load only while a channel is active, so the broadcast to
  // the lanes stays quiet when every channel is parked.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_valid <= 1'b0;
      bus_word  <= '0;
      bus_time  <= '0;
    end else if (frame_end) begin
      bus_valid <= fifo_pop && any_active;
      if (fifo_pop && any_active) begin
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

  sync_2ff u_pps_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (pps_in),
    .q     (pps_level)
  );

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pps_previous <= 1'b0;
      pps_time     <= '0;
    end else begin
      pps_previous <= pps_level;
      if (pps_level && !pps_previous) begin
        pps_time <= timebase;
      end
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

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mark_count  <= '0;
      pop_delayed <= 1'b0;
      time_mark   <= 1'b0;
    end else begin
      if (mark_restart) begin
        mark_count <= '0;
      end else if (fifo_pop) begin
        mark_count <= (mark_count_plus >= period) ? 32'd0 : mark_count_plus;
      end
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
