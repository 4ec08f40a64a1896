// ----------------------------------------------------------------------------
// lane.sv : correlator lane for three channel slots
// ----------------------------------------------------------------------------
module lane
  import sora_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        clock_gate_test,
  input  logic        bus_valid,
  input  logic [7:0]  bus_word,
  input  logic [31:0] bus_time,
  input  logic [1:0]  frame_phase,
  input  logic        wr_valid,
  input  logic [1:0]  wr_slot,
  input  logic [3:0]  wr_field,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_gen,
  output logic        dump_event,
  output logic [1:0]  dump_slot,
  input  logic [1:0]  dump_sel_slot,
  output dump_t       dump_data,
  output logic [2:0]  tracking,
  output logic        late_rate,
  output logic        rate_event
);

  localparam logic [1:0] PARKED   = 2'd0;
  localparam logic [1:0] ARMED    = 2'd1;
  localparam logic [1:0] TRACKING = 2'd2;

  localparam int RATES       = 3;
  localparam int COUNT_WIDTH = $clog2(RATE_APPLY_SAMPLES);

  localparam logic [3:0] SEED_FIELD [RATES] = '{FIELD_SEED_L1, FIELD_SEED_L2, FIELD_SEED_CODE_RATE};
  localparam logic [3:0] RATE_FIELD [RATES] = '{FIELD_RATE_L1, FIELD_RATE_L2, FIELD_RATE_CODE};

  typedef struct packed {
    logic ca_early;
    logic ca_prompt;
    logic ca_late;
    logic pcode;
    logic wstart;
    logic epoch;
  } replica_t;

  typedef struct packed {
    logic pcode;
    logic wstart;
  } p_replica_t;

  // ==========================================================================
  // Channel contexts
  // ==========================================================================

  // status
  logic [1:0]             state [SLOTS];
  logic [3:0]             generation [SLOTS];

  // carrier and code NCOs, code generators, replica history
  logic [31:0]            car1_phase [SLOTS];
  logic [15:0]            car1_cyc [SLOTS];
  logic [31:0]            car2_phase [SLOTS];
  logic [15:0]            car2_cyc [SLOTS];
  logic [31:0]            code_frac [SLOTS];
  logic [31:0]            rate [SLOTS][RATES];
  logic [3:0]             pchip10 [SLOTS];
  logic [9:0]             ca_index [SLOTS];
  logic [9:0]             g1 [SLOTS];
  logic [9:0]             g2 [SLOTS];
  logic [4:0]             prn [SLOTS];
  logic                   ca_cur [SLOTS];
  logic                   ca_prev [SLOTS];
  logic [23:0]            pstate [SLOTS];
  logic [4:0]             wpos [SLOTS];
  logic                   wstart [SLOTS];
  logic                   epoch [SLOTS];
  logic [2:0]             l2_offset [SLOTS];
  replica_t   [2:0]       history_near [SLOTS];
  p_replica_t [3:0]       history_far [SLOTS];

  // W-chip integrals and holds
  logic [11:0]            w1 [SLOTS];
  logic [11:0]            w2i [SLOTS];
  logic [11:0]            w2q [SLOTS];
  logic                   s1 [SLOTS];
  logic                   s1_valid [SLOTS];
  logic [11:0]            h2i [SLOTS];
  logic [11:0]            h2q [SLOTS];
  logic                   h2_valid [SLOTS];

  // accumulators, in dump order ie, qe, ip, qp, il, ql
  logic [19:0]            correlator [SLOTS][6];
  logic [19:0]            l2i [SLOTS];
  logic [19:0]            l2q [SLOTS];
  logic [19:0]            l1pw [SLOTS];

  // rate application
  logic [31:0]            pending_rate [SLOTS][RATES];
  logic [RATES-1:0]       pending_valid [SLOTS];
  logic [COUNT_WIDTH-1:0] apply_count [SLOTS];
  logic [SLOTS-1:0]       rates_new;

  dump_t                  dump_reg [SLOTS];

  // ==========================================================================
  // Write staging and clock gate
  // ==========================================================================
  logic        staged_valid;
  logic [1:0]  staged_slot;
  logic [3:0]  staged_field;
  logic [31:0] staged_data;
  logic [3:0]  staged_gen;

  // Staging runs on the ungated clock, so a write is taken while the lane
  // clock is stopped. The gate then opens for the edge that applies it.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_valid <= 1'b0;
      staged_slot  <= '0;
      staged_field <= '0;
      staged_data  <= '0;
      staged_gen   <= '0;
    end else begin
      staged_valid <= wr_valid;
      staged_slot  <= wr_slot;
      staged_field <= wr_field;
      staged_data  <= wr_data;
      staged_gen   <= wr_gen;
    end
  end

  logic in_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic lane_active;
  logic sample_go;
  logic lane_enable;
  logic lane_clk;

  always_comb begin
    lane_active = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      lane_active |= state[s] != PARKED;
    end
  end

  assign sample_go   = bus_valid && lane_active;
  assign lane_enable = sample_go || in_valid || stage2_valid || stage3_valid
                    || late_rate || staged_valid;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Sample input register
  // ==========================================================================
  logic [7:0]  in_word;
  logic [31:0] in_time;
  logic [1:0]  in_phase;

  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      in_word  <= '0;
      in_time  <= '0;
      in_phase <= '0;
    end else begin
      in_valid <= sample_go;
      in_word  <= bus_word;
      in_time  <= bus_time;
      in_phase <= frame_phase;
    end
  end

  // ==========================================================================
  // Slot selects and write decode
  // ==========================================================================
  logic [1:0]       stage2_slot;
  logic [1:0]       stage3_slot;
  logic [SLOTS-1:0] slot1_select;
  logic [SLOTS-1:0] slot2_select;
  logic [SLOTS-1:0] slot3_select;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] park_write;
  logic [SLOTS-1:0] parked_write;
  logic [SLOTS-1:0] rate_accept;
  logic [SLOTS-1:0] late_write;
  logic             rate_field;

  assign rate_field = staged_field == FIELD_RATE_L1
                   || staged_field == FIELD_RATE_L2
                   || staged_field == FIELD_RATE_CODE;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot1_select[s] = in_phase == 2'(s);
      slot2_select[s] = stage2_slot == 2'(s);
      slot3_select[s] = stage3_slot == 2'(s);
      written[s]      = staged_valid && staged_slot == 2'(s);
      park_write[s]   = written[s] && staged_field == FIELD_PARK;
      parked_write[s] = written[s] && state[s] == PARKED;
      rate_accept[s]  = written[s] && rate_field && state[s] == TRACKING
                     && staged_gen == generation[s];
      late_write[s]   = rate_accept[s] && apply_count[s] == '0;
    end
  end

  // ==========================================================================
  // Stage 1: NCO update and code replica
  // ==========================================================================
  // The start sample of a channel reads the registers that the seed load
  // clears as zero and writes them all, which saves a clear in every bank.
  logic [SLOTS-1:0] keep1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep1[s] = slot1_select[s] && state[s] != ARMED;
    end
  end

  // slot read
  logic [1:0]       read_state;
  logic [31:0]      read_start;
  logic [31:0]      read_car1_phase;
  logic [15:0]      read_car1_cyc;
  logic [31:0]      read_car2_phase;
  logic [15:0]      read_car2_cyc;
  logic [31:0]      read_code_frac;
  logic [31:0]      read_car1_rate;
  logic [31:0]      read_car2_rate;
  logic [31:0]      read_code_rate;
  logic [3:0]       read_pchip10;
  logic [9:0]       read_ca_index;
  logic [9:0]       read_g1;
  logic [9:0]       read_g2;
  logic [4:0]       read_prn;
  logic             read_ca_cur;
  logic             read_ca_prev;
  logic [23:0]      read_pstate;
  logic [4:0]       read_wpos;
  logic             read_wstart;
  logic             read_epoch;
  logic [2:0]       read_l2_offset;
  replica_t   [2:0] read_near;
  p_replica_t [3:0] read_far;

  always_comb begin
    read_state      = '0;
    read_start      = '0;
    read_car1_phase = '0;
    read_car1_cyc   = '0;
    read_car2_phase = '0;
    read_car2_cyc   = '0;
    read_code_frac  = '0;
    read_car1_rate  = '0;
    read_car2_rate  = '0;
    read_code_rate  = '0;
    read_pchip10    = '0;
    read_ca_index   = '0;
    read_g1         = '0;
    read_g2         = '0;
    read_prn        = '0;
    read_ca_cur     = '0;
    read_ca_prev    = '0;
    read_pstate     = '0;
    read_wpos       = '0;
    read_wstart     = '0;
    read_epoch      = '0;
    read_l2_offset  = '0;
    read_near       = '0;
    read_far        = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_state      |= state[s] & {2{slot1_select[s]}};
      read_start      |= pending_rate[s][0] & {32{slot1_select[s]}};
      read_car1_phase |= car1_phase[s] & {32{keep1[s]}};
      read_car1_cyc   |= car1_cyc[s] & {16{keep1[s]}};
      read_car2_phase |= car2_phase[s] & {32{keep1[s]}};
      read_car2_cyc   |= car2_cyc[s] & {16{keep1[s]}};
      read_code_frac  |= code_frac[s] & {32{keep1[s]}};
      read_car1_rate  |= rate[s][0] & {32{slot1_select[s]}};
      read_car2_rate  |= rate[s][1] & {32{slot1_select[s]}};
      read_code_rate  |= rate[s][2] & {32{slot1_select[s]}};
      read_pchip10    |= pchip10[s] & {4{slot1_select[s]}};
      read_ca_index   |= ca_index[s] & {10{slot1_select[s]}};
      read_g1         |= g1[s] & {10{slot1_select[s]}};
      read_g2         |= g2[s] & {10{slot1_select[s]}};
      read_prn        |= prn[s] & {5{slot1_select[s]}};
      read_ca_cur     |= ca_cur[s] & slot1_select[s];
      read_ca_prev    |= ca_prev[s] & slot1_select[s];
      read_pstate     |= pstate[s] & {24{slot1_select[s]}};
      read_wpos       |= wpos[s] & {5{slot1_select[s]}};
      read_wstart     |= wstart[s] & keep1[s];
      read_epoch      |= epoch[s] & keep1[s];
      read_l2_offset  |= l2_offset[s] & {3{slot1_select[s]}};
      read_near       |= history_near[s] & {$bits(read_near){keep1[s]}};
      read_far        |= history_far[s] & {$bits(read_far){keep1[s]}};
    end
  end

  // operation valid
  logic stage1_kill;
  logic stage1_fresh;
  logic stage1_valid;

  assign stage1_kill  = |(park_write & slot1_select);
  assign stage1_fresh = read_state == ARMED;
  assign stage1_valid = in_valid && !stage1_kill
                     && (read_state == TRACKING || (stage1_fresh && read_start == in_time));

  // carrier NCOs
  logic [32:0] car1_sum;
  logic [32:0] car2_sum;
  logic [15:0] car1_cyc_up;
  logic [15:0] car1_cyc_down;
  logic [15:0] car2_cyc_up;
  logic [15:0] car2_cyc_down;
  logic [15:0] next_car1_cyc;
  logic [15:0] next_car2_cyc;

  // Carrier rates are signed, so the cycle count moves by the carry less the
  // rate's sign bit. Both neighbours of the count are formed beside the phase
  // adder and the late carry only selects among them.
  assign car1_sum      = {1'b0, read_car1_phase} + {1'b0, read_car1_rate};
  assign car2_sum      = {1'b0, read_car2_phase} + {1'b0, read_car2_rate};
  assign car1_cyc_up   = read_car1_cyc + 16'd1;
  assign car1_cyc_down = read_car1_cyc - 16'd1;
  assign car2_cyc_up   = read_car2_cyc + 16'd1;
  assign car2_cyc_down = read_car2_cyc - 16'd1;
  assign next_car1_cyc = (car1_sum[32] == read_car1_rate[31]) ? read_car1_cyc
                       : car1_sum[32] ? car1_cyc_up : car1_cyc_down;
  assign next_car2_cyc = (car2_sum[32] == read_car2_rate[31]) ? read_car2_cyc
                       : car2_sum[32] ? car2_cyc_up : car2_cyc_down;

  // C/A generator taps for PRN 1..32
  function automatic logic [9:0] prn_taps(input logic [4:0] index);
    case (index)
      5'd0 :   prn_taps = 10'h022;
      5'd1 :   prn_taps = 10'h044;
      5'd2 :   prn_taps = 10'h088;
      5'd3 :   prn_taps = 10'h110;
      5'd4 :   prn_taps = 10'h101;
      5'd5 :   prn_taps = 10'h202;
      5'd6 :   prn_taps = 10'h081;
      5'd7 :   prn_taps = 10'h102;
      5'd8 :   prn_taps = 10'h204;
      5'd9 :   prn_taps = 10'h006;
      5'd10:   prn_taps = 10'h00C;
      5'd11:   prn_taps = 10'h030;
      5'd12:   prn_taps = 10'h060;
      5'd13:   prn_taps = 10'h0C0;
      5'd14:   prn_taps = 10'h180;
      5'd15:   prn_taps = 10'h300;
      5'd16:   prn_taps = 10'h009;
      5'd17:   prn_taps = 10'h012;
      5'd18:   prn_taps = 10'h024;
      5'd19:   prn_taps = 10'h048;
      5'd20:   prn_taps = 10'h090;
      5'd21:   prn_taps = 10'h120;
      5'd22:   prn_taps = 10'h005;
      5'd23:   prn_taps = 10'h028;
      5'd24:   prn_taps = 10'h050;
      5'd25:   prn_taps = 10'h0A0;
      5'd26:   prn_taps = 10'h140;
      5'd27:   prn_taps = 10'h280;
      5'd28:   prn_taps = 10'h021;
      5'd29:   prn_taps = 10'h042;
      5'd30:   prn_taps = 10'h084;
      default: prn_taps = 10'h108;
    endcase
  endfunction

  // code NCO and chip step
  logic [32:0] code_sum;
  logic        chip_step;
  logic        ca_next;
  logic [4:0]  pchip_count;
  logic [4:0]  pchip_wrapped;
  logic [5:0]  wpos_count;
  logic [5:0]  wpos_wrapped;
  logic [10:0] ca_index_count;
  logic [10:0] ca_index_wrapped;
  logic        g2_feedback;

  assign code_sum         = {1'b0, read_code_frac} + {1'b0, read_code_rate};
  assign chip_step        = code_sum[32];
  assign ca_next          = read_g1[9] ^ (^(read_g2 & prn_taps(read_prn)));
  assign g2_feedback      = ^(read_g2 & 10'b11_1010_0110);
  assign pchip_count      = {1'b0, read_pchip10} + 5'd1;
  assign pchip_wrapped    = (pchip_count >= 5'd10) ? pchip_count - 5'd10 : pchip_count;
  assign wpos_count       = {1'b0, read_wpos} + 6'd1;
  assign wpos_wrapped     = (wpos_count >= 6'd20) ? wpos_count - 6'd20 : wpos_count;
  assign ca_index_count   = {1'b0, read_ca_index} + 11'd1;
  assign ca_index_wrapped = (ca_index_count >= 11'd1023) ? ca_index_count - 11'd1023
                                                         : ca_index_count;

  logic [3:0]  next_pchip10;
  logic [9:0]  next_ca_index;
  logic [9:0]  next_g1;
  logic [9:0]  next_g2;
  logic        next_ca_cur;
  logic        next_ca_prev;
  logic [23:0] next_pstate;
  logic [4:0]  next_wpos;
  logic        next_wstart;
  logic        next_epoch;

  always_comb begin
    next_pchip10  = read_pchip10;
    next_ca_index = read_ca_index;
    next_g1       = read_g1;
    next_g2       = read_g2;
    next_ca_cur   = read_ca_cur;
    next_ca_prev  = read_ca_prev;
    next_pstate   = read_pstate;
    next_wpos     = read_wpos;
    next_wstart   = 1'b0;
    next_epoch    = 1'b0;
    if (chip_step) begin
      next_pstate  = {read_pstate[22:0],
                      read_pstate[23] ^ read_pstate[22] ^ read_pstate[21] ^ read_pstate[16]};
      next_wpos    = wpos_wrapped[4:0];
      next_wstart  = wpos_wrapped == 6'd0;
      next_pchip10 = pchip_wrapped[3:0];
      if (pchip_wrapped == 5'd0) begin
        next_ca_prev  = read_ca_cur;
        next_ca_cur   = ca_next;
        next_g1       = {read_g1[8:0], read_g1[2] ^ read_g1[9]};
        next_g2       = {read_g2[8:0], g2_feedback};
        next_ca_index = ca_index_wrapped[9:0];
        next_epoch    = ca_index_wrapped == 11'd0;
      end
    end
  end

  // replica and history taps
  replica_t         replica;
  replica_t         tap1;
  p_replica_t       tap2;
  replica_t   [2:0] next_near;
  p_replica_t [3:0] next_far;

  always_comb begin
    replica.ca_early  = (read_pchip10 >= 4'd5) ? ca_next : read_ca_cur;
    replica.ca_prompt = read_ca_cur;
    replica.ca_late   = (read_pchip10 < 4'd5) ? read_ca_prev : read_ca_cur;
    replica.pcode     = read_pstate[23];
    replica.wstart    = read_wstart;
    replica.epoch     = read_epoch;
  end

  assign next_near = {read_near[1], read_near[0], replica};
  assign next_far  = {read_far[2:0], {read_near[2].pcode, read_near[2].wstart}};
  assign tap1      = read_near[2];

  // L2 tap at history index (3 + d) mod 8, so d = -4 takes the oldest entry
  always_comb begin
    case (read_l2_offset)
      3'b100:  tap2 = read_far[3];
      3'b101:  tap2 = {replica.pcode, replica.wstart};
      3'b110:  tap2 = {read_near[0].pcode, read_near[0].wstart};
      3'b111:  tap2 = {read_near[1].pcode, read_near[1].wstart};
      3'b000:  tap2 = {read_near[2].pcode, read_near[2].wstart};
      3'b001:  tap2 = read_far[0];
      3'b010:  tap2 = read_far[1];
      default: tap2 = read_far[2];
    endcase
  end

  // dump decision
  logic             dump_now;
  logic [SLOTS-1:0] code_write;

  assign dump_now = stage1_valid && tap1.epoch;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      code_write[s] = stage1_valid && slot1_select[s];
    end
  end

  // stage 1 to 2
  logic       stage2_fresh;
  logic       stage2_dump;
  logic [7:0] stage2_word;
  logic [2:0] stage2_sector1;
  logic [2:0] stage2_sector2;
  logic [2:0] stage2_chips;
  logic       stage2_pcode1;
  logic       stage2_wstart1;
  p_replica_t stage2_tap2;

  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_valid   <= 1'b0;
      stage2_slot    <= '0;
      stage2_fresh   <= 1'b0;
      stage2_dump    <= 1'b0;
      stage2_word    <= '0;
      stage2_sector1 <= '0;
      stage2_sector2 <= '0;
      stage2_chips   <= '0;
      stage2_pcode1  <= 1'b0;
      stage2_wstart1 <= 1'b0;
      stage2_tap2    <= '0;
    end else begin
      stage2_valid   <= stage1_valid;
      stage2_slot    <= in_phase;
      stage2_fresh   <= stage1_fresh;
      stage2_dump    <= dump_now;
      stage2_word    <= in_word;
      stage2_sector1 <= read_car1_phase[31:29];
      stage2_sector2 <= read_car2_phase[31:29];
      stage2_chips   <= {tap1.ca_late, tap1.ca_prompt, tap1.ca_early};
      stage2_pcode1  <= tap1.pcode;
      stage2_wstart1 <= tap1.wstart;
      stage2_tap2    <= tap2;
    end
  end

  // ==========================================================================
  // Stage 2: carrier mix and W-chip integration
  // ==========================================================================

  // Sample level (+1, +3, -1, -3) times a table value of 1 or 2
  function automatic logic [4:0] mix_term(input logic [1:0] code,
                                          input logic       double,
                                          input logic       negative);
    logic [4:0] magnitude;
    magnitude = code[0] ? (double ? 5'd6 : 5'd3) : (double ? 5'd2 : 5'd1);
    mix_term  = (code[1] ^ negative) ? -magnitude : magnitude;
  endfunction

  logic       cos1_double;
  logic       cos1_negative;
  logic       sin1_double;
  logic       sin1_negative;
  logic       cos2_double;
  logic       cos2_negative;
  logic       sin2_double;
  logic       sin2_negative;
  logic [4:0] mi1;
  logic [4:0] mq1;
  logic [4:0] mi2;
  logic [4:0] mq2;

  assign cos1_double   = stage2_sector1[1] ~^ stage2_sector1[0];
  assign cos1_negative = stage2_sector1[2] ^ stage2_sector1[1];
  assign sin1_double   = stage2_sector1[1] ^ stage2_sector1[0];
  assign sin1_negative = stage2_sector1[2];
  assign cos2_double   = stage2_sector2[1] ~^ stage2_sector2[0];
  assign cos2_negative = stage2_sector2[2] ^ stage2_sector2[1];
  assign sin2_double   = stage2_sector2[1] ^ stage2_sector2[0];
  assign sin2_negative = stage2_sector2[2];

  assign mi1 = mix_term(stage2_word[1:0], cos1_double, cos1_negative)
             + mix_term(stage2_word[3:2], sin1_double, sin1_negative);
  assign mq1 = mix_term(stage2_word[3:2], cos1_double, cos1_negative)
             + mix_term(stage2_word[1:0], sin1_double, !sin1_negative);
  assign mi2 = mix_term(stage2_word[5:4], cos2_double, cos2_negative)
             + mix_term(stage2_word[7:6], sin2_double, sin2_negative);
  assign mq2 = mix_term(stage2_word[7:6], cos2_double, cos2_negative)
             + mix_term(stage2_word[5:4], sin2_double, !sin2_negative);

  // slot read
  logic             stage2_kill;
  logic             stage2_live;
  logic [SLOTS-1:0] keep2;
  logic [SLOTS-1:0] w_write;

  assign stage2_kill = |(park_write & slot2_select);
  assign stage2_live = stage2_valid && !stage2_kill;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep2[s]   = slot2_select[s] && !stage2_fresh;
      w_write[s] = stage2_live && slot2_select[s];
    end
  end

  logic [11:0] read_w1;
  logic [11:0] read_w2i;
  logic [11:0] read_w2q;
  logic        read_s1;
  logic        read_s1_valid;
  logic [11:0] read_h2i;
  logic [11:0] read_h2q;
  logic        read_h2_valid;

  always_comb begin
    read_w1       = '0;
    read_w2i      = '0;
    read_w2q      = '0;
    read_s1       = '0;
    read_s1_valid = '0;
    read_h2i      = '0;
    read_h2q      = '0;
    read_h2_valid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_w1       |= w1[s] & {12{keep2[s]}};
      read_w2i      |= w2i[s] & {12{keep2[s]}};
      read_w2q      |= w2q[s] & {12{keep2[s]}};
      read_s1       |= s1[s] & keep2[s];
      read_s1_valid |= s1_valid[s] & keep2[s];
      read_h2i      |= h2i[s] & {12{keep2[s]}};
      read_h2q      |= h2q[s] & {12{keep2[s]}};
      read_h2_valid |= h2_valid[s] & keep2[s];
    end
  end

  // W chip on L1 (Q arm) and L2, then the wipe of the held L2 integral
  logic [4:0]  l1_term;
  logic [4:0]  l2i_term;
  logic [4:0]  l2q_term;
  logic [11:0] next_w1;
  logic [11:0] next_w2i;
  logic [11:0] next_w2q;
  logic        next_s1;
  logic        next_s1_valid;
  logic [11:0] next_h2i;
  logic [11:0] next_h2q;
  logic        next_h2_valid;
  logic [11:0] power;
  logic        combine;
  logic [12:0] wipe_i;
  logic [12:0] wipe_q;

  assign l1_term  = stage2_pcode1 ? -mq1 : mq1;
  assign l2i_term = stage2_tap2.pcode ? -mi2 : mi2;
  assign l2q_term = stage2_tap2.pcode ? -mq2 : mq2;

  always_comb begin
    if (stage2_wstart1) begin
      next_w1       = {{7{l1_term[4]}}, l1_term};
      next_s1       = read_w1[11];
      next_s1_valid = 1'b1;
      power         = read_w1[11] ? -read_w1 : read_w1;
    end else begin
      next_w1       = read_w1 + {{7{l1_term[4]}}, l1_term};
      next_s1       = read_s1;
      next_s1_valid = read_s1_valid;
      power         = '0;
    end

    if (stage2_tap2.wstart) begin
      next_h2i      = read_w2i;
      next_h2q      = read_w2q;
      next_h2_valid = 1'b1;
      next_w2i      = {{7{l2i_term[4]}}, l2i_term};
      next_w2q      = {{7{l2q_term[4]}}, l2q_term};
    end else begin
      next_h2i      = read_h2i;
      next_h2q      = read_h2q;
      next_h2_valid = read_h2_valid;
      next_w2i      = read_w2i + {{7{l2i_term[4]}}, l2i_term};
      next_w2q      = read_w2q + {{7{l2q_term[4]}}, l2q_term};
    end
  end

  assign combine = next_s1_valid && next_h2_valid;
  assign wipe_i  = next_s1 ? -{next_h2i[11], next_h2i} : {next_h2i[11], next_h2i};
  assign wipe_q  = next_s1 ? -{next_h2q[11], next_h2q} : {next_h2q[11], next_h2q};

  // stage 2 to 3
  logic        stage3_fresh;
  logic        stage3_dump;
  logic [4:0]  stage3_mi1;
  logic [4:0]  stage3_mq1;
  logic [2:0]  stage3_chips;
  logic [11:0] stage3_power;
  logic        stage3_combine;
  logic [12:0] stage3_wipe_i;
  logic [12:0] stage3_wipe_q;

  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage3_valid   <= 1'b0;
      stage3_slot    <= '0;
      stage3_fresh   <= 1'b0;
      stage3_dump    <= 1'b0;
      stage3_mi1     <= '0;
      stage3_mq1     <= '0;
      stage3_chips   <= '0;
      stage3_power   <= '0;
      stage3_combine <= 1'b0;
      stage3_wipe_i  <= '0;
      stage3_wipe_q  <= '0;
    end else begin
      stage3_valid   <= stage2_live;
      stage3_slot    <= stage2_slot;
      stage3_fresh   <= stage2_fresh;
      stage3_dump    <= stage2_dump;
      stage3_mi1     <= mi1;
      stage3_mq1     <= mq1;
      stage3_chips   <= stage2_chips;
      stage3_power   <= power;
      stage3_combine <= combine;
      stage3_wipe_i  <= wipe_i;
      stage3_wipe_q  <= wipe_q;
    end
  end

  // ==========================================================================
  // Stage 3: accumulation
  // ==========================================================================
  logic             stage3_kill;
  logic             stage3_live;
  logic [SLOTS-1:0] keep3;
  logic [SLOTS-1:0] sum_write;

  assign stage3_kill = |(park_write & slot3_select);
  assign stage3_live = stage3_valid && !stage3_kill;

  // A dump has already copied the accumulators, so they restart from zero.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep3[s]     = slot3_select[s] && !stage3_fresh && !stage3_dump;
      sum_write[s] = stage3_live && slot3_select[s];
    end
  end

  logic [19:0] read_correlator [6];
  logic [19:0] read_l2i;
  logic [19:0] read_l2q;
  logic [19:0] read_l1pw;

  always_comb begin
    read_correlator = '{default: '0};
    read_l2i        = '0;
    read_l2q        = '0;
    read_l1pw       = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 6; k++) begin
        read_correlator[k] |= correlator[s][k] & {20{keep3[s]}};
      end
      read_l2i  |= l2i[s] & {20{keep3[s]}};
      read_l2q  |= l2q[s] & {20{keep3[s]}};
      read_l1pw |= l1pw[s] & {20{keep3[s]}};
    end
  end

  logic [4:0]  arm_value [6];
  logic [4:0]  product [6];
  logic [19:0] next_correlator [6];
  logic [19:0] next_l2i;
  logic [19:0] next_l2q;
  logic [19:0] next_l1pw;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      arm_value[k]       = (k % 2 == 0) ? stage3_mi1 : stage3_mq1;
      product[k]         = stage3_chips[k / 2] ? -arm_value[k] : arm_value[k];
      next_correlator[k] = read_correlator[k] + {{15{product[k][4]}}, product[k]};
    end
  end

  assign next_l1pw = read_l1pw + {8'd0, stage3_power};
  assign next_l2i  = stage3_combine ? read_l2i + {{7{stage3_wipe_i[12]}}, stage3_wipe_i} : read_l2i;
  assign next_l2q  = stage3_combine ? read_l2q + {{7{stage3_wipe_q[12]}}, stage3_wipe_q} : read_l2q;

  // ==========================================================================
  // Slot banks
  // ==========================================================================
  logic [SLOTS-1:0] start;
  logic [SLOTS-1:0] apply;
  logic [SLOTS-1:0] rates_applied;
  logic [SLOTS-1:0] arm_write;
  logic [SLOTS-1:0] seed_code_write;
  logic [SLOTS-1:0] seed_chip_write;
  logic [SLOTS-1:0] seed_pcode_write;
  logic [RATES-1:0] seed_rate_write [SLOTS];
  logic [RATES-1:0] rate_write [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start[s]            = code_write[s] && stage1_fresh;
      apply[s]            = code_write[s] && !stage1_fresh && !tap1.epoch
                         && apply_count[s] == COUNT_WIDTH'(1);
      arm_write[s]        = parked_write[s] && staged_field == FIELD_ARM;
      seed_code_write[s]  = parked_write[s] && staged_field == FIELD_SEED_CODE;
      seed_chip_write[s]  = parked_write[s] && staged_field == FIELD_SEED_CHIP;
      seed_pcode_write[s] = parked_write[s] && staged_field == FIELD_SEED_PCODE;
      for (int f = 0; f < RATES; f++) begin
        seed_rate_write[s][f] = parked_write[s] && staged_field == SEED_FIELD[f];
        rate_write[s][f]      = rate_accept[s] && staged_field == RATE_FIELD[f];
      end
      rates_applied[s]    = apply[s] && (pending_valid[s][0] || rate_write[s][0])
                                     && (pending_valid[s][1] || rate_write[s][1]);
    end
  end

  // slot gate enables
  logic [SLOTS-1:0] code_enable;
  logic [SLOTS-1:0] chip_enable;
  logic [SLOTS-1:0] pcode_enable;
  logic [SLOTS-1:0] dump_enable;
  logic [RATES-1:0] rate_enable [SLOTS];
  logic [RATES-1:0] pending_enable [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      code_enable[s]  = code_write[s] || seed_code_write[s];
      chip_enable[s]  = code_write[s] || seed_chip_write[s];
      pcode_enable[s] = code_write[s] || seed_pcode_write[s];
      dump_enable[s]  = code_write[s] && tap1.epoch;
      for (int f = 0; f < RATES; f++) begin
        rate_enable[s][f]    = seed_rate_write[s][f]
                            || (apply[s] && (pending_valid[s][f] || rate_write[s][f]));
        pending_enable[s][f] = rate_write[s][f] || (f == 0 && arm_write[s]);
      end
    end
  end

  // seed code phase, zero stored as all ones
  logic [23:0] seed_pstate;

  assign seed_pstate = (staged_data[23:0] == 24'd0) ? 24'hFF_FFFF : staged_data[23:0];

  // status
  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s]         <= PARKED;
        generation[s]    <= '0;
        pending_valid[s] <= '0;
        rates_new[s]     <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (park_write[s]) begin
          state[s]      <= PARKED;
          generation[s] <= staged_gen;
        end else if (arm_write[s]) begin
          state[s] <= ARMED;
        end else if (start[s]) begin
          state[s] <= TRACKING;
        end

        for (int f = 0; f < RATES; f++) begin
          if (start[s] || apply[s]) begin
            pending_valid[s][f] <= 1'b0;
          end else if (rate_write[s][f]) begin
            pending_valid[s][f] <= 1'b1;
          end
        end

        if (rates_applied[s]) begin
          rates_new[s] <= 1'b1;
        end else if (code_write[s] || park_write[s]) begin
          rates_new[s] <= 1'b0;
        end
      end
    end
  end

  // Each register group of a slot has its own gate, which opens only when the
  // group loads, so the flops need no hold multiplexer. The code gate also
  // opens for SEED_CODE and then loads stray values into the phases, history
  // and apply counter of the parked channel. This is harmless because the
  // start sample reads them as zero or clears them.
  for (genvar s = 0; s < SLOTS; s++) begin : bank
    replica_t   [2:0]       history_near_reg;
    p_replica_t [3:0]       history_far_reg;
    logic [31:0]            car1_phase_reg;
    logic [15:0]            car1_cyc_reg;
    logic [31:0]            car2_phase_reg;
    logic [15:0]            car2_cyc_reg;
    logic [31:0]            code_frac_reg;
    logic                   wstart_reg;
    logic                   epoch_reg;
    logic [9:0]             g1_reg;
    logic [9:0]             g2_reg;
    logic [4:0]             prn_reg;
    logic [3:0]             pchip10_reg;
    logic                   ca_cur_reg;
    logic                   ca_prev_reg;
    logic [COUNT_WIDTH-1:0] apply_count_reg;
    logic [9:0]             ca_index_reg;
    logic [4:0]             wpos_reg;
    logic [2:0]             l2_offset_reg;
    logic [23:0]            pstate_reg;
    logic [11:0]            w1_reg;
    logic [11:0]            w2i_reg;
    logic [11:0]            w2q_reg;
    logic                   s1_reg;
    logic                   s1_valid_reg;
    logic [11:0]            h2i_reg;
    logic [11:0]            h2q_reg;
    logic                   h2_valid_reg;
    logic [19:0]            correlator_reg [6];
    logic [19:0]            l2i_reg;
    logic [19:0]            l2q_reg;
    logic [19:0]            l1pw_reg;
    dump_t                  dump_value;

    logic                   code_clk;
    logic                   chip_clk;
    logic                   pcode_clk;
    logic                   w_clk;
    logic                   sum_clk;
    logic                   dump_clk;
    logic [RATES-1:0]       rate_clk;
    logic [RATES-1:0]       pending_clk;

    clock_gate u_code_gate (
      .clk         (lane_clk),
      .enable      (code_enable[s]),
      .test_enable (clock_gate_test),
      .gated_clk   (code_clk)
    );

    clock_gate u_chip_gate (
      .clk         (lane_clk),
      .enable      (chip_enable[s]),
      .test_enable (clock_gate_test),
      .gated_clk   (chip_clk)
    );

    clock_gate u_pcode_gate (
      .clk         (lane_clk),
      .enable      (pcode_enable[s]),
      .test_enable (clock_gate_test),
      .gated_clk   (pcode_clk)
    );

    clock_gate u_w_gate (
      .clk         (lane_clk),
      .enable      (w_write[s]),
      .test_enable (clock_gate_test),
      .gated_clk   (w_clk)
    );

    clock_gate u_sum_gate (
      .clk         (lane_clk),
      .enable      (sum_write[s]),
      .test_enable (clock_gate_test),
      .gated_clk   (sum_clk)
    );

    clock_gate u_dump_gate (
      .clk         (lane_clk),
      .enable      (dump_enable[s]),
      .test_enable (clock_gate_test),
      .gated_clk   (dump_clk)
    );

    // NCOs, history, code generator and apply counter
    always_ff @(posedge code_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        car1_phase_reg   <= '0;
        car1_cyc_reg     <= '0;
        car2_phase_reg   <= '0;
        car2_cyc_reg     <= '0;
        code_frac_reg    <= '0;
        wstart_reg       <= 1'b0;
        epoch_reg        <= 1'b0;
        history_near_reg <= '0;
        history_far_reg  <= '0;
        g1_reg           <= '0;
        g2_reg           <= '0;
        prn_reg          <= '0;
        pchip10_reg      <= '0;
        ca_cur_reg       <= 1'b0;
        ca_prev_reg      <= 1'b0;
        apply_count_reg  <= '0;
      end else begin
        car1_phase_reg   <= car1_sum[31:0];
        car1_cyc_reg     <= next_car1_cyc;
        car2_phase_reg   <= car2_sum[31:0];
        car2_cyc_reg     <= next_car2_cyc;
        code_frac_reg    <= code_sum[31:0];
        wstart_reg       <= next_wstart;
        epoch_reg        <= next_epoch;
        history_near_reg <= next_near;
        history_far_reg  <= next_far;

        if (seed_code_write[s]) begin
          g1_reg      <= staged_data[9:0];
          g2_reg      <= staged_data[19:10];
          prn_reg     <= staged_data[24:20];
          pchip10_reg <= staged_data[28:25];
          ca_cur_reg  <= staged_data[29];
          ca_prev_reg <= staged_data[30];
        end else begin
          g1_reg      <= next_g1;
          g2_reg      <= next_g2;
          pchip10_reg <= next_pchip10;
          ca_cur_reg  <= next_ca_cur;
          ca_prev_reg <= next_ca_prev;
        end

        // A dump loads one less than the apply distance because the dump
        // sample itself is the first counted.
        if (stage1_fresh) begin
          apply_count_reg <= '0;
        end else if (tap1.epoch) begin
          apply_count_reg <= COUNT_WIDTH'(RATE_APPLY_SAMPLES - 1);
        end else if (apply_count[s] != '0) begin
          apply_count_reg <= apply_count[s] - COUNT_WIDTH'(1);
        end
      end
    end

    // chip counters and L2 offset
    always_ff @(posedge chip_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        ca_index_reg  <= '0;
        wpos_reg      <= '0;
        l2_offset_reg <= '0;
      end else if (seed_chip_write[s]) begin
        ca_index_reg  <= staged_data[9:0];
        wpos_reg      <= staged_data[14:10];
        l2_offset_reg <= staged_data[18:16];
      end else begin
        ca_index_reg <= next_ca_index;
        wpos_reg     <= next_wpos;
      end
    end

    // P code generator
    always_ff @(posedge pcode_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pstate_reg <= '0;
      end else if (seed_pcode_write[s]) begin
        pstate_reg <= seed_pstate;
      end else begin
        pstate_reg <= next_pstate;
      end
    end

    // Rates and pending rates. The pending L1 rate holds the start time
    // while armed, since rate writes are refused until the channel tracks.
    for (genvar f = 0; f < RATES; f++) begin : field
      logic [31:0] rate_reg;
      logic [31:0] pending_reg;

      clock_gate u_rate_gate (
        .clk         (lane_clk),
        .enable      (rate_enable[s][f]),
        .test_enable (clock_gate_test),
        .gated_clk   (rate_clk[f])
      );

      clock_gate u_pending_gate (
        .clk         (lane_clk),
        .enable      (pending_enable[s][f]),
        .test_enable (clock_gate_test),
        .gated_clk   (pending_clk[f])
      );

      always_ff @(posedge rate_clk[f] or negedge rst_core_n) begin
        if (!rst_core_n) begin
          rate_reg <= '0;
        end else if (seed_rate_write[s][f] || rate_write[s][f]) begin
          rate_reg <= staged_data;
        end else begin
          rate_reg <= pending_reg;
        end
      end

      always_ff @(posedge pending_clk[f] or negedge rst_core_n) begin
        if (!rst_core_n) begin
          pending_reg <= '0;
        end else begin
          pending_reg <= staged_data;
        end
      end

      assign rate[s][f]         = rate_reg;
      assign pending_rate[s][f] = pending_reg;
    end

    // W-chip integrals and holds
    always_ff @(posedge w_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        w1_reg       <= '0;
        w2i_reg      <= '0;
        w2q_reg      <= '0;
        s1_reg       <= 1'b0;
        s1_valid_reg <= 1'b0;
        h2i_reg      <= '0;
        h2q_reg      <= '0;
        h2_valid_reg <= 1'b0;
      end else begin
        w1_reg       <= next_w1;
        w2i_reg      <= next_w2i;
        w2q_reg      <= next_w2q;
        s1_reg       <= next_s1;
        s1_valid_reg <= next_s1_valid && !combine;
        h2i_reg      <= next_h2i;
        h2q_reg      <= next_h2q;
        h2_valid_reg <= next_h2_valid && !combine;
      end
    end

    // accumulators
    always_ff @(posedge sum_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        correlator_reg <= '{default: '0};
        l2i_reg        <= '0;
        l2q_reg        <= '0;
        l1pw_reg       <= '0;
      end else begin
        correlator_reg <= next_correlator;
        l2i_reg        <= next_l2i;
        l2q_reg        <= next_l2q;
        l1pw_reg       <= next_l1pw;
      end
    end

    // dump register, taken before this sample's contribution and NCO update
    always_ff @(posedge dump_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        dump_value <= '0;
      end else begin
        dump_value.ie       <= correlator[s][0];
        dump_value.qe       <= correlator[s][1];
        dump_value.ip       <= correlator[s][2];
        dump_value.qp       <= correlator[s][3];
        dump_value.il       <= correlator[s][4];
        dump_value.ql       <= correlator[s][5];
        dump_value.l2i      <= l2i[s];
        dump_value.l2q      <= l2q[s];
        dump_value.l1pw     <= l1pw[s];
        dump_value.ph1      <= {car1_cyc[s], car1_phase[s][31:16]};
        dump_value.ph2      <= {car2_cyc[s], car2_phase[s][31:16]};
        dump_value.time_tag <= in_time;
        dump_value.gen      <= generation[s];
      end
    end

    // bank outputs
    assign car1_phase[s]   = car1_phase_reg;
    assign car1_cyc[s]     = car1_cyc_reg;
    assign car2_phase[s]   = car2_phase_reg;
    assign car2_cyc[s]     = car2_cyc_reg;
    assign code_frac[s]    = code_frac_reg;
    assign wstart[s]       = wstart_reg;
    assign epoch[s]        = epoch_reg;
    assign g1[s]           = g1_reg;
    assign g2[s]           = g2_reg;
    assign prn[s]          = prn_reg;
    assign pchip10[s]      = pchip10_reg;
    assign ca_cur[s]       = ca_cur_reg;
    assign ca_prev[s]      = ca_prev_reg;
    assign apply_count[s]  = apply_count_reg;
    assign ca_index[s]     = ca_index_reg;
    assign wpos[s]         = wpos_reg;
    assign l2_offset[s]    = l2_offset_reg;
    assign pstate[s]       = pstate_reg;
    assign w1[s]           = w1_reg;
    assign w2i[s]          = w2i_reg;
    assign w2q[s]          = w2q_reg;
    assign s1[s]           = s1_reg;
    assign s1_valid[s]     = s1_valid_reg;
    assign h2i[s]          = h2i_reg;
    assign h2q[s]          = h2q_reg;
    assign h2_valid[s]     = h2_valid_reg;
    assign correlator[s]   = correlator_reg;
    assign l2i[s]          = l2i_reg;
    assign l2q[s]          = l2q_reg;
    assign l1pw[s]         = l1pw_reg;
    assign history_near[s] = history_near_reg;
    assign history_far[s]  = history_far_reg;
    assign dump_reg[s]     = dump_value;
  end

  // The rate event is high in stage 2 of the first sample after an apply of
  // both carrier rates, the cycle after its NCOs load the sums of the new
  // rates. It shares dump_slot, which is the stage 2 slot.
  always_ff @(posedge lane_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_rate  <= 1'b0;
      rate_event <= 1'b0;
    end else begin
      late_rate  <= |late_write;
      rate_event <= |(code_write & rates_new);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // The dump pulse is the stage 2 copy of the dump decision, high in the
  // cycle after the capture.
  assign dump_event = stage2_dump;
  assign dump_slot  = stage2_slot;

  always_comb begin
    dump_data = '0;
    tracking  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      dump_data   |= dump_reg[s] & {$bits(dump_t){dump_sel_slot == 2'(s)}};
      tracking[s]  = state[s] == TRACKING;
    end
  end

endmodule
