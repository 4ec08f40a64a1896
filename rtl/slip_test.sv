// ----------------------------------------------------------------------------
// slip_test.sv : geometry-free phase fit and slip decision
// ----------------------------------------------------------------------------
module slip_test
  import sora_pkg::*;
#(
  parameter int CHANNELS = 9
) (
  input  logic                  core_clk,
  input  logic                  rst_core_n,
  input  logic                  clock_gate_test,
  input  logic                  start,
  input  slip_job_t             job,
  output logic                  busy,
  input  logic [4*CHANNELS-1:0] generation,
  input  logic                  park_valid,
  input  logic [3:0]            park_channel,
  input  logic [31:0]           slip_threshold,
  input  logic [3:0]            slip_spacing,
  input  logic                  records_on,
  output logic                  slip_set_valid,
  output logic [3:0]            slip_set_channel,
  output logic                  rec_valid,
  output logic [159:0]          rec_data,
  input  logic                  rec_ready,
  output logic                  sram_clk,
  output logic                  hist0_enable,
  output logic                  hist0_write,
  output logic [8:0]            hist0_address,
  output logic [31:0]           hist0_write_data,
  input  logic [31:0]           hist0_read_data,
  output logic                  hist1_enable,
  output logic                  hist1_write,
  output logic [8:0]            hist1_address,
  output logic [31:0]           hist1_write_data,
  input  logic [31:0]           hist1_read_data
);

  // Running state words of a channel slot in u_slip_hist1
  localparam logic [4:0] WORD_PREV1   = 5'd0;
  localparam logic [4:0] WORD_PREV2   = 5'd1;
  localparam logic [4:0] WORD_GF      = 5'd2;
  localparam logic [4:0] WORD_GSUM    = 5'd3;
  localparam logic [4:0] WORD_S0      = 5'd4;
  localparam logic [4:0] WORD_S1      = 5'd5;
  localparam logic [4:0] WORD_META    = 5'd6;
  localparam logic [4:0] WORD_LEVEL   = 5'd7;
  localparam logic [4:0] WORD_RESIDUE = 5'd8;

  logic gated_clk;
  logic gate_enable;

  // Job control
  logic [4:0]          step;
  logic                fresh;
  logic                accept;
  logic                job_fresh;
  logic [3:0]          job_generation;
  logic [CHANNELS-1:0] fresh_slip;
  logic                finish;

  // Read registers
  logic [31:0]         read1;
  logic [31:0]         read0;

  // Fit state
  logic [5:0]          count;
  logic [4:0]          write_pointer;
  logic [3:0]          nsum;
  logic [3:0]          nsum_next;
  logic [3:0]          spacing;
  logic                entry;
  logic                entry_next;
  logic                full;
  logic signed [36:0]  s0;
  logic signed [40:0]  s1;
  logic signed [36:0]  xold;
  logic [31:0]         meta_next;

  // Phase error divide
  logic [19:0]         remainder;
  logic [20:0]         divisor;
  logic [13:0]         quotient;
  logic                quotient_negative;
  logic [19:0]         abs_l2i;
  logic [19:0]         abs_l2q;
  logic [19:0]         flipped_l2q;
  logic [33:0]         numerator;
  logic [20:0]         partial;
  // Bit 20 of the trial is zero whenever the trial is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]         trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0]  error_value;
  logic [31:0]         phase_error;

  // Sums
  logic [31:0]         alu_x;
  logic [31:0]         alu_y;
  logic                alu_subtract;
  logic [31:0]         alu_sum;
  logic [31:0]         gf;
  logic [31:0]         gsum;
  logic [31:0]         level;
  logic [31:0]         operand;
  logic signed [47:0]  operand_wide;
  logic signed [47:0]  s1_wide;
  logic signed [47:0]  horner;
  logic signed [47:0]  horner_first;
  logic signed [47:0]  horner_second;
  logic signed [47:0]  horner_third;
  logic signed [47:0]  horner_sum;
  logic [31:0]         prediction;
  logic [31:0]         residual;
  logic [31:0]         residual_magnitude;
  logic                slip;

  // Ratio corrections
  logic [7:0]          ratio_low;
  logic [7:0]          ratio_check;
  logic signed [1:0]   ratio_step;
  logic signed [1:0]   ratio_step_next;
  logic [5:0]          residue;
  logic [5:0]          residue_next;
  logic signed [47:0]  fit_offset;
  logic [11:0]         fit_low;
  logic [11:0]         fit_check;
  logic signed [1:0]   fit_step;
  logic signed [1:0]   fit_step_next;

  // S0 and S1 update
  logic signed [40:0]  update_a;
  logic signed [40:0]  update_b;
  logic signed [40:0]  update_c;
  logic signed [40:0]  update_sum;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign gate_enable = start || busy || park_valid;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (gated_clk)
  );

  assign sram_clk = gated_clk;

  // ==========================================================================
  // Job sequence
  // ==========================================================================
  always_comb begin
    job_generation = 4'd0;
    job_fresh      = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (job.channel == 4'(c)) begin
        job_generation = generation[4 * c +: 4];
        job_fresh      = fresh_slip[c];
      end
    end
  end

  // Steps keep the loop engine's numbering: start comes at step 4, and the
  // job stays on the engine's registers until busy falls
  assign accept = start && (job.gen == job_generation);
  assign finish = (step == 5'd30) && !(rec_valid && !rec_ready);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy  <= 1'b0;
      step  <= 5'd0;
      fresh <= 1'b0;
    end else if (accept) begin
      busy  <= 1'b1;
      step  <= 5'd5;
      fresh <= job_fresh;
    end else if (busy) begin
      if (finish) begin
        busy <= 1'b0;
      end else if (step != 5'd30) begin
        step <= step + 5'd1;
      end
    end
  end

  // Parking wins over the clear
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fresh_slip <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (park_valid && park_channel == 4'(c)) begin
          fresh_slip[c] <= 1'b1;
        end else if (accept && job.channel == 4'(c)) begin
          fresh_slip[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read registers
  // ==========================================================================
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read1 <= 32'd0;
      read0 <= 32'd0;
    end else begin
      read1 <= hist1_read_data;
      read0 <= hist0_read_data;
    end
  end

  // ==========================================================================
  // Phase error divide
  // ==========================================================================
  // Restoring divide of |l2q| * 10430 by |l2i| + |l2q|, one quotient bit per
  // step. |l2q| never exceeds the divisor, so the quotient fits 14 bits, and
  // the numerator's low 14 bits are shifted out of the quotient register as
  // its bits come in.
  assign abs_l2i     = job.l2i[19] ? -job.l2i : job.l2i;
  assign abs_l2q     = job.l2q[19] ? -job.l2q : job.l2q;
  assign partial     = {remainder, quotient[13]};
  assign trial       = {1'b0, partial} - {1'b0, divisor};
  assign error_value = quotient_negative ? -{1'b0, quotient} : {1'b0, quotient};
  assign phase_error = (divisor == 21'd0) ? 32'd0 : 32'(error_value);

  // |l2q| * 10430 as (l2q ^ sign) * (2^13 + 2^11 + 2^7 + 2^6 - 2) + sign * 10430,
  // so the negate does not sit in front of the adders
  assign flipped_l2q = job.l2q ^ {20{job.l2q[19]}};
  assign numerator   = (34'(flipped_l2q) << 13) + (34'(flipped_l2q) << 11)
                     + (34'(flipped_l2q) << 7) + (34'(flipped_l2q) << 6)
                     - (34'(flipped_l2q) << 1) + (job.l2q[19] ? 34'd10430 : 34'd0);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      remainder         <= 20'd0;
      divisor           <= 21'd0;
      quotient          <= 14'd0;
      quotient_negative <= 1'b0;
    end else if (accept) begin
      remainder         <= numerator[33:14];
      divisor           <= 21'(abs_l2i) + 21'(abs_l2q);
      quotient          <= numerator[13:0];
      quotient_negative <= job.l2i[19] ^ job.l2q[19];
    end else if (busy && step <= 5'd18) begin
      remainder <= trial[21] ? partial[19:0] : 20'(trial);
      quotient  <= {quotient[12:0], !trial[21]};
    end
  end

  // ==========================================================================
  // Phase sums
  // ==========================================================================
  always_comb begin
    case (step)
      5'd8:    alu_x = job.ph2;
      5'd9:    alu_x = job.ph1;
      5'd10,
      5'd15,
      5'd16:   alu_x = gf;
      5'd19:   alu_x = horner[41:10];
      5'd20:   alu_x = prediction;
      5'd26:   alu_x = level;
      default: alu_x = gsum;
    endcase

    case (step)
      5'd8, 5'd9, 5'd10: alu_y = read1;
      5'd15:             alu_y = horner[35:4];
      5'd16:             alu_y = 32'(ratio_step);
      5'd17:             alu_y = gf;
      5'd18:             alu_y = level;
      5'd19:             alu_y = s0[35:4];
      5'd20:             alu_y = 32'(fit_step);
      5'd25:             alu_y = prediction;
      5'd26:             alu_y = residual;
      default:           alu_y = horner[40:9];
    endcase

    alu_subtract = (step != 5'd10) && (step != 5'd17) && (step != 5'd20) && (step != 5'd26);
  end

  assign alu_sum = alu_x + (alu_y ^ {32{alu_subtract}}) + {31'd0, alu_subtract};

  // gf holds d1, then gf + d1, then the new gf from step 17. On an entry
  // gsum drops the level at step 18 and ends as x, otherwise it ends as the
  // running sum. After the decision prediction keeps the value for the
  // history, which is x, or the prediction itself after a slip.
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gf         <= 32'd0;
      gsum       <= 32'd0;
      level      <= 32'd0;
      operand    <= 32'd0;
      prediction <= 32'd0;
      residual   <= 32'd0;
    end else if (busy) begin
      case (step)
        5'd8:                      operand    <= alu_sum;
        5'd9, 5'd10, 5'd15, 5'd16: gf         <= alu_sum;
        5'd12:                     gsum       <= read1;
        5'd17, 5'd24:              gsum       <= alu_sum;
        5'd19: begin
          prediction <= alu_sum;
          operand    <= phase_error;
        end
        5'd20:                     prediction <= alu_sum;
        5'd25:                     residual   <= alu_sum;
        default: ;
      endcase

      if (step == 5'd15) begin
        level <= read1;
      end

      if (step == 5'd18 && entry) begin
        gsum <= alu_sum;
      end

      if (step == 5'd26 && !slip) begin
        prediction <= gsum;
      end
    end
  end

  // ==========================================================================
  // Constant ratios
  // ==========================================================================
  // Every step keeps the exact floor. A division by 60 or 1023 is a short
  // product series that lands within one of the quotient, and the low bits
  // of the remainder then give the step of -1, 0 or +1 that makes it exact.
  //
  // R2 = floor(t / 60) with t = 77 d2 + q, built as 19 d2 at step 10 and t
  // at step 11. t / 4 times (1 + 2^-4)(1 + 2^-8)(1 + 2^-16) at steps 12 to
  // 14 is 16 E, and t - 60 E lies in -60..119.
  //
  // pred + (S0 >>> 4) = floor(M / 16368) with M = 99 S1 - 1023 (S0 mod 16),
  // built as 33 S1 at step 15 and M at step 16. M / 16 times
  // (1 + 2^-10)(1 + 2^-20) at steps 17 and 18 is 1024 E, and M / 16 - 1023 E
  // lies in -1023..2045.
  //
  // floor(77 e2p / 60) = floor((656 e2p + D + 4) / 512), where
  // D = e2p (1 + 2^-4)(1 + 2^-8) is formed at steps 20 and 21. Any bias from
  // 2 to 8 makes this floor exact for every 15-bit e2p, so it needs no
  // remainder.
  assign operand_wide = 48'(signed'(operand));
  assign s1_wide      = 48'(s1);
  assign fit_offset   = 48'(s0[3:0]) - (48'(s0[3:0]) << 10);

  always_comb begin
    horner_first  = horner;
    horner_second = 48'sd0;
    horner_third  = 48'sd0;
    case (step)
      5'd10: begin
        horner_first  = operand_wide <<< 4;
        horner_second = operand_wide <<< 1;
        horner_third  = operand_wide;
      end
      5'd11: begin
        horner_first  = horner <<< 2;
        horner_second = operand_wide;
        horner_third  = 48'(read1[5:0]);
      end
      5'd12: begin
        horner_first  = horner >>> 2;
        horner_second = horner >>> 6;
      end
      5'd13, 5'd21: horner_second = horner >>> 8;
      5'd14:        horner_second = horner >>> 16;
      5'd15: begin
        horner_first  = s1_wide <<< 5;
        horner_second = s1_wide;
      end
      5'd16: begin
        horner_first  = horner <<< 1;
        horner_second = horner;
        horner_third  = fit_offset;
      end
      5'd17: begin
        horner_first  = horner >>> 4;
        horner_second = horner >>> 14;
      end
      5'd18:        horner_second = horner >>> 20;
      5'd20:        horner_second = horner >>> 4;
      5'd22: begin
        horner_second = operand_wide <<< 4;
        horner_third  = 48'sd4;
      end
      5'd23: begin
        horner_second = operand_wide <<< 7;
        horner_third  = operand_wide <<< 9;
      end
      default: ;
    endcase
  end

  assign horner_sum = horner_first + horner_second + horner_third;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      horner <= 48'sd0;
    end else if (busy) begin
      if (step == 5'd19) begin
        horner <= 48'(signed'(phase_error));
      end else if ((step >= 5'd10 && step <= 5'd18) || (step >= 5'd20 && step <= 5'd23)) begin
        horner <= horner_sum;
      end
    end
  end

  // Remainder checks on the low bits of t - 60 E and M / 16 - 1023 E
  assign ratio_check = ratio_low - {horner[5:4], 6'd0} + {horner[9:4], 2'd0};
  assign fit_check   = fit_low - {horner[11:10], 10'd0} + horner[21:10];

  always_comb begin
    if (ratio_check[7]) begin
      ratio_step_next = -2'sd1;
      residue_next    = ratio_check[5:0] + 6'd60;
    end else if (ratio_check >= 8'd60) begin
      ratio_step_next = 2'sd1;
      residue_next    = ratio_check[5:0] - 6'd60;
    end else begin
      ratio_step_next = 2'sd0;
      residue_next    = ratio_check[5:0];
    end

    if (fit_check[11]) begin
      fit_step_next = -2'sd1;
    end else if (fit_check >= 12'd1023) begin
      fit_step_next = 2'sd1;
    end else begin
      fit_step_next = 2'sd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ratio_low  <= 8'd0;
      ratio_step <= 2'sd0;
      residue    <= 6'd0;
      fit_low    <= 12'd0;
      fit_step   <= 2'sd0;
    end else if (busy) begin
      case (step)
        5'd11: ratio_low <= horner_sum[7:0];
        5'd15: begin
          ratio_step <= ratio_step_next;
          residue    <= residue_next;
        end
        5'd16: fit_low  <= horner_sum[15:4];
        5'd19: fit_step <= fit_step_next;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Fit state
  // ==========================================================================
  // S0 and S1 are kept to 37 and 41 bits: a window of 32 entries with weights
  // 0..31 never exceeds them, so the wider registers would only repeat signs
  assign spacing    = (slip_spacing == 4'd0) ? 4'd1 : slip_spacing;
  assign nsum_next  = nsum + 4'd1;
  assign entry_next = !fresh && (nsum_next >= spacing);
  assign full       = (count == 6'd32);
  assign xold       = full ? 37'(signed'(read0)) : 37'sd0;

  // The fit takes the entry after the decision, once prediction holds it:
  // S0 = S0 - xold + x at step 27, then S1 = S1 - S0 + 32x with the new S0
  // at step 28
  assign update_a = (step == 5'd27) ? 41'(s0) : s1;
  assign update_b = (step == 5'd27) ? 41'(xold) : 41'(s0);
  assign update_c = (step == 5'd27) ? 41'(signed'(prediction)) : (41'(signed'(prediction)) <<< 5);

  assign update_sum = update_a - update_b + update_c;

  always_comb begin
    meta_next        = 32'd0;
    meta_next[8:0]   = s1[40:32];
    meta_next[13:9]  = s0[36:32];
    meta_next[17:14] = entry ? 4'd0 : nsum_next;
    meta_next[22:18] = entry ? write_pointer + 5'd1 : write_pointer;
    meta_next[28:23] = (entry && !full) ? count + 6'd1 : count;
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count         <= 6'd0;
      write_pointer <= 5'd0;
      nsum          <= 4'd0;
      entry         <= 1'b0;
      s0            <= 37'sd0;
      s1            <= 41'sd0;
    end else if (busy) begin
      if (step == 5'd7) begin
        count         <= fresh ? 6'd0 : read1[28:23];
        write_pointer <= fresh ? 5'd0 : read1[22:18];
        nsum          <= fresh ? 4'd0 : read1[17:14];
        s0[36:32]     <= fresh ? 5'd0 : read1[13:9];
        s1[40:32]     <= fresh ? 9'd0 : read1[8:0];
      end

      if (step == 5'd8) begin
        entry <= entry_next;
      end

      if (step == 5'd13) begin
        s0[31:0] <= fresh ? 32'd0 : read1;
      end

      if (step == 5'd14) begin
        s1[31:0] <= fresh ? 32'd0 : read1;
      end

      if (step == 5'd27 && entry) begin
        s0 <= 37'(update_sum);
      end

      if (step == 5'd28 && entry) begin
        s1 <= update_sum;
      end
    end
  end

  // ==========================================================================
  // Decision and record
  // ==========================================================================
  // |r| > threshold without a negate: for r < 0, |r| = ~r + 1
  assign residual_magnitude = residual ^ {32{residual[31]}};
  assign slip               = entry && full
                              && ((residual_magnitude > slip_threshold)
                                  || (residual[31] && residual_magnitude == slip_threshold));

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slip_set_valid   <= 1'b0;
      slip_set_channel <= 4'd0;
      rec_valid        <= 1'b0;
    end else begin
      slip_set_valid <= busy && (step == 5'd26) && slip;
      if (busy && step == 5'd26) begin
        slip_set_channel <= job.channel;
        rec_valid        <= slip && records_on;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  assign rec_data = {RECORD_SLIP, job.channel, job.gen, 20'd0,
                     job.time_tag,
                     gsum,
                     residual,
                     32'd0};

  // ==========================================================================
  // History memories
  // ==========================================================================
  // Words 6, 1, 0, 2, 8, 3, 4, 5, 7 are read into read1 at steps 7 to 15
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hist1_enable     <= 1'b0;
      hist1_write      <= 1'b0;
      hist1_address    <= 9'd0;
      hist1_write_data <= 32'd0;
    end else if (accept) begin
      hist1_enable  <= !job_fresh;
      hist1_write   <= 1'b0;
      hist1_address <= {job.channel, WORD_META};
    end else if (busy) begin
      case (step)
        5'd5:  hist1_address <= {job.channel, WORD_PREV2};
        5'd6:  hist1_address <= {job.channel, WORD_PREV1};
        5'd7:  hist1_address <= {job.channel, WORD_GF};
        5'd8:  hist1_address <= {job.channel, WORD_RESIDUE};
        5'd9:  hist1_address <= {job.channel, WORD_GSUM};
        5'd10: hist1_address <= {job.channel, WORD_S0};
        5'd11: hist1_address <= {job.channel, WORD_S1};
        5'd12: hist1_address <= {job.channel, WORD_LEVEL};
        5'd13: begin
          hist1_enable     <= 1'b1;
          hist1_write      <= 1'b1;
          hist1_address    <= {job.channel, WORD_PREV1};
          hist1_write_data <= job.ph1;
        end
        5'd14: begin
          hist1_address    <= {job.channel, WORD_PREV2};
          hist1_write_data <= job.ph2;
        end
        5'd23: begin
          hist1_enable     <= 1'b1;
          hist1_address    <= {job.channel, WORD_GF};
          hist1_write_data <= fresh ? 32'd0 : gf;
        end
        5'd24: begin
          hist1_address    <= {job.channel, WORD_RESIDUE};
          hist1_write_data <= fresh ? 32'd0 : 32'(residue);
        end
        5'd25: begin
          hist1_address    <= {job.channel, WORD_GSUM};
          hist1_write_data <= (fresh || entry) ? 32'd0 : gsum;
        end
        5'd26: begin
          hist1_address    <= {job.channel, WORD_LEVEL};
          hist1_write_data <= fresh ? 32'd0 : slip ? alu_sum : level;
        end
        5'd27: begin
          hist1_address    <= {job.channel, WORD_S0};
          hist1_write_data <= fresh ? 32'd0 : entry ? update_sum[31:0] : s0[31:0];
        end
        5'd28: begin
          hist1_address    <= {job.channel, WORD_S1};
          hist1_write_data <= fresh ? 32'd0 : entry ? update_sum[31:0] : s1[31:0];
        end
        5'd29: begin
          hist1_address    <= {job.channel, WORD_META};
          hist1_write_data <= fresh ? 32'd0 : meta_next;
        end
        5'd15, 5'd30: begin
          hist1_enable <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // x[wp] is read for the step 27 update, and the new entry is written in
  // the same cycle
  assign hist0_write_data = prediction;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hist0_enable  <= 1'b0;
      hist0_write   <= 1'b0;
      hist0_address <= 9'd0;
    end else if (busy) begin
      case (step)
        5'd24: begin
          hist0_enable  <= entry && full;
          hist0_write   <= 1'b0;
          hist0_address <= {job.channel, write_pointer};
        end
        5'd27: begin
          hist0_enable  <= entry;
          hist0_write   <= 1'b1;
          hist0_address <= {job.channel, write_pointer};
        end
        default: begin
          hist0_enable <= 1'b0;
          hist0_write  <= 1'b0;
        end
      endcase
    end
  end

endmodule
