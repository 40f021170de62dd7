module link_lane #(
  parameter int MIN_EYE = 8
) (
  input  logic        link_clk,
  input  logic        link_rst,

  // gearing, Q0 in bit 3
  input  logic [3:0]  nibble,
  input  logic [1:0]  phase,
  output logic        alignwd,
  output logic        delay_move,

  // training steps, common to all lanes
  input  logic        sweep_start,
  input  logic        sweep,
  input  logic        window_start,
  input  logic        check,
  input  logic        window_end,
  input  logic        tap_end,
  input  logic [6:0]  tap,
  input  logic        centre,
  input  logic        move,
  input  logic        setting,
  input  logic        slip,
  output logic        clean,
  output logic        good,
  output logic        eye_ok,
  output logic        aligned,

  // deskew
  input  logic [1:0]  skew,
  output logic [15:0] word,
  output logic        word_sync,
  output logic        word_start,
  output logic        start_seen
);
  localparam logic [15:0] SYNC = 16'hF628;
  localparam logic [15:0] START = 16'h0A3D;

  // bit window, first bit in bit 15
  logic [3:0] nibble_q;
  logic [15:0] window;
  logic [15:0] window_next;

  assign window_next = {window[11:0], nibble_q};

  always_ff @(posedge link_clk) begin
    nibble_q <= nibble;
    window <= window_next;
  end

  logic [1:0] lane_phase;
  logic [1:0] lane_phase_next;
  logic [1:0] slips;
  logic strobe;

  // expected word, rotated on every miss during the sweep
  // Both comparisons are made on the next window and registered, which keeps
  // them off the training and flag paths.
  logic [15:0] expect_word;
  logic match;
  logic start_word;

  always_ff @(posedge link_clk) begin
    match <= (window_next == expect_word);
    start_word <= (window_next == START);
  end

  always_ff @(posedge link_clk) begin
    if (sweep_start || centre) expect_word <= SYNC;
    else if (sweep && strobe && !match) expect_word <= {expect_word[14:0], expect_word[15]};
  end

  // word delay line
  logic [15:0] line_word [4];
  logic [3:0] line_sync;
  logic [3:0] line_start;

  always_ff @(posedge link_clk) begin
    if (strobe) begin
      line_word[0] <= window;
      for (int i = 1; i < 4; i++) line_word[i] <= line_word[i-1];
    end
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      line_sync <= '0;
      line_start <= '0;
    end else if (strobe) begin
      line_sync <= {line_sync[2:0], match};
      line_start <= {line_start[2:0], start_word};
    end
  end

  assign word = line_word[skew];
  assign word_sync = line_sync[skew];
  assign word_start = line_start[skew];

  // start word after two sync words, taken from the values the line will hold
  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) start_seen <= 1'b0;
    else if (strobe) start_seen <= start_word && line_sync[0] && line_sync[1];
    else start_seen <= line_start[0] && line_sync[1] && line_sync[2];
  end

  // eye: longest run of good taps
  logic dirty;
  logic [7:0] run_taps;
  logic [7:0] best_taps;
  logic [6:0] best_end;
  logic [6:0] target;

  assign clean = !dirty;

  // The word strobe is a register, set for the phase that comes next, because
  // it enables the whole delay line of the lane.
  assign lane_phase_next = lane_phase + 2'((slip && !aligned && dirty && slips == 2'd3) ? 1 : 0);

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) strobe <= 1'b1;
    else strobe <= (phase + 2'd1 == lane_phase_next);
  end

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) begin
      dirty <= 1'b0;
      good <= 1'b0;
      run_taps <= '0;
      best_taps <= '0;
      eye_ok <= 1'b0;
      best_end <= '0;
      target <= '0;
      delay_move <= 1'b0;
      aligned <= 1'b0;
      alignwd <= 1'b0;
      lane_phase <= '0;
      slips <= '0;
    end else begin
      if (window_start) dirty <= 1'b0;
      else if (check && strobe && !match) dirty <= 1'b1;

      if (window_end && !dirty) good <= 1'b1;

      // best_taps only grows within a sweep, so eye_ok is set with it and kept
      if (sweep_start) begin
        run_taps <= '0;
        best_taps <= '0;
        eye_ok <= 1'b0;
        good <= 1'b0;
        aligned <= 1'b0;
      end else if (tap_end) begin
        good <= 1'b0;
        if (good) begin
          run_taps <= run_taps + 1'b1;
          if (run_taps >= best_taps) begin
            best_taps <= run_taps + 1'b1;
            best_end <= tap;
            if (run_taps >= 8'(MIN_EYE - 1)) eye_ok <= 1'b1;
          end
        end else begin
          run_taps <= '0;
        end
      end

      if (centre) target <= best_end - best_taps[7:1];
      delay_move <= move && !(setting && tap >= target);

      // one bit slip per miss, and a word phase step every four slips
      alignwd <= 1'b0;
      lane_phase <= lane_phase_next;
      if (slip && !aligned) begin
        if (dirty) begin
          alignwd <= 1'b1;
          slips <= slips + 1'b1;
        end else begin
          aligned <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the registered flags must equal their direct decodes
  always @(posedge link_clk) begin
    if (!link_rst && strobe != (phase == lane_phase))
      $error("link_lane: strobe differs from the lane phase");
    if (!link_rst && start_seen != (line_start[0] && line_sync[1] && line_sync[2]))
      $error("link_lane: start_seen differs from the delay line");
    if (!link_rst && eye_ok != (best_taps >= 8'(MIN_EYE)))
      $error("link_lane: eye_ok differs from best_taps");
  end
`endif
endmodule
