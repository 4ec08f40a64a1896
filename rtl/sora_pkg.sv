// ----------------------------------------------------------------------------
// sora_pkg.sv : shared types and reset values
// ----------------------------------------------------------------------------
package sora_pkg;

  // Lane dump, one per channel
  typedef struct packed {
    logic [19:0] ie;
    logic [19:0] qe;
    logic [19:0] ip;
    logic [19:0] qp;
    logic [19:0] il;
    logic [19:0] ql;
    logic [19:0] l2i;
    logic [19:0] l2q;
    logic [19:0] l1pw;
    logic [31:0] ph1;
    logic [31:0] ph2;
    logic [31:0] time_tag;
    logic [3:0]  gen;
  } dump_t;

  // 100 Hz sample from the loop engine to the filter engine
  typedef struct packed {
    logic [3:0]  channel;
    logic [3:0]  gen;
    logic [31:0] time_tag;
    logic [31:0] ph1;
    logic [31:0] ph2;
    logic [24:0] amp1;
    logic [27:0] amp2;
  } hz_t;

  // Slip test job, issued by the loop engine
  typedef struct packed {
    logic [3:0]  channel;
    logic [3:0]  gen;
    logic [31:0] time_tag;
    logic [31:0] ph1;
    logic [31:0] ph2;
    logic [19:0] l2i;
    logic [19:0] l2q;
  } slip_job_t;

  // Lane write port fields
  localparam logic [3:0] FIELD_PARK       = 4'd0;
  localparam logic [3:0] FIELD_SEED_CODE  = 4'd1;
  localparam logic [3:0] FIELD_SEED_CHIP  = 4'd2;
  localparam logic [3:0] FIELD_SEED_PCODE = 4'd3;
  localparam logic [3:0] FIELD_SEED_L1    = 4'd4;
  localparam logic [3:0] FIELD_SEED_L2    = 4'd5;
  localparam logic [3:0] FIELD_SEED_CODE_RATE = 4'd6;
  localparam logic [3:0] FIELD_ARM        = 4'd7;
  localparam logic [3:0] FIELD_RATE_L1    = 4'd8;
  localparam logic [3:0] FIELD_RATE_L2    = 4'd9;
  localparam logic [3:0] FIELD_RATE_CODE  = 4'd10;

  // Record types
  localparam logic [3:0] RECORD_HZ    = 4'h8;
  localparam logic [3:0] RECORD_STATS = 4'h9;
  localparam logic [3:0] RECORD_SLIP  = 4'hA;

  // Register reset values
  localparam logic [31:0] CONTROL_RESET        = 32'h0000_0007;
  localparam logic [31:0] STATS_INTERVAL_RESET = 32'd6000;
  localparam logic [31:0] MARK_PERIOD_RESET    = 32'd38192000;
  localparam logic [31:0] SLIP_THRESHOLD_RESET = 32'h0001_0000;
  localparam logic [31:0] LOOP_GAINS_RESET     = 32'h000B_0A0A;
  localparam logic [31:0] FILTER_GAINS_RESET   = 32'h0000_0686;
  localparam logic [31:0] SLIP_SPACING_RESET   = 32'd10;
  localparam logic [15:0] SQUARING_RESET       = 16'd256;

  // Loop engine schedule
  localparam int LOOP_LATENCY = 32;
  localparam int RATE_APPLY_SAMPLES = 256;

endpackage
