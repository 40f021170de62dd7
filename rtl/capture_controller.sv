module capture_controller
  import pucch_pkg::*;
#(
  parameter int ROW_BITS = 12,
  parameter int CAS_LATENCY = 3,
  parameter int CAPTURE_DELAY = 1,
  parameter int POWER_UP_CYCLES = 20000
) (
  input  logic                   dp_clk,
  input  logic                   dp_rst,

  // frame words as the alignment buffers take them
  input  logic [LINKS-1:0]       tap_valid,
  input  logic [LINKS-1:0][35:0] tap_word,

  // register bus, offsets inside the capture block
  input  logic                   reg_valid,
  output logic                   reg_ready,
  input  logic                   reg_write,
  input  logic [15:0]            reg_address,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_response_valid,
  output logic [7:0]             reg_status,
  output logic [31:0]            reg_rdata,

  input  logic                   mem_clk,
  input  logic                   mem_rst,

  output logic                   sdram_cke,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic [1:0]             sdram_ba,
  output logic [12:0]            sdram_addr,
  output logic [3:0]             sdram_dqm,
  output logic [31:0]            sdram_dq_out,
  output logic [31:0]            sdram_dq_oe,
  input  logic [31:0]            sdram_dq_in
);
  localparam int PW = ROW_BITS + 11;
  localparam int BLOCK_BITS = ROW_BITS + 8;
  localparam int LANE_LOG2 = 10;
  localparam int FIFO_LOG2 = 9;
  localparam int PARTNER_WAIT = 2900;

  // selection, held in mem_clk registers that stay steady while live
  logic [3:0]  antenna_a_mem, antenna_b_mem;
  logic [21:0] trigger_match_mem;
  logic        live;
  logic        recording;

  // dp_clk takes the selection once the capture is seen live
  logic        live_dp;
  logic        selection_taken;
  logic        enable;
  logic [3:0]  antenna_a, antenna_b;
  logic [21:0] trigger_match;

  // The flag is kept out of dp_rst, so that it still shows a live capture
  // after a dp_clk reset and the abort below waits for the mem_clk side.
  sync_bits u_live_sync (
    .clk(dp_clk),
    .rst(1'b0),
    .d(recording),
    .q(live_dp)
  );

  // A dp_clk reset aborts a live capture. The lanes stay off until the
  // mem_clk side has stopped, so no record begun after the reset is written.
  logic reset_abort;

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      reset_abort <= 1'b1;
    else if (!live_dp)
      reset_abort <= 1'b0;
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst || !live_dp || reset_abort) begin
      selection_taken <= 1'b0;
      enable <= 1'b0;
    end else begin
      if (!selection_taken) begin
        antenna_a <= antenna_a_mem;
        antenna_b <= antenna_b_mem;
        trigger_match <= trigger_match_mem;
      end
      selection_taken <= 1'b1;
      enable <= selection_taken;
    end
  end

  // frames begun in the first PARTNER_WAIT cycles may be dropped unpaired
  localparam int WINDOW_BITS = $clog2(PARTNER_WAIT + 1);

  logic [WINDOW_BITS-1:0] since_enable;
  logic                   window;

  assign window = since_enable != WINDOW_BITS'(PARTNER_WAIT);

  always_ff @(posedge dp_clk) begin
    if (!enable)
      since_enable <= '0;
    else if (window)
      since_enable <= since_enable + 1'b1;
  end

  // antenna lanes
  logic                 a_valid, a_ready, b_valid, b_ready;
  logic [34:0]          a_data, b_data;
  logic [LANE_LOG2:0]   a_level, b_level;

  capture_lane #(.DEPTH_LOG2(LANE_LOG2)) u_lane_a (
    .dp_clk,
    .dp_rst,
    .enable,
    .window,
    .link(antenna_a[3:2]),
    .antenna(antenna_a[1:0]),
    .tap_valid,
    .tap_word,
    .item_valid(a_valid),
    .item_data(a_data),
    .item_ready(a_ready),
    .level(a_level)
  );

  capture_lane #(.DEPTH_LOG2(LANE_LOG2)) u_lane_b (
    .dp_clk,
    .dp_rst,
    .enable,
    .window,
    .link(antenna_b[3:2]),
    .antenna(antenna_b[1:0]),
    .tap_valid,
    .tap_word,
    .item_valid(b_valid),
    .item_data(b_data),
    .item_ready(b_ready),
    .level(b_level)
  );

  // records
  logic        merge_valid, merge_ready;
  logic [34:0] merge_data;

  capture_merge #(
    .LANE_LOG2(LANE_LOG2),
    .PARTNER_WAIT(PARTNER_WAIT)
  ) u_merge (
    .dp_clk,
    .dp_rst,
    .enable,
    .match_slot(trigger_match[15:0]),
    .match_symbol(trigger_match[19:16]),
    .match_enable(trigger_match[20]),
    .damage_enable(trigger_match[21]),
    .a_valid,
    .a_data,
    .a_ready,
    .a_level,
    .b_valid,
    .b_data,
    .b_ready,
    .b_level,
    .out_valid(merge_valid),
    .out_data(merge_data),
    .out_ready(merge_ready)
  );

  // capture words to mem_clk
  logic                 word_valid, word_ready;
  logic [34:0]          word_data;
  logic [FIFO_LOG2:0]   word_level;

  async_fifo #(
    .WIDTH(35),
    .DEPTH_LOG2(FIFO_LOG2)
  ) u_word_fifo (
    .wr_clk(dp_clk),
    .wr_rst(dp_rst),
    .wr_valid(merge_valid),
    .wr_data(merge_data),
    .wr_ready(merge_ready),
    .wr_level(),
    .rd_clk(mem_clk),
    .rd_rst(mem_rst),
    .rd_valid(word_valid),
    .rd_data(word_data),
    .rd_ready(word_ready),
    .rd_level(word_level)
  );

  // register crossing
  logic        request_valid, request_ready, response_valid;
  logic [49:0] request_data;
  logic [40:0] response_data;

  capture_bridge u_bridge (
    .dp_clk,
    .dp_rst,
    .reg_valid,
    .reg_ready,
    .reg_write,
    .reg_address,
    .reg_wdata,
    .reg_response_valid,
    .reg_status,
    .reg_rdata,
    .mem_clk,
    .mem_rst,
    .mem_request_valid(request_valid),
    .mem_request_data(request_data),
    .mem_request_ready(request_ready),
    .mem_response_valid(response_valid),
    .mem_response_data(response_data)
  );

  logic reset_abort_mem;

  sync_bits u_abort_sync (
    .clk(mem_clk),
    .rst(mem_rst),
    .d(reset_abort),
    .q(reset_abort_mem)
  );

  // mem_clk registers
  logic          arm, abort, trigger, read_restart;
  logic [PW-1:0] post_count, read_address;
  logic          memory_ready, write_idle;
  logic [1:0]    state;
  logic          wrapped;
  logic [PW-1:0] write_pointer, trigger_pointer, last_tag_pointer;
  logic [31:0]   record_count, missing_count, damaged_count;
  logic          readout_valid, readout_ready;
  logic [31:0]   readout_data;

  capture_registers #(.ROW_BITS(ROW_BITS)) u_registers (
    .mem_clk,
    .mem_rst,
    .request_valid,
    .request_data,
    .request_ready,
    .response_valid,
    .response_data,
    .antenna_a(antenna_a_mem),
    .antenna_b(antenna_b_mem),
    .trigger_match(trigger_match_mem),
    .arm,
    .abort,
    .trigger,
    .post_count,
    .read_restart,
    .read_address,
    .memory_ready,
    .write_idle,
    .state,
    .live,
    .wrapped,
    .write_pointer,
    .trigger_pointer,
    .last_tag_pointer,
    .record_count,
    .missing_count,
    .damaged_count,
    .readout_valid,
    .readout_data,
    .readout_ready
  );

  // ring, trigger and readout
  logic                  burst_valid, burst_write, burst_ready;
  logic [BLOCK_BITS-1:0] burst_block;
  logic [7:0]            burst_mask;
  logic                  beat_planned, beat_enable;
  logic [31:0]           beat_data;
  logic                  read_flush, read_valid;
  logic [31:0]           read_data;
  logic [4:0]            read_outstanding;

  capture_stream #(
    .ROW_BITS(ROW_BITS),
    .FIFO_LOG2(FIFO_LOG2)
  ) u_stream (
    .mem_clk,
    .mem_rst,
    .arm,
    .abort,
    .dp_abort(reset_abort_mem),
    .trigger,
    .post_count,
    .read_restart,
    .read_address,
    .state,
    .live,
    .recording,
    .wrapped,
    .write_pointer,
    .trigger_pointer,
    .last_tag_pointer,
    .record_count,
    .missing_count,
    .damaged_count,
    .fifo_valid(word_valid),
    .fifo_data(word_data),
    .fifo_ready(word_ready),
    .fifo_level(word_level),
    .memory_ready,
    .request_valid(burst_valid),
    .request_write(burst_write),
    .request_block(burst_block),
    .request_mask(burst_mask),
    .request_ready(burst_ready),
    .beat_planned,
    .beat_enable,
    .beat_data,
    .read_flush,
    .read_valid,
    .read_data,
    .read_outstanding,
    .readout_valid,
    .readout_data,
    .readout_ready
  );

  capture_sdram #(
    .ROW_BITS(ROW_BITS),
    .CAS_LATENCY(CAS_LATENCY),
    .CAPTURE_DELAY(CAPTURE_DELAY),
    .POWER_UP_CYCLES(POWER_UP_CYCLES)
  ) u_sdram (
    .mem_clk,
    .mem_rst,
    .ready(memory_ready),
    .request_valid(burst_valid),
    .request_write(burst_write),
    .request_block(burst_block),
    .request_mask(burst_mask),
    .request_ready(burst_ready),
    .write_idle,
    .beat_valid(),
    .beat_planned,
    .beat_enable,
    .beat_data,
    .read_flush,
    .read_valid,
    .read_data,
    .read_outstanding,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_addr,
    .sdram_dqm,
    .sdram_dq_out,
    .sdram_dq_oe,
    .sdram_dq_in
  );
endmodule
