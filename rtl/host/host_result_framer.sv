module host_result_framer
  import host_pkg::*;
  import pucch_pkg::RESULT_SLOT;
  import pucch_pkg::RESULT_RECORD;
  import pucch_pkg::RESULT_EVENT;
#(
  parameter int LEVEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  record_valid,
  input  logic [65:0]           record_data,
  input  logic [LEVEL_BITS-1:0] record_level,
  output logic                  record_ready,
  output logic                  request,
  input  logic                  start,
  input  logic                  stream_begin,
  output logic [7:0]            data,
  output logic                  last
);
  typedef enum logic [1:0] {IDLE, PREPARE, REQUEST, STREAM} state_t;

  state_t      state;
  logic        is_event;
  logic [30:0] slot_fields;
  logic [15:0] remaining;
  logic [15:0] first_index;
  logic [7:0]  frame_count;
  logic [15:0] result_seq;
  logic [15:0] event_seq;
  logic [95:0] header;

  logic [95:0] shift;
  logic        in_records;
  logic [3:0]  header_position;
  logic [2:0]  record_byte;
  logic [7:0]  records_left;

  // The MAC takes a byte every cycle from stream_begin to the last byte, so
  // sending paces the frame without a handshake. The byte counters are
  // compared a cycle early into boundary (the byte shown ends the header or
  // a record) and ending (the byte after it ends the frame).
  logic        sending;
  logic        boundary;
  logic        ending;
  logic        one_left;
  logic        none_left;

  // one word held off the FIFO, and the block RAM output meets only a plain register
  logic [65:0] record_seen;
  logic        loading;
  logic        head_valid;
  logic [65:0] head;
  logic        head_slot;
  logic        head_record;
  logic        head_event;
  logic        head_taken;

  assign record_ready = !head_valid && !loading;

  always_ff @(posedge clk)
    record_seen <= record_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loading <= 1'b0;
      head_valid <= 1'b0;
      head <= '0;
      head_slot <= 1'b0;
      head_record <= 1'b0;
      head_event <= 1'b0;
    end else begin
      loading <= record_valid && record_ready;
      if (loading) begin
        head_valid <= 1'b1;
        head <= record_seen;
        head_slot <= record_seen[65:64] == RESULT_SLOT;
        head_record <= record_seen[65:64] == RESULT_RECORD;
        head_event <= record_seen[65:64] == RESULT_EVENT;
      end else if (head_taken) head_valid <= 1'b0;
    end

  // The queued word count passes three registers, so it is trusted from the
  // fourth cycle in PREPARE. The frame's record count takes two registers and
  // enough one more, so both hold by then as well.
  logic                  remaining_over;
  logic [7:0]            remaining_low;
  logic [7:0]            count_now;
  logic [LEVEL_BITS-1:0] level_seen;
  logic                  head_seen;
  logic [LEVEL_BITS-1:0] available;
  logic [LEVEL_BITS:0]   margin;
  logic                  enough;
  logic                  final_frame;
  logic [2:0]            settle;
  logic                  head_is_record;
  logic                  load_record;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      remaining_over <= 1'b0;
      remaining_low <= '0;
      count_now <= '0;
      level_seen <= '0;
      head_seen <= 1'b0;
      available <= '0;
      enough <= 1'b0;
      final_frame <= 1'b0;
    end else begin
      remaining_over <= remaining > 16'(FRAME_RECORDS);
      remaining_low <= remaining[7:0];
      count_now <= remaining_over ? 8'(FRAME_RECORDS) : remaining_low;
      level_seen <= record_level;
      head_seen <= head_valid || loading;
      available <= level_seen + LEVEL_BITS'(head_seen);
      enough <= !margin[LEVEL_BITS];
      final_frame <= remaining <= 16'(FRAME_RECORDS);
    end

  // the sign of the difference comes straight off the carry chain
  assign margin = {1'b0, available} - (LEVEL_BITS + 1)'(count_now);

  assign head_is_record = head_valid && head_record;
  assign load_record = sending && !last && boundary;
  assign head_taken = (state == IDLE && head_valid) || (load_record && head_is_record);
  assign request = state == REQUEST;

  // the record count changes at most once in eight streamed bytes
  always_ff @(posedge clk) begin
    one_left <= records_left == 8'd1;
    none_left <= records_left == 8'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      is_event <= 1'b0;
      slot_fields <= '0;
      remaining <= '0;
      first_index <= '0;
      frame_count <= '0;
      result_seq <= '0;
      event_seq <= '0;
      header <= '0;
      settle <= '0;
    end else begin
      settle <= {settle[1:0], state == PREPARE};

      case (state)
        // a record outside a slot is dropped
        IDLE:
          if (head_valid && head_slot) begin
            slot_fields <= head[63:33];
            remaining <= head[31:16];
            first_index <= '0;
            is_event <= 1'b0;
            state <= PREPARE;
          end else if (head_valid && head_event) begin
            header <= {TYPE_EVENT, 8'h00, event_seq, head[63:0]};
            frame_count <= '0;
            is_event <= 1'b1;
            state <= REQUEST;
          end

        // the wire cannot wait, so every record of the frame is queued first
        PREPARE:
          if (settle[2] && enough) begin
            header <= {TYPE_RESULT, 8'h00, result_seq, slot_fields, final_frame, first_index,
                       8'h00, count_now};
            frame_count <= count_now;
            state <= REQUEST;
          end

        REQUEST:
          if (start) state <= STREAM;

        // frame_count is the smaller of remaining and FRAME_RECORDS, so
        // final_frame tells whether this frame ends the slot
        STREAM:
          if (sending && last) begin
            if (is_event) begin
              event_seq <= event_seq + 1'b1;
              state <= IDLE;
            end else begin
              result_seq <= result_seq + 1'b1;
              remaining <= remaining - 16'(frame_count);
              first_index <= first_index + 16'(frame_count);
              state <= final_frame ? IDLE : PREPARE;
            end
          end

        default:
          state <= IDLE;
      endcase
    end

  // byte path, loaded on start and moved on sending alone
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sending <= 1'b0;
      data <= '0;
      shift <= '0;
      in_records <= 1'b0;
      header_position <= '0;
      record_byte <= '0;
      records_left <= '0;
      boundary <= 1'b0;
      ending <= 1'b0;
      last <= 1'b0;
    end else begin
      if (stream_begin) sending <= 1'b1;
      else if (last) sending <= 1'b0;

      if (start) begin
        data <= header[95:88];
        shift <= header << 8;
        in_records <= 1'b0;
        header_position <= '0;
        record_byte <= '0;
        records_left <= frame_count;
        boundary <= 1'b0;
        ending <= 1'b0;
        last <= 1'b0;
      end else if (sending && !last) begin
        if (boundary) begin
          // a record missing after a reset of dp_clk is sent as zeros
          data <= head_is_record ? head[63:56] : 8'h00;
          shift[95:40] <= head_is_record ? head[55:0] : 56'h0;
          if (in_records) records_left <= records_left - 1'b1;
          in_records <= 1'b1;
          record_byte <= '0;
          boundary <= 1'b0;
          ending <= 1'b0;
        end else begin
          data <= shift[95:88];
          shift <= shift << 8;
          last <= ending;
          if (in_records) begin
            record_byte <= record_byte + 1'b1;
            boundary <= record_byte == 3'd6;
            ending <= record_byte == 3'd5 && one_left;
          end else begin
            header_position <= header_position + 1'b1;
            boundary <= header_position == 4'd10;
            ending <= header_position == 4'd9 && none_left;
          end
        end
      end
    end

`ifndef SYNTHESIS
  logic enough_expected;

  always @(posedge clk or posedge rst)
    if (rst) enough_expected <= 1'b0;
    else enough_expected <= LEVEL_BITS'(count_now) <= available;

  always @(posedge clk)
    if (!rst) begin
      if (state == PREPARE && settle[2] &&
          count_now != (remaining > 16'(FRAME_RECORDS) ? 8'(FRAME_RECORDS) : remaining[7:0]))
        $error("host_result_framer: count_now differs from the remaining count");
      if (enough != enough_expected)
        $error("host_result_framer: enough differs from the level compare");
      if (head_valid && {head_slot, head_record, head_event} !=
          {head[65:64] == RESULT_SLOT, head[65:64] == RESULT_RECORD, head[65:64] == RESULT_EVENT})
        $error("host_result_framer: head kind flags differ from the head word");
      if ((sending || start) && state != (start ? REQUEST : STREAM))
        $error("host_result_framer: bytes moved outside REQUEST and STREAM");
      if (state == STREAM && !is_event && final_frame != (remaining == 16'(frame_count)))
        $error("host_result_framer: final_frame differs from the remaining count");
      if (state == STREAM && boundary != (in_records ? record_byte == 3'd7 : header_position == 4'd11))
        $error("host_result_framer: boundary flag differs from the byte counters");
      if (state == STREAM && ending != (in_records ? record_byte == 3'd6 && records_left == 8'd1
                                                   : header_position == 4'd10 && frame_count == 8'd0))
        $error("host_result_framer: ending flag differs from the byte counters");
    end
`endif
endmodule
