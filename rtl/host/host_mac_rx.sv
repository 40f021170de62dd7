module host_mac_rx
  import host_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rx_valid,
  input  logic       rx_error,
  input  logic [7:0] rx_data,
  output logic       fifo_valid,
  output logic [9:0] fifo_data,
  input  logic       fifo_ready,
  output logic       frame_toggle,
  output logic       good_toggle
);
  localparam int MIN_FRAME = 64;

  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, CLOSE, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [31:0] delay;
  logic [10:0] length;
  logic        started;
  logic        failed;
  logic        overflow;
  logic        lost;

  // a data word is offered for one cycle and its loss is seen a cycle later,
  // an end marker is offered until taken
  logic end_offered;
  logic frame_good;

  assign end_offered = fifo_valid && fifo_data[9];
  assign frame_good = !failed && !overflow && !lost && crc == CRC_RESIDUE
                      && length >= 11'(MIN_FRAME);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      fifo_valid <= 1'b0;
      fifo_data <= '0;
      crc <= '1;
      delay <= '0;
      length <= '0;
      started <= 1'b0;
      failed <= 1'b0;
      overflow <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (!(end_offered && !fifo_ready)) fifo_valid <= 1'b0;
      lost <= fifo_valid && !fifo_ready && !fifo_data[9];
      if (lost) overflow <= 1'b1;

      case (state)
        IDLE:
          if (rx_valid) begin
            crc <= '1;
            length <= '0;
            started <= 1'b0;
            failed <= 1'b0;
            overflow <= 1'b0;
            // a frame that meets an unwritten end marker is dropped whole
            if (end_offered) state <= DISCARD;
            else if (rx_data == 8'h55) state <= PREAMBLE;
            else if (rx_data == 8'hD5) state <= BODY;
            else state <= DISCARD;
          end

        PREAMBLE:
          if (!rx_valid) state <= IDLE;
          else if (rx_data == 8'hD5) state <= BODY;
          else if (rx_data != 8'h55) state <= DISCARD;

        BODY:
          if (rx_valid) begin
            crc <= crc32_byte(crc, rx_data);
            delay <= {delay[23:0], rx_data};
            if (length != '1) length <= length + 1'b1;
            if (rx_error) failed <= 1'b1;
            // the last four bytes are the FCS and never leave the delay line
            if (length >= 11'd4 && !overflow && !lost) begin
              fifo_valid <= 1'b1;
              fifo_data <= {started ? BYTE_NEXT : BYTE_FIRST, delay[31:24]};
              started <= 1'b1;
            end
          end else state <= CLOSE;

        CLOSE: begin
          state <= IDLE;
          if (started) begin
            fifo_valid <= 1'b1;
            fifo_data <= {frame_good ? END_GOOD : END_BAD, 8'h00};
          end
        end

        DISCARD:
          if (!rx_valid) state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  // frame and good-frame toggles for the receive delay search
  // They are never reset, so that a reset makes no edge for the far side to
  // count, and they start from their configuration value.
  initial begin
    frame_toggle = 1'b0;
    good_toggle = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst && state == IDLE && rx_valid) frame_toggle <= !frame_toggle;
    if (!rst && state == CLOSE && frame_good) good_toggle <= !good_toggle;
  end
endmodule
