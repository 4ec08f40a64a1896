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
  localparam logic [4:0] WORD_PREV1 = 5'd0;
  localparam logic [4:0] WORD_PREV2 = 5'd1;
  localparam logic [4:0] WORD_GF    = 5'd2;
  localparam logic [4:0] WORD_GSUM  = 5'd3;
  localparam logic [4:0] WORD_S0    = 5'd4;
  localparam logic [4:0] WORD_S1    = 5'd5;
  localparam logic [4:0] WORD_META  = 5'd6;
  localparam logic [4:0] WORD_LEVEL = 5'd7;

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
  logic signed [42:0]  horner;
  logic signed [42:0]  horner_base;
  logic signed [42:0]  horner_addend;
  logic                horner_load;
  logic [31:0]         prediction;
  logic [31:0]         residual;
  logic [31:0]         residual_magnitude;
  logic                slip;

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
      5'd14:   alu_x = gf;
      5'd18:   alu_x = horner[39:8];
      5'd26:   alu_x = level;
      default: alu_x = gsum;
    endcase

    case (step)
      5'd8, 5'd9, 5'd10: alu_y = read1;
      5'd15:             alu_y = gf;
      5'd16:             alu_y = level;
      5'd18:             alu_y = s0[35:4];
      5'd25:             alu_y = prediction;
      5'd26:             alu_y = residual;
      default:           alu_y = horner[31:0];
    endcase

    alu_subtract = (step != 5'd10) && (step != 5'd15) && (step != 5'd26);
  end

  assign alu_sum = alu_x + (alu_y ^ {32{alu_subtract}}) + {31'd0, alu_subtract};

  // gf holds d1, then gf + d1, then the new gf. On an entry gsum drops the
  // level at step 16 and ends as x, otherwise it ends as the running sum.
  // After the decision prediction keeps the value for the history, which is
  // x, or the prediction itself after a slip.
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
        5'd8:               operand    <= alu_sum;
        5'd9, 5'd10, 5'd14: gf         <= alu_sum;
        5'd11:              gsum       <= read1;
        5'd15, 5'd24:       gsum       <= alu_sum;
        5'd18:              prediction <= alu_sum;
        5'd19:              operand    <= phase_error;
        5'd25:              residual   <= alu_sum;
        default: ;
      endcase

      if (step == 5'd14) begin
        level <= read1;
      end

      if (step == 5'd16 && entry) begin
        gsum <= alu_sum;
      end

      if (step == 5'd26 && !slip) begin
        prediction <= gsum;
      end
    end
  end

  // ==========================================================================
  // Constant products
  // ==========================================================================
  // Shift-add from the lowest term up, so each step keeps the exact floor.
  // 84104 = 2^3 + 2^7 + 2^11 + 2^14 + 2^16 gives R(d2) at step 14 and
  // R(e2p) at step 24. 396 = 2^2 + 2^3 + 2^7 + 2^8 gives S1 * 396 >>> 8 at
  // step 18.
  always_comb begin
    horner_load   = (step == 5'd9) || (step == 5'd14) || (step == 5'd19);
    horner_addend = (step >= 5'd14 && step <= 5'd17) ? 43'(s1) : 43'(signed'(operand));
    case (step)
      5'd10, 5'd11, 5'd16,
      5'd20, 5'd21: horner_base = horner >>> 4;
      5'd12, 5'd22: horner_base = horner >>> 3;
      5'd13, 5'd23: horner_base = horner >>> 2;
      default:      horner_base = horner >>> 1;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      horner <= 43'sd0;
    end else if (busy) begin
      if (step == 5'd19) begin
        horner <= 43'(signed'(phase_error));
      end else if (horner_load) begin
        horner <= horner_addend;
      end else if ((step >= 5'd10 && step <= 5'd17) || (step >= 5'd20 && step <= 5'd23)) begin
        horner <= horner_base + horner_addend;
      end
    end
  end

  // ==========================================================================
  // Fit state
  // ==========================================================================
  // S0 and S1 are kept to 37 and 41 bits: a window of 32 entries with weights
  // 0..31 never exceeds them, so the wider registers would only repeat signs
  assign spacing    = (slip_spacing == 4'd0) ? 4'd1 : slip_spacing;
  assign nsum_next  = nsum + 4'd1;
  assign entry_next = !fresh && (nsum_next == spacing);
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

      if (step == 5'd12) begin
        s0[31:0] <= fresh ? 32'd0 : read1;
      end

      if (step == 5'd13) begin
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
  // Words 6, 1, 0, 2, 3, 4, 5, 7 are read into read1 at steps 7 to 14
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
        5'd8:  hist1_address <= {job.channel, WORD_GSUM};
        5'd9:  hist1_address <= {job.channel, WORD_S0};
        5'd10: hist1_address <= {job.channel, WORD_S1};
        5'd11: hist1_address <= {job.channel, WORD_LEVEL};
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
        5'd15: begin
          hist1_address    <= {job.channel, WORD_GF};
          hist1_write_data <= fresh ? 32'd0 : gf;
        end
        5'd25: begin
          hist1_enable     <= 1'b1;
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
        5'd12, 5'd16, 5'd30: begin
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
