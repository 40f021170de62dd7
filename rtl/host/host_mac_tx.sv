module host_mac_tx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic [47:0] destination_mac,
  input  logic        frame_valid,
  output logic        frame_accept,
  input  logic [7:0]  payload_data,
  input  logic        payload_last,
  output logic        payload_begin,
  output logic        payload_next,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        frame_sent
);
  localparam int MIN_LENGTH = 60;
  localparam int GAP_CYCLES = 11;

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, CHECK, GAP} state_t;

  state_t       state;
  logic [3:0]   count;
  logic [5:0]   length;
  logic [111:0] header;

  // first stage: byte chosen
  logic       byte_valid;
  logic       byte_checked;
  logic       byte_fcs;
  logic [1:0] fcs_index;
  logic [7:0] byte_data;

  // second stage: FCS appended
  logic [31:0] crc;

  assign frame_accept = state == IDLE && frame_valid;
  assign payload_next = state == PAYLOAD;

  // The payload path holds a register in the arbiter and one in each source,
  // so the source is told to start three cycles before the first payload
  // cycle and streams one byte a cycle from then on, without a handshake.
  always_ff @(posedge clk or posedge rst)
    if (rst) payload_begin <= 1'b0;
    else payload_begin <= state == HEADER && count == 4'd10;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      header <= '0;
      byte_valid <= 1'b0;
      byte_checked <= 1'b0;
      byte_fcs <= 1'b0;
      fcs_index <= '0;
      byte_data <= '0;
      frame_sent <= 1'b0;
    end else begin
      byte_valid <= 1'b0;
      byte_checked <= 1'b0;
      byte_fcs <= 1'b0;
      frame_sent <= 1'b0;

      case (state)
        // the header is taken while idle, so the accept gates no wide enable
        IDLE: begin
          header <= {destination_mac, own_mac, ETHERTYPE};
          count <= '0;
          if (frame_valid) state <= PREAMBLE;
        end

        PREAMBLE: begin
          byte_valid <= 1'b1;
          byte_data <= count == 4'd7 ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          if (count == 4'd7) begin
            count <= '0;
            state <= HEADER;
          end
        end

        HEADER: begin
          byte_valid <= 1'b1;
          byte_checked <= 1'b1;
          byte_data <= header[111:104];
          header <= header << 8;
          count <= count + 1'b1;
          if (count == 4'd13) begin
            length <= 6'd14;
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          byte_valid <= 1'b1;
          byte_checked <= 1'b1;
          byte_data <= payload_data;
          if (length != 6'(MIN_LENGTH)) length <= length + 1'b1;
          if (payload_last) begin
            count <= '0;
            state <= length >= 6'(MIN_LENGTH - 1) ? CHECK : PAD;
          end
        end

        PAD: begin
          byte_valid <= 1'b1;
          byte_checked <= 1'b1;
          byte_data <= 8'h00;
          length <= length + 1'b1;
          if (length == 6'(MIN_LENGTH - 1)) state <= CHECK;
        end

        CHECK: begin
          byte_valid <= 1'b1;
          byte_fcs <= 1'b1;
          fcs_index <= count[1:0];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            frame_sent <= 1'b1;
            state <= GAP;
          end
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == 4'(GAP_CYCLES - 1)) state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      crc <= '1;
    end else begin
      tx_valid <= byte_valid;
      tx_data <= byte_fcs ? ~crc[8 * fcs_index +: 8] : byte_data;
      if (byte_checked) crc <= crc32_byte(crc, byte_data);
      else if (!byte_fcs) crc <= '1;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && payload_begin != (state == HEADER && count == 4'd11))
      $error("host_mac_tx: payload_begin out of step with the header");
`endif
endmodule
