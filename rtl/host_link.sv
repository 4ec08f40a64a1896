// ----------------------------------------------------------------------------
// host_link.sv : nibble link, request parser, FIFOs, record reader
// ----------------------------------------------------------------------------
module host_link (
  input  logic        host_clk,
  input  logic        rst_link_n,
  input  logic        rst_hfifo_host_n,
  input  logic        core_clk,
  input  logic        rst_hfifo_core_n,
  input  logic        clock_gate_test,
  input  logic        rx_valid,
  input  logic [3:0]  rx_data,
  input  logic        tx_ready,
  output logic        tx_valid,
  output logic [3:0]  tx_data,
  output logic        req_valid,
  output logic [47:0] req_data,
  input  logic        req_pop,
  input  logic        resp_push,
  input  logic [47:0] resp_data,
  output logic        resp_full,
  output logic        rb_read_enable,
  output logic [8:0]  rb_read_address,
  input  logic [31:0] rb_read_data,
  input  logic [9:0]  rb_wr_gray,
  output logic [9:0]  rb_rd_gray,
  output logic        hold_write,
  output logic        hold_core_value,
  output logic        hold_sample_value,
  output logic        link_reset_request,
  input  logic        core_hold,
  input  logic        sample_hold,
  input  logic        core_in_reset
);

  localparam logic [3:0]  COMMAND_WRITE    = 4'h1;
  localparam logic [3:0]  COMMAND_READ     = 4'h2;
  localparam logic [3:0]  COMMAND_RESET    = 4'h3;
  localparam logic [3:0]  RESPONSE_READ    = 4'h2;
  localparam logic [3:0]  RESPONSE_RESET   = 4'h3;
  localparam logic [3:0]  RESPONSE_REFUSED = 4'h4;
  localparam logic [3:0]  RESPONSE_ERROR   = 4'h5;
  localparam logic [31:0] LINK_ID          = 32'h4C4E_4B01;

  // ==========================================================================
  // Receiver
  // ==========================================================================
  logic [3:0]  rx_count;
  logic        rx_discard;
  logic [47:0] rx_packet;
  logic        rx_first;
  logic        rx_last;
  logic        rx_take;
  logic        request_done;
  logic        outstanding;
  logic        response_done;
  logic [15:0] request_drops;
  logic        receive_clk;

  assign rx_first     = rx_count == 4'd0;
  assign rx_last      = rx_count == 4'd11;
  assign rx_take      = rx_valid && (rx_first ? !outstanding : !rx_discard);
  assign request_done = rx_take && rx_last;

  clock_gate u_receive_gate (
    .clk         (host_clk),
    .enable      (rx_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (receive_clk)
  );

  // Nibble count and drop decision
  always_ff @(posedge receive_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_count   <= 4'd0;
      rx_discard <= 1'b0;
    end else begin
      rx_count <= rx_last ? 4'd0 : rx_count + 4'd1;
      if (rx_first) begin
        rx_discard <= outstanding;
      end
    end
  end

  // rx_packet is also the single entry of the request FIFO. It holds still
  // until the response has left, because no request is taken meanwhile.
  always_ff @(posedge receive_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_packet <= 48'd0;
    end else if (rx_take) begin
      rx_packet <= {rx_packet[43:0], rx_data};
    end
  end

  always_ff @(posedge receive_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      request_drops <= 16'd0;
    end else if (rx_first && outstanding && request_drops != 16'hFFFF) begin
      request_drops <= request_drops + 16'd1;
    end
  end

  always_ff @(posedge host_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      outstanding <= 1'b0;
    end else if (request_done) begin
      outstanding <= 1'b1;
    end else if (response_done) begin
      outstanding <= 1'b0;
    end
  end

  // ==========================================================================
  // Reset requests
  // ==========================================================================
  always_ff @(posedge host_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      hold_write        <= 1'b0;
      hold_core_value   <= 1'b0;
      hold_sample_value <= 1'b0;
    end else begin
      hold_write <= request_done && rx_packet[43:40] == COMMAND_RESET;
      if (request_done) begin
        hold_core_value   <= rx_data[0];
        hold_sample_value <= rx_data[1];
      end
    end
  end

  // ==========================================================================
  // Request routing
  // ==========================================================================
  logic [3:0]  request_command;
  logic [11:0] request_address;
  logic [31:0] request_word;
  logic        packet_ready;
  logic        command_known;
  logic        link_address;
  logic        link_read;
  logic        core_live_host;
  logic        request_push;
  logic [3:0]  local_type_next;
  logic        local_pending;
  logic [3:0]  local_type;
  logic        link_reset_pending;
  logic        local_load;

  assign request_command = rx_packet[47:44];
  assign request_address = rx_packet[43:32];
  assign request_word    = rx_packet[31:0];
  assign command_known   = request_command == COMMAND_WRITE || request_command == COMMAND_READ;
  assign link_address    = request_address[11:4] == 8'hF0;
  assign link_read       = request_command == COMMAND_READ && request_address[3:0] <= 4'd2;
  assign request_push    = packet_ready && command_known && !link_address
                           && !core_in_reset && core_live_host;

  always_comb begin
    if (request_command == COMMAND_RESET) begin
      local_type_next = RESPONSE_RESET;
    end else if (!command_known) begin
      local_type_next = RESPONSE_ERROR;
    end else if (link_address) begin
      local_type_next = link_read ? RESPONSE_READ : RESPONSE_ERROR;
    end else begin
      local_type_next = RESPONSE_REFUSED;
    end
  end

  always_ff @(posedge host_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      packet_ready <= 1'b0;
    end else begin
      packet_ready <= request_done;
    end
  end

  // Responses made here
  always_ff @(posedge host_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      local_pending      <= 1'b0;
      local_type         <= 4'h0;
      link_reset_pending <= 1'b0;
    end else if (packet_ready && !request_push) begin
      local_pending      <= 1'b1;
      local_type         <= local_type_next;
      link_reset_pending <= request_command == COMMAND_RESET && request_word[2];
    end else if (local_load) begin
      local_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Request FIFO, one entry
  // ==========================================================================
  logic req_wr_ptr;
  logic req_wr_ptr_core;
  logic req_rd_ptr;

  always_ff @(posedge host_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      req_wr_ptr <= 1'b0;
    end else if (request_push) begin
      req_wr_ptr <= ~req_wr_ptr;
    end
  end

  sync_2ff u_req_wr_sync (
    .clk   (core_clk),
    .rst_n (rst_hfifo_core_n),
    .d     (req_wr_ptr),
    .q     (req_wr_ptr_core)
  );

  always_ff @(posedge core_clk or negedge rst_hfifo_core_n) begin
    if (!rst_hfifo_core_n) begin
      req_rd_ptr <= 1'b0;
    end else if (req_pop) begin
      req_rd_ptr <= ~req_rd_ptr;
    end
  end

  assign req_valid = req_rd_ptr != req_wr_ptr_core;
  assign req_data  = rx_packet;

  // ==========================================================================
  // Response FIFO, one entry
  // ==========================================================================
  logic        host_live;
  logic        host_live_core;
  logic        core_live;
  logic [47:0] response_entry;
  logic        resp_wr_ptr;
  logic        resp_wr_ptr_host;
  logic        resp_rd_ptr;
  logic        resp_rd_ptr_core;
  logic        response_waiting;
  logic        core_response_load;
  logic        response_clk;

  // Reset state of each side, seen from the other
  always_ff @(posedge host_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      host_live <= 1'b0;
    end else begin
      host_live <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_hfifo_core_n) begin
    if (!rst_hfifo_core_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  sync_2ff u_host_live_sync (
    .clk   (core_clk),
    .rst_n (rst_hfifo_core_n),
    .d     (host_live),
    .q     (host_live_core)
  );

  sync_2ff u_core_live_sync (
    .clk   (host_clk),
    .rst_n (rst_hfifo_host_n),
    .d     (core_live),
    .q     (core_live_host)
  );

  // Core side
  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (resp_push),
    .test_enable (clock_gate_test),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_hfifo_core_n) begin
    if (!rst_hfifo_core_n) begin
      response_entry <= 48'd0;
      resp_wr_ptr    <= 1'b0;
    end else begin
      response_entry <= resp_data;
      resp_wr_ptr    <= ~resp_wr_ptr;
    end
  end

  sync_2ff u_resp_rd_sync (
    .clk   (core_clk),
    .rst_n (rst_hfifo_core_n),
    .d     (resp_rd_ptr),
    .q     (resp_rd_ptr_core)
  );

  assign resp_full = !host_live_core || resp_wr_ptr != resp_rd_ptr_core;

  // Host side
  sync_2ff u_resp_wr_sync (
    .clk   (host_clk),
    .rst_n (rst_hfifo_host_n),
    .d     (resp_wr_ptr),
    .q     (resp_wr_ptr_host)
  );

  always_ff @(posedge host_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      resp_rd_ptr <= 1'b0;
    end else if (core_response_load) begin
      resp_rd_ptr <= ~resp_rd_ptr;
    end
  end

  assign response_waiting = local_pending || resp_wr_ptr_host != resp_rd_ptr;

  // ==========================================================================
  // Record buffer reader
  // ==========================================================================
  logic [9:0]  rb_wr_gray_host;
  logic [9:0]  rb_wr_seen;
  logic [9:0]  rb_rd_ptr;
  logic [9:0]  rb_visible;
  logic        rb_capture;
  logic        rb_fetch;
  logic [31:0] rb_word;
  logic        rb_word_full;
  logic        rb_word_taken;
  logic        capture_clk;

  sync_2ff #(
    .WIDTH (10)
  ) u_rb_wr_sync (
    .clk   (host_clk),
    .rst_n (rst_hfifo_host_n),
    .d     (rb_wr_gray),
    .q     (rb_wr_gray_host)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rb_wr_seen[i] = ^(rb_wr_gray_host >> i);
    end
  end

  assign rb_visible      = rb_wr_seen - rb_rd_ptr;
  assign rb_fetch        = !rb_word_full && !rb_read_enable && !rb_capture && rb_visible != 10'd0;
  assign rb_read_address = rb_rd_ptr[8:0];

  // Read issue and capture
  always_ff @(posedge host_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      rb_read_enable <= 1'b0;
      rb_capture     <= 1'b0;
    end else begin
      rb_read_enable <= rb_fetch;
      rb_capture     <= rb_read_enable;
    end
  end

  // The pointer moves, and its Gray copy follows a cycle later, only once the
  // word sits in rb_word, so port A cannot overwrite a word being read.
  clock_gate u_capture_gate (
    .clk         (host_clk),
    .enable      (rb_capture),
    .test_enable (clock_gate_test),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      rb_word   <= 32'd0;
      rb_rd_ptr <= 10'd0;
    end else begin
      rb_word   <= rb_read_data;
      rb_rd_ptr <= rb_rd_ptr + 10'd1;
    end
  end

  always_ff @(posedge host_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      rb_rd_gray <= 10'd0;
    end else begin
      rb_rd_gray <= rb_rd_ptr ^ (rb_rd_ptr >> 1);
    end
  end

  always_ff @(posedge host_clk or negedge rst_hfifo_host_n) begin
    if (!rst_hfifo_host_n) begin
      rb_word_full <= 1'b0;
    end else if (rb_capture) begin
      rb_word_full <= 1'b1;
    end else if (rb_word_taken) begin
      rb_word_full <= 1'b0;
    end
  end

  // ==========================================================================
  // Transmitter
  // ==========================================================================
  logic [5:0]  tx_left;
  logic [43:0] tx_shift;
  logic        tx_record;
  logic        tx_move;
  logic        tx_end;
  logic        tx_free;
  logic        tx_aborted;
  logic        word_start;
  logic        record_waiting;
  logic        response_load;
  logic        record_load;
  logic [31:0] link_register;
  logic [31:0] local_word;
  logic [47:0] response_packet;
  logic        transmit_clk;

  assign tx_move        = tx_valid && tx_ready;
  assign tx_end         = tx_move && tx_left == 6'd0;
  assign tx_free        = !tx_valid || tx_end;
  // A core hold resets the buffer's host side and lasts past the end of this
  // record, since only a later request can release it. The rest goes out as 0xF.
  assign tx_aborted     = tx_record && !host_live;
  assign word_start     = tx_record && tx_left[2:0] == 3'd0;
  assign record_waiting = rb_word_full && rb_visible >= 10'd4 && !link_reset_pending;

  assign response_load      = tx_free && response_waiting;
  assign record_load        = tx_free && !response_waiting && record_waiting;
  assign local_load         = response_load && local_pending;
  assign core_response_load = response_load && !local_pending;
  assign rb_word_taken      = record_load || (tx_move && tx_left != 6'd0 && word_start);

  assign response_done      = tx_end && !tx_record;
  assign link_reset_request = response_done && link_reset_pending;

  // Link registers
  always_comb begin
    case (request_address[1:0])
      2'd0:    link_register = {29'd0, core_in_reset, sample_hold, core_hold};
      2'd1:    link_register = {16'd0, request_drops};
      default: link_register = LINK_ID;
    endcase
  end

  always_comb begin
    case (local_type)
      RESPONSE_READ:  local_word = link_register;
      RESPONSE_RESET: local_word = request_word;
      default:        local_word = 32'd0;
    endcase
  end

  assign response_packet = local_pending ? {local_type, request_address, local_word} : response_entry;

  // Nibble output
  clock_gate u_transmit_gate (
    .clk         (host_clk),
    .enable      (response_load || record_load || tx_move),
    .test_enable (clock_gate_test),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge transmit_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      tx_valid  <= 1'b0;
      tx_data   <= 4'h0;
      tx_shift  <= 44'd0;
      tx_left   <= 6'd0;
      tx_record <= 1'b0;
    end else if (response_load) begin
      tx_valid  <= 1'b1;
      tx_data   <= response_packet[47:44];
      tx_shift  <= response_packet[43:0];
      tx_left   <= 6'd11;
      tx_record <= 1'b0;
    end else if (record_load) begin
      tx_valid  <= 1'b1;
      tx_data   <= rb_word[31:28];
      tx_shift  <= {rb_word[27:0], 16'd0};
      tx_left   <= 6'd39;
      tx_record <= 1'b1;
    end else if (tx_end) begin
      tx_valid <= 1'b0;
    end else if (tx_move) begin
      tx_left <= tx_left - 6'd1;
      if (tx_aborted) begin
        tx_data <= 4'hF;
      end else if (word_start) begin
        tx_data  <= rb_word[31:28];
        tx_shift <= {rb_word[27:0], 16'd0};
      end else begin
        tx_data  <= tx_shift[43:40];
        tx_shift <= {tx_shift[39:0], 4'h0};
      end
    end
  end

endmodule
