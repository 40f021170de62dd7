module capture_merge
  import pucch_pkg::*;
#(
  parameter int LANE_LOG2 = 9,
  parameter int PARTNER_WAIT = 2900,
  parameter int STALL_WAIT = 1024
) (
  input  logic                 dp_clk,
  input  logic                 dp_rst,
  input  logic                 enable,

  input  logic [15:0]          match_slot,
  input  logic [3:0]           match_symbol,
  input  logic                 match_enable,
  input  logic                 damage_enable,

  input  logic                 a_valid,
  input  logic [34:0]          a_data,
  output logic                 a_ready,
  input  logic [LANE_LOG2:0]   a_level,

  input  logic                 b_valid,
  input  logic [34:0]          b_data,
  output logic                 b_ready,
  input  logic [LANE_LOG2:0]   b_level,

  // [34] record start, [33] tag, [32] trigger, [31:0] word
  output logic                 out_valid,
  output logic [34:0]          out_data,
  input  logic                 out_ready
);
  localparam logic [1:0] GOOD = 2'd0;
  localparam logic [1:0] FAILED = 2'd1;
  localparam logic [1:0] INCOMPLETE = 2'd2;
  localparam logic [1:0] MISSING = 2'd3;

  // a frame waits alone no longer than this, or until its lane is nearly full
  localparam logic [LANE_LOG2:0] LONE_LEVEL = (LANE_LOG2 + 1)'((1 << LANE_LOG2) - 16);

  typedef enum logic [2:0] {
    S_PAIR,
    S_DECIDE,
    S_ELEMENTS,
    S_TAIL,
    S_TAG
  } state_t;

  state_t      state;
  logic        ended_a, ended_b;
  logic        done_a, done_b;
  logic [1:0]  status_a, status_b;
  logic [15:0] key_slot;
  logic [3:0]  key_symbol;
  logic [5:0]  key_n_rb;
  logic [9:0]  pairs_left;
  logic        phase_b;
  logic        first_word;
  logic [11:0] timer;

  frame_word_kind_t kind_a, kind_b;
  assign kind_a = frame_word_kind_t'(a_data[33:32]);
  assign kind_b = frame_word_kind_t'(b_data[33:32]);

  // pairing decision, compared in S_PAIR and taken in S_DECIDE
  logic head_a, head_b, stray_a, stray_b;
  logic a_older, same_key;
  logic a_older_q, same_key_q;
  logic [15:0] slot_difference;

  assign head_a = a_valid && kind_a == WORD_HEADER;
  assign head_b = b_valid && kind_b == WORD_HEADER;
  assign stray_a = a_valid && kind_a != WORD_HEADER;
  assign stray_b = b_valid && kind_b != WORD_HEADER;
  assign slot_difference = a_data[31:16] - b_data[31:16];
  assign same_key = a_data[31:12] == b_data[31:12];
  assign a_older = (slot_difference != '0) ? slot_difference[15] : (a_data[15:12] < b_data[15:12]);

  // lane fill, a cycle late
  logic full_a, full_b;
  always_ff @(posedge dp_clk) begin
    full_a <= a_level >= LONE_LEVEL;
    full_b <= b_level >= LONE_LEVEL;
  end

  // Before the first pair, an older frame without a partner that began in the
  // window after arming may be the late half of a pair begun before it, and is
  // dropped. Any other is recorded alone.
  logic paired;
  logic older_early;
  logic start, start_a, start_b, drop_a, drop_b;

  assign older_early = a_older_q ? a_data[34] : b_data[34];

  always_comb begin
    start = 1'b0;
    start_a = 1'b0;
    start_b = 1'b0;
    drop_a = 1'b0;
    drop_b = 1'b0;
    if (state == S_DECIDE) begin
      if (same_key_q || paired || !older_early) begin
        start = 1'b1;
        start_a = same_key_q || a_older_q;
        start_b = same_key_q || !a_older_q;
      end else begin
        drop_a = a_older_q;
        drop_b = !a_older_q;
      end
    end else if (state == S_PAIR && !stray_a && !stray_b) begin
      if (head_a && !b_valid && (timer == 12'(PARTNER_WAIT) || full_a)) begin
        start = 1'b1;
        start_a = 1'b1;
      end else if (head_b && !a_valid && (timer == 12'(PARTNER_WAIT) || full_b)) begin
        start = 1'b1;
        start_b = 1'b1;
      end
    end
  end

  // current element lane
  logic        x_valid, x_ended;
  logic [31:0] x_data;
  frame_word_kind_t x_kind;

  assign x_valid = phase_b ? b_valid : a_valid;
  assign x_data = phase_b ? b_data[31:0] : a_data[31:0];
  assign x_kind = frame_word_kind_t'(phase_b ? b_data[33:32] : a_data[33:32]);
  assign x_ended = phase_b ? ended_b : ended_a;

  logic element_ready, element_take;
  assign element_ready = x_ended || x_valid;
  assign element_take = !x_ended && x_valid && x_kind == WORD_ELEMENT;

  // tail: each lane still owes its end word
  logic tail_wait_a, tail_wait_b;
  assign tail_wait_a = !done_a && !a_valid;
  assign tail_wait_b = !done_b && !b_valid;

  logic        emit_valid, emit_ready;
  logic [34:0] emit_data;

  logic trigger;
  assign trigger = (match_enable && key_slot == match_slot && key_symbol == match_symbol) ||
                   (damage_enable && (status_a != GOOD || status_b != GOOD));

  // output and pops
  always_comb begin
    emit_valid = 1'b0;
    emit_data = {first_word, 2'b00, 32'd0};
    a_ready = 1'b0;
    b_ready = 1'b0;
    case (state)
      S_PAIR, S_DECIDE: begin
        a_ready = (state == S_PAIR && stray_a) || start_a || drop_a;
        b_ready = (state == S_PAIR && stray_b) || start_b || drop_b;
      end
      S_ELEMENTS: begin
        emit_valid = element_ready;
        if (element_take)
          emit_data[31:0] = x_data;
        if (emit_ready && !x_ended && x_valid && x_kind != WORD_HEADER) begin
          a_ready = !phase_b;
          b_ready = phase_b;
        end
      end
      S_TAIL: begin
        a_ready = !done_a && a_valid && kind_a != WORD_HEADER;
        b_ready = !done_b && b_valid && kind_b != WORD_HEADER;
      end
      default: begin
        emit_valid = 1'b1;
        emit_data = {first_word, 1'b1, trigger,
                    key_slot, key_symbol, key_n_rb, status_a, status_b, 2'b00};
      end
    endcase
  end

  // an element lane that ended early or stalled gives zeros from then on
  task automatic end_lane(input logic lane_b, input logic [1:0] status, input logic finished);
    if (lane_b) begin
      ended_b <= 1'b1;
      done_b <= finished;
      status_b <= status;
    end else begin
      ended_a <= 1'b1;
      done_a <= finished;
      status_a <= status;
    end
  endtask

  always_ff @(posedge dp_clk) begin
    if (dp_rst || !enable) begin
      state <= S_PAIR;
      timer <= '0;
      first_word <= 1'b0;
      phase_b <= 1'b0;
      paired <= 1'b0;
    end else begin
      case (state)
        S_PAIR, S_DECIDE: begin
          same_key_q <= same_key;
          a_older_q <= a_older;
          if (state == S_PAIR && head_a && head_b && !stray_a && !stray_b) begin
            state <= S_DECIDE;
          end else if (state == S_DECIDE && !start) begin
            state <= S_PAIR;
          end else if (start) begin
            state <= S_ELEMENTS;
            if (start_a && start_b)
              paired <= 1'b1;
            timer <= '0;
            ended_a <= !start_a;
            ended_b <= !start_b;
            done_a <= !start_a;
            done_b <= !start_b;
            status_a <= start_a ? GOOD : MISSING;
            status_b <= start_b ? GOOD : MISSING;
            {key_slot, key_symbol} <= start_a ? a_data[31:12] : b_data[31:12];
            key_n_rb <= start_a ? a_data[9:4] : b_data[9:4];
            pairs_left <= start_a ? {a_data[9:4], 3'b000} + {1'b0, a_data[9:4], 2'b00}
                                  : {b_data[9:4], 3'b000} + {1'b0, b_data[9:4], 2'b00};
            phase_b <= 1'b0;
            first_word <= 1'b1;
            if ((start_a ? a_data[9:4] : b_data[9:4]) == '0)
              state <= S_TAIL;
          end else if ((head_a && !b_valid) || (head_b && !a_valid)) begin
            if (timer != 12'(PARTNER_WAIT))
              timer <= timer + 12'd1;
          end else begin
            timer <= '0;
          end
        end

        S_ELEMENTS: begin
          if (!element_ready) begin
            timer <= timer + 12'd1;
            if (timer == 12'(STALL_WAIT)) begin
              timer <= '0;
              end_lane(phase_b, INCOMPLETE, 1'b0);
            end
          end else if (emit_ready) begin
            timer <= '0;
            first_word <= 1'b0;
            if (!x_ended && x_kind == WORD_END_BAD)
              end_lane(phase_b, FAILED, 1'b1);
            else if (!x_ended && x_kind == WORD_END_GOOD)
              end_lane(phase_b, INCOMPLETE, 1'b1);
            else if (!x_ended && x_kind == WORD_HEADER)
              end_lane(phase_b, INCOMPLETE, 1'b1);
            phase_b <= !phase_b;
            if (phase_b) begin
              pairs_left <= pairs_left - 10'd1;
              if (pairs_left == 10'd1)
                state <= S_TAIL;
            end
          end
        end

        S_TAIL: begin
          if (!done_a && a_valid) begin
            case (kind_a)
              WORD_ELEMENT:  status_a <= INCOMPLETE;
              WORD_END_GOOD: done_a <= 1'b1;
              WORD_END_BAD: begin
                done_a <= 1'b1;
                if (status_a == GOOD) status_a <= FAILED;
              end
              default: begin
                done_a <= 1'b1;
                status_a <= INCOMPLETE;
              end
            endcase
          end
          if (!done_b && b_valid) begin
            case (kind_b)
              WORD_ELEMENT:  status_b <= INCOMPLETE;
              WORD_END_GOOD: done_b <= 1'b1;
              WORD_END_BAD: begin
                done_b <= 1'b1;
                if (status_b == GOOD) status_b <= FAILED;
              end
              default: begin
                done_b <= 1'b1;
                status_b <= INCOMPLETE;
              end
            endcase
          end
          if (done_a && done_b) begin
            state <= S_TAG;
            timer <= '0;
          end else if (tail_wait_a || tail_wait_b) begin
            timer <= timer + 12'd1;
            if (timer == 12'(STALL_WAIT)) begin
              timer <= '0;
              if (tail_wait_a) begin
                done_a <= 1'b1;
                status_a <= INCOMPLETE;
              end
              if (tail_wait_b) begin
                done_b <= 1'b1;
                status_b <= INCOMPLETE;
              end
            end
          end else begin
            timer <= '0;
          end
        end

        default: begin
          if (emit_ready) begin
            state <= S_PAIR;
            first_word <= 1'b0;
          end
        end
      endcase
    end
  end

  // output register with a spare, so that ready from the FIFO stays out of
  // the merge logic
  logic        spare_valid;
  logic [34:0] spare_data;

  assign emit_ready = !spare_valid;

  always_ff @(posedge dp_clk) begin
    if (dp_rst || !enable) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_data <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_data <= emit_data;
      end
      out_valid <= spare_valid || emit_valid;
    end else if (emit_valid && !spare_valid) begin
      spare_data <= emit_data;
      spare_valid <= 1'b1;
    end
  end
endmodule
