// ----------------------------------------------------------------------------
// sora_tb_records.svh  Record scoreboard against the model's expected records
// ----------------------------------------------------------------------------

  localparam int EXPECT_MAX = 4000;

  typedef struct packed {
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    logic [31:0] w4;
    longint      end_cycle;
    longint      sample;
  } record_t;

  // ==========================================================================
  // Expected records
  // ==========================================================================

  logic [31:0] expect_words [1 + 6 * EXPECT_MAX];
  int          expect_total = 0;
  int          expect_seen_count = 0;
  int          expect_lookup [logic [63:0]];
  logic        expect_seen [EXPECT_MAX];
  int          sequence_last [16][16];

  function automatic logic [31:0] expect_word(int r, int i);
    return expect_words[1 + 6 * r + i];
  endfunction

  function automatic logic [3:0] expect_kind(int r);
    logic [31:0] w0;
    w0 = expect_word(r, 1);
    return w0[31:28];
  endfunction

  function automatic logic [3:0] expect_channel(int r);
    logic [31:0] w0;
    w0 = expect_word(r, 1);
    return w0[27:24];
  endfunction

  function automatic int expect_sequence(int r);
    logic [31:0] tag;
    tag = expect_word(r, 0);
    return int'(tag[15:0]);
  endfunction

  function automatic logic [31:0] expect_time(int r);
    return expect_word(r, 2);
  endfunction

  function automatic logic [63:0] record_key(logic [3:0] channel, logic [3:0] kind, logic [31:0] stamp);
    return {8'(channel), 8'(kind), 16'd0, stamp};
  endfunction

  function automatic logic load_expected(string run);
    string       path;
    logic [31:0] tag;
    logic [63:0] key;
    path = {cases_dir, "/", run, ".exp.hex"};
    for (int i = 0; i < 1 + 6 * EXPECT_MAX; i++)
      expect_words[i] = '0;
    expect_words[0] = 32'hFFFF_FFFF;
    $readmemh(path, expect_words);
    if (expect_words[0] > EXPECT_MAX) begin
      fail($sformatf("cannot read expected records %s (word 0 is %h)", path, expect_words[0]));
      return 1'b0;
    end
    expect_total = int'(expect_words[0]);
    expect_lookup.delete();
    for (int c = 0; c < 16; c++)
      for (int k = 0; k < 16; k++)
        sequence_last[c][k] = -1;
    for (int r = 0; r < expect_total; r++) begin
      tag = expect_word(r, 0);
      if (tag[31:24] != 8'(expect_channel(r)) || tag[23:16] != 8'(expect_kind(r)))
        fail($sformatf("%s record %0d: tag %h disagrees with word 0 %h", path, r, tag, expect_word(r, 1)));
      key = record_key(expect_channel(r), expect_kind(r), expect_time(r));
      if (expect_lookup.exists(key))
        fail($sformatf("%s record %0d repeats channel, type and time", path, r));
      expect_lookup[key] = r;
      expect_seen[r] = 1'b0;
    end
    note($sformatf("expected records %s: %0d", path, expect_total));
    return 1'b1;
  endfunction

  // ==========================================================================
  // Received records
  // ==========================================================================

  record_t     record_log [$];
  logic        compare_on        = 1'b0;
  logic        lossy             = 1'b0;
  logic        records_allowed   = 1'b1;
  logic        aborts_allowed    = 1'b0;
  logic        alarm_with_slips  = 1'b0;
  logic [31:0] compare_limit     = 32'hFFFF_FFFF;
  int          records_total     = 0;
  int          records_matched   = 0;
  int          records_aborted   = 0;
  int          records_beyond    = 0;
  int          record_mismatches = 0;
  logic [3:0]  aborted_nibbles [40];
  longint      aborted_cycles [40];

  function automatic string record_text(logic [31:0] w [5]);
    return $sformatf("%h %h %h %h %h", w[0], w[1], w[2], w[3], w[4]);
  endfunction

  function automatic void take_record(logic [3:0] nibbles [40], longint cycles [40]);
    logic [31:0] w [5];
    record_t     entry;
    logic [3:0]  kind;
    logic [3:0]  channel;
    logic [63:0] key;
    int          r;
    int          seq;
    logic        same;

    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 8; j++)
        w[i][31 - 4 * j -: 4] = nibbles[8 * i + j];
    entry = {w[0], w[1], w[2], w[3], w[4], cycles[39], pin_index};
    record_log.push_back(entry);
    records_total++;
    kind    = w[0][31:28];
    channel = w[0][27:24];

    // Aborted records
    if (w[4][3:0] == 4'hF) begin
      records_aborted++;
      aborted_nibbles = nibbles;
      aborted_cycles  = cycles;
      if (!aborts_allowed)
        fail($sformatf("aborted record %s", record_text(w)));
      return;
    end

    // Form
    if (!records_allowed)
      fail($sformatf("record where none may appear: %s", record_text(w)));
    if (w[4][3:0] != 4'h0)
      fail($sformatf("record status %h: %s", w[4][3:0], record_text(w)));
    if (int'(channel) >= channels)
      fail($sformatf("record of channel %0d: %s", channel, record_text(w)));
    if (kind != 4'h9 && w[0][19:0] != 20'd0)
      fail($sformatf("record word 0 low bits set: %s", record_text(w)));
    if (kind != 4'h8 && w[4] != 32'd0)
      fail($sformatf("record word 4 set: %s", record_text(w)));
    if (kind == 4'hA && alarm_with_slips && slip_alarm !== 1'b1)
      fail($sformatf("slip record without slip_alarm: %s", record_text(w)));

    // Against the model
    if (!compare_on)
      return;
    if (w[1] > compare_limit) begin
      records_beyond++;
      return;
    end
    key = record_key(channel, kind, w[1]);
    if (!expect_lookup.exists(key)) begin
      record_mismatches++;
      if (record_mismatches <= 8)
        fail($sformatf("record not in the expected list: %s", record_text(w)));
      return;
    end
    r = expect_lookup[key];
    seq = expect_sequence(r);
    same = 1'b1;
    for (int i = 0; i < 5; i++)
      if (expect_word(r, 1 + i) !== w[i])
        same = 1'b0;
    if (!same) begin
      record_mismatches++;
      if (record_mismatches <= 8)
        fail($sformatf("channel %0d type %h sequence %0d: expected %h %h %h %h %h, got %s",
                       channel, kind, seq, expect_word(r, 1), expect_word(r, 2), expect_word(r, 3),
                       expect_word(r, 4), expect_word(r, 5), record_text(w)));
    end
    if (expect_seen[r])
      fail($sformatf("channel %0d type %h sequence %0d received twice", channel, kind, seq));
    else if (lossy ? seq <= sequence_last[channel][kind] : seq != sequence_last[channel][kind] + 1)
      fail($sformatf("channel %0d type %h sequence %0d arrived after sequence %0d",
                     channel, kind, seq, sequence_last[channel][kind]));
    sequence_last[channel][kind] = seq;
    expect_seen[r] = 1'b1;
    expect_seen_count++;
    if (same)
      records_matched++;
  endfunction

  // Expected records up to the compare limit that never arrived
  function automatic int missing_records(logic report);
    int missing;
    missing = 0;
    for (int r = 0; r < expect_total; r++)
      if (!expect_seen[r] && expect_time(r) <= compare_limit) begin
        missing++;
        if (report && missing <= 8)
          fail($sformatf("expected record channel %0d type %h sequence %0d time %0d never arrived",
                         expect_channel(r), expect_kind(r), expect_sequence(r), expect_time(r)));
      end
    return missing;
  endfunction

  function automatic int expected_up_to(logic [31:0] limit);
    int count;
    count = 0;
    for (int r = 0; r < expect_total; r++)
      if (expect_time(r) <= limit)
        count++;
    return count;
  endfunction

  function automatic void compare_summary();
    int missing;
    missing = missing_records(1'b1);
    if (record_mismatches > 8)
      fail($sformatf("%0d records differed from the model in all", record_mismatches));
    note($sformatf("records: %0d received, %0d matched, %0d missing, %0d beyond the run length, %0d expected",
                   records_total, records_matched, missing, records_beyond, expected_up_to(compare_limit)));
  endfunction
