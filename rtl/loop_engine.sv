// ----------------------------------------------------------------------------
// loop_engine.sv : carrier and code loops, 100 Hz sums
// ----------------------------------------------------------------------------
module loop_engine
  import sora_pkg::*;
#(
  parameter int CHANNELS = 9,
  parameter int LANES    = (CHANNELS + 2) / 3
) (
  input  logic                  core_clk,
  input  logic                  rst_core_n,
  input  logic                  clock_gate_test,
  input  logic                  q_valid,
  input  logic [3:0]            q_channel,
  input  logic [15:0]           q_wait,
  input  logic                  q_uncontended,
  output logic                  q_pop,
  output logic                  engine_idle,
  output logic [3:0]            dump_sel_lane,
  output logic [1:0]            dump_sel_slot,
  input  dump_t                 dump_data,
  output logic [3:0]            seed_channel,
  input  logic [31:0]           seed_l1_rate,
  input  logic [31:0]           seed_l2_rate,
  input  logic [31:0]           seed_code_rate,
  input  logic [4*CHANNELS-1:0] generation,
  input  logic                  park_valid,
  input  logic [3:0]            park_channel,
  input  logic [23:0]           loop_gains,
  input  logic [255:0]          squaring_table,
  output logic                  wr_valid,
  output logic [3:0]            wr_lane,
  output logic [1:0]            wr_slot,
  output logic [3:0]            wr_field,
  output logic [31:0]           wr_data,
  output logic [3:0]            wr_gen,
  output logic                  slip_start,
  output slip_job_t             slip_job,
  input  logic                  slip_busy,
  output logic                  hz_valid,
  output hz_t                   hz_data,
  input  logic                  hz_ready,
  output logic                  sram_clk,
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [63:0]           sram_write_data,
  input  logic [63:0]           sram_read_data,
  input  logic [LANES-1:0]      rate_event,
  input  logic [2*LANES-1:0]    rate_slot,
  output logic [11:0]           loop_latency_max,
  output logic [15:0]           queue_wait_max
);

  logic gated_clk;
  logic gate_enable;

  // Job control
  logic                busy;
  logic [4:0]          step;
  logic [3:0]          channel;
  logic [3:0]          channel_generation;
  logic                channel_fresh;
  logic                stale;
  logic                fresh;
  logic                uncontended_job;
  logic [15:0]         queue_wait;
  logic [7:0]          latency;
  logic [CHANNELS-1:0] fresh_loop;

  // Operands
  dump_t               dump;
  logic [31:0]         seed;
  logic [63:0]         read_word;
  logic [31:0]         state_read;

  // Discriminators
  logic [19:0]         ones_ie;
  logic [19:0]         ones_qe;
  logic [19:0]         ones_ip;
  logic [19:0]         ones_qp;
  logic [19:0]         ones_il;
  logic [19:0]         ones_ql;
  logic [19:0]         ones_l2i;
  logic [19:0]         ones_l2q;
  logic signed [21:0]  error_l1;
  logic signed [21:0]  error_delay;
  logic signed [21:0]  error_l2;
  logic [20:0]         amplitude_l1;
  logic [20:0]         amplitude_l2;
  logic [3:0]          squaring_index;
  logic [15:0]         squaring_gain;

  // Gain term
  logic signed [21:0]  term_input;
  logic [3:0]          term_gain;
  logic [28:0]         term_next;
  logic [28:0]         term;

  // Loop sums
  logic [31:0]         alu_x;
  logic [31:0]         alu_y;
  logic [31:0]         alu_sum;
  logic [31:0]         l1_sum;
  logic [31:0]         code_sum;
  logic [31:0]         l2_sum;

  // Aiding products
  logic signed [33:0]  product;
  logic signed [33:0]  product_base;
  logic signed [33:0]  product_addend;
  logic signed [33:0]  product_next;
  logic signed [33:0]  multiplicand;
  logic [2:0]          digit;
  logic                product_step;
  logic                product_clear;
  logic                product_shift;

  // Amplitudes
  logic [20:0]         square_high;
  logic [15:0]         square_low;
  logic [21:0]         square_sum;
  logic [23:0]         amplitude_l2_scaled;
  logic [24:0]         amp1_sum;
  logic [27:0]         amp2_sum;
  logic [3:0]          count10;
  logic                emit;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign engine_idle = !busy && !hz_valid && !slip_busy && hz_ready;
  assign q_pop       = q_valid && engine_idle;
  assign gate_enable = q_pop || busy || hz_valid || park_valid;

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
  // step counts core cycles from the lane's capture of an uncontended dump.
  // The pop is step 2, the stale check step 4 and the last rate write step 31.
  always_comb begin
    channel_generation = 4'd0;
    channel_fresh      = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 4'(c)) begin
        channel_generation = generation[4 * c +: 4];
        channel_fresh      = fresh_loop[c];
      end
    end
  end

  assign stale = (dump.gen != channel_generation);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy            <= 1'b0;
      step            <= 5'd0;
      channel         <= 4'd0;
      dump_sel_lane   <= 4'd0;
      dump_sel_slot   <= 2'd0;
      uncontended_job <= 1'b0;
      fresh           <= 1'b0;
      slip_start      <= 1'b0;
    end else begin
      if (q_pop) begin
        busy            <= 1'b1;
        step            <= 5'd3;
        channel         <= q_channel;
        dump_sel_lane   <= 4'(q_channel / 4'd3);
        dump_sel_slot   <= 2'(q_channel % 4'd3);
        uncontended_job <= q_uncontended;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'd31 || (step == 5'd4 && stale)) begin
          busy <= 1'b0;
        end
      end

      if (busy && step == 5'd4) begin
        fresh <= channel_fresh;
      end

      slip_start <= busy && (step == 5'd3);
    end
  end

  assign seed_channel = channel;

  // Parking wins over the clear, so a park during a job restarts the loops
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fresh_loop <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (park_valid && park_channel == 4'(c)) begin
          fresh_loop[c] <= 1'b1;
        end else if (busy && step == 5'd4 && !stale && channel == 4'(c)) begin
          fresh_loop[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  // The lane holds the dump until the channel's next epoch, a millisecond
  // away, so the copy reloads every cycle without an enable. The slip job is
  // read from it until the slip test drops busy.
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dump      <= '0;
      seed      <= 32'd0;
      read_word <= 64'd0;
    end else begin
      dump      <= dump_data;
      read_word <= sram_read_data;
      case (step)
        5'd27:   seed <= seed_l1_rate;
        5'd28:   seed <= seed_l2_rate;
        default: seed <= seed_code_rate;
      endcase
    end
  end

  assign state_read = fresh ? 32'd0 : read_word[31:0];

  // ==========================================================================
  // Discriminators
  // ==========================================================================
  // Each magnitude is taken as x ^ sign, and the signs are added back once
  assign ones_ie  = dump.ie  ^ {20{dump.ie[19]}};
  assign ones_qe  = dump.qe  ^ {20{dump.qe[19]}};
  assign ones_ip  = dump.ip  ^ {20{dump.ip[19]}};
  assign ones_qp  = dump.qp  ^ {20{dump.qp[19]}};
  assign ones_il  = dump.il  ^ {20{dump.il[19]}};
  assign ones_ql  = dump.ql  ^ {20{dump.ql[19]}};
  assign ones_l2i = dump.l2i ^ {20{dump.l2i[19]}};
  assign ones_l2q = dump.l2q ^ {20{dump.l2q[19]}};

  assign error_l1    = dump.ip[19]  ? -22'(signed'(dump.qp))  : 22'(signed'(dump.qp));
  assign error_l2    = dump.l2i[19] ? -22'(signed'(dump.l2q)) : 22'(signed'(dump.l2q));
  assign error_delay = 22'(ones_ie) + 22'(ones_qe) + ~22'(ones_il) + ~22'(ones_ql)
                     + 22'(dump.ie[19]) + 22'(dump.qe[19]) + 22'(!dump.il[19]) + 22'(!dump.ql[19]);

  assign amplitude_l1 = 21'(ones_ip) + 21'(ones_qp) + 21'(dump.ip[19]) + 21'(dump.qp[19]);
  assign amplitude_l2 = 21'(ones_l2i) + 21'(ones_l2q) + 21'(dump.l2i[19]) + 21'(dump.l2q[19]);

  assign squaring_index = (dump.l1pw[19:18] != 2'd0) ? 4'd15 : dump.l1pw[17:14];
  assign squaring_gain  = squaring_table[16 * squaring_index +: 16];

  // ==========================================================================
  // Gain term
  // ==========================================================================
  always_comb begin
    case (step)
      5'd4, 5'd7: term_input = error_l1;
      5'd5, 5'd8: term_input = error_delay;
      default:    term_input = error_l2;
    endcase

    case (step)
      5'd4:    term_gain = loop_gains[7:4];
      5'd5:    term_gain = loop_gains[15:12];
      5'd6:    term_gain = loop_gains[23:20];
      5'd7:    term_gain = loop_gains[3:0];
      5'd8:    term_gain = loop_gains[11:8];
      default: term_gain = loop_gains[19:16];
    endcase
  end

  assign term_next = 29'((37'(term_input) <<< term_gain) >>> 8);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      term <= 29'd0;
    end else begin
      term <= term_next;
    end
  end

  // ==========================================================================
  // Loop sums
  // ==========================================================================
  always_comb begin
    case (step)
      5'd5, 5'd6, 5'd7:    alu_x = state_read;
      5'd8, 5'd28:         alu_x = l1_sum;
      5'd9, 5'd26, 5'd30:  alu_x = code_sum;
      default:             alu_x = l2_sum;
    endcase

    case (step)
      5'd18:                alu_y = product[31:0];
      5'd26:                alu_y = {{4{product[33]}}, product[33:6]};
      5'd28, 5'd29, 5'd30:  alu_y = seed;
      default:              alu_y = {{3{term[28]}}, term};
    endcase
  end

  assign alu_sum = alu_x + alu_y;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      l1_sum   <= 32'd0;
      code_sum <= 32'd0;
      l2_sum   <= 32'd0;
    end else if (busy) begin
      case (step)
        5'd5, 5'd8:          l1_sum   <= alu_sum;
        5'd6, 5'd9, 5'd26:   code_sum <= alu_sum;
        5'd7, 5'd10, 5'd18:  l2_sum   <= alu_sum;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Aiding products
  // ==========================================================================
  // Radix-4 Booth on dcar1, least significant digit first: 51067 (60/77 in
  // Q16) at steps 9 to 17, then 27235 (1/154 in Q22) at steps 18 to 25. The
  // ninth digit of 51067 weighs 2^16 and is added without a shift, so the
  // product holds dcar1 * 51067 >>> 16 at step 18.
  always_comb begin
    case (step)
      5'd9, 5'd10, 5'd13, 5'd16, 5'd18,
      5'd23, 5'd24:                       digit = 3'b111;
      5'd17, 5'd19:                       digit = 3'b001;
      5'd12, 5'd14, 5'd21, 5'd25:         digit = 3'b010;
      5'd20, 5'd22:                       digit = 3'b110;
      default:                            digit = 3'b000;
    endcase
  end

  assign product_step  = (step >= 5'd9) && (step <= 5'd25);
  assign product_clear = (step == 5'd9) || (step == 5'd18);
  assign product_shift = (step != 5'd17);

  assign multiplicand = 34'(signed'(l1_sum));

  always_comb begin
    case (digit)
      3'b001:  product_addend = multiplicand;
      3'b010:  product_addend = multiplicand <<< 1;
      3'b111:  product_addend = -multiplicand;
      3'b110:  product_addend = -(multiplicand <<< 1);
      default: product_addend = 34'sd0;
    endcase
  end

  assign product_base = product_clear ? 34'sd0 : product;
  assign product_next = product_base + product_addend;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product <= 34'sd0;
    end else if (busy && product_step) begin
      product <= product_shift ? (product_next >>> 2) : product_next;
    end
  end

  // ==========================================================================
  // Amplitudes
  // ==========================================================================
  // Shift-add of the L2 amplitude by its squaring gain, one gain bit per step
  assign square_sum          = {1'b0, square_high} + (square_low[0] ? {1'b0, amplitude_l2} : 22'd0);
  assign amplitude_l2_scaled = {square_high[15:0], square_low[15:8]};
  assign emit                = (count10 == 4'd10);

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_high <= 21'd0;
      square_low  <= 16'd0;
      amp1_sum    <= 25'd0;
      amp2_sum    <= 28'd0;
      count10     <= 4'd0;
    end else if (busy) begin
      if (step == 5'd4) begin
        square_high <= 21'd0;
        square_low  <= squaring_gain;
      end else if (step <= 5'd20) begin
        square_high <= square_sum[21:1];
        square_low  <= {square_sum[0], square_low[15:1]};
      end

      if (step == 5'd5) begin
        amp1_sum <= (fresh ? 25'd0 : read_word[56:32]) + 25'(amplitude_l1);
        count10  <= (fresh ? 4'd0 : read_word[63:60]) + 4'd1;
      end

      if (step == 5'd8) begin
        amp2_sum <= fresh ? 28'd0 : read_word[27:0];
      end else if (step == 5'd21) begin
        amp2_sum <= amp2_sum + 28'(amplitude_l2_scaled);
      end
    end
  end

  // ==========================================================================
  // Loop state memory
  // ==========================================================================
  // Word 0 {count10, amp1sum, pll}, word 1 dll, word 2 l2int, word 3 amp2sum
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= 8'd0;
      sram_write_data <= 64'd0;
    end else if (q_pop) begin
      sram_enable  <= 1'b1;
      sram_write   <= 1'b0;
      sram_address <= {q_channel, 4'd0};
    end else if (busy) begin
      case (step)
        5'd3: begin
          sram_address <= {channel, 4'd1};
        end
        5'd4: begin
          sram_enable  <= !stale;
          sram_address <= {channel, 4'd2};
        end
        5'd5: begin
          sram_address <= {channel, 4'd3};
        end
        5'd6: begin
          sram_write      <= 1'b1;
          sram_address    <= {channel, 4'd0};
          sram_write_data <= {emit ? 4'd0 : count10, 3'd0, emit ? 25'd0 : amp1_sum, l1_sum};
        end
        5'd7: begin
          sram_address    <= {channel, 4'd1};
          sram_write_data <= {32'd0, code_sum};
        end
        5'd8: begin
          sram_address    <= {channel, 4'd2};
          sram_write_data <= {32'd0, l2_sum};
        end
        5'd22: begin
          sram_enable     <= 1'b1;
          sram_write      <= 1'b1;
          sram_address    <= {channel, 4'd3};
          sram_write_data <= {36'd0, emit ? 28'd0 : amp2_sum};
        end
        5'd9, 5'd23: begin
          sram_enable <= 1'b0;
          sram_write  <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Rate writes
  // ==========================================================================
  assign wr_lane = dump_sel_lane;
  assign wr_slot = dump_sel_slot;
  assign wr_gen  = dump.gen;

  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_valid <= 1'b0;
      wr_field <= 4'd0;
      wr_data  <= 32'd0;
    end else begin
      wr_valid <= busy && (step >= 5'd28) && (step <= 5'd30);
      case (step)
        5'd28:   wr_field <= FIELD_RATE_L1;
        5'd29:   wr_field <= FIELD_RATE_L2;
        default: wr_field <= FIELD_RATE_CODE;
      endcase
      if (busy && step >= 5'd28 && step <= 5'd30) begin
        wr_data <= alu_sum;
      end
    end
  end

  // ==========================================================================
  // 100 Hz sample and slip job
  // ==========================================================================
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hz_valid <= 1'b0;
    end else if (busy && step == 5'd22) begin
      hz_valid <= emit;
    end else if (hz_ready) begin
      hz_valid <= 1'b0;
    end
  end

  assign hz_data.channel  = channel;
  assign hz_data.gen      = dump.gen;
  assign hz_data.time_tag = dump.time_tag;
  assign hz_data.ph1      = dump.ph1;
  assign hz_data.ph2      = dump.ph2;
  assign hz_data.amp1     = amp1_sum;
  assign hz_data.amp2     = amp2_sum;

  assign slip_job.channel  = channel;
  assign slip_job.gen      = dump.gen;
  assign slip_job.time_tag = dump.time_tag;
  assign slip_job.ph1      = dump.ph1;
  assign slip_job.ph2      = dump.ph2;
  assign slip_job.l2i      = dump.l2i;
  assign slip_job.l2q      = dump.l2q;

  // ==========================================================================
  // Queue wait and rate latency
  // ==========================================================================
  // The wait is registered at the pop and compared a cycle later, to keep
  // the queue's head lookup off the compare path
  always_ff @(posedge gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_wait     <= 16'd0;
      queue_wait_max <= 16'd0;
    end else begin
      if (q_pop) begin
        queue_wait <= q_wait;
      end

      if (busy && step == 5'd3 && queue_wait > queue_wait_max) begin
        queue_wait_max <= queue_wait;
      end
    end
  end

  // A write presented at step s is held by the lane s - 1 cycles after the
  // pop, so at step 31 latency is the t of the next cycle and the count then
  // holds t in every cycle.
  logic                latency_clk;
  logic                measuring;
  logic [3:0]          measure_channel;
  logic [11:0]         measure_count;
  logic [CHANNELS-1:0] rates_used;
  logic                measure_arm;
  logic                measure_hit;
  logic                measure_park;

  assign latency = queue_wait[7:0] + 8'(step) - 8'd1;

  clock_gate u_latency_gate (
    .clk         (core_clk),
    .enable      (busy || measuring),
    .test_enable (clock_gate_test),
    .gated_clk   (latency_clk)
  );

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      rates_used[c] = rate_event[c / 3] && (rate_slot[2 * (c / 3) +: 2] == 2'(c % 3));
    end
  end

  always_comb begin
    measure_hit = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (measure_channel == 4'(c)) begin
        measure_hit = rates_used[c];
      end
    end
  end

  // A park after the stale check leaves a new generation, and the lane then
  // drops the rates, so such a job arms nothing
  assign measure_arm  = busy && step == 5'd31 && uncontended_job && !stale && !measuring;
  assign measure_park = park_valid && park_channel == measure_channel;

  always_ff @(posedge latency_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      measuring        <= 1'b0;
      measure_channel  <= 4'd0;
      measure_count    <= 12'd0;
      loop_latency_max <= 12'd0;
    end else begin
      if (measure_arm) begin
        measuring       <= 1'b1;
        measure_channel <= channel;
        measure_count   <= 12'(latency);
      end else if (measuring && (measure_hit || measure_park)) begin
        measuring <= 1'b0;
      end else if (measuring && measure_count != 12'hFFF) begin
        measure_count <= measure_count + 12'd1;
      end

      if (measuring && measure_hit && !measure_park && measure_count > loop_latency_max) begin
        loop_latency_max <= measure_count;
      end
    end
  end

endmodule
