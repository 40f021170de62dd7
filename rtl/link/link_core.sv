module link_core #(
  parameter int LINK = 0,
  parameter int EYE_WINDOWS = 16,
  parameter int DESKEW_LIMIT = 32767
) (
  input  logic        link_clk,
  input  logic        link_rst,

  // IDDRX2F outputs, lane l in bits 4l+3:4l with Q0 on top
  input  logic [19:0] nibbles,
  output logic [4:0]  alignwd,
  output logic [4:0]  delay_loadn,
  output logic [4:0]  delay_move,

  input  logic [5:0]  n_rb,
  output logic        locked,
  output logic        lost,
  output logic        heartbeat,

  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_ready
);
  typedef enum logic [1:0] {
    TRAIN,
    DESKEW,
    LOCKED,
    LOST
  } state_t;

  state_t state;
  logic active;
  logic deskew_step;
  logic [1:0] phase;
  logic [3:0] beat;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      phase <= '0;
      beat <= '0;
    end else begin
      phase <= phase + 1'b1;
      beat <= beat + 1'b1;
    end
  end

  assign heartbeat = beat[3];

  // lanes
  logic [4:0] clean;
  logic [4:0] good;
  logic [4:0] eye_ok;
  logic [4:0] aligned;
  logic sweep_start;
  logic sweep;
  logic window_start;
  logic check;
  logic window_end;
  logic tap_end;
  logic [6:0] tap;
  logic centre;
  logic move;
  logic setting;
  logic slip;
  logic trained;
  logic failed;
  logic loadn;
  logic [1:0] skew [5];
  logic [79:0] lane_words;
  logic [4:0] lane_sync;
  logic [4:0] lane_start;
  logic [4:0] start_seen;

  assign delay_loadn = {5{loadn}};

  link_train #(
    .EYE_WINDOWS(EYE_WINDOWS)
  ) train (
    .link_clk    (link_clk),
    .link_rst    (link_rst),
    .phase       (phase),
    .clean       (clean),
    .good        (good),
    .eye_ok      (eye_ok),
    .aligned     (aligned),
    .delay_loadn (loadn),
    .sweep_start (sweep_start),
    .sweep       (sweep),
    .window_start(window_start),
    .check       (check),
    .window_end  (window_end),
    .tap_end     (tap_end),
    .tap         (tap),
    .centre      (centre),
    .move        (move),
    .setting     (setting),
    .slip        (slip),
    .trained     (trained),
    .failed      (failed)
  );

  for (genvar l = 0; l < 5; l++) begin : lane
    link_lane gear (
      .link_clk    (link_clk),
      .link_rst    (link_rst),
      .nibble      (nibbles[4 * l +: 4]),
      .phase       (phase),
      .alignwd     (alignwd[l]),
      .delay_move  (delay_move[l]),
      .sweep_start (sweep_start),
      .sweep       (sweep),
      .window_start(window_start),
      .check       (check),
      .window_end  (window_end),
      .tap_end     (tap_end),
      .tap         (tap),
      .centre      (centre),
      .move        (move),
      .setting     (setting),
      .slip        (slip),
      .clean       (clean[l]),
      .good        (good[l]),
      .eye_ok      (eye_ok[l]),
      .aligned     (aligned[l]),
      .skew        (skew[l]),
      .word        (lane_words[79 - 16 * l -: 16]),
      .word_sync   (lane_sync[l]),
      .word_start  (lane_start[l]),
      .start_seen  (start_seen[l])
    );
  end

  // deskew on the start word: a lane that shows it earlier waits one word per
  // later super-word until the last lane shows it
  logic window_open;
  logic [1:0] window_step;
  logic [4:0] arrived;
  logic [14:0] deskew_count;
  logic deskew_limit;
  logic [4:0] arrived_now;
  logic framer_errors;

  assign arrived_now = arrived | start_seen;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      state <= TRAIN;
      active <= 1'b0;
      window_open <= 1'b0;
      window_step <= '0;
      arrived <= '0;
      deskew_count <= '0;
      for (int l = 0; l < 5; l++) skew[l] <= '0;
    end else begin
      case (state)
        TRAIN: begin
          if (failed) state <= LOST;
          else if (trained) state <= DESKEW;
        end

        DESKEW: begin
          if (deskew_step) begin
            deskew_count <= deskew_count + 1'b1;
            if (!window_open) begin
              if (|start_seen) begin
                window_open <= 1'b1;
                window_step <= '0;
                arrived <= start_seen;
                for (int l = 0; l < 5; l++) skew[l] <= '0;
              end
            end else begin
              window_step <= window_step + 1'b1;
              arrived <= arrived_now;
              for (int l = 0; l < 5; l++)
                if (arrived[l]) skew[l] <= skew[l] + 1'b1;
              if (!(&arrived_now) && window_step == 2'd2) begin
                window_open <= 1'b0;
                arrived <= '0;
              end
            end

            // arrived is clear while the window is closed, so one test serves both cases
            if (&arrived_now) begin
              state <= LOCKED;
              active <= 1'b1;
            end else if (deskew_limit) state <= LOST;
          end
        end

        LOCKED: begin
          if (framer_errors) begin
            state <= LOST;
            active <= 1'b0;
          end
        end

        default: ;
      endcase
    end
  end

  // The deskew step is registered a cycle ahead, because it enables every
  // deskew register. DESKEW is entered from TRAIN at any phase and left at
  // phase 3 only. The count moves only on the step, so its limit test is
  // registered too.
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      deskew_step <= 1'b0;
      deskew_limit <= 1'b0;
    end else begin
      deskew_step <= phase == 2'd2 && (state == DESKEW || (state == TRAIN && trained && !failed));
      deskew_limit <= (deskew_count == 15'(DESKEW_LIMIT));
    end
  end

  assign locked = (state == LOCKED);
  assign lost = (state == LOST);

  link_framer #(
    .LINK(LINK)
  ) framer (
    .link_clk  (link_clk),
    .link_rst  (link_rst),
    .phase     (phase),
    .active    (active),
    .n_rb      (n_rb),
    .lane_words(lane_words),
    .lane_sync (lane_sync),
    .lane_start(lane_start),
    .errors    (framer_errors),
    .fifo_valid(fifo_valid),
    .fifo_data (fifo_data),
    .fifo_ready(fifo_ready)
  );

`ifndef SYNTHESIS
  // the registered flags must equal their decodes
  always @(posedge link_clk) begin
    if (!link_rst && active != (state == LOCKED))
      $error("link_core: active differs from the state");
    if (!link_rst && deskew_step != (state == DESKEW && phase == 2'd3))
      $error("link_core: deskew_step differs from the state and phase");
    if (!link_rst && deskew_step && deskew_limit != (deskew_count == 15'(DESKEW_LIMIT)))
      $error("link_core: deskew_limit differs from deskew_count");
    if (!link_rst && !window_open && arrived != '0)
      $error("link_core: arrived is set while the deskew window is closed");
  end
`endif
endmodule
