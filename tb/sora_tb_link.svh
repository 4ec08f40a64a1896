// ----------------------------------------------------------------------------
// sora_tb_link.svh  Host link driver and transmit monitor
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Link constants
  // ==========================================================================

  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ  = 4'h2;
  localparam logic [3:0] CMD_RESET = 4'h3;

  localparam logic [3:0] RSP_WRITE   = 4'h1;
  localparam logic [3:0] RSP_READ    = 4'h2;
  localparam logic [3:0] RSP_RESET   = 4'h3;
  localparam logic [3:0] RSP_REFUSED = 4'h4;
  localparam logic [3:0] RSP_ERROR   = 4'h5;

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h001;
  localparam logic [11:0] REG_TIMEBASE         = 12'h002;
  localparam logic [11:0] REG_PPS_TIME         = 12'h003;
  localparam logic [11:0] REG_STATS_INTERVAL   = 12'h004;
  localparam logic [11:0] REG_MARK_PERIOD      = 12'h005;
  localparam logic [11:0] REG_SLIP_THRESHOLD   = 12'h006;
  localparam logic [11:0] REG_SLIP_FLAGS       = 12'h007;
  localparam logic [11:0] REG_LOOP_GAINS       = 12'h008;
  localparam logic [11:0] REG_FILTER_GAINS     = 12'h009;
  localparam logic [11:0] REG_SAMPLE_OVERRUNS  = 12'h00A;
  localparam logic [11:0] REG_LOOP_LATENCY_MAX = 12'h00B;
  localparam logic [11:0] REG_QUEUE_WAIT_MAX   = 12'h00C;
  localparam logic [11:0] REG_RECORD_DROPS     = 12'h00D;
  localparam logic [11:0] REG_LATE_RATES       = 12'h00E;
  localparam logic [11:0] REG_SLIP_SPACING     = 12'h00F;
  localparam logic [11:0] REG_SQUARING_TABLE   = 12'h010;
  localparam logic [11:0] REG_LINK_STATUS      = 12'hF00;
  localparam logic [11:0] REG_REQUEST_DROPS    = 12'hF01;
  localparam logic [11:0] REG_LINK_ID          = 12'hF02;

  localparam int CH_COMMAND    = 0;
  localparam int CH_STATUS     = 1;
  localparam int CH_SEED_CODE  = 2;
  localparam int CH_SEED_CHIP  = 3;
  localparam int CH_SEED_PCODE = 4;
  localparam int CH_SEED_L1    = 5;
  localparam int CH_SEED_L2    = 6;
  localparam int CH_SEED_RATE  = 7;
  localparam int CH_SEED_START = 8;

  localparam logic [31:0] LINK_ID_VALUE = 32'h4C4E_4B01;

  function automatic logic [11:0] channel_reg(int channel, int field);
    return 12'(12'h100 + 16 * channel + field);
  endfunction

  // ==========================================================================
  // Transmit monitor
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  kind;
    logic [11:0] addr;
    logic [31:0] data;
    longint      end_cycle;
  } response_t;

  longint     host_cycle        = 0;
  logic [3:0] packet [40];
  longint     packet_cycle [40];
  int         packet_count      = 0;
  int         packet_length     = 0;
  response_t  responses [$];
  int         cut_packets       = 0;
  longint     quiet_from        = -1;
  longint     quiet_to          = -1;

  int         ready_mode        = 0;
  int         ready_left        = 0;

  // Ready patterns: 0 high, 1 low, 2 and 4 random with one half and one
  // quarter of the cycles high, 3 driven by the run, 5 high and low runs
  // of 1 to 12 cycles each
  always @(negedge host_clk)
    case (ready_mode)
      0:       host_tx_ready = 1'b1;
      1:       host_tx_ready = 1'b0;
      2:       host_tx_ready = bench_random() >= 32'h8000_0000;
      4:       host_tx_ready = bench_random() >= 32'hC000_0000;
      5: begin
        if (ready_left <= 0) begin
          host_tx_ready = ~host_tx_ready;
          ready_left    = 1 + int'(bench_random() % 12);
        end
        ready_left--;
      end
      default: ;
    endcase

  always @(negedge rst_n)
    if (packet_count != 0) begin
      cut_packets++;
      packet_count = 0;
    end

  always @(posedge host_clk) begin
    host_cycle++;
    if (host_cycle >= quiet_from && host_cycle <= quiet_to && host_tx_valid === 1'b1)
      fail($sformatf("host_tx_valid high in host cycle %0d, inside the link reset pulse", host_cycle));
    if (outputs_defined && rst_n && host_tx_valid === 1'b1 && host_tx_ready) begin
      if (packet_count == 0)
        case (host_tx_data)
          RSP_WRITE, RSP_READ, RSP_RESET, RSP_REFUSED, RSP_ERROR: packet_length = 12;
          4'h8, 4'h9, 4'hA:                                         packet_length = 40;
          default: begin
            fail($sformatf("packet begins with nibble %h", host_tx_data));
            packet_length = 1;
          end
        endcase
      packet[packet_count]       = host_tx_data;
      packet_cycle[packet_count] = host_cycle;
      packet_count++;
      if (packet_count == packet_length) begin
        packet_count = 0;
        if (packet_length == 12) begin
          response_t response;
          response.kind      = packet[0];
          response.addr      = {packet[1], packet[2], packet[3]};
          response.data      = {packet[4], packet[5], packet[6], packet[7],
                                packet[8], packet[9], packet[10], packet[11]};
          response.end_cycle = host_cycle;
          responses.push_back(response);
        end else if (packet_length == 40) begin
          take_record(packet, packet_cycle);
        end
      end
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================

  // Every driver task starts and ends on a falling host_clk edge, so a
  // request can begin in the cycle right after a response ends.
  int     request_gaps    = 0;
  longint request_end     = -1;

  task automatic send_request(logic [3:0] cmd, logic [11:0] addr, logic [31:0] data,
                              int pause_at = -1, int pause_cycles = 0);
    logic [47:0] bits;
    bits = {cmd, addr, data};
    for (int i = 0; i < 12; i++) begin
      if (i == pause_at) begin
        host_rx_valid = 1'b0;
        repeat (pause_cycles) @(negedge host_clk);
      end
      if (request_gaps != 0 && i != 0)
        while (bench_random() % 4 == 0) begin
          host_rx_valid = 1'b0;
          host_rx_data  = 4'(bench_random());
          @(negedge host_clk);
        end
      host_rx_valid = 1'b1;
      host_rx_data  = bits[47 - 4 * i -: 4];
      @(negedge host_clk);
    end
    host_rx_valid = 1'b0;
    host_rx_data  = 4'd0;
    request_end   = host_cycle;
  endtask

  task automatic wait_response(output response_t response, input int limit = 3000);
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      if (waited == limit) begin
        fail($sformatf("no response within %0d host cycles", limit));
        response = '0;
        return;
      end
      @(negedge host_clk);
      waited++;
    end
    response = responses.pop_front();
  endtask

  // Register accesses go through one server process, so that the driver code
  // is built once and not inlined at every call. Callers wait on one event,
  // because every distinct wait condition costs the simulator a trigger. A
  // caller on a falling edge is served in the same time step, and the next
  // request follows the response in the next cycle.
  logic [47:0] server_request;
  response_t   server_response;
  int          server_posted = 0;
  int          server_done   = 0;
  event        server_finished;

  initial
    forever begin
      wait (server_posted != server_done);
      send_request(server_request[47:44], server_request[43:32], server_request[31:0]);
      wait_response(server_response);
      server_done = server_posted;
      -> server_finished;
    end

  function automatic void check_echo(logic [11:0] addr);
    if (server_response.addr !== addr && server_response.kind != 4'h0)
      fail($sformatf("response to address %h echoes %h", addr, server_response.addr));
  endfunction

  function automatic void check_response(logic [3:0] cmd, logic [11:0] addr, logic [31:0] data,
                                         logic [3:0] expected_kind, logic [31:0] expected_value);
    if (server_response.kind !== expected_kind || server_response.data !== expected_value)
      fail($sformatf("command %h address %h data %h: expected response %h data %h, got %h data %h",
                     cmd, addr, data, expected_kind, expected_value, server_response.kind, server_response.data));
  endfunction

  function automatic void check_value(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    if (server_response.kind !== RSP_READ)
      fail($sformatf("read of %h answered with type %h", addr, server_response.kind));
    else if ((server_response.data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, server_response.data, expected, mask));
  endfunction

  task automatic serve(logic [3:0] cmd, logic [11:0] addr, logic [31:0] data);
    server_request = {cmd, addr, data};
    server_posted++;
    @(server_finished);
    check_echo(addr);
  endtask

  task automatic access(logic [3:0] cmd, logic [11:0] addr, logic [31:0] data,
                        output logic [3:0] kind, output logic [31:0] value);
    serve(cmd, addr, data);
    kind  = server_response.kind;
    value = server_response.data;
  endtask

  task automatic expect_access(logic [3:0] cmd, logic [11:0] addr, logic [31:0] data,
                               logic [3:0] expected_kind, logic [31:0] expected_value);
    serve(cmd, addr, data);
    check_response(cmd, addr, data, expected_kind, expected_value);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    serve(CMD_WRITE, addr, data);
    check_response(CMD_WRITE, addr, data, RSP_WRITE, 32'd0);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] value);
    serve(CMD_READ, addr, 32'd0);
    check_value(addr, server_response.data, 32'd0);
    value = server_response.data;
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    serve(CMD_READ, addr, 32'd0);
    check_value(addr, expected, mask);
  endtask

  task automatic reset_request(logic [31:0] data);
    serve(CMD_RESET, 12'h000, data);
    check_response(CMD_RESET, 12'h000, data, RSP_RESET, data);
  endtask

  task automatic idle_host(int cycles);
    repeat (cycles) @(negedge host_clk);
  endtask
