module sequencer_link
  import pucch_pkg::*;
  import sequencer_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  frame_event_t frame_event,
  input  logic         frame_start,
  input  logic [1:0]   frame_start_slot,
  input  logic [1:0]   state,
  input  logic [16:0]  silence_limit,
  input  logic [7:0]   loss_count,
  input  logic         active,

  // validity is kept for the sequencer's slot and the one after
  input  logic [15:0]  slot,
  input  logic [15:0]  next_slot,
  input  logic [15:0]  after_next_slot,
  input  logic         advance,
  input  logic         restart,
  input  logic         mark_invalid,
  output logic         invalid,

  input  logic [15:0]  target_slot,
  input  logic [3:0]   target_symbol,
  output logic         completed,
  output logic [1:0]   buffer_slot,
  output logic         overwritten,
  output logic [1:0]   written_slot,

  output logic         full_valid,
  output logic [15:0]  full_slot,
  output logic [15:0]  full_next_slot,

  output logic         lost
);

  // as deep as the alignment buffer: an older frame has been overwritten there
  localparam int HISTORY = 3;

  logic [HISTORY-1:0]       history_valid;
  logic [HISTORY-1:0][15:0] history_slot;
  logic [HISTORY-1:0][3:0]  history_symbol;
  logic [HISTORY-1:0][1:0]  history_buffer;
  logic [HISTORY-1:0]       history_overwritten;
  logic [HISTORY-1:0]       overwrite;

  logic        invalid_next;

  logic        run_valid;
  logic [15:0] run_next_slot;
  logic [3:0]  run_next_symbol;

  logic [7:0]  bad_run;
  logic [16:0] silence;

  logic good;
  logic bad;
  logic extends_run;
  logic charged_now;
  logic charged_next;
  logic charged_after_next;
  logic loss;

  assign good = frame_event.valid && (frame_event.kind == FRAME_GOOD);
  assign bad = frame_event.valid && (frame_event.kind != FRAME_GOOD);
  assign charged_now = bad && (frame_event.slot == slot);
  assign charged_next = bad && (frame_event.slot == next_slot);
  assign charged_after_next = bad && (frame_event.slot == after_next_slot);
  assign extends_run = run_valid && (frame_event.slot == run_next_slot) && (frame_event.symbol == run_next_symbol);

  // loss
  always_comb begin
    loss = 1'b0;
    if (active) begin
      if (state != 2'd2)
        loss = 1'b1;
      if (bad_run >= ((loss_count == 8'd0) ? 8'd1 : loss_count))
        loss = 1'b1;
      if (silence >= silence_limit)
        loss = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bad_run <= '0;
      silence <= '0;
      lost <= 1'b0;
    end else begin
      lost <= loss && !lost;
      if (!active || lost) begin
        bad_run <= '0;
        silence <= '0;
      end else begin
        if (frame_event.valid)
          silence <= '0;
        else if (silence != '1)
          silence <= silence + 1'b1;
        if (good)
          bad_run <= '0;
        else if (bad && bad_run != '1)
          bad_run <= bad_run + 1'b1;
      end
    end
  end

  // buffer slot of the last frame that ended, good or failed
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      written_slot <= 2'd2;
    else if (frame_event.valid && frame_event.kind != FRAME_MISSING)
      written_slot <= frame_event.buffer_slot;
  end

  // A frame that begins in the buffer slot of a recent good frame is the third
  // one after it, because the buffer takes its slots in turn.
  for (genvar entry = 0; entry < HISTORY; entry++) begin : entries
    assign overwrite[entry] = frame_start && history_buffer[entry] == frame_start_slot;
  end

  // recent good frames
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history_valid <= '0;
      history_slot <= '0;
      history_symbol <= '0;
      history_buffer <= '0;
      history_overwritten <= '0;
    end else if (lost) begin
      history_valid <= '0;
    end else if (good) begin
      history_valid <= {history_valid[HISTORY-2:0], 1'b1};
      history_slot <= {history_slot[HISTORY-2:0], frame_event.slot};
      history_symbol <= {history_symbol[HISTORY-2:0], frame_event.symbol};
      history_buffer <= {history_buffer[HISTORY-2:0], frame_event.buffer_slot};
      history_overwritten <= {history_overwritten[HISTORY-2:0] | overwrite[HISTORY-2:0], 1'b0};
    end else begin
      history_overwritten <= history_overwritten | overwrite;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      completed <= 1'b0;
      buffer_slot <= 2'd0;
      overwritten <= 1'b0;
    end else begin
      completed <= 1'b0;
      buffer_slot <= 2'd0;
      overwritten <= 1'b0;
      for (int entry = HISTORY - 1; entry >= 0; entry--) begin
        if (history_valid[entry] && history_slot[entry] == target_slot
            && history_symbol[entry] == target_symbol) begin
          completed <= 1'b1;
          buffer_slot <= history_buffer[entry];
          overwritten <= history_overwritten[entry];
        end
      end
    end
  end

  // validity of the current and the next slot
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      invalid <= 1'b0;
      invalid_next <= 1'b0;
    end else if (restart) begin
      invalid <= 1'b0;
      invalid_next <= 1'b0;
    end else if (advance) begin
      invalid <= invalid_next || charged_next;
      invalid_next <= charged_after_next;
    end else begin
      if (charged_now || mark_invalid)
        invalid <= 1'b1;
      if (charged_next)
        invalid_next <= 1'b1;
    end
  end

  // unbroken run of good frames from a symbol 0, for the rejoin rule
  // While full_valid, the run goes on in the slot after full_slot.
  assign full_next_slot = run_next_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_valid <= 1'b0;
      full_valid <= 1'b0;
      full_slot <= '0;
      run_next_slot <= '0;
      run_next_symbol <= '0;
    end else if (lost) begin
      run_valid <= 1'b0;
      full_valid <= 1'b0;
    end else if (bad) begin
      run_valid <= 1'b0;
      full_valid <= 1'b0;
    end else if (good) begin
      if (extends_run || frame_event.symbol == 4'd0) begin
        run_valid <= 1'b1;
        if (frame_event.symbol == 4'd13) begin
          run_next_slot <= frame_event.slot + 16'd1;
          run_next_symbol <= 4'd0;
        end else begin
          run_next_slot <= frame_event.slot;
          run_next_symbol <= frame_event.symbol + 4'd1;
        end
        if (frame_event.symbol == 4'd13) begin
          full_valid <= 1'b1;
          full_slot <= frame_event.slot;
        end else if (!extends_run) begin
          full_valid <= 1'b0;
        end
      end else begin
        run_valid <= 1'b0;
        full_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (full_valid)
      assert (full_next_slot == full_slot + 16'd1)
        else $error("full_next_slot %0d after full slot %0d", full_next_slot, full_slot);
`endif

endmodule
