module host_reply_source
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        send,
  input  logic [7:0]  status,
  input  logic [15:0] seq,
  input  logic [31:0] address,
  input  logic [15:0] count,
  input  logic [8:0]  values,
  output logic        busy,
  input  logic        value_write,
  input  logic [7:0]  value_address,
  input  logic [31:0] value_data,
  output logic        request,
  input  logic        start,
  input  logic        stream_begin,
  output logic [7:0]  data,
  output logic        last
);
  logic [7:0]  read_address;
  logic [31:0] read_near;
  logic [31:0] read_word;

  // the block's output register and one plain register behind it
  ebr_registered_ram #(
    .WIDTH(32),
    .DEPTH(256)
  ) value_memory (
    .clk          (clk),
    .write_enable (value_write),
    .write_address(value_address),
    .write_data   (value_data),
    .read_address (read_address),
    .read_data    (read_near)
  );

  always_ff @(posedge clk)
    read_word <= read_near;

  // sending runs from stream_begin to the last byte, one byte a cycle
  logic        pending;
  logic        streaming;
  logic        sending;
  logic [3:0]  header_left;
  logic [8:0]  words_left;
  logic        words_done;
  logic [1:0]  phase;
  logic [95:0] shift;

  // the counters compared a byte ahead
  logic        in_header;
  logic        word_due;

  assign busy = pending || streaming;
  assign request = pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending <= 1'b0;
      streaming <= 1'b0;
      sending <= 1'b0;
      header_left <= '0;
      in_header <= 1'b0;
      word_due <= 1'b0;
      words_left <= '0;
      words_done <= 1'b0;
      phase <= '0;
      shift <= '0;
      read_address <= '0;
      data <= '0;
      last <= 1'b0;
    end else begin
      if (send) pending <= 1'b1;
      words_done <= words_left == '0;
      if (stream_begin) sending <= 1'b1;
      else if (last) sending <= 1'b0;

      if (start) begin
        pending <= 1'b0;
        streaming <= 1'b1;
        header_left <= 4'd11;
        in_header <= 1'b1;
        word_due <= 1'b0;
        words_left <= values;
        phase <= '0;
        data <= TYPE_RESPONSE;
        shift <= {status, seq, address, count, 16'h0, 8'h0};
        read_address <= '0;
        last <= 1'b0;
      end else if (sending) begin
        if (last) streaming <= 1'b0;
        else if (word_due) begin
          data <= read_word[31:24];
          shift[95:72] <= read_word[23:0];
          read_address <= read_address + 1'b1;
          words_left <= words_left - 1'b1;
          phase <= 2'd1;
          word_due <= 1'b0;
        end else begin
          data <= shift[95:88];
          shift <= shift << 8;
          if (in_header) begin
            header_left <= header_left - 1'b1;
            in_header <= header_left != 4'd1;
            word_due <= header_left == 4'd1;
            last <= header_left == 4'd1 && words_done;
          end else begin
            phase <= phase + 1'b1;
            word_due <= phase == 2'd3;
            last <= phase == 2'd3 && words_done;
          end
        end
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (sending && !streaming)
        $error("host_reply_source: bytes sent outside a reply");
      if (streaming && (in_header != (header_left != '0) || word_due != (header_left == '0 && phase == 2'd0)))
        $error("host_reply_source: header flags differ from the counters");
    end
`endif
endmodule
