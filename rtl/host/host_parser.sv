module host_parser
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic        fifo_valid,
  input  logic [9:0]  fifo_data,
  output logic        request_valid,
  output logic [7:0]  request_type,
  output logic [15:0] request_seq,
  output logic [31:0] request_address,
  output logic [15:0] request_count,
  output logic [10:0] request_length,
  output logic [47:0] request_source,
  input  logic        request_done,
  input  logic [8:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic        frame_accepted,
  output logic        frame_dropped
);
  localparam logic [3:0] PAYLOAD = 4'd14;

  // receive word, registered once off the FIFO, with the frame start decoded
  logic       word_valid;
  logic       word_first;
  logic [1:0] word_kind;
  logic [7:0] word_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_kind <= '0;
      word_byte <= '0;
    end else begin
      word_valid <= fifo_valid;
      word_first <= fifo_valid && fifo_data[9:8] == BYTE_FIRST;
      word_kind <= fifo_data[9:8];
      word_byte <= fifo_data[7:0];
    end

  // classify each byte by its place in the frame
  logic       in_frame;
  logic [3:0] position;
  logic       first_byte;
  logic       take_byte;
  logic [3:0] byte_position;
  logic [5:0] position_select;
  logic [7:0] own_byte;

  assign first_byte = word_first;
  assign take_byte = first_byte || (word_valid && word_kind == BYTE_NEXT && in_frame);
  assign byte_position = first_byte ? 4'd0 : position;

  // The MAC byte is picked by a one-hot copy of position over the six
  // destination bytes, and the frame start takes the first byte after the
  // pick, so the compare needs no decode of the count.
  always_comb begin
    own_byte = '0;
    for (int index = 0; index < 6; index++)
      if (position_select[index]) own_byte = own_byte | own_mac[47 - 8 * index -: 8];
  end

  logic       is_first;
  logic       is_destination;
  logic       is_source;
  logic       is_type_high;
  logic       is_type_low;
  logic       is_payload;
  logic       is_end;
  logic       end_bad;
  logic       end_complete;
  logic [7:0] data;
  logic [7:0] expected;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame <= 1'b0;
      position <= '0;
      position_select <= 6'b000001;
      is_first <= 1'b0;
      is_destination <= 1'b0;
      is_source <= 1'b0;
      is_type_high <= 1'b0;
      is_type_low <= 1'b0;
      is_payload <= 1'b0;
      is_end <= 1'b0;
      end_bad <= 1'b0;
      end_complete <= 1'b0;
      data <= '0;
      expected <= '0;
    end else begin
      is_first <= first_byte;
      is_destination <= take_byte && byte_position < 4'd6;
      is_source <= take_byte && byte_position >= 4'd6 && byte_position < 4'd12;
      is_type_high <= take_byte && byte_position == 4'd12;
      is_type_low <= take_byte && byte_position == 4'd13;
      is_payload <= take_byte && byte_position == PAYLOAD;
      is_end <= word_valid && word_kind[1] && in_frame;
      end_bad <= word_kind == END_BAD;
      end_complete <= position == PAYLOAD;
      data <= word_byte;
      expected <= first_byte ? own_mac[47:40] : own_byte;

      if (first_byte) in_frame <= 1'b1;
      else if (word_valid && word_kind[1]) in_frame <= 1'b0;
      if (take_byte && byte_position != PAYLOAD) begin
        position <= byte_position + 1'b1;
        position_select <= first_byte ? 6'b000010 : position_select << 1;
      end
    end

  // apply the classified byte
  logic        storing;
  logic        own_match;
  logic        broadcast_match;
  logic        type_match;
  logic [10:0] payload_length;
  logic        payload_full;
  logic [23:0] partial;
  logic [2:0]  header_word;
  logic        word_complete;
  logic [31:0] word_value;

  assign word_complete = is_payload && payload_length[1:0] == 2'd3;
  assign word_value = {partial, data};

  // request buffer, read with two cycles of latency through the block's own
  // output register
  ebr_registered_ram #(
    .WIDTH(32),
    .DEPTH(512)
  ) buffer (
    .clk          (clk),
    .write_enable (word_complete && storing),
    .write_address(payload_length[10:2]),
    .write_data   (word_value),
    .read_address (buffer_address),
    .read_data    (buffer_data)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      storing <= 1'b0;
      own_match <= 1'b0;
      broadcast_match <= 1'b0;
      type_match <= 1'b0;
      payload_length <= '0;
      payload_full <= 1'b0;
      partial <= '0;
      header_word <= '0;
      request_valid <= 1'b0;
      request_type <= '0;
      request_seq <= '0;
      request_address <= '0;
      request_count <= '0;
      request_length <= '0;
      request_source <= '0;
      frame_accepted <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_accepted <= 1'b0;
      frame_dropped <= 1'b0;
      if (request_done) request_valid <= 1'b0;

      // a frame is stored only if the buffer is free when it starts
      if (is_first) begin
        storing <= !request_valid;
        payload_length <= '0;
        payload_full <= 1'b0;
        header_word <= 3'b001;
      end

      if (is_destination) begin
        own_match <= (is_first || own_match) && data == expected;
        broadcast_match <= (is_first || broadcast_match) && data == 8'hFF;
      end
      if (is_source && storing) request_source <= {request_source[39:0], data};
      if (is_type_high) type_match <= data == ETHERTYPE[15:8];
      if (is_type_low) type_match <= type_match && data == ETHERTYPE[7:0];

      if (is_payload) begin
        partial <= {partial[15:0], data};
        if (!payload_full) begin
          payload_length <= payload_length + 1'b1;
          payload_full <= payload_length == 11'h7FE;
        end
      end
      if (word_complete) begin
        header_word <= header_word << 1;
        if (storing) begin
          if (header_word[0]) {request_type, request_seq} <= {word_value[31:24], word_value[15:0]};
          if (header_word[1]) request_address <= word_value;
          if (header_word[2]) request_count <= word_value[31:16];
        end
      end

      if (is_end) begin
        if (end_bad) frame_dropped <= 1'b1;
        else if ((own_match || broadcast_match) && type_match && end_complete) begin
          if (storing) begin
            request_valid <= 1'b1;
            request_length <= payload_length;
            frame_accepted <= 1'b1;
          end else frame_dropped <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (word_first != (word_valid && word_kind == BYTE_FIRST))
        $error("host_parser: word_first differs from the word kind");
      if (position_select != (position < 4'd6 ? 6'd1 << position : 6'd0))
        $error("host_parser: position_select differs from position");
      if (payload_full != (payload_length == '1))
        $error("host_parser: payload_full differs from the payload length");
    end
`endif
endmodule
