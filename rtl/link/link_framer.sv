module link_framer #(
  parameter int LINK = 0
) (
  input  logic        link_clk,
  input  logic        link_rst,

  input  logic [1:0]  phase,
  input  logic        active,
  input  logic [5:0]  n_rb,

  // deskewed lane words, lane 0 in bits 79:64
  input  logic [79:0] lane_words,
  input  logic [4:0]  lane_sync,
  input  logic [4:0]  lane_start,
  output logic        errors,

  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_ready
);
  import pucch_pkg::*;

  localparam logic [31:0] POLY = 32'h04C11DB7;
  localparam int DISCARD_LIMIT = 1023;

  typedef enum logic [2:0] {
    F_DISCARD,
    F_IDLE,
    F_HEADER,
    F_CHECK,
    F_PAYLOAD,
    F_CRC
  } frame_state_t;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [19:0] data);
    logic [31:0] value;
    logic feedback;
    value = crc;
    for (int i = 19; i >= 0; i--) begin
      feedback = value[31] ^ data[i];
      value = {value[30:0], 1'b0} ^ (feedback ? POLY : 32'd0);
    end
    return value;
  endfunction

  // The step is kept as one XOR mask a bit, because the unrolled loop above
  // synthesizes to chains of up to seven LUTs.
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    for (int k = 0; k < 32; k++) begin
      column = crc_step(32'd1 << k, '0);
      for (int j = 0; j < 32; j++) masks[j][k] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [31:0][19:0] data_masks();
    logic [31:0][19:0] masks;
    logic [31:0] column;
    for (int k = 0; k < 20; k++) begin
      column = crc_step('0, 20'd1 << k);
      for (int j = 0; j < 32; j++) masks[j][k] = column[j];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] STATE_MASK = state_masks();
  localparam logic [31:0][19:0] DATA_MASK = data_masks();

  // super-word, taken at phase 3 and examined from phase 0
  logic [79:0] sw;
  logic [4:0] sw_sync;
  logic [4:0] sw_start;
  logic sw_new;
  logic start_majority;
  logic all_sync;

  always_ff @(posedge link_clk) begin
    if (phase == 2'd3) sw <= lane_words;
  end

  // a frame starts on a majority of start words
  function automatic logic majority(logic [4:0] votes);
    logic result;
    result = 1'b0;
    for (int a = 0; a < 5; a++)
      for (int b = a + 1; b < 5; b++)
        for (int c = b + 1; c < 5; c++)
          result |= votes[a] && votes[b] && votes[c];
    return result;
  endfunction

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      sw_sync <= '0;
      sw_start <= '0;
      start_majority <= 1'b0;
      all_sync <= 1'b0;
    end else if (phase == 2'd3) begin
      sw_sync <= lane_sync;
      sw_start <= lane_start;
      start_majority <= majority(lane_start);
      all_sync <= &lane_sync;
    end
  end

  // phase 0 as a register, because the frame sequence hangs off it
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) sw_new <= 1'b1;
    else sw_new <= (phase == 2'd3);
  end

  logic [15:0] half [5];
  always_comb
    for (int l = 0; l < 5; l++) half[l] = sw[79 - 16 * l -: 16];

  // header checks; n_rb is a setting, so the values derived from it are registered
  logic header_ok;
  logic [11:0] header_halves;
  logic n_rb_set;
  logic [5:0] n_rb_local;

  always_ff @(posedge link_clk) begin
    header_halves <= {n_rb, 6'd0} + {1'b0, n_rb, 5'd0};
    n_rb_set <= (n_rb != '0);
    n_rb_local <= n_rb;
  end

  // The header check is registered and the frame is opened or refused at
  // phase 1, so that sw, which fans out widely, ends at one flop here.
  always_ff @(posedge link_clk)
    header_ok <= (sw[79:72] == 8'hA5) && (sw[71:70] == 2'(LINK)) && (sw[49:44] == n_rb_local) && n_rb_set;

  frame_state_t state;
  logic [11:0] remaining;
  logic [2:0] remaining_low;
  logic discard_full;
  logic odd;
  logic [9:0] discard_count;
  logic [3:0] error_count [5];
  logic frame_open;
  logic end_pending;

  logic [31:0] crc;
  logic crc_on;
  logic crc_now;
  logic crc_late;
  logic [31:0] chunk_term;
  logic [3:0] crc_parts;
  logic checking;
  logic check_parts;

  // CRC over header and payload, 20 bits a cycle, each step one cycle after its
  // phase. The step is linear, so the data's share of it is computed and
  // registered with the chunk, and the loop through crc keeps only its own share.
  assign crc_now = sw_new ? (state == F_HEADER || state == F_PAYLOAD) : crc_on;

  // the chunk of the coming phase is picked a cycle ahead, so that the
  // data's share starts from a register and not from the chunk multiplexer
  logic [19:0] chunk;

  always_ff @(posedge link_clk) begin
    case (phase)
      2'd3: chunk <= lane_words[79:60];
      2'd0: chunk <= sw[59:40];
      2'd1: chunk <= sw[39:20];
      default: chunk <= sw[19:0];
    endcase
    for (int j = 0; j < 32; j++) chunk_term[j] <= ^(chunk & DATA_MASK[j]);
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) crc_late <= 1'b0;
    else crc_late <= crc_now && active;
  end

  always_ff @(posedge link_clk) begin
    if (sw_new && state == F_IDLE) crc <= '1;
    else if (crc_late)
      for (int j = 0; j < 32; j++) crc[j] <= ^(crc & STATE_MASK[j]) ^ chunk_term[j];
  end

  // received CRC against the computed one, a byte at a time and then whole
  always_ff @(posedge link_clk) begin
    for (int b = 0; b < 4; b++)
      crc_parts[b] <= (sw[55 + 8 * b -: 8] == ~crc[7 + 8 * b -: 8]);
  end

  // write sources, chosen one cycle ahead
  typedef enum logic [2:0] {
    SOURCE_01,
    SOURCE_23,
    SOURCE_HELD_0,
    SOURCE_12,
    SOURCE_34,
    SOURCE_HEADER,
    SOURCE_END,
    SOURCE_NONE
  } source_t;

  source_t source;
  source_t source_next [2];
  logic end_good;
  logic [15:0] held_half;
  logic [31:0] source_data;
  logic fifo_room;
  logic blocked;
  logic end_sent;
  frame_word_kind_t word_kind;
  logic [31:0] word_data;

  always_comb begin
    case (source)
      SOURCE_01: source_data = {half[0], half[1]};
      SOURCE_23: source_data = {half[2], half[3]};
      SOURCE_HELD_0: source_data = {held_half, half[0]};
      SOURCE_12: source_data = {half[1], half[2]};
      SOURCE_34: source_data = {half[3], half[4]};
      default: source_data = {sw[69:54], sw[53:50], sw[71:70], sw[49:44], 4'd0};
    endcase
  end

  // The FIFO keeps three words in hand, so fifo_ready allows a word two
  // cycles later. It is copied into a register here and the word is then
  // registered against the copy, which keeps the wire from the FIFO's write
  // side out of the word enables. A word is never refused for room, and a
  // flush that closes the FIFO shows as no room.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) fifo_room <= 1'b0;
    else fifo_room <= fifo_ready;
  end

  assign blocked = source != SOURCE_NONE && frame_open && !fifo_room;
  assign end_sent = fifo_valid && word_kind[1];

  always_ff @(posedge link_clk) begin
    if (phase == 2'd1 && source == SOURCE_01) held_half <= half[4];
  end

  // a word without room cuts the frame, and one failed end word reports it once there is room
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      fifo_valid <= 1'b0;
      word_kind <= WORD_ELEMENT;
    end else begin
      fifo_valid <= 1'b0;
      if (source != SOURCE_NONE && frame_open && fifo_room) begin
        fifo_valid <= 1'b1;
        if (source == SOURCE_END) word_kind <= end_good ? WORD_END_GOOD : WORD_END_BAD;
        else if (source == SOURCE_HEADER) word_kind <= WORD_HEADER;
        else word_kind <= WORD_ELEMENT;
      end else if (end_pending && !end_sent && fifo_room) begin
        fifo_valid <= 1'b1;
        word_kind <= WORD_END_BAD;
      end
    end
  end

  // The data field is loaded every cycle and is zero unless an open frame has
  // a header or element to send. It matters only with fifo_valid, so neither
  // the room flag nor the end words steer its 32 flops.
  always_ff @(posedge link_clk) begin
    if (frame_open && source != SOURCE_NONE && source != SOURCE_END) word_data <= source_data;
    else word_data <= '0;
  end

  assign fifo_data = {word_kind, 2'd0, word_data};

  // The counts are written at phase 0, at the header check in phase 1 and
  // while the link is not locked, never in phase 3 of a locked link. Their
  // tests are therefore registered here and are current at the next phase 0.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      remaining_low <= '0;
      discard_full <= 1'b0;
    end else begin
      remaining_low <= (remaining > 12'd6) ? 3'd6 : remaining[2:0];
      discard_full <= (discard_count == 10'(DISCARD_LIMIT));
    end
  end

  // frame sequence
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state <= F_DISCARD;
      remaining <= '0;
      odd <= 1'b0;
      discard_count <= '0;
      for (int l = 0; l < 5; l++) error_count[l] <= '0;
      errors <= 1'b0;
      frame_open <= 1'b0;
      end_pending <= 1'b0;
      end_good <= 1'b0;
      checking <= 1'b0;
      check_parts <= 1'b0;
      crc_on <= 1'b0;
      source <= SOURCE_NONE;
      for (int k = 0; k < 2; k++) source_next[k] <= SOURCE_NONE;
    end else begin
      if (blocked || (frame_open && !active)) begin
        frame_open <= 1'b0;
        end_pending <= 1'b1;
      end else if (end_sent) begin
        frame_open <= 1'b0;
        end_pending <= 1'b0;
      end

      checking <= 1'b0;
      check_parts <= checking;
      if (check_parts) end_good <= &crc_parts;

      source <= source_next[0];
      source_next[0] <= source_next[1];
      source_next[1] <= SOURCE_NONE;

      if (!active) begin
        state <= F_DISCARD;
        discard_count <= '0;
        crc_on <= 1'b0;
        for (int l = 0; l < 5; l++) error_count[l] <= '0;
      end else if (sw_new) begin
        crc_on <= 1'b0;

        case (state)
          F_DISCARD: begin
            discard_count <= discard_count + 1'b1;
            if (all_sync || discard_full) state <= F_IDLE;
          end

          F_IDLE: begin
            for (int l = 0; l < 5; l++) begin
              if (sw_sync[l] || (sw_start[l] && start_majority)) begin
                error_count[l] <= '0;
              end else begin
                error_count[l] <= error_count[l] + 1'b1;
                if (error_count[l] == 4'd15) errors <= 1'b1;
              end
            end
            if (start_majority) state <= F_HEADER;
          end

          F_HEADER: begin
            remaining <= header_halves;
            odd <= 1'b0;
            crc_on <= 1'b1;
            state <= F_CHECK;
          end

          // five halves a super-word: two elements and a held half, or three elements
          F_PAYLOAD: begin
            crc_on <= 1'b1;
            odd <= !odd;
            remaining <= remaining - 12'd5;
            if (remaining_low <= 3'd5) state <= F_CRC;
            if (!odd) begin
              if (remaining_low >= 3'd2) source <= SOURCE_01;
              if (remaining_low >= 3'd4) source_next[0] <= SOURCE_23;
            end else begin
              source <= SOURCE_HELD_0;
              if (remaining_low >= 3'd3) source_next[0] <= SOURCE_12;
              if (remaining_low >= 3'd5) source_next[1] <= SOURCE_34;
            end
          end

          // the end word waits a cycle more for the two-step CRC check
          F_CRC: begin
            source_next[1] <= SOURCE_END;
            checking <= 1'b1;
            state <= F_IDLE;
          end

          default: state <= F_DISCARD;
        endcase

      // a bad header is reported by a lone end word, and a frame that finds an
      // end word still waiting is dropped whole
      end else if (state == F_CHECK) begin
        if (end_pending) begin
          discard_count <= '0;
          state <= F_DISCARD;
        end else if (header_ok) begin
          source <= SOURCE_HEADER;
          frame_open <= 1'b1;
          state <= F_PAYLOAD;
        end else begin
          end_pending <= 1'b1;
          discard_count <= '0;
          state <= F_DISCARD;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the registered flags and the CRC masks must match their direct forms
  logic [5:0] n_rb_before;
  logic n_rb_set_before;
  logic [19:0] chunk_before;
  logic [31:0] crc_before;
  logic [31:0] term_before;
  logic step_before;

  always @(posedge link_clk) begin
    n_rb_before <= n_rb_local;
    n_rb_set_before <= n_rb_set;
    chunk_before <= chunk;
    crc_before <= crc;
    term_before <= chunk_term;
    step_before <= crc_late && !(sw_new && state == F_IDLE);
    if (!link_rst && chunk_term != crc_step('0, chunk_before))
      $error("link_framer: chunk_term differs from the CRC step");
    if (!link_rst && step_before && crc != (crc_step(crc_before, '0) ^ term_before))
      $error("link_framer: crc differs from the CRC step");
    if (state == F_CHECK && header_ok != ((sw[79:72] == 8'hA5) && (sw[71:70] == 2'(LINK))
                                          && (sw[49:44] == n_rb_before) && n_rb_set_before))
      $error("link_framer: header_ok differs from the header in sw");
    if (check_parts && (&crc_parts) != (sw[79:48] == ~crc))
      $error("link_framer: CRC parts differ from the CRC in sw");
    if (!link_rst && sw_new != (phase == 2'd0))
      $error("link_framer: sw_new differs from the phase");
    if (!link_rst && sw_new && active && remaining_low != ((remaining > 12'd6) ? 3'd6 : remaining[2:0]))
      $error("link_framer: remaining_low differs from remaining");
    if (!link_rst && sw_new && active && discard_full != (discard_count == 10'(DISCARD_LIMIT)))
      $error("link_framer: discard_full differs from discard_count");
  end
`endif
endmodule
