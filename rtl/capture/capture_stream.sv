module capture_stream #(
  parameter int ROW_BITS = 12,
  parameter int FIFO_LOG2 = 9,
  parameter int READOUT_LOG2 = 9,
  parameter int FLUSH_WAIT = 511,
  localparam int PW = ROW_BITS + 11,
  localparam int BLOCK_BITS = ROW_BITS + 8,
  localparam int FLUSH_BITS = $clog2(FLUSH_WAIT + 1)
) (
  input  logic                  mem_clk,
  input  logic                  mem_rst,

  // register commands
  input  logic                  arm,
  input  logic                  abort,
  input  logic                  dp_abort,
  input  logic                  trigger,
  input  logic [PW-1:0]         post_count,
  input  logic                  read_restart,
  input  logic [PW-1:0]         read_address,

  // capture state; recording is the registered copy for dp_clk
  output logic [1:0]            state,
  output logic                  live,
  output logic                  recording,
  output logic                  wrapped,
  output logic [PW-1:0]         write_pointer,
  output logic [PW-1:0]         trigger_pointer,
  output logic [PW-1:0]         last_tag_pointer,
  output logic [31:0]           record_count,
  output logic [31:0]           missing_count,
  output logic [31:0]           damaged_count,

  // capture words from dp_clk
  input  logic                  fifo_valid,
  input  logic [34:0]           fifo_data,
  output logic                  fifo_ready,
  input  logic [FIFO_LOG2:0]    fifo_level,

  // memory
  input  logic                  memory_ready,
  output logic                  request_valid,
  output logic                  request_write,
  output logic [BLOCK_BITS-1:0] request_block,
  output logic [7:0]            request_mask,
  input  logic                  request_ready,
  input  logic                  beat_planned,
  output logic                  beat_enable,
  output logic [31:0]           beat_data,
  output logic                  read_flush,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  input  logic [4:0]            read_outstanding,

  // readout words for the register port
  output logic                  readout_valid,
  output logic [31:0]           readout_data,
  input  logic                  readout_ready
);
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECORDING = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  localparam logic [1:0] FRAME_GOOD = 2'd0;
  localparam logic [1:0] FRAME_MISSING = 2'd3;

  logic [PW-1:0] stream_pointer;
  logic [PW-1:0] plan_pointer;
  logic [PW-1:0] fetch_pointer;
  logic [PW-1:0] post_left;
  logic          synced;
  logic          trigger_pending;

  assign write_pointer = stream_pointer;

  // head word, registered behind the block RAM of the FIFO
  logic        head_valid;
  logic [34:0] head_data;
  logic        head_pop;

  // tag statuses decoded as the head word loads, to keep them off the counter enables
  logic        tag_missing;
  logic        tag_damaged;

  function automatic logic missing_of(logic tag, logic [1:0] status_a, logic [1:0] status_b);
    return tag && (status_a == FRAME_MISSING || status_b == FRAME_MISSING);
  endfunction

  function automatic logic damaged_of(logic tag, logic [1:0] status_a, logic [1:0] status_b);
    return tag && ((status_a != FRAME_GOOD && status_a != FRAME_MISSING) ||
                   (status_b != FRAME_GOOD && status_b != FRAME_MISSING));
  endfunction

  assign fifo_ready = !head_valid || head_pop;

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      head_valid <= 1'b0;
    end else if (fifo_ready) begin
      head_valid <= fifo_valid;
      head_data <= fifo_data;
      tag_missing <= missing_of(fifo_data[33], fifo_data[5:4], fifo_data[3:2]);
      tag_damaged <= damaged_of(fifo_data[33], fifo_data[5:4], fifo_data[3:2]);
    end
  end

  logic word_start, word_tag, word_trigger;
  logic beat_pop, drain_pop;

  assign word_start = head_data[34];
  assign word_tag = head_data[33];
  assign word_trigger = head_data[32];

  // a planned beat is always a valid one
  assign beat_enable = beat_planned && head_valid && live;
  assign beat_data = head_data[31:0];
  assign beat_pop = beat_enable;
  assign drain_pop = head_valid && (!live || (!synced && !word_start));
  assign head_pop = beat_pop || drain_pop;

  logic becomes_trigger;
  assign becomes_trigger = state == RECORDING && (word_trigger || trigger_pending);

  logic post_last;
  assign post_last = post_left == PW'(1);

  // live is kept as a flop beside the state, because it gates the pops and
  // every counter enable of the ring
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      state <= IDLE;
      stream_pointer <= '0;
      trigger_pointer <= '0;
      last_tag_pointer <= '0;
      post_left <= '0;
      synced <= 1'b0;
      trigger_pending <= 1'b0;
      wrapped <= 1'b0;
      record_count <= '0;
      missing_count <= '0;
      damaged_count <= '0;
      live <= 1'b0;
    end else if (arm) begin
      state <= RECORDING;
      stream_pointer <= '0;
      trigger_pointer <= '0;
      last_tag_pointer <= '0;
      post_left <= '0;
      synced <= 1'b0;
      trigger_pending <= 1'b0;
      wrapped <= 1'b0;
      record_count <= '0;
      missing_count <= '0;
      damaged_count <= '0;
      live <= 1'b1;
    end else if (abort && live) begin
      state <= IDLE;
      live <= 1'b0;
    end else if (dp_abort && live) begin
      state <= DONE;
      live <= 1'b0;
    end else begin
      if (live && head_valid && word_start)
        synced <= 1'b1;
      if (trigger && state == RECORDING)
        trigger_pending <= 1'b1;

      if (beat_pop) begin
        stream_pointer <= stream_pointer + 1'b1;
        if (stream_pointer == '1)
          wrapped <= 1'b1;

        if (word_tag) begin
          last_tag_pointer <= stream_pointer;
          record_count <= record_count + 32'd1;
        end
        if (tag_missing)
          missing_count <= missing_count + 32'd1;
        if (tag_damaged)
          damaged_count <= damaged_count + 32'd1;

        // the trigger word and post_count words after it are kept
        if (becomes_trigger) begin
          trigger_pending <= 1'b0;
          trigger_pointer <= stream_pointer;
          post_left <= post_count;
          state <= (post_count == '0) ? DONE : TRIGGERED;
          live <= post_count != '0;
        end else if (state == TRIGGERED) begin
          post_left <= post_left - 1'b1;
          if (post_last) begin
            state <= DONE;
            live <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    recording <= live && !mem_rst;
  end

  // Burst planning works on registered snapshots of the words held and the
  // words already planned. Pops lower both alike and arrivals only add, so
  // a snapshot never overstates, except across a new plan or an arm, after
  // which requests wait until the snapshots have seen it.
  logic [FIFO_LOG2:0]   held;
  logic                 held_head;
  logic [4:0]           pending;
  logic [2:0]           offset_h;
  logic [FIFO_LOG2+1:0] available;
  logic [2:0]           offset_a;
  logic [2:0]           offset;
  logic                 enough;
  logic                 some;
  logic [3:0]           write_count;
  logic [1:0]           hold;
  logic [FLUSH_BITS-1:0] flush_timer;
  logic                 flush_ready;

  always_ff @(posedge mem_clk) begin
    held <= fifo_level;
    held_head <= head_valid;
    pending <= 5'(plan_pointer - stream_pointer);
    offset_h <= plan_pointer[2:0];
    available <= (FIFO_LOG2 + 2)'(held) + (FIFO_LOG2 + 2)'(held_head) - (FIFO_LOG2 + 2)'(pending);
    offset_a <= offset_h;
    enough <= available >= (FIFO_LOG2 + 2)'(4'd8 - {1'b0, offset_a});
    some <= available != '0;
    write_count <= (available >= (FIFO_LOG2 + 2)'(4'd8 - {1'b0, offset_a})) ? 4'd8 - {1'b0, offset_a}
                                                                            : 4'(available);
    offset <= offset_a;
  end

  assign flush_ready = flush_timer == FLUSH_BITS'(FLUSH_WAIT);

  // A partial burst is written only when the stream has paused for a while,
  // which keeps the bursts whole while the links run.
  always_ff @(posedge mem_clk) begin
    if (mem_rst || !live || !synced || enough || !some || request_valid)
      flush_timer <= '0;
    else if (!flush_ready)
      flush_timer <= flush_timer + 1'b1;
  end

  logic [7:0] write_mask;
  assign write_mask = 8'(((9'd1 << write_count) - 9'd1) << offset);

  // read bursts: the whole block from the fetch pointer on
  logic [READOUT_LOG2:0] readout_level;
  logic                  readout_room;

  assign read_flush = read_restart || live;

  always_ff @(posedge mem_clk) begin
    readout_room <= (READOUT_LOG2 + 2)'(readout_level) + (READOUT_LOG2 + 2)'(read_outstanding) <=
                    (READOUT_LOG2 + 2)'((1 << READOUT_LOG2) - 16);
  end

  logic [3:0] write_plan_count;

  always_ff @(posedge mem_clk) begin
    if (mem_rst || request_ready || hold != '0)
      request_valid <= 1'b0;
    else if (live)
      request_valid <= synced && (enough || (flush_ready && some));
    else
      request_valid <= memory_ready && !read_flush && readout_room;
  end

  // The burst fields load in every cycle, so that request_ready and the hold
  // count stay off their enables. They matter only while request_valid is
  // high, and it never rises in a cycle they do not load.
  always_ff @(posedge mem_clk) begin
    if (live) begin
      request_write <= 1'b1;
      request_block <= plan_pointer[PW-1:3];
      request_mask <= write_mask;
      write_plan_count <= write_count;
    end else begin
      request_write <= 1'b0;
      request_block <= fetch_pointer[PW-1:3];
      request_mask <= 8'hFF << fetch_pointer[2:0];
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_rst)
      hold <= '0;
    else if (request_ready || read_restart || arm)
      hold <= 2'd3;
    else if (hold != '0)
      hold <= hold - 2'd1;
  end

  always_ff @(posedge mem_clk) begin
    if (mem_rst || arm) begin
      plan_pointer <= '0;
    end else if (request_ready && request_write) begin
      plan_pointer <= plan_pointer + PW'(write_plan_count);
    end
  end

  always_ff @(posedge mem_clk) begin
    if (read_flush)
      fetch_pointer <= read_address;
    else if (request_ready && !request_write)
      fetch_pointer <= {fetch_pointer[PW-1:3] + 1'b1, 3'b000};
  end

  capture_fifo #(
    .WIDTH(32),
    .DEPTH_LOG2(READOUT_LOG2)
  ) u_readout (
    .clk(mem_clk),
    .rst(mem_rst),
    .flush(read_flush),
    .wr_valid(read_valid),
    .wr_data(read_data),
    .wr_ready(),
    .rd_valid(readout_valid),
    .rd_data(readout_data),
    .rd_ready(readout_ready),
    .level(readout_level)
  );

`ifndef SYNTHESIS
  // the flops that stand for decodes
  always @(posedge mem_clk) begin
    if (live != (state == RECORDING || state == TRIGGERED))
      $error("capture_stream: live %b in state %0d", live, state);
    if (tag_missing != missing_of(word_tag, head_data[5:4], head_data[3:2])
        || tag_damaged != damaged_of(word_tag, head_data[5:4], head_data[3:2]))
      $error("capture_stream: tag flags %b%b for head word %h", tag_missing, tag_damaged, head_data);
  end

  // the burst fields against a copy loaded only when request_valid may load
  logic                  shadow_write;
  logic [BLOCK_BITS-1:0] shadow_block;
  logic [7:0]            shadow_mask;
  logic [3:0]            shadow_plan_count;

  always @(posedge mem_clk) begin
    if (!(mem_rst || request_ready || hold != '0)) begin
      shadow_write <= live;
      shadow_block <= live ? plan_pointer[PW-1:3] : fetch_pointer[PW-1:3];
      shadow_mask <= live ? write_mask : 8'hFF << fetch_pointer[2:0];
      if (live)
        shadow_plan_count <= write_count;
    end
    if (request_valid && (request_write != shadow_write || request_block != shadow_block
                          || request_mask != shadow_mask || (request_write && write_plan_count != shadow_plan_count)))
      $error("capture_stream: burst %b %h %h %0d, expected %b %h %h %0d", request_write, request_block,
             request_mask, write_plan_count, shadow_write, shadow_block, shadow_mask, shadow_plan_count);
  end
`endif
endmodule
