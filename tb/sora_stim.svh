// ----------------------------------------------------------------------------
// sora_stim.svh  Antenna sample generator and scenario files
// ----------------------------------------------------------------------------

package sora_stim_pkg;

  localparam int MAX_SATS        = 12;
  localparam int SCENARIO_HEADER = 32;
  localparam int SCENARIO_WORDS  = SCENARIO_HEADER + 20 * MAX_SATS;

  localparam logic [31:0] SCENARIO_MAGIC = 32'h5343_4E31;
  localparam logic [31:0] NOISE_SEED     = 32'h1234_5678;
  localparam logic [31:0] WCODE_SEED     = 32'h9E37_79B9;
  localparam logic [31:0] SCINT_SEED     = 32'h85EB_CA6B;
  localparam int          SCINT_PERIOD   = 4096;
  localparam int          NOISE_THRESHOLD = 148;

  // ==========================================================================
  // Tables
  // ==========================================================================

  localparam int COS64 [64] = '{
     127,  126,  123,  120,  115,  109,  102,   94,   85,   76,   65,   54,   43,   31,   19,    6,
      -6,  -19,  -31,  -43,  -54,  -65,  -76,  -85,  -94, -102, -109, -115, -120, -123, -126, -127,
    -127, -126, -123, -120, -115, -109, -102,  -94,  -85,  -76,  -65,  -54,  -43,  -31,  -19,   -6,
       6,   19,   31,   43,   54,   65,   76,   85,   94,  102,  109,  115,  120,  123,  126,  127};

  localparam int SIN64 [64] = '{
       6,   19,   31,   43,   54,   65,   76,   85,   94,  102,  109,  115,  120,  123,  126,  127,
     127,  126,  123,  120,  115,  109,  102,   94,   85,   76,   65,   54,   43,   31,   19,    6,
      -6,  -19,  -31,  -43,  -54,  -65,  -76,  -85,  -94, -102, -109, -115, -120, -123, -126, -127,
    -127, -126, -123, -120, -115, -109, -102,  -94,  -85,  -76,  -65,  -54,  -43,  -31,  -19,   -6};

  // G2 stages (1-based) selected by PRN 1..32
  localparam int PRN_TAP1 [32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                   1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int PRN_TAP2 [32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                   4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  // ==========================================================================
  // Code generator state, as held by a lane
  // ==========================================================================

  typedef struct packed {
    logic [4:0]  prn_index;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [3:0]  pchip10;
    logic        ca_cur;
    logic        ca_prev;
    logic [9:0]  ca_index;
    logic [4:0]  wpos;
    logic [23:0] pstate;
    logic [31:0] code_frac;
  } code_state_t;

  function automatic logic [31:0] xorshift32(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic code_state_t code_default(int prn);
    code_state_t s;
    s = '0;
    s.prn_index = 5'(prn - 1);
    s.g1        = 10'h3FF;
    s.g2        = 10'h3FF;
    s.pstate    = 24'hFF_FFFF ^ 24'(prn << 8);
    return s;
  endfunction

  function automatic logic ca_next_bit(code_state_t s);
    int tap1;
    int tap2;
    tap1 = PRN_TAP1[s.prn_index];
    tap2 = PRN_TAP2[s.prn_index];
    return s.g1[9] ^ s.g2[tap1 - 1] ^ s.g2[tap2 - 1];
  endfunction

  // One sample of the code NCO, with wchip set when a new W chip begins
  function automatic code_state_t code_step(code_state_t s, logic [31:0] rate, output logic wchip);
    logic [32:0] sum;
    logic        next;
    wchip = 1'b0;
    sum = {1'b0, s.code_frac} + {1'b0, rate};
    s.code_frac = sum[31:0];
    if (sum[32]) begin
      next = ca_next_bit(s);
      s.pstate = {s.pstate[22:0], s.pstate[23] ^ s.pstate[22] ^ s.pstate[21] ^ s.pstate[16]};
      s.wpos = (s.wpos == 5'd19) ? 5'd0 : s.wpos + 5'd1;
      wchip = (s.wpos == 5'd0);
      s.pchip10 = (s.pchip10 == 4'd9) ? 4'd0 : s.pchip10 + 4'd1;
      if (s.pchip10 == 4'd0) begin
        s.ca_prev  = s.ca_cur;
        s.ca_cur   = next;
        s.g1       = {s.g1[8:0], s.g1[2] ^ s.g1[9]};
        s.g2       = {s.g2[8:0], s.g2[1] ^ s.g2[2] ^ s.g2[5] ^ s.g2[7] ^ s.g2[8] ^ s.g2[9]};
        s.ca_index = (s.ca_index == 10'd1022) ? 10'd0 : s.ca_index + 10'd1;
      end
    end
    return s;
  endfunction

  // Seed register values of a code state
  function automatic logic [31:0] seed_code_word(code_state_t s);
    return {1'b0, s.ca_prev, s.ca_cur, s.pchip10, s.prn_index, s.g2, s.g1};
  endfunction

  function automatic logic [31:0] seed_chip_word(code_state_t s, int l2_offset);
    logic [2:0] d;
    d = 3'(l2_offset);
    return {13'd0, d, 1'b0, s.wpos, s.ca_index};
  endfunction

  // ==========================================================================
  // Scenario
  // ==========================================================================

  logic [31:0] scenario [SCENARIO_WORDS];

  function automatic logic [31:0] sat_word(int k, int offset);
    return scenario[SCENARIO_HEADER + 20 * k + offset];
  endfunction

  function automatic int sat_count();
    return int'(scenario[2]);
  endfunction

  // ==========================================================================
  // Generator state
  // ==========================================================================

  int          sats;
  logic [31:0] noise_x;
  logic [31:0] wcode_x;
  logic [31:0] scint_x;
  logic        scint_on;
  logic [31:0] slip_index;
  longint      index;
  int          gain;
  logic [31:0] offset1;

  int          amp1c [MAX_SATS];
  int          amp1p [MAX_SATS];
  int          amp2p [MAX_SATS];
  logic [31:0] rate1 [MAX_SATS];
  logic [31:0] rate2 [MAX_SATS];
  logic [31:0] rate_code [MAX_SATS];
  int          delay2 [MAX_SATS];
  logic [31:0] base1 [MAX_SATS];
  logic [31:0] base2 [MAX_SATS];
  code_state_t code [MAX_SATS];
  logic        wbit [MAX_SATS];
  logic        stepped [MAX_SATS];
  logic [7:0]  hist_ca [MAX_SATS];
  logic [7:0]  hist_pw [MAX_SATS];
  int          epochs [MAX_SATS];
  longint      epoch_index [MAX_SATS];

  // Start from sample 0 of the loaded scenario
  function automatic void stim_start();
    logic [31:0] seed;
    seed       = scenario[1];
    sats       = sat_count();
    noise_x    = NOISE_SEED ^ seed;
    wcode_x    = WCODE_SEED ^ seed;
    scint_x    = SCINT_SEED ^ seed;
    scint_on   = scenario[3][0];
    slip_index = scenario[4];
    index      = 0;
    gain       = 256;
    offset1    = '0;
    for (int k = 0; k < sats; k++) begin
      amp1c[k]       = int'(sat_word(k, 2));
      amp1p[k]       = int'(sat_word(k, 3));
      amp2p[k]       = int'(sat_word(k, 4));
      rate1[k]       = sat_word(k, 5);
      rate2[k]       = sat_word(k, 6);
      rate_code[k]   = sat_word(k, 7);
      delay2[k]      = int'(sat_word(k, 8));
      base1[k]       = sat_word(k, 9);
      base2[k]       = sat_word(k, 10);
      code[k]        = code_default(int'(sat_word(k, 1)));
      wbit[k]        = 1'b0;
      stepped[k]     = (sat_word(k, 18) & 32'd1) == 32'd0;
      hist_ca[k]     = '0;
      hist_pw[k]     = '0;
      epochs[k]      = 0;
      epoch_index[k] = -1;
    end
  endfunction

  function automatic int code_level(longint v);
    logic sign;
    logic mag;
    sign = (v < 0);
    mag  = ((v < 0) ? -v : v) >= NOISE_THRESHOLD;
    return {sign, mag};
  endfunction

  // Sample word {l2_q, l2_i, l1_q, l1_i} of the current index, then step
  function automatic logic [7:0] stim_next();
    longint      sum [4];
    longint      noise;
    longint      a1c;
    longint      a1p;
    longint      a2p;
    longint      ca;
    longint      pw1;
    longint      pw2;
    longint      offset2;
    logic [31:0] phase1;
    logic [31:0] phase2;
    logic [31:0] r;
    logic [7:0]  word;
    int          lag2;
    logic        wchip;

    // Scintillation step
    if (scint_on && index > 0 && (index % SCINT_PERIOD) == 0) begin
      scint_x = xorshift32(scint_x);
      r = scint_x;
      gain = gain + ((int'(r & 32'hFF) - 128) >>> 3);
      if (gain < 64)
        gain = 64;
      if (gain > 448)
        gain = 448;
      offset1 = offset1 + ((((r >> 8) & 32'h3FF) - 32'd512) << 16);
    end
    offset2 = (longint'(signed'(offset1)) * 84104) >>> 16;

    // Satellites
    for (int j = 0; j < 4; j++)
      sum[j] = 0;
    for (int k = 0; k < sats; k++) begin
      hist_ca[k] = {hist_ca[k][6:0], code[k].ca_cur};
      hist_pw[k] = {hist_pw[k][6:0], code[k].pstate[23] ^ wbit[k]};

      phase1 = base1[k] + offset1;
      if (stepped[k] && slip_index != 32'hFFFF_FFFF && index > longint'(slip_index))
        phase1 = phase1 + 32'h4CCC_CCCD;
      phase2 = base2[k] + 32'(offset2);

      a1c = (longint'(amp1c[k]) * gain) >>> 8;
      a1p = (longint'(amp1p[k]) * gain) >>> 8;
      a2p = (longint'(amp2p[k]) * gain) >>> 8;

      if (index >= 4) begin
        ca  = hist_ca[k][4] ? -1 : 1;
        pw1 = hist_pw[k][4] ? -1 : 1;
        sum[0] += (a1c * ca * COS64[phase1[31:26]] - a1p * pw1 * SIN64[phase1[31:26]]) >>> 7;
        sum[1] += (a1c * ca * SIN64[phase1[31:26]] + a1p * pw1 * COS64[phase1[31:26]]) >>> 7;
      end
      lag2 = 4 + delay2[k];
      if (index >= lag2) begin
        pw2 = hist_pw[k][lag2] ? -1 : 1;
        sum[2] += (a2p * pw2 * COS64[phase2[31:26]]) >>> 7;
        sum[3] += (a2p * pw2 * SIN64[phase2[31:26]]) >>> 7;
      end
    end

    // Noise and 2-bit quantiser
    for (int j = 0; j < 4; j++) begin
      noise_x = xorshift32(noise_x);
      noise = longint'(noise_x[7:0]) + longint'(noise_x[15:8]) + longint'(noise_x[23:16])
            + longint'(noise_x[31:24]) - 510;
      word[2 * j +: 2] = 2'(code_level(sum[j] + noise));
    end

    // Step every satellite in order
    for (int k = 0; k < sats; k++) begin
      base1[k] = base1[k] + rate1[k];
      base2[k] = base2[k] + rate2[k];
      code[k] = code_step(code[k], rate_code[k], wchip);
      if (wchip) begin
        wcode_x = xorshift32(wcode_x);
        wbit[k] = wcode_x[0];
      end
      if (code[k].code_frac < rate_code[k] && code[k].pchip10 == 0 && code[k].ca_index == 0) begin
        epochs[k]++;
        epoch_index[k] = index;
      end
    end
    index++;
    return word;
  endfunction

  // Code state S_(target) of satellite k, from the state at the current index
  function automatic code_state_t code_at(int k, longint target);
    code_state_t s;
    logic        wchip;
    s = code[k];
    for (longint n = index; n < target; n++)
      s = code_step(s, rate_code[k], wchip);
    return s;
  endfunction

endpackage
