// ----------------------------------------------------------------------------
// filter_engine.sv : 100 Hz detrending and scintillation statistics
// ----------------------------------------------------------------------------
module filter_engine
  import sora_pkg::*;
#(
  parameter int CHANNELS = 9
) (
  input  logic                  core_clk,
  input  logic                  rst_core_n,
  input  logic                  clock_gate_test,
  input  logic                  hz_valid,
  input  hz_t                   hz_data,
  output logic                  hz_ready,
  input  logic [4*CHANNELS-1:0] generation,
  input  logic                  park_valid,
  input  logic [3:0]            park_channel,
  input  logic [15:0]           stats_interval,
  input  logic [11:0]           filter_gains,
  input  logic                  hz_records_on,
  input  logic                  stats_records_on,
  output logic                  rec_valid,
  output logic [159:0]          rec_data,
  input  logic                  rec_ready,
  output logic                  sram_clk,
  output logic                  detrend_l1_enable,
  output logic                  detrend_l1_write,
  output logic [7:0]            detrend_l1_address,
  output logic [63:0]           detrend_l1_write_data,
  input  logic [63:0]           detrend_l1_read_data,
  output logic                  detrend_l2_enable,
  output logic                  detrend_l2_write,
  output logic [7:0]            detrend_l2_address,
  output logic [63:0]           detrend_l2_write_data,
  input  logic [63:0]           detrend_l2_read_data,
  output logic                  stats_enable,
  output logic                  stats_write,
  output logic [7:0]            stats_address,
  output logic [47:0]           stats_write_data,
  input  logic [47:0]           stats_read_data
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Steps of one sample. Both bands run the same steps side by side.
  localparam logic [5:0] STEP_READ_STATE   = 6'd0;
  localparam logic [5:0] STEP_READ_PHASE   = 6'd1;
  localparam logic [5:0] STEP_READ_COUNT   = 6'd2;
  localparam logic [5:0] STEP_LEVEL_ERROR  = 6'd3;
  localparam logic [5:0] STEP_LEVEL_AVG    = 6'd4;
  localparam logic [5:0] STEP_DELTA        = 6'd5;
  localparam logic [5:0] STEP_DIVIDE       = 6'd5;
  localparam logic [5:0] STEP_COUNT        = 6'd5;
  localparam logic [5:0] STEP_FREQ_ERROR   = 6'd6;
  localparam logic [5:0] STEP_WRITE_COUNT  = 6'd6;
  localparam logic [5:0] STEP_FREQ_AVG     = 6'd7;
  localparam logic [5:0] STEP_WRITE_EPOCH  = 6'd7;
  localparam logic [5:0] STEP_FREQ_RESID   = 6'd8;
  localparam logic [5:0] STEP_WRITE_PHASE  = 6'd8;
  localparam logic [5:0] STEP_RESID_SUM    = 6'd9;
  localparam logic [5:0] STEP_RESID_LEAK   = 6'd10;
  localparam logic [5:0] STEP_RESID        = 6'd11;
  localparam logic [5:0] STEP_WRITE_STATE  = 6'd11;
  localparam logic [5:0] STEP_RATIO        = 6'd21;
  localparam logic [5:0] STEP_POWER        = 6'd38;
  localparam logic [5:0] STEP_POWER_SUM    = 6'd39;
  localparam logic [5:0] STEP_RESID_SQUARE = 6'd44;
  localparam logic [5:0] STEP_POWER_SQUARE = 6'd55;
  localparam logic [5:0] STEP_FINISH       = 6'd57;

  // Detrend words per channel slot
  localparam logic [3:0] WORD_PHASE = 4'd0;
  localparam logic [3:0] WORD_STATE = 4'd1;

  // Statistics words per channel slot, sums at {band, sum}
  localparam logic [1:0] SUM_POWER         = 2'd0;
  localparam logic [1:0] SUM_POWER_SQUARE  = 2'd1;
  localparam logic [1:0] SUM_RESID         = 2'd2;
  localparam logic [1:0] SUM_RESID_SQUARE  = 2'd3;
  localparam logic [3:0] WORD_COUNT        = 4'd8;
  localparam logic [3:0] WORD_EPOCH        = 4'd9;

  // Count word fields
  localparam int COUNT_SECOND = 20;
  localparam int COUNT_CLEAR  = 21;

  localparam int FIFO_DEPTH = 4;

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
  // Input FIFO
  // ==========================================================================
  hz_t        fifo_entry [FIFO_DEPTH];
  logic [1:0] fifo_write_index;
  logic [1:0] fifo_read_index;
  logic [2:0] fifo_count;
  logic       fifo_push;
  logic       fifo_pop;
  logic       fifo_empty;
  hz_t        head;

  assign hz_ready   = fifo_count != 3'(FIFO_DEPTH);
  assign fifo_push  = hz_valid && hz_ready;
  assign fifo_empty = fifo_count == 3'd0;
  assign head       = fifo_entry[fifo_read_index];

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_entry[i] <= '0;
      end
      fifo_write_index <= '0;
      fifo_read_index  <= '0;
      fifo_count       <= '0;
    end else begin
      if (fifo_push) begin
        fifo_entry[fifo_write_index] <= hz_data;
        fifo_write_index             <= fifo_write_index + 2'd1;
      end

      if (fifo_pop) begin
        fifo_read_index <= fifo_read_index + 2'd1;
      end

      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Channel flags
  // ==========================================================================
  logic [CHANNELS-1:0] fresh;
  logic [CHANNELS-1:0] final_pending;
  logic [3:0]          head_generation;
  logic                head_known;
  logic                head_fresh;
  logic                head_pending;
  logic                head_stale;

  always_comb begin
    head_generation = '0;
    head_known      = 1'b0;
    head_fresh      = 1'b0;
    head_pending    = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (head.channel == 4'(k)) begin
        head_generation = generation[4*k +: 4];
        head_known      = 1'b1;
        head_fresh      = fresh[k];
        head_pending    = final_pending[k];
      end
    end
  end

  assign head_stale = !head_known || head.gen != head_generation;

  // ==========================================================================
  // Sample sequencer
  // ==========================================================================
  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_FRESH,
    MAIN_RUN
  } main_state_t;

  main_state_t main_state;
  logic [5:0]  step;
  logic        main_start;
  logic        main_drop;
  logic        main_finish;
  logic        main_emit;
  logic        record_free;
  logic        final_done;
  logic [3:0]  final_channel;
  logic        interval_end;
  logic        final_request;
  logic        fresh_done;

  assign record_free = !rec_valid || rec_ready;
  assign main_start  = main_state == MAIN_IDLE && !fifo_empty && !head_stale && !head_pending;
  assign main_drop   = main_state == MAIN_IDLE && !fifo_empty && head_stale;
  assign fresh_done  = main_state == MAIN_FRESH && step == 6'd1;
  assign main_finish = main_state == MAIN_RUN && step == STEP_FINISH && (record_free || !hz_records_on);
  assign main_emit   = main_finish && hz_records_on;
  assign fifo_pop    = main_drop || fresh_done || main_finish;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      main_state <= MAIN_IDLE;
      step       <= '0;
    end else begin
      case (main_state)
        MAIN_IDLE: begin
          step <= '0;
          if (main_start) begin
            main_state <= head_fresh ? MAIN_FRESH : MAIN_RUN;
          end
        end
        MAIN_FRESH: begin
          step <= step + 6'd1;
          if (fresh_done) begin
            main_state <= MAIN_IDLE;
          end
        end
        default: begin
          if (step != STEP_FINISH) begin
            step <= step + 6'd1;
          end else if (main_finish) begin
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  // Park wins over the clear of the same channel in the same cycle
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fresh         <= '1;
      final_pending <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (park_valid && park_channel == 4'(k)) begin
          fresh[k] <= 1'b1;
        end else if (main_start && head_fresh && head.channel == 4'(k)) begin
          fresh[k] <= 1'b0;
        end

        if (main_finish && final_request && head.channel == 4'(k)) begin
          final_pending[k] <= 1'b1;
        end else if (final_done && final_channel == 4'(k)) begin
          final_pending[k] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Sample fields
  // ==========================================================================
  logic [31:0] phase       [2];
  logic [31:0] level       [2];
  logic [3:0]  gain_freq;
  logic [3:0]  gain_resid;
  logic [3:0]  gain_level;
  logic [63:0] detrend_read [2];
  logic [15:0] interval_target;

  assign phase[0]   = head.ph1;
  assign phase[1]   = head.ph2;
  assign level[0]   = {3'b000, head.amp1, 4'b0000};
  assign level[1]   = {head.amp2, 4'b0000};
  assign gain_freq  = filter_gains[3:0];
  assign gain_resid = filter_gains[7:4];
  assign gain_level = filter_gains[11:8];
  assign interval_target = (stats_interval < 16'd2) ? 16'd2 : stats_interval;

  // ==========================================================================
  // Detrend datapath
  // ==========================================================================
  // One adder per band. Differences that are shifted are formed at 33 bits
  // so that a step of more than half the range is not folded.
  logic [31:0] resid      [2];
  logic [31:0] level_avg  [2];
  logic [31:0] freq_avg   [2];
  logic [31:0] delta      [2];
  logic [32:0] difference [2];
  logic [32:0] alu_x      [2];
  logic [32:0] alu_y      [2];
  logic [32:0] alu_shifted [2];
  logic [32:0] alu_out    [2];
  logic [3:0]  alu_shift;
  logic        alu_negate;
  logic        first_sample;

  always_comb begin
    alu_shift  = 4'd0;
    alu_negate = 1'b0;
    case (step)
      STEP_LEVEL_ERROR: alu_negate = 1'b1;
      STEP_LEVEL_AVG:   alu_shift  = gain_level;
      STEP_DELTA:       alu_negate = 1'b1;
      STEP_FREQ_ERROR:  alu_negate = 1'b1;
      STEP_FREQ_AVG:    alu_shift  = gain_freq;
      STEP_FREQ_RESID:  alu_negate = 1'b1;
      STEP_RESID_LEAK: begin
        alu_shift  = gain_resid;
        alu_negate = 1'b1;
      end
      default: ;
    endcase
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      alu_x[b] = '0;
      alu_y[b] = '0;
      case (step)
        STEP_LEVEL_ERROR: begin
          alu_x[b] = {1'b0, level[b]};
          alu_y[b] = {1'b0, detrend_read[b][31:0]};
        end
        STEP_LEVEL_AVG: begin
          alu_x[b] = {1'b0, level_avg[b]};
          alu_y[b] = difference[b];
        end
        STEP_DELTA: begin
          alu_x[b] = {1'b0, phase[b]};
          alu_y[b] = {1'b0, delta[b]};
        end
        STEP_FREQ_ERROR: begin
          alu_x[b] = {delta[b][31], delta[b]};
          alu_y[b] = {freq_avg[b][31], freq_avg[b]};
        end
        STEP_FREQ_AVG: begin
          alu_x[b] = first_sample ? {1'b0, delta[b]} : {1'b0, freq_avg[b]};
          alu_y[b] = first_sample ? 33'd0 : difference[b];
        end
        STEP_FREQ_RESID: begin
          alu_x[b] = {1'b0, delta[b]};
          alu_y[b] = {1'b0, freq_avg[b]};
        end
        STEP_RESID_SUM: begin
          alu_x[b] = {1'b0, resid[b]};
          alu_y[b] = difference[b];
        end
        STEP_RESID_LEAK: begin
          alu_x[b] = {1'b0, resid[b]};
          alu_y[b] = {resid[b][31], resid[b]};
        end
        default: ;
      endcase
      alu_shifted[b] = $signed(alu_y[b]) >>> alu_shift;
      alu_out[b]     = alu_x[b] + (alu_shifted[b] ^ {33{alu_negate}}) + {32'd0, alu_negate};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 2; b++) begin
        resid[b]      <= '0;
        level_avg[b]  <= '0;
        freq_avg[b]   <= '0;
        delta[b]      <= '0;
        difference[b] <= '0;
      end
    end else if (main_state == MAIN_RUN) begin
      for (int b = 0; b < 2; b++) begin
        case (step)
          STEP_LEVEL_ERROR: begin
            difference[b] <= alu_out[b];
            resid[b]      <= detrend_read[b][63:32];
            level_avg[b]  <= detrend_read[b][31:0];
          end
          STEP_LEVEL_AVG: begin
            level_avg[b] <= alu_out[b][31:0];
            delta[b]     <= detrend_read[b][63:32];
            freq_avg[b]  <= detrend_read[b][31:0];
          end
          STEP_DELTA:      delta[b]      <= alu_out[b][31:0];
          STEP_FREQ_ERROR: difference[b] <= alu_out[b];
          STEP_FREQ_AVG:   freq_avg[b]   <= alu_out[b][31:0];
          STEP_FREQ_RESID: difference[b] <= alu_out[b];
          STEP_RESID_SUM:  resid[b]      <= alu_out[b][31:0];
          STEP_RESID_LEAK: resid[b]      <= alu_out[b][31:0];
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Amplitude ratio and power
  // ==========================================================================
  // The ratio divider takes one extra quotient bit, and a one there means
  // the quotient is 16384 or more. The same adder then squares the ratio
  // and the power, eight bits short of a full 16x16 product each.
  logic [31:0] ratio_high    [2];
  logic [15:0] ratio_low     [2];
  logic [15:0] ratio_operand [2];
  logic [13:0] ratio         [2];
  logic [13:0] ratio_result  [2];
  logic [33:0] ratio_sum     [2];
  logic [32:0] ratio_shifted [2];
  logic        ratio_dividing;
  logic        ratio_multiplying;

  assign ratio_dividing    = main_state == MAIN_RUN && step > STEP_DIVIDE && step < STEP_RATIO;
  assign ratio_multiplying = main_state == MAIN_RUN
                          && ((step > STEP_RATIO && step < STEP_POWER)
                          ||  (step > STEP_POWER && step < STEP_POWER_SQUARE));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ratio_shifted[b] = {ratio_high[b], ratio_low[b][14]};
      if (ratio_dividing) begin
        ratio_sum[b] = {1'b0, ratio_shifted[b]} + {1'b0, ~{1'b0, level_avg[b]}} + 34'd1;
      end else begin
        ratio_sum[b] = {18'd0, ratio_high[b][15:0]}
                     + (ratio_low[b][0] ? {18'd0, ratio_operand[b]} : 34'd0);
      end

      if (level_avg[b] == 32'd0) begin
        ratio_result[b] = '0;
      end else if (ratio_low[b][14]) begin
        ratio_result[b] = 14'h3FFF;
      end else begin
        ratio_result[b] = ratio_low[b][13:0];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 2; b++) begin
        ratio_high[b]    <= '0;
        ratio_low[b]     <= '0;
        ratio_operand[b] <= '0;
        ratio[b]         <= '0;
      end
    end else if (main_state == MAIN_RUN) begin
      for (int b = 0; b < 2; b++) begin
        if (step == STEP_DIVIDE) begin
          ratio_high[b] <= {3'b000, level[b][31:3]};
          ratio_low[b]  <= {1'b0, level[b][2:0], 12'd0};
        end else if (ratio_dividing) begin
          ratio_high[b] <= ratio_sum[b][33] ? ratio_sum[b][31:0] : ratio_shifted[b][31:0];
          ratio_low[b]  <= {ratio_low[b][14:0], ratio_sum[b][33]};
        end else if (step == STEP_RATIO) begin
          ratio[b]         <= ratio_result[b];
          ratio_high[b]    <= '0;
          ratio_low[b]     <= {2'b00, ratio_result[b]};
          ratio_operand[b] <= {2'b00, ratio_result[b]};
        end else if (step == STEP_POWER) begin
          ratio_high[b]    <= '0;
          ratio_low[b]     <= {ratio_high[b][11:0], ratio_low[b][15:12]};
          ratio_operand[b] <= {ratio_high[b][11:0], ratio_low[b][15:12]};
        end else if (ratio_multiplying) begin
          ratio_high[b] <= {16'd0, ratio_sum[b][16:1]};
          ratio_low[b]  <= {ratio_sum[b][0], ratio_low[b][15:1]};
        end
      end
    end
  end

  // ==========================================================================
  // Residual square
  // ==========================================================================
  logic [31:0] resid_magnitude [2];
  logic [31:0] square_high     [2];
  logic [31:0] square_low      [2];
  logic [32:0] square_sum      [2];
  logic        squaring;

  assign squaring = main_state == MAIN_RUN && step > STEP_RESID && step < STEP_RESID_SQUARE;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      resid_magnitude[b] = resid[b][31] ? (~resid[b] + 32'd1) : resid[b];
      square_sum[b]      = {1'b0, square_high[b]}
                         + (square_low[b][0] ? {1'b0, resid_magnitude[b]} : 33'd0);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 2; b++) begin
        square_high[b] <= '0;
        square_low[b]  <= '0;
      end
    end else if (main_state == MAIN_RUN) begin
      for (int b = 0; b < 2; b++) begin
        if (step == STEP_RESID) begin
          square_high[b] <= '0;
          square_low[b]  <= resid_magnitude[b];
        end else if (squaring) begin
          square_high[b] <= square_sum[b][32:1];
          square_low[b]  <= {square_sum[b][0], square_low[b][31:1]};
        end
      end
    end
  end

  // ==========================================================================
  // Count and interval
  // ==========================================================================
  logic [47:0] stats_read;
  logic [19:0] sample_count;
  logic        sums_clear;
  logic [19:0] next_count;

  assign next_count = (stats_read[COUNT_CLEAR] ? 20'd0 : stats_read[19:0]) + 20'd1;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_count  <= '0;
      sums_clear    <= 1'b0;
      first_sample  <= 1'b0;
      interval_end  <= 1'b0;
      final_request <= 1'b0;
    end else if (main_state == MAIN_RUN) begin
      if (step == STEP_COUNT) begin
        sample_count <= next_count;
        sums_clear   <= stats_read[COUNT_CLEAR];
        first_sample <= !stats_read[COUNT_SECOND];
        interval_end <= next_count >= {4'd0, interval_target};
      end

      if (step == STEP_WRITE_EPOCH) begin
        final_request <= interval_end && stats_records_on;
      end
    end
  end

  // ==========================================================================
  // Statistics port schedule
  // ==========================================================================
  // Each sum is read three steps before its addend is ready, added as it
  // comes out of the read register and written back in the same step.
  logic        main_stats_access;
  logic        main_stats_write;
  logic [3:0]  main_stats_word;
  logic [47:0] main_stats_data;
  logic [47:0] stats_addend;
  logic [47:0] stats_sum;
  logic        sum_band;

  always_comb begin
    main_stats_access = 1'b0;
    main_stats_write  = 1'b0;
    main_stats_word   = WORD_COUNT;
    stats_addend      = '0;
    sum_band          = 1'b0;

    if (main_state == MAIN_FRESH && step == 6'd0) begin
      main_stats_access = 1'b1;
      main_stats_write  = 1'b1;
    end else if (main_state == MAIN_RUN) begin
      case (step)
        STEP_READ_COUNT: begin
          main_stats_access = 1'b1;
        end
        STEP_WRITE_COUNT: begin
          main_stats_access = 1'b1;
          main_stats_write  = 1'b1;
        end
        STEP_WRITE_EPOCH: begin
          main_stats_access = interval_end && stats_records_on;
          main_stats_write  = 1'b1;
          main_stats_word   = WORD_EPOCH;
        end
        STEP_RESID - 6'd3, STEP_RESID - 6'd2: begin
          main_stats_access = 1'b1;
          sum_band          = step == STEP_RESID - 6'd2;
          main_stats_word   = {1'b0, sum_band, SUM_RESID};
        end
        STEP_RESID, STEP_RESID + 6'd1: begin
          main_stats_access = 1'b1;
          main_stats_write  = 1'b1;
          sum_band          = step == STEP_RESID + 6'd1;
          main_stats_word   = {1'b0, sum_band, SUM_RESID};
          stats_addend      = {{16{resid[sum_band][31]}}, resid[sum_band]};
        end
        STEP_POWER_SUM - 6'd3, STEP_POWER_SUM - 6'd2: begin
          main_stats_access = 1'b1;
          sum_band          = step == STEP_POWER_SUM - 6'd2;
          main_stats_word   = {1'b0, sum_band, SUM_POWER};
        end
        STEP_POWER_SUM, STEP_POWER_SUM + 6'd1: begin
          main_stats_access = 1'b1;
          main_stats_write  = 1'b1;
          sum_band          = step == STEP_POWER_SUM + 6'd1;
          main_stats_word   = {1'b0, sum_band, SUM_POWER};
          stats_addend      = {32'd0, ratio_operand[sum_band]};
        end
        STEP_RESID_SQUARE - 6'd3, STEP_RESID_SQUARE - 6'd2: begin
          main_stats_access = 1'b1;
          sum_band          = step == STEP_RESID_SQUARE - 6'd2;
          main_stats_word   = {1'b0, sum_band, SUM_RESID_SQUARE};
        end
        STEP_RESID_SQUARE, STEP_RESID_SQUARE + 6'd1: begin
          main_stats_access = 1'b1;
          main_stats_write  = 1'b1;
          sum_band          = step == STEP_RESID_SQUARE + 6'd1;
          main_stats_word   = {1'b0, sum_band, SUM_RESID_SQUARE};
          stats_addend      = {square_high[sum_band][15:0], square_low[sum_band]};
        end
        STEP_POWER_SQUARE - 6'd3, STEP_POWER_SQUARE - 6'd2: begin
          main_stats_access = 1'b1;
          sum_band          = step == STEP_POWER_SQUARE - 6'd2;
          main_stats_word   = {1'b0, sum_band, SUM_POWER_SQUARE};
        end
        STEP_POWER_SQUARE, STEP_POWER_SQUARE + 6'd1: begin
          main_stats_access = 1'b1;
          main_stats_write  = 1'b1;
          sum_band          = step == STEP_POWER_SQUARE + 6'd1;
          main_stats_word   = {1'b0, sum_band, SUM_POWER_SQUARE};
          stats_addend      = {16'd0, ratio_high[sum_band][15:0], ratio_low[sum_band]};
        end
        default: ;
      endcase
    end
  end

  assign stats_sum = (sums_clear ? 48'd0 : stats_read) + stats_addend;

  always_comb begin
    if (main_state == MAIN_FRESH) begin
      main_stats_data = 48'd1 << COUNT_CLEAR;
    end else if (step == STEP_WRITE_COUNT) begin
      main_stats_data = {26'd0, interval_end, 1'b1, sample_count};
    end else if (step == STEP_WRITE_EPOCH) begin
      main_stats_data = {12'd0, head.gen, head.time_tag};
    end else begin
      main_stats_data = stats_sum;
    end
  end

  // ==========================================================================
  // Statistics of an interval
  // ==========================================================================
  // Runs beside the sample sequencer and uses the statistics port only
  // while the sequencer is idle. A sample of a channel whose statistics are
  // still pending waits in the FIFO.
  typedef enum logic [2:0] {
    FINAL_IDLE,
    FINAL_ISSUE,
    FINAL_WAIT,
    FINAL_LOAD,
    FINAL_RUN,
    FINAL_NEXT,
    FINAL_EMIT
  } final_state_t;

  // Tasks of one interval, the band loop covers TASK_POWER_SQUARE..TASK_SIGMA
  localparam logic [3:0] TASK_COUNT        = 4'd0;
  localparam logic [3:0] TASK_EPOCH        = 4'd1;
  localparam logic [3:0] TASK_POWER_SQUARE = 4'd2;
  localparam logic [3:0] TASK_POWER        = 4'd3;
  localparam logic [3:0] TASK_S4_VARIANCE  = 4'd4;
  localparam logic [3:0] TASK_S4_ROOT      = 4'd5;
  localparam logic [3:0] TASK_S4           = 4'd6;
  localparam logic [3:0] TASK_RESID_SQUARE = 4'd7;
  localparam logic [3:0] TASK_RESID        = 4'd8;
  localparam logic [3:0] TASK_SIG_VARIANCE = 4'd9;
  localparam logic [3:0] TASK_SIGMA        = 4'd10;

  final_state_t final_state;
  logic [3:0]   final_task;
  logic         final_band;
  logic [5:0]   final_steps;
  logic         final_wait;
  logic [47:0]  final_shift;
  logic [24:0]  final_partial;
  logic [23:0]  final_root;
  logic [47:0]  final_hold;
  logic [23:0]  final_mean;
  logic         final_large;
  logic [15:0]  final_count;
  logic [31:0]  final_time;
  logic [3:0]   final_gen;
  logic [15:0]  final_s4    [2];
  logic [15:0]  final_sigma [2];
  logic [3:0]   next_channel;
  logic         final_grant;
  logic [3:0]   final_word;
  logic         final_divide;
  logic         final_square;
  logic [23:0]  final_divisor;
  logic [26:0]  final_a;
  logic [26:0]  final_b;
  logic         final_subtract;
  // Bits 26:25 of the sum only feed the carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  final_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]  final_magnitude;
  logic [48:0]  final_variance;

  always_comb begin
    next_channel = '0;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (final_pending[k]) begin
        next_channel = 4'(k);
      end
    end
  end

  assign final_grant = final_state == FINAL_ISSUE && main_state == MAIN_IDLE;
  assign final_done  = final_state == FINAL_EMIT && record_free && !main_emit;

  always_comb begin
    case (final_task)
      TASK_COUNT:        final_word = WORD_COUNT;
      TASK_EPOCH:        final_word = WORD_EPOCH;
      TASK_POWER_SQUARE: final_word = {1'b0, final_band, SUM_POWER_SQUARE};
      TASK_POWER:        final_word = {1'b0, final_band, SUM_POWER};
      TASK_RESID_SQUARE: final_word = {1'b0, final_band, SUM_RESID_SQUARE};
      default:           final_word = {1'b0, final_band, SUM_RESID};
    endcase
  end

  // One adder serves the divides, the squares and the square roots
  assign final_square  = final_task == TASK_S4_VARIANCE || final_task == TASK_SIG_VARIANCE;
  assign final_divide  = !final_square && final_task != TASK_S4_ROOT && final_task != TASK_SIGMA;
  assign final_divisor = final_task == TASK_S4 ? final_mean : {8'd0, final_count};

  always_comb begin
    if (final_divide) begin
      final_a        = {2'b00, final_partial[23:0], final_shift[47]};
      final_b        = {3'b000, final_divisor};
      final_subtract = 1'b1;
    end else if (final_square) begin
      final_a        = {3'b000, final_partial[23:0]};
      final_b        = final_shift[0] ? {3'b000, final_mean} : 27'd0;
      final_subtract = 1'b0;
    end else begin
      final_a        = {final_partial[24:0], final_shift[47:46]};
      final_b        = {1'b0, final_root, 2'b01};
      final_subtract = 1'b1;
    end
    final_result = {1'b0, final_a} + {1'b0, final_b ^ {27{final_subtract}}}
                 + {27'd0, final_subtract};
  end

  assign final_magnitude = stats_read[47] ? (~stats_read + 48'd1) : stats_read;
  assign final_variance  = {1'b0, final_hold} - {1'b0, final_partial[23:0], final_shift[23:0]};

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      final_state   <= FINAL_IDLE;
      final_task    <= TASK_COUNT;
      final_band    <= 1'b0;
      final_steps   <= '0;
      final_wait    <= 1'b0;
      final_channel <= '0;
      final_shift   <= '0;
      final_partial <= '0;
      final_root    <= '0;
      final_hold    <= '0;
      final_mean    <= '0;
      final_large   <= 1'b0;
      final_count   <= '0;
      final_time    <= '0;
      final_gen     <= '0;
      for (int b = 0; b < 2; b++) begin
        final_s4[b]    <= '0;
        final_sigma[b] <= '0;
      end
    end else begin
      case (final_state)
        FINAL_IDLE: begin
          if (final_pending != '0) begin
            final_channel <= next_channel;
            final_task    <= TASK_COUNT;
            final_band    <= 1'b0;
            final_state   <= FINAL_ISSUE;
          end
        end

        FINAL_ISSUE: begin
          if (final_grant) begin
            final_wait  <= 1'b0;
            final_state <= FINAL_WAIT;
          end
        end

        FINAL_WAIT: begin
          final_wait <= 1'b1;
          if (final_wait) begin
            final_state <= FINAL_LOAD;
          end
        end

        FINAL_LOAD: begin
          final_partial <= '0;
          final_steps   <= 6'd48;
          final_state   <= FINAL_RUN;
          case (final_task)
            TASK_COUNT: begin
              final_count <= stats_read[15:0];
              final_task  <= TASK_EPOCH;
              final_state <= FINAL_ISSUE;
            end
            TASK_EPOCH: begin
              final_time  <= stats_read[31:0];
              final_gen   <= stats_read[35:32];
              final_task  <= TASK_POWER_SQUARE;
              final_state <= FINAL_ISSUE;
            end
            TASK_RESID:  final_shift <= final_magnitude;
            default:     final_shift <= stats_read;
          endcase
        end

        FINAL_RUN: begin
          final_steps <= final_steps - 6'd1;
          if (final_steps == 6'd1) begin
            final_state <= FINAL_NEXT;
          end

          if (final_divide) begin
            final_partial <= final_result[27] ? final_result[24:0] : final_a[24:0];
            final_shift   <= {final_shift[46:0], final_result[27]};
          end else if (final_square) begin
            final_partial     <= {1'b0, final_result[24:1]};
            final_shift[23:0] <= {final_result[0], final_shift[23:1]};
          end else begin
            final_partial <= final_result[27] ? final_result[24:0] : final_a[24:0];
            final_root    <= {final_root[22:0], final_result[27]};
            final_shift   <= {final_shift[45:0], 2'b00};
          end
        end

        FINAL_NEXT: begin
          final_state   <= FINAL_RUN;
          final_partial <= '0;
          final_steps   <= 6'd24;
          case (final_task)
            TASK_POWER_SQUARE, TASK_RESID_SQUARE: begin
              final_hold  <= final_shift;
              final_task  <= final_task + 4'd1;
              final_state <= FINAL_ISSUE;
            end

            TASK_POWER, TASK_RESID: begin
              final_mean  <= final_shift[23:0];
              final_large <= final_shift[47:24] != '0;
              final_task  <= final_task + 4'd1;
            end

            // Means of 2^24 and above give a negative variance
            TASK_S4_VARIANCE, TASK_SIG_VARIANCE: begin
              final_shift <= (final_large || final_variance[48]) ? 48'd0 : final_variance[47:0];
              final_root  <= '0;
              final_task  <= final_task + 4'd1;
            end

            // First quotient bit set means 65536 or more
            TASK_S4_ROOT: begin
              final_partial <= {6'd0, final_root[23:5]};
              final_shift   <= {final_root[4:0], 43'd0};
              final_steps   <= 6'd17;
              final_task    <= TASK_S4;
            end

            TASK_S4: begin
              if (final_large || final_mean == '0) begin
                final_s4[final_band] <= '0;
              end else if (final_shift[16]) begin
                final_s4[final_band] <= 16'hFFFF;
              end else begin
                final_s4[final_band] <= final_shift[15:0];
              end
              final_task  <= TASK_RESID_SQUARE;
              final_state <= FINAL_ISSUE;
            end

            default: begin
              final_sigma[final_band] <= (final_root[23:16] != '0) ? 16'hFFFF : final_root[15:0];
              if (final_band) begin
                final_state <= FINAL_EMIT;
              end else begin
                final_band  <= 1'b1;
                final_task  <= TASK_POWER_SQUARE;
                final_state <= FINAL_ISSUE;
              end
            end
          endcase
        end

        default: begin
          if (final_done) begin
            final_state <= FINAL_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================
  logic        detrend_access;
  logic        detrend_write_next;
  logic [3:0]  detrend_word;
  logic [63:0] detrend_data_next [2];
  logic        detrend_enable_q;
  logic        detrend_write_q;
  logic [7:0]  detrend_address_q;
  logic [63:0] detrend_data_q [2];
  logic        stats_enable_q;
  logic        stats_write_q;
  logic [7:0]  stats_address_q;
  logic [47:0] stats_data_q;

  always_comb begin
    detrend_access     = 1'b0;
    detrend_write_next = 1'b0;
    detrend_word       = WORD_STATE;
    for (int b = 0; b < 2; b++) begin
      detrend_data_next[b] = {resid[b], level_avg[b]};
    end

    if (main_state == MAIN_FRESH) begin
      detrend_access     = 1'b1;
      detrend_write_next = 1'b1;
      detrend_word       = step[0] ? WORD_STATE : WORD_PHASE;
      for (int b = 0; b < 2; b++) begin
        detrend_data_next[b] = step[0] ? {32'd0, level[b]} : {phase[b], 32'd0};
      end
    end else if (main_state == MAIN_RUN) begin
      case (step)
        STEP_READ_STATE: begin
          detrend_access = 1'b1;
        end
        STEP_READ_PHASE: begin
          detrend_access = 1'b1;
          detrend_word   = WORD_PHASE;
        end
        STEP_WRITE_PHASE: begin
          detrend_access     = 1'b1;
          detrend_write_next = 1'b1;
          detrend_word       = WORD_PHASE;
          for (int b = 0; b < 2; b++) begin
            detrend_data_next[b] = {phase[b], freq_avg[b]};
          end
        end
        STEP_WRITE_STATE: begin
          detrend_access     = 1'b1;
          detrend_write_next = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      detrend_enable_q  <= 1'b0;
      detrend_write_q   <= 1'b0;
      detrend_address_q <= '0;
      detrend_data_q[0] <= '0;
      detrend_data_q[1] <= '0;
      stats_enable_q    <= 1'b0;
      stats_write_q     <= 1'b0;
      stats_address_q   <= '0;
      stats_data_q      <= '0;
    end else begin
      detrend_enable_q <= detrend_access;
      if (detrend_access) begin
        detrend_write_q   <= detrend_write_next;
        detrend_address_q <= {head.channel, detrend_word};
        detrend_data_q[0] <= detrend_data_next[0];
        detrend_data_q[1] <= detrend_data_next[1];
      end

      stats_enable_q <= main_stats_access || final_grant;
      if (main_stats_access) begin
        stats_write_q   <= main_stats_write;
        stats_address_q <= {head.channel, main_stats_word};
        stats_data_q    <= main_stats_data;
      end else if (final_grant) begin
        stats_write_q   <= 1'b0;
        stats_address_q <= {final_channel, final_word};
      end
    end
  end

  // Read registers take the macro outputs directly
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      detrend_read[0] <= '0;
      detrend_read[1] <= '0;
      stats_read      <= '0;
    end else begin
      detrend_read[0] <= detrend_l1_read_data;
      detrend_read[1] <= detrend_l2_read_data;
      stats_read      <= stats_read_data;
    end
  end

  assign detrend_l1_enable     = detrend_enable_q;
  assign detrend_l1_write      = detrend_write_q;
  assign detrend_l1_address    = detrend_address_q;
  assign detrend_l1_write_data = detrend_data_q[0];
  assign detrend_l2_enable     = detrend_enable_q;
  assign detrend_l2_write      = detrend_write_q;
  assign detrend_l2_address    = detrend_address_q;
  assign detrend_l2_write_data = detrend_data_q[1];
  assign stats_enable          = stats_enable_q;
  assign stats_write           = stats_write_q;
  assign stats_address         = stats_address_q;
  assign stats_write_data      = stats_data_q;

  // ==========================================================================
  // Record output
  // ==========================================================================
  logic        record_stats;
  logic [3:0]  record_channel;
  logic [3:0]  record_gen;
  logic [15:0] record_count;
  logic [31:0] record_time;
  logic [31:0] record_word2;
  logic [31:0] record_word3;
  logic [27:0] record_word4;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_valid      <= 1'b0;
      record_stats   <= 1'b0;
      record_channel <= '0;
      record_gen     <= '0;
      record_count   <= '0;
      record_time    <= '0;
      record_word2   <= '0;
      record_word3   <= '0;
      record_word4   <= '0;
    end else begin
      if (main_emit) begin
        rec_valid      <= 1'b1;
        record_stats   <= 1'b0;
        record_channel <= head.channel;
        record_gen     <= head.gen;
        record_count   <= '0;
        record_time    <= head.time_tag;
        record_word2   <= resid[0];
        record_word3   <= resid[1];
        record_word4   <= {ratio[0], ratio[1]};
      end else if (final_done) begin
        rec_valid      <= 1'b1;
        record_stats   <= 1'b1;
        record_channel <= final_channel;
        record_gen     <= final_gen;
        record_count   <= final_count;
        record_time    <= final_time;
        record_word2   <= {final_s4[0], final_s4[1]};
        record_word3   <= {final_sigma[0], final_sigma[1]};
        record_word4   <= '0;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  assign rec_data = {record_stats ? RECORD_STATS : RECORD_HZ, record_channel, record_gen,
                     4'd0, record_count, record_time, record_word2, record_word3,
                     record_word4, 4'd0};

  // ==========================================================================
  // Gate enable
  // ==========================================================================
  // The SRAM enables keep the clock for one more edge so that an access
  // issued in the last busy cycle still reaches the macro.
  assign clock_enable = hz_valid
                     || !fifo_empty
                     || main_state != MAIN_IDLE
                     || final_state != FINAL_IDLE
                     || final_pending != '0
                     || rec_valid
                     || park_valid
                     || detrend_enable_q
                     || stats_enable_q;

endmodule
