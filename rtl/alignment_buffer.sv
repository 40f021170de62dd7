module alignment_buffer (
  input  logic                     dp_clk,
  input  logic                     dp_rst,
  input  logic                     link_locked,

  // link receiver FIFO
  input  logic                     frame_valid,
  input  logic [35:0]              frame_word,
  output logic                     frame_ready,

  // registers
  input  logic [15:0]              symbol_period,
  input  logic [15:0]              watch_window,
  input  logic [15:0]              stall_limit,
  input  logic [15:0]              frame_timeout,
  input  logic [5:0]               n_rb,

  // engine read port
  input  logic [12:0]              buffer_address,
  output logic [31:0]              buffer_data,
  input  logic                     read_slot_valid,
  input  logic [1:0]               read_slot,

  output pucch_pkg::frame_event_t  frame_event,
  output logic [31:0]              bad_count,
  output logic [31:0]              missing_count
);
  import pucch_pkg::*;

  localparam int WORDS = BUFFER_SLOTS * SYMBOL_ELEMENTS;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    DISCARD
  } state_t;

  // store, read through the block output register
  logic [35:0] word;
  logic write_enable;
  logic [12:0] write_address;

  ebr_registered_ram #(.WIDTH(32), .DEPTH(WORDS)) store (
    .clk(dp_clk),
    .write_enable,
    .write_address,
    .write_data(word[31:0]),
    .read_address(buffer_address),
    .read_data(buffer_data)
  );

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) frame_ready <= 1'b0;
    else frame_ready <= 1'b1;
  end

  function automatic logic [19:0] following(logic [15:0] slot, logic [3:0] symbol);
    if (symbol >= 4'd13) return {slot + 16'd1, 4'd0};
    else return {slot, symbol + 4'd1};
  endfunction

  // words, registered on arrival so that the FIFO output feeds no logic
  logic take;
  frame_word_kind_t kind;
  logic [15:0] header_slot;
  logic [3:0] header_symbol;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) take <= 1'b0;
    else take <= frame_valid && frame_ready;
  end

  always_ff @(posedge dp_clk) begin
    word <= frame_word;
  end

  logic [1:0] unused_zero;
  assign unused_zero = word[33:32];
  assign kind = frame_word_kind_t'(word[35:34]);
  assign header_slot = word[31:16];
  assign header_symbol = word[15:12];

  state_t state;
  logic [15:0] frame_slot;
  logic [3:0] frame_symbol;
  logic [1:0] write_slot;
  logic [10:0] elements;
  logic [15:0] stall_count;
  logic [15:0] frame_count;
  logic [10:0] expected_elements;

  // watchdog
  logic watching;
  logic [15:0] since_header;
  logic [15:0] next_slot;
  logic [3:0] next_symbol;
  logic [16:0] early_limit;
  logic [16:0] late_limit;
  logic early;
  logic late;

  // the limits come from settings, so they are registered
  always_ff @(posedge dp_clk) begin
    expected_elements <= {n_rb, 5'd0} + {1'b0, n_rb, 4'd0};
    early_limit <= {1'b0, symbol_period} - {1'b0, watch_window};
    late_limit <= {1'b0, symbol_period} + {1'b0, watch_window};
  end

  assign early = watching && !early_limit[16] && ({1'b0, since_header} < early_limit);
  assign late = watching && ({1'b0, since_header} > late_limit);

  // up to two events a cycle: one from the frame, one from the watchdog
  logic frame_push;
  frame_event_kind_t frame_push_kind;
  logic [15:0] frame_push_slot;
  logic [3:0] frame_push_symbol;
  logic missing_push;

  logic lone_end;
  logic header_now;
  assign lone_end = take && kind == WORD_END_BAD && state == IDLE && watching;
  assign header_now = take && kind == WORD_HEADER;

  logic cut;
  assign cut = (state == FRAME) && !(take && kind != WORD_ELEMENT)
               && (stall_count >= stall_limit || frame_count >= frame_timeout);

  always_comb begin
    frame_push = 1'b0;
    frame_push_kind = FRAME_BAD;
    frame_push_slot = frame_slot;
    frame_push_symbol = frame_symbol;
    missing_push = 1'b0;
    write_enable = 1'b0;

    if (cut) begin
      frame_push = 1'b1;
    end else if (take) begin
      case (kind)
        WORD_HEADER: begin
          frame_push = (state == FRAME);
        end
        WORD_ELEMENT: begin
          write_enable = (state == FRAME) && (elements != 11'(SYMBOL_ELEMENTS));
        end
        WORD_END_GOOD: begin
          frame_push = (state == FRAME);
          if (elements == expected_elements) frame_push_kind = FRAME_GOOD;
        end
        default: begin
          frame_push = (state == FRAME) || lone_end;
          if (lone_end) {frame_push_slot, frame_push_symbol} = {next_slot, next_symbol};
        end
      endcase
    end

    // a late header still counts the frame before it as missing
    missing_push = (late && !lone_end) || (header_now && early);
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      state <= IDLE;
      frame_slot <= '0;
      frame_symbol <= '0;
      write_slot <= 2'd2;
      write_address <= '0;
      elements <= '0;
      stall_count <= '0;
      frame_count <= '0;
      watching <= 1'b0;
      since_header <= '0;
      next_slot <= '0;
      next_symbol <= '0;
    end else begin
      if (state == FRAME) begin
        stall_count <= stall_count + 1'b1;
        frame_count <= frame_count + 1'b1;
      end
      if (since_header != '1) since_header <= since_header + 1'b1;

      if (write_enable) begin
        write_address <= write_address + 1'b1;
        elements <= elements + 1'b1;
        stall_count <= '0;
      end

      if (cut) begin
        state <= DISCARD;
      end else if (take) begin
        case (kind)
          WORD_HEADER: begin
            if (early) begin
              state <= DISCARD;
            end else begin
              state <= FRAME;
              frame_slot <= header_slot;
              frame_symbol <= header_symbol;
              write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 1'b1;
              case (write_slot)
                2'd0: write_address <= 13'(SYMBOL_ELEMENTS);
                2'd1: write_address <= 13'(2 * SYMBOL_ELEMENTS);
                default: write_address <= '0;
              endcase
              elements <= '0;
              stall_count <= '0;
              frame_count <= '0;
            end
            // an early header restarts the watchdog on its own time as well
            if (link_locked) begin
              watching <= 1'b1;
              since_header <= 16'd1;
              {next_slot, next_symbol} <= following(header_slot, header_symbol);
            end
          end
          WORD_ELEMENT: ;
          default: begin
            state <= IDLE;
            if (lone_end) begin
              since_header <= 16'd1;
              {next_slot, next_symbol} <= following(next_slot, next_symbol);
            end
          end
        endcase
      end

      if (missing_push && !header_now) begin
        since_header <= since_header + 16'd1 - symbol_period;
        {next_slot, next_symbol} <= following(next_slot, next_symbol);
      end

      if (!link_locked) watching <= 1'b0;
    end
  end

  // events
  frame_event_t queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  frame_event_t first_event;
  frame_event_t second_event;

  always_comb begin
    first_event.valid = 1'b1;
    first_event.kind = frame_push_kind;
    first_event.slot = frame_push_slot;
    first_event.symbol = frame_push_symbol;
    first_event.buffer_slot = write_slot;
    second_event.valid = 1'b1;
    second_event.kind = FRAME_MISSING;
    second_event.slot = next_slot;
    second_event.symbol = next_symbol;
    second_event.buffer_slot = write_slot;
    if (!frame_push) first_event = second_event;
  end

  // The frame decision is registered before it reaches the queue, because
  // the FIFO side of the buffer and the queue are placed apart. Events and
  // counts follow a cycle later.
  logic push_first;
  logic push_second;
  logic count_bad;
  logic count_missing;
  frame_event_t staged_first;
  frame_event_t staged_second;
  logic [2:0] pushes;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      push_first <= 1'b0;
      push_second <= 1'b0;
      count_bad <= 1'b0;
      count_missing <= 1'b0;
    end else begin
      push_first <= frame_push || missing_push;
      push_second <= frame_push && missing_push;
      count_bad <= (frame_push && frame_push_kind == FRAME_BAD)
                   || (take && kind == WORD_END_BAD && state == IDLE && !watching);
      count_missing <= missing_push;
    end
  end

  always_ff @(posedge dp_clk) begin
    staged_first <= first_event;
    staged_second <= second_event;
  end

  assign pushes = 3'(push_first) + 3'(push_second);

  always_ff @(posedge dp_clk) begin
    if (push_first) queue[queue_tail] <= staged_first;
    if (push_second) queue[queue_tail + 2'd1] <= staged_second;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      frame_event <= '0;
      bad_count <= '0;
      missing_count <= '0;
    end else begin
      frame_event <= '0;
      if (queue_count != '0) begin
        frame_event <= queue[queue_head];
        queue_head <= queue_head + 1'b1;
      end
      queue_tail <= queue_tail + pushes[1:0];
      queue_count <= queue_count + pushes - 3'(queue_count != '0);

      if (count_bad) bad_count <= bad_count + 1'b1;
      if (count_missing) missing_count <= missing_count + 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge dp_clk) begin
    if (frame_ready && state == FRAME && read_slot_valid)
      assert (read_slot != write_slot)
      else $error("alignment_buffer: buffer slot %0d read while it is written", read_slot);
    if (frame_ready)
      assert (queue_count + pushes <= 3'd4)
      else $error("alignment_buffer: event queue overflow");
  end
`endif
endmodule
