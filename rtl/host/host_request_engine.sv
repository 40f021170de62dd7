module host_request_engine
  import host_pkg::*;
  import pucch_pkg::STATUS_OK;
  import pucch_pkg::STATUS_RESET;
  import pucch_pkg::STATUS_ADDRESS;
  import pucch_pkg::STATUS_REFUSED;
  import pucch_pkg::STATUS_FORMAT;
#(
  parameter int TIMEOUT_LOG2 = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_valid,
  input  logic [7:0]  request_type,
  input  logic [15:0] request_seq,
  input  logic [31:0] request_address,
  input  logic [15:0] request_count,
  input  logic [10:0] request_length,
  input  logic [47:0] request_source,
  output logic        request_done,
  output logic [8:0]  buffer_address,
  input  logic [31:0] buffer_data,
  input  logic        frame_accepted,
  input  logic        frame_dropped,
  input  logic        frame_sent,
  output logic [47:0] own_mac,
  output logic [47:0] destination_mac,
  output logic        command_valid,
  output logic [64:0] command_data,
  input  logic        command_ready,
  input  logic        response_valid,
  input  logic [39:0] response_data,
  output logic        response_ready,
  input  logic        dp_in_reset,
  output logic        reply_send,
  output logic [7:0]  reply_status,
  output logic [15:0] reply_seq,
  output logic [31:0] reply_address,
  output logic [15:0] reply_count,
  output logic [8:0]  reply_values,
  input  logic        reply_busy,
  output logic        value_write,
  output logic [7:0]  value_address,
  output logic [31:0] value_data
);
  localparam logic [47:0] DEFAULT_MAC = 48'h0200_0000_0001;
  localparam logic [15:0] LOCAL_PAGE = 16'h0008;

  typedef enum logic [3:0] {IDLE, CHECK, DECODE, FETCH, SETTLE, LATCH, ACCESS, SENT, WAIT, STEP,
                            FINISH} state_t;

  state_t state;

  // last executed request
  logic        synced;
  logic [15:0] stored_seq;
  logic [7:0]  stored_status;
  logic [31:0] stored_address;
  logic [15:0] stored_count;
  logic        stored_reads;

  // answer for a request that is not executed
  logic        from_store;
  logic [7:0]  passing_status;
  logic [15:0] passing_seq;
  logic [31:0] passing_address;

  logic [8:0]  words;
  logic [8:0]  word_index;
  logic [31:0] word_address;
  logic [31:0] address_next;
  logic        address_load;
  logic        address_first;
  logic        writing;
  logic [31:0] write_value;
  logic [7:0]  word_status;
  logic [31:0] word_rdata;

  logic [31:0] rx_frames;
  logic [31:0] rx_dropped;
  logic [31:0] tx_frames;

  // Request checks in two registered stages. The request is held from the
  // cycle request_valid rises, so the type and length decodes, the burst
  // checks and the halves of the sequence compare take a stage of their own
  // in IDLE, and CHECK combines them.
  logic burst_fits;
  logic burst_data_fits;
  logic is_write;
  logic is_read;
  logic is_burst_write;
  logic is_burst_read;
  logic is_resync;
  logic length_4;
  logic length_8;
  logic length_12;
  logic seq_low_same;
  logic seq_high_same;
  logic well_formed;
  logic repeated;
  logic is_burst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      burst_fits <= 1'b0;
      burst_data_fits <= 1'b0;
      is_write <= 1'b0;
      is_read <= 1'b0;
      is_burst_write <= 1'b0;
      is_burst_read <= 1'b0;
      is_resync <= 1'b0;
      length_4 <= 1'b0;
      length_8 <= 1'b0;
      length_12 <= 1'b0;
      seq_low_same <= 1'b0;
      seq_high_same <= 1'b0;
    end else begin
      burst_fits <= request_count != 16'd0 && request_count <= 16'(MAX_BURST);
      burst_data_fits <= request_length >= 11'd12 + {request_count[8:0], 2'b00};
      is_write <= request_type == TYPE_WRITE;
      is_read <= request_type == TYPE_READ;
      is_burst_write <= request_type == TYPE_BURST_WRITE;
      is_burst_read <= request_type == TYPE_BURST_READ;
      is_resync <= request_type == TYPE_RESYNC;
      length_4 <= request_length >= 11'd4;
      length_8 <= request_length >= 11'd8;
      length_12 <= request_length >= 11'd12;
      seq_low_same <= request_seq[7:0] == stored_seq[7:0];
      seq_high_same <= request_seq[15:8] == stored_seq[15:8];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      well_formed <= 1'b0;
      repeated <= 1'b0;
      is_burst <= 1'b0;
    end else begin
      well_formed <= (is_write && length_12) || (is_read && length_8) ||
                     (is_burst_write && burst_fits && burst_data_fits) ||
                     (is_burst_read && burst_fits && length_12) || (is_resync && length_4);
      repeated <= synced && seq_low_same && seq_high_same;
      is_burst <= is_burst_write || is_burst_read;
    end

  // own registers, decoded in SETTLE and LATCH for ACCESS
  logic        word_local;
  logic [2:0]  local_index;
  logic        local_listed;
  logic        local_ok;
  logic [31:0] local_rdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_local <= 1'b0;
      local_index <= '0;
      local_listed <= 1'b0;
      local_ok <= 1'b0;
      local_rdata <= '0;
    end else begin
      word_local <= word_address[31:16] == LOCAL_PAGE;
      local_index <= word_address[4:2];
      local_listed <= word_address[15:0] <= 16'h0010 && word_address[1:0] == 2'b00;
      local_ok <= local_listed && (!writing || local_index <= 3'd1);
      case (local_index)
        3'd0: local_rdata <= {16'h0, own_mac[47:32]};
        3'd1: local_rdata <= own_mac[31:0];
        3'd2: local_rdata <= rx_frames;
        3'd3: local_rdata <= rx_dropped;
        default: local_rdata <= tx_frames;
      endcase
    end

  // outcome of the word, registered where it is known
  logic word_ok;
  logic last_word;
  logic [8:0] index_next;

  always_ff @(posedge clk)
    index_next <= word_index + 1'b1;

  // Word address, loaded in DECODE and stepped in the FETCH that follows a
  // good word, both times with a registered enable. A rejected request loads
  // it too, which is harmless because only ACCESS reads it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address_load <= 1'b0;
      address_first <= 1'b0;
    end else begin
      address_load <= state == CHECK || (state == STEP && word_ok && !last_word);
      address_first <= state == CHECK;
    end

  always_ff @(posedge clk) begin
    address_next <= word_address + 32'd4;
    if (address_load) word_address <= address_first ? request_address : address_next;
  end

  // the FIFO handshakes are registered before they steer anything
  logic        pushed;
  logic        answered;
  logic [39:0] answer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pushed <= 1'b0;
      answered <= 1'b0;
      answer <= '0;
    end else begin
      pushed <= command_valid && command_ready;
      answered <= response_valid;
      answer <= response_data;
    end

  // register bus, with the access decided a cycle ahead
  logic remote_access;

  always_ff @(posedge clk or posedge rst)
    if (rst) remote_access <= 1'b0;
    else remote_access <= state == LATCH && !word_local;

  assign command_valid = remote_access && !dp_in_reset;
  assign command_data = {writing, word_address, write_value};
  assign response_ready = 1'b1;

  // The answer timer starts from one in SENT, so its top bit rises in the
  // WAIT cycle where a count from zero reaches all ones, and the timeout is
  // read from a single flop.
  logic [TIMEOUT_LOG2:0] timer;

  always_ff @(posedge clk or posedge rst)
    if (rst) timer <= '0;
    else if (state == SENT) timer <= {{TIMEOUT_LOG2{1'b0}}, 1'b1};
    else if (state == WAIT) timer <= timer + 1'b1;

  assign request_done = state == FINISH;
  assign reply_send = state == FINISH;

  assign reply_status = from_store ? stored_status : passing_status;
  assign reply_seq = from_store ? stored_seq : passing_seq;
  assign reply_address = from_store ? stored_address : passing_address;
  assign reply_count = from_store ? stored_count : 16'd0;
  assign reply_values = from_store && stored_reads ? stored_count[8:0] : 9'd0;

  assign value_write = state == STEP && word_ok && !writing;
  assign value_address = word_index[7:0];
  assign value_data = word_rdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      synced <= 1'b0;
      stored_seq <= '0;
      stored_status <= '0;
      stored_address <= '0;
      stored_count <= '0;
      stored_reads <= 1'b0;
      from_store <= 1'b0;
      passing_status <= '0;
      passing_seq <= '0;
      passing_address <= '0;
      words <= '0;
      word_index <= '0;
      writing <= 1'b0;
      write_value <= '0;
      word_status <= '0;
      word_ok <= 1'b0;
      last_word <= 1'b0;
      word_rdata <= '0;
      buffer_address <= '0;
      own_mac <= DEFAULT_MAC;
      destination_mac <= '1;
    end else
      case (state)
        IDLE:
          if (request_valid && !reply_busy) state <= CHECK;

        CHECK:
          state <= DECODE;

        DECODE: begin
          passing_seq <= request_seq;
          passing_address <= request_address;
          if (!synced && !is_resync) begin
            from_store <= 1'b0;
            passing_status <= STATUS_RESET;
            state <= FINISH;
          end else if (repeated) begin
            from_store <= 1'b1;
            state <= FINISH;
          end else if (!well_formed) begin
            from_store <= 1'b0;
            passing_status <= synced ? STATUS_FORMAT : STATUS_RESET;
            state <= FINISH;
          end else begin
            synced <= 1'b1;
            from_store <= 1'b1;
            stored_seq <= request_seq;
            stored_status <= STATUS_OK;
            stored_address <= is_resync ? 32'h0 : request_address;
            stored_count <= '0;
            stored_reads <= is_read || is_burst_read;
            destination_mac <= request_source;
            words <= is_burst ? request_count[8:0] : 9'd1;
            word_index <= '0;
            writing <= is_write || is_burst_write;
            buffer_address <= is_write ? 9'd2 : 9'd3;
            state <= is_resync ? FINISH : FETCH;
          end
        end

        FETCH:
          state <= SETTLE;

        SETTLE:
          state <= LATCH;

        LATCH: begin
          write_value <= buffer_data;
          state <= ACCESS;
        end

        ACCESS: begin
          last_word <= index_next == words;
          if (word_local) begin
            word_status <= local_ok ? STATUS_OK : STATUS_ADDRESS;
            word_ok <= local_ok;
            word_rdata <= local_rdata;
            if (writing && local_ok) begin
              if (local_index[0]) own_mac[31:0] <= write_value;
              else own_mac[47:32] <= write_value[15:0];
            end
            state <= STEP;
          end else state <= SENT;
        end

        SENT:
          if (pushed) state <= WAIT;
          else begin
            word_status <= STATUS_REFUSED;
            word_ok <= 1'b0;
            state <= STEP;
          end

        // a command lost to a reset of dp_clk is never answered
        WAIT:
          if (answered) begin
            word_status <= answer[39:32];
            word_ok <= answer[39:32] == STATUS_OK;
            word_rdata <= answer[31:0];
            state <= STEP;
          end else if (dp_in_reset || timer[TIMEOUT_LOG2]) begin
            word_status <= STATUS_REFUSED;
            word_ok <= 1'b0;
            state <= STEP;
          end

        STEP:
          if (word_ok) begin
            stored_count <= stored_count + 1'b1;
            word_index <= word_index + 1'b1;
            buffer_address <= buffer_address + 1'b1;
            state <= last_word ? FINISH : FETCH;
          end else begin
            stored_status <= word_status;
            state <= FINISH;
          end

        FINISH:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase

  // counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_frames <= '0;
      rx_dropped <= '0;
      tx_frames <= '0;
    end else begin
      if (frame_accepted) rx_frames <= rx_frames + 1'b1;
      if (frame_dropped) rx_dropped <= rx_dropped + 1'b1;
      if (frame_sent) tx_frames <= tx_frames + 1'b1;
    end

`ifndef SYNTHESIS
  // the count from zero that the timer replaces
  logic [TIMEOUT_LOG2-1:0] reference_timer;

  always @(posedge clk)
    if (state == SENT) reference_timer <= '0;
    else if (state == WAIT) reference_timer <= reference_timer + 1'b1;

  always @(posedge clk)
    if (!rst) begin
      if (state == WAIT && (timer != {1'b0, reference_timer} + 1'b1 ||
                            timer[TIMEOUT_LOG2] != (reference_timer == '1)))
        $error("host_request_engine: timer out of step with the count in WAIT");
      if ((state == CHECK || state == DECODE) &&
          ({is_write, is_read, is_burst_write, is_burst_read, is_resync} !=
           {request_type == TYPE_WRITE, request_type == TYPE_READ, request_type == TYPE_BURST_WRITE,
            request_type == TYPE_BURST_READ, request_type == TYPE_RESYNC} ||
           {length_4, length_8, length_12} !=
           {request_length >= 11'd4, request_length >= 11'd8, request_length >= 11'd12}))
        $error("host_request_engine: type or length decode differs from the request");
      if (state == ACCESS && index_next != word_index + 1'b1)
        $error("host_request_engine: index_next is not the next word index");
      if (state == CHECK && (seq_low_same && seq_high_same) != (request_seq == stored_seq))
        $error("host_request_engine: sequence compare differs from the request");
      if (remote_access != (state == ACCESS && !word_local))
        $error("host_request_engine: remote_access differs from the state");
      if (address_first != (state == DECODE) || (address_load && !address_first && state != FETCH))
        $error("host_request_engine: address enable out of step with the state");
      if (address_load && !address_first && address_next != word_address + 32'd4)
        $error("host_request_engine: address_next is not the next word address");
    end
`endif
endmodule
