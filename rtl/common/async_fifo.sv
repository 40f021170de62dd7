module async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter int WORDS_IN_HAND = 1,
  parameter bit BLOCK_OUTPUT_REGISTER = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_level,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   rd_level
);
  localparam int PTR = DEPTH_LOG2 + 1;
  localparam logic [PTR-1:0] DEPTH = PTR'(1) << DEPTH_LOG2;

  function automatic logic [PTR-1:0] to_gray(logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit is the parity of the Gray bits above it, taken as its own
  // reduction so that synthesis builds a tree rather than a chain
  function automatic logic [PTR-1:0] from_gray(logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    for (int i = 0; i < PTR; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  // A reset of either side flushes both through a request and acknowledge
  // handshake. Each side zeroes its pointer only while the far side is known
  // to be stopped, so no synchronizer sees a pointer jump while in use.

  // write side flags
  logic wr_reset_flag;
  logic wr_flush_req;
  logic wr_flush_wait;
  logic wr_flush_pending;
  logic wr_flush_ack;
  logic rd_reset_in_wr;
  logic rd_req_in_wr;
  logic rd_ack_in_wr;
  logic wr_busy;
  logic wr_open;

  // read side flags
  logic rd_reset_flag;
  logic rd_flush_req;
  logic rd_flush_wait;
  logic rd_flush_pending;
  logic rd_flush_ack;
  logic wr_reset_in_rd;
  logic wr_req_in_rd;
  logic wr_ack_in_rd;
  logic rd_busy;
  logic rd_open;

  // pointers
  logic [PTR-1:0] wr_ptr;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray_in_wr;
  logic [PTR-1:0] rd_ptr_in_wr;
  logic [PTR-1:0] wr_count;
  logic wr_room;
  logic wr_room_ahead;
  logic wr_accept;
  logic [PTR-1:0] rd_ptr;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_in_rd;
  logic [PTR-1:0] wr_ptr_in_rd;
  logic [PTR-1:0] rd_count;
  logic rd_many;
  logic rd_one;
  logic fetched;
  logic rd_available;
  logic stage_valid;
  logic out_valid;
  logic advance;
  logic fetch;

  // registers start from zero at configuration
  initial begin
    {wr_reset_flag, wr_flush_req, wr_flush_wait, wr_flush_pending, wr_flush_ack} = '0;
    {rd_reset_flag, rd_flush_req, rd_flush_wait, rd_flush_pending, rd_flush_ack} = '0;
    {wr_ptr, wr_gray, wr_room, wr_room_ahead, rd_ptr, rd_gray, rd_many, rd_one, fetched, stage_valid, out_valid} = '0;
  end

  sync_bits #(.WIDTH(3)) u_rd_flags_sync (
    .clk(wr_clk),
    .rst(1'b0),
    .d({rd_reset_flag, rd_flush_req, rd_flush_ack}),
    .q({rd_reset_in_wr, rd_req_in_wr, rd_ack_in_wr})
  );

  sync_bits #(.WIDTH(3)) u_wr_flags_sync (
    .clk(rd_clk),
    .rst(1'b0),
    .d({wr_reset_flag, wr_flush_req, wr_flush_ack}),
    .q({wr_reset_in_rd, wr_req_in_rd, wr_ack_in_rd})
  );

  // write side flush control
  always_ff @(posedge wr_clk) begin
    wr_reset_flag <= wr_rst || wr_flush_pending || wr_flush_req;
    wr_flush_ack <= rd_req_in_wr;
    if (wr_flush_wait && wr_rst)
      wr_flush_pending <= 1'b1;
    if (!wr_flush_req && !wr_flush_wait) begin
      wr_flush_req <= wr_rst;
    end else if (wr_flush_req) begin
      if (rd_ack_in_wr && !wr_rst) begin
        wr_flush_req <= 1'b0;
        wr_flush_wait <= 1'b1;
      end
    end else if (!rd_ack_in_wr) begin
      wr_flush_wait <= 1'b0;
      wr_flush_req <= wr_flush_pending || wr_rst;
      wr_flush_pending <= 1'b0;
    end
  end

  assign wr_busy = wr_rst || wr_flush_req || wr_flush_wait || wr_flush_pending || wr_flush_ack ||
                   rd_reset_in_wr || rd_req_in_wr || rd_ack_in_wr;

  // The write side opens a cycle after it stops being busy and closes at
  // once on its own reset. The reset net of a unit is long, so it reaches
  // this flop's asynchronous reset only, not the writer's enable logic.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_open <= 1'b0;
    else wr_open <= !wr_busy;
  end

  // read side flush control
  always_ff @(posedge rd_clk) begin
    rd_reset_flag <= rd_rst || rd_flush_pending || rd_flush_req;
    rd_flush_ack <= wr_req_in_rd;
    if (rd_flush_wait && rd_rst)
      rd_flush_pending <= 1'b1;
    if (!rd_flush_req && !rd_flush_wait) begin
      rd_flush_req <= rd_rst;
    end else if (rd_flush_req) begin
      if (wr_ack_in_rd && !rd_rst) begin
        rd_flush_req <= 1'b0;
        rd_flush_wait <= 1'b1;
      end
    end else if (!wr_ack_in_rd) begin
      rd_flush_wait <= 1'b0;
      rd_flush_req <= rd_flush_pending || rd_rst;
      rd_flush_pending <= 1'b0;
    end
  end

  assign rd_busy = rd_rst || rd_flush_req || rd_flush_wait || rd_flush_pending || rd_flush_ack ||
                   wr_reset_in_rd || wr_req_in_rd || wr_ack_in_rd;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) rd_open <= 1'b0;
    else rd_open <= !rd_busy;
  end

  // write pointer

  sync_bits #(.WIDTH(PTR)) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst(wr_busy),
    .d(rd_gray),
    .q(rd_gray_in_wr)
  );

  always_ff @(posedge wr_clk) begin
    rd_ptr_in_wr <= from_gray(rd_gray_in_wr);
  end

  // The room flag is registered and keeps one word in hand, because the
  // write of the cycle it is computed in is not counted yet. The subtraction
  // then stays out of the writer's enable path.
  assign wr_count = wr_ptr - rd_ptr_in_wr;
  assign wr_level = wr_busy ? '0 : wr_count;
  assign wr_accept = wr_valid && wr_open && wr_room;

  always_ff @(posedge wr_clk) begin
    wr_room <= wr_count < DEPTH - 1'b1;
    wr_room_ahead <= wr_count < DEPTH - PTR'(WORDS_IN_HAND);
  end

  // With more words in hand, wr_ready high in a cycle allows a word
  // WORDS_IN_HAND - 1 cycles later whatever wr_ready is then, so a writer can
  // register its valid against it. A word that arrives while a flush closes
  // the FIFO is dropped, and the writer learns of it from wr_ready alone.
  assign wr_ready = wr_open && (WORDS_IN_HAND > 1 ? wr_room_ahead : wr_room);

  always_ff @(posedge wr_clk) begin
    if (wr_busy && (rd_req_in_wr || rd_ack_in_wr)) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // read pointer and first-word-fall-through output, two registers deep so
  // that the block RAM output, with its long clock-to-output delay, only
  // feeds a register

  sync_bits #(.WIDTH(PTR)) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst(rd_busy),
    .d(wr_gray),
    .q(wr_gray_in_rd)
  );

  always_ff @(posedge rd_clk) begin
    wr_ptr_in_rd <= from_gray(wr_gray_in_rd);
  end

  // The count is registered as well. A word counted a cycle ago is still
  // there unless that cycle fetched one, and the write pointer only grows.
  assign rd_count = wr_ptr_in_rd - rd_ptr;
  assign rd_available = rd_many || (rd_one && !fetched);
  assign advance = stage_valid && (!out_valid || rd_ready);
  assign fetch = rd_open && rd_available && (!stage_valid || advance);

  always_ff @(posedge rd_clk) begin
    rd_many <= !rd_busy && rd_count > PTR'(1);
    rd_one <= !rd_busy && rd_count == PTR'(1);
    fetched <= fetch;
  end
  assign rd_valid = out_valid && rd_open;
  assign rd_level = rd_busy ? '0 : rd_count + PTR'(stage_valid) + PTR'(out_valid);

  always_ff @(posedge rd_clk) begin
    if (rd_busy && (wr_req_in_rd || wr_ack_in_rd)) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_busy) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (fetch)
        stage_valid <= 1'b1;
      else if (advance)
        stage_valid <= 1'b0;
      if (advance)
        out_valid <= 1'b1;
      else if (rd_ready)
        out_valid <= 1'b0;
    end
  end

  // The block RAM's own output register can take the place of rd_data. It
  // loads its address stage on every advance too, which is harmless because
  // the stage is empty after an advance without a fetch.
  if (BLOCK_OUTPUT_REGISTER) begin : gen_block_output
    ebr_registered_ram #(
      .WIDTH         (WIDTH),
      .DEPTH         (2 ** DEPTH_LOG2),
      .OWN_READ_CLOCK(1'b1)
    ) block_memory (
      .clk          (wr_clk),
      .write_enable (wr_accept),
      .write_address(wr_ptr[DEPTH_LOG2-1:0]),
      .write_data   (wr_data),
      .read_clk     (rd_clk),
      .read_enable  (fetch),
      .output_enable(advance),
      .read_address (rd_ptr[DEPTH_LOG2-1:0]),
      .read_data    (rd_data)
    );
  end else begin : gen_fabric_output
    logic [WIDTH-1:0] memory [2**DEPTH_LOG2];
    logic [WIDTH-1:0] stage_data;

    always_ff @(posedge wr_clk)
      if (wr_accept)
        memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk) begin
      if (fetch)
        stage_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];
      if (advance)
        rd_data <= stage_data;
    end
  end

`ifndef SYNTHESIS
  // with more words in hand a word may follow a low wr_ready, but never meet a full memory
  always @(posedge wr_clk)
    if (WORDS_IN_HAND > 1 && wr_valid && wr_open && !wr_room)
      $error("async_fifo: word written without room");
`endif
endmodule
