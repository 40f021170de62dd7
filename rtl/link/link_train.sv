module link_train #(
  parameter int LOCK_WORDS = 16,
  parameter int EYE_WORDS = 64,
  parameter int EYE_WINDOWS = 16,
  parameter int CONFIRM_WINDOWS = 3,
  parameter int ALIGN_WORDS = 16,
  parameter int ALIGN_ROUNDS = 512
) (
  input  logic       link_clk,
  input  logic       link_rst,
  input  logic [1:0] phase,

  input  logic [4:0] clean,
  input  logic [4:0] good,
  input  logic [4:0] eye_ok,
  input  logic [4:0] aligned,

  output logic       delay_loadn,
  output logic       sweep_start,
  output logic       sweep,
  output logic       window_start,
  output logic       check,
  output logic       window_end,
  output logic       tap_end,
  output logic [6:0] tap,
  output logic       centre,
  output logic       move,
  output logic       setting,
  output logic       slip,

  output logic       trained,
  output logic       failed
);
  localparam int EYE_END = 1 + LOCK_WORDS + EYE_WORDS;
  localparam int ALIGN_END = 1 + ALIGN_WORDS;
  localparam int SETTLE = 15;

  typedef enum logic [3:0] {
    LOAD,
    SETTLE_EYE,
    WINDOW,
    STEP,
    MOVE,
    CENTRE,
    SET_LOAD,
    SET_MOVE,
    SETTLE_ALIGN,
    ROUND,
    ROUND_END,
    DONE,
    FAIL
  } state_t;

  state_t state;
  logic [3:0] wait_count;
  logic [6:0] words;
  logic [3:0] windows;
  logic [1:0] confirmed;
  logic [8:0] rounds;
  logic any_clean;
  logic all_good;

  assign any_clean = |clean;
  assign all_good = &(good | clean);

  // a window is a lock part, in which the expected word may still rotate, and a
  // check part, in which every miss marks the lane
  assign check = (state == WINDOW) ? (words > 7'(LOCK_WORDS) && words < 7'(EYE_END))
                                   : (state == ROUND) && words != '0 && words < 7'(ALIGN_END);

  // The window and slip steps go to every lane, so they are registered. Each
  // is a pulse at phase 0, and the cycle before it is known from the state,
  // the word count and the phase, because a window or round is entered at
  // phase 3 only and left at phase 0 only.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      window_start <= 1'b0;
      window_end <= 1'b0;
      slip <= 1'b0;
    end else begin
      window_start <= phase == 2'd3
                      && (((state == SETTLE_EYE || state == SETTLE_ALIGN) && wait_count == 4'(SETTLE))
                          || ((state == WINDOW || state == ROUND) && words == '1));
      window_end <= (state == WINDOW) && words == 7'(EYE_END - 1) && phase == 2'd3;
      slip <= (state == ROUND) && words == 7'(ALIGN_END - 1) && phase == 2'd3;
    end
  end

  assign sweep_start = (state == LOAD) && wait_count == '0;
  assign sweep = (state == SETTLE_EYE) || (state == WINDOW) || (state == STEP) || (state == MOVE);
  assign tap_end = (state == STEP);
  assign centre = (state == CENTRE);
  assign setting = (state == SET_MOVE);
  assign delay_loadn = !(state == LOAD || state == SET_LOAD);
  assign trained = (state == DONE);
  assign failed = (state == FAIL);

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state <= LOAD;
      wait_count <= '0;
      words <= '0;
      windows <= '0;
      confirmed <= '0;
      rounds <= '0;
      tap <= '0;
      move <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;
      if (phase == 2'd3) words <= words + 1'b1;

      case (state)
        LOAD, SET_LOAD: begin
          tap <= '0;
          if (wait_count == 4'd3) begin
            wait_count <= '0;
            state <= (state == LOAD) ? SETTLE_EYE : SET_MOVE;
          end
        end

        SETTLE_EYE, SETTLE_ALIGN: begin
          windows <= '0;
          confirmed <= '0;
          words <= '0;
          if (wait_count == 4'(SETTLE)) wait_count <= 4'(SETTLE);
          if (wait_count == 4'(SETTLE) && phase == 2'd3) state <= (state == SETTLE_EYE) ? WINDOW : ROUND;
        end

        // a tap is judged once three windows showed a clean lane, so that a
        // frame on the wire is not taken for a closed eye
        WINDOW: begin
          if (window_end) begin
            words <= '1;
            windows <= windows + 1'b1;
            if (any_clean) confirmed <= confirmed + 1'b1;
            if (all_good || (any_clean && confirmed == 2'(CONFIRM_WINDOWS - 1))
                || windows == 4'(EYE_WINDOWS - 1))
              state <= STEP;
          end
        end

        STEP: begin
          wait_count <= '0;
          state <= (tap == 7'd127) ? CENTRE : MOVE;
        end

        MOVE, SET_MOVE: begin
          move <= (wait_count < 4'd2);
          if (wait_count == 4'd3) begin
            wait_count <= '0;
            tap <= tap + 1'b1;
            if (state == MOVE) state <= SETTLE_EYE;
            else if (tap == 7'd126) state <= SETTLE_ALIGN;
          end
        end

        CENTRE: begin
          wait_count <= '0;
          state <= (&eye_ok) ? SET_LOAD : FAIL;
        end

        ROUND: begin
          if (slip) begin
            rounds <= rounds + 1'b1;
            state <= ROUND_END;
          end
        end

        ROUND_END: begin
          wait_count <= '0;
          if (&aligned) state <= DONE;
          else if (rounds == 9'(ALIGN_ROUNDS - 1)) state <= FAIL;
          else state <= SETTLE_ALIGN;
        end

        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  // the registered steps must equal their decodes
  always @(posedge link_clk) begin
    if (!link_rst && window_start != ((state == WINDOW || state == ROUND) && words == '0 && phase == 2'd0))
      $error("link_train: window_start differs from its decode");
    if (!link_rst && window_end != ((state == WINDOW) && words == 7'(EYE_END) && phase == 2'd0))
      $error("link_train: window_end differs from its decode");
    if (!link_rst && slip != ((state == ROUND) && words == 7'(ALIGN_END) && phase == 2'd0))
      $error("link_train: slip differs from its decode");
  end
`endif
endmodule
