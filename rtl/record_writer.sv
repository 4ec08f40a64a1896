// ----------------------------------------------------------------------------
// record_writer.sv : record buffer write port and overflow policy
// ----------------------------------------------------------------------------
module record_writer (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rst_hfifo_core_n,
  input  logic         link_pulse_core,
  input  logic         clock_gate_test,
  input  logic         filter_valid,
  input  logic [159:0] filter_data,
  output logic         filter_ready,
  input  logic         slip_valid,
  input  logic [159:0] slip_data,
  output logic         slip_ready,
  output logic         sram_clk,
  output logic         sram_enable,
  output logic [8:0]   sram_address,
  output logic [31:0]  sram_write_data,
  output logic [9:0]   wr_gray,
  input  logic [9:0]   rd_gray,
  output logic [15:0]  record_drops
);

  localparam int         RECORD_WORDS = 5;
  localparam logic [9:0] FILL_LIMIT   = 10'd512 - 10'(RECORD_WORDS);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic clock_enable;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (gated_clk)
  );

  assign sram_clk = gated_clk;

  // ==========================================================================
  // Read pointer from the host side
  // ==========================================================================
  // These flops run on the ungated clock. The free-space check is made in
  // the first cycle after the gate opens, and a pointer or ready flag that
  // had been frozen by the gate would drop records for no reason.
  logic [9:0] rd_gray_sync;
  logic [9:0] read_pointer;
  logic [9:0] read_binary;
  logic       buffer_ready;

  sync_2ff #(
    .WIDTH (10)
  ) u_rd_gray_sync (
    .clk   (core_clk),
    .rst_n (rst_hfifo_core_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_binary[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge core_clk or negedge rst_hfifo_core_n) begin
    if (!rst_hfifo_core_n) begin
      read_pointer <= '0;
      buffer_ready <= 1'b0;
    end else begin
      read_pointer <= read_binary;
      buffer_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // Round robin between the two sources. A record is either written whole
  // or dropped whole. The link pulse asserts this side's reset from the same
  // core_clk flop, so while it is seen every offered record is dropped
  // without reading the state that the reset clears.
  typedef enum logic {
    WRITER_IDLE,
    WRITER_WRITE
  } writer_state_t;

  writer_state_t writer_state;
  logic          source_slip;
  logic          last_slip;
  logic          pick_slip;
  logic          offered;
  logic          space_ok;
  logic          record_start;
  logic          record_drop;
  logic [2:0]    word_index;
  logic          last_word;
  logic [9:0]    write_pointer;
  logic [9:0]    commit_pointer;
  logic [9:0]    publish_pointer;
  logic [9:0]    publish_next;

  assign offered      = filter_valid || slip_valid;
  assign pick_slip    = slip_valid && (!filter_valid || !last_slip);
  assign space_ok     = (write_pointer - read_pointer) <= FILL_LIMIT;
  assign record_start = !link_pulse_core && writer_state == WRITER_IDLE && offered && buffer_ready && space_ok;
  assign record_drop  = offered && (link_pulse_core || (writer_state == WRITER_IDLE && !(buffer_ready && space_ok)));
  assign last_word    = !link_pulse_core && writer_state == WRITER_WRITE && word_index == 3'(RECORD_WORDS - 1);

  assign filter_ready = (record_drop && !pick_slip) || (last_word && !source_slip);
  assign slip_ready   = (record_drop && pick_slip) || (last_word && source_slip);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_slip    <= 1'b0;
      record_drops <= '0;
    end else begin
      if (record_start || record_drop) begin
        last_slip <= pick_slip;
      end

      if (record_drop && record_drops != 16'hFFFF) begin
        record_drops <= record_drops + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer writes
  // ==========================================================================
  logic [159:0] source_data;
  logic [31:0]  source_word;

  assign source_data = source_slip ? slip_data : filter_data;

  always_comb begin
    case (word_index)
      3'd0:    source_word = source_data[159:128];
      3'd1:    source_word = source_data[127:96];
      3'd2:    source_word = source_data[95:64];
      3'd3:    source_word = source_data[63:32];
      default: source_word = source_data[31:0];
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_hfifo_core_n) begin
    if (!rst_hfifo_core_n) begin
      writer_state    <= WRITER_IDLE;
      source_slip     <= 1'b0;
      word_index      <= '0;
      write_pointer   <= '0;
      commit_pointer  <= '0;
      sram_enable     <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= writer_state == WRITER_WRITE;

      case (writer_state)
        WRITER_IDLE: begin
          word_index <= '0;
          if (record_start) begin
            source_slip  <= pick_slip;
            writer_state <= WRITER_WRITE;
          end
        end
        default: begin
          sram_address    <= write_pointer[8:0];
          sram_write_data <= source_word;
          write_pointer   <= write_pointer + 10'd1;
          word_index      <= word_index + 3'd1;
          if (last_word) begin
            commit_pointer <= write_pointer + 10'd1;
            writer_state   <= WRITER_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Published write pointer
  // ==========================================================================
  // The host side sees a record only after its last word is in the macro.
  // The pointer then steps one word per cycle so that the Gray copy changes
  // in one bit per edge.
  assign publish_next = publish_pointer + 10'd1;

  always_ff @(posedge gated_clk or negedge rst_hfifo_core_n) begin
    if (!rst_hfifo_core_n) begin
      publish_pointer <= '0;
      wr_gray         <= '0;
    end else if (publish_pointer != commit_pointer) begin
      publish_pointer <= publish_next;
      wr_gray         <= publish_next ^ (publish_next >> 1);
    end
  end

  // One Gray bit per edge, so the host synchroniser never sees a torn pointer
  gray_one_bit: assert property (@(posedge core_clk) disable iff (!rst_hfifo_core_n)
    $countones(wr_gray ^ $past(wr_gray)) <= 1);

  // ==========================================================================
  // Gate enable
  // ==========================================================================
  assign clock_enable = offered
                     || link_pulse_core
                     || writer_state != WRITER_IDLE
                     || publish_pointer != commit_pointer
                     || sram_enable;

endmodule
