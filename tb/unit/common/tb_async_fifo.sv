module fifo_harness #(
  parameter int DEPTH_LOG2 = 4,
  parameter real WR_PERIOD = 8.0,
  parameter real RD_PERIOD = 13.333,
  parameter int WORDS = 20000,
  parameter int WRITE_PERCENT = 70,
  parameter int READ_PERCENT = 70,
  parameter int IN_HAND = 1,
  parameter bit BLOCK_OUTPUT = 1'b0
) (
  output logic done,
  output int errors,
  output int received,
  output int lost
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 36;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int MAX_RESETS = 128;

  // clock periods drift up to 5 % around their base values
  real wr_period = WR_PERIOD;
  real rd_period = RD_PERIOD;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  initial forever begin
    #(wr_period / 2.0) wr_clk = !wr_clk;
    if (wr_clk && $urandom_range(99) < 5)
      wr_period = drift(wr_period, WR_PERIOD);
  end

  initial forever begin
    #(rd_period / 2.0) rd_clk = !rd_clk;
    if (rd_clk && $urandom_range(99) < 5)
      rd_period = drift(rd_period, RD_PERIOD);
  end

  function automatic real drift(real period, real base);
    real next;
    next = period * (1.0 + (real'($urandom_range(200)) - 100.0) * 0.00005);
    if (next > 1.05 * base) next = 1.05 * base;
    if (next < 0.95 * base) next = 0.95 * base;
    return next;
  endfunction

  // worst-case crossing delays for the reset rules
  localparam real WR_MAX = 1.05 * WR_PERIOD;
  localparam real RD_MAX = 1.05 * RD_PERIOD;
  localparam real STOP_WRITES = RD_MAX + 4.0 * WR_MAX + 0.1;
  localparam real STOP_READS = WR_MAX + 4.0 * RD_MAX + 0.1;

  // a writer that acts on wr_ready late may still send words into a closed FIFO
  localparam real LOSE_WRITES = STOP_WRITES + real'(IN_HAND - 1) * WR_MAX;

  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_ready;
  logic [DEPTH_LOG2:0] wr_level;
  logic rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic rd_ready = 1'b0;
  logic [DEPTH_LOG2:0] rd_level;

  async_fifo #(
    .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .WORDS_IN_HAND(IN_HAND), .BLOCK_OUTPUT_REGISTER(BLOCK_OUTPUT)
  ) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_data(wr_data),
    .wr_ready(wr_ready), .wr_level(wr_level),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_data(rd_data),
    .rd_ready(rd_ready), .rd_level(rd_level)
  );

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t %m: %s", $realtime, message);
  endtask

  // reset history, each side apart
  real wr_reset_start [MAX_RESETS];
  real rd_reset_start [MAX_RESETS];
  int wr_reset_count = 0;
  int rd_reset_count = 0;
  real wr_rst_since = -1.0;
  real rd_rst_since = -1.0;

  always @(posedge wr_rst) begin
    wr_rst_since = $realtime;
    if (wr_reset_count < MAX_RESETS) wr_reset_start[wr_reset_count++] = $realtime;
  end
  always @(negedge wr_rst) wr_rst_since = -1.0;
  always @(posedge rd_rst) begin
    rd_rst_since = $realtime;
    if (rd_reset_count < MAX_RESETS) rd_reset_start[rd_reset_count++] = $realtime;
  end
  always @(negedge rd_rst) rd_rst_since = -1.0;

  function automatic bit reset_between(real from, real to, bit write_side, bit read_side);
    if (write_side)
      for (int i = 0; i < wr_reset_count; i++)
        if (wr_reset_start[i] >= from && wr_reset_start[i] <= to) return 1'b1;
    if (read_side)
      for (int i = 0; i < rd_reset_count; i++)
        if (rd_reset_start[i] >= from && rd_reset_start[i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // Writer. With more words in hand it registers its valid against wr_ready
  // seen IN_HAND - 1 cycles before the word, and every word it sends counts
  // as taken.
  real accept_time [WORDS];
  int next_word = 0;
  bit writer_active = 1'b0;
  logic [2:0] ready_seen = '0;
  bit permitted;

  always @(posedge wr_clk) begin
    if (wr_rst && wr_ready) fail("wr_ready high during wr_rst");
    if (rd_rst_since >= 0.0 && $realtime - rd_rst_since > STOP_WRITES && wr_ready)
      fail("wr_ready high while rd_rst is held");
    if (wr_level > DEPTH) fail($sformatf("wr_level %0d above depth", wr_level));
    if (wr_valid && (wr_ready || IN_HAND > 1)) begin
      accept_time[next_word] = $realtime;
      next_word++;
    end
    permitted = IN_HAND == 2 ? wr_ready : ready_seen[IN_HAND > 2 ? IN_HAND - 3 : 0];
    if (IN_HAND == 1 && writer_active && next_word < WORDS &&
        (wr_valid && !wr_ready || $urandom_range(99) < WRITE_PERCENT)) begin
      wr_valid <= 1'b1;
      wr_data <= WIDTH'(next_word) | {4'hA, 32'h0};
    end else if (IN_HAND > 1 && writer_active && next_word < WORDS && permitted &&
                 $urandom_range(99) < WRITE_PERCENT) begin
      wr_valid <= 1'b1;
      wr_data <= WIDTH'(next_word) | {4'hA, 32'h0};
    end else begin
      wr_valid <= 1'b0;
    end
    ready_seen <= {ready_seen[1:0], wr_ready};
  end

  // reader
  int expected = 0;
  bit stall_reader = 1'b0;
  bit saw_full = 1'b0;
  real last_read = 0.0;

  always @(posedge rd_clk) begin
    if (rd_rst && rd_valid) fail("rd_valid high during rd_rst");
    if (wr_rst_since >= 0.0 && $realtime - wr_rst_since > STOP_READS && rd_valid)
      fail("rd_valid high while wr_rst is held");
    if (rd_level > DEPTH + 2) fail($sformatf("rd_level %0d above depth", rd_level));
    if (rd_valid && rd_ready) begin
      int word;
      word = int'(rd_data[31:0]);
      if (rd_data[35:32] != 4'hA || word >= next_word) begin
        fail($sformatf("word %h was never written", rd_data));
      end else if (word < expected) begin
        fail($sformatf("word %0d read again or out of order, expected %0d", word, expected));
      end else begin
        for (int k = expected; k < word; k++) begin
          if (!reset_between(accept_time[k] - LOSE_WRITES, $realtime, 1'b1, 1'b1)) begin
            fail($sformatf("word %0d lost without a reset", k));
            break;
          end
        end
        lost += word - expected;
        // The reader may still drain for a while after a write reset, never
        // after its own. A word the writer took while a read reset was on
        // its way is flushed too.
        if (reset_between(accept_time[word], $realtime - STOP_READS, 1'b1, 1'b0) ||
            reset_between(accept_time[word] - STOP_WRITES, $realtime, 1'b0, 1'b1))
          fail($sformatf("word %0d survived a reset", word));
        expected = word + 1;
        received++;
        last_read = $realtime;
      end
    end
    rd_ready <= !stall_reader && $urandom_range(99) < READ_PERCENT;
  end

  always @(posedge wr_clk)
    if (wr_level >= DEPTH - IN_HAND && !wr_ready) saw_full = 1'b1;

  // resets of each side, alone and together, in mid-traffic
  // resets change just after a clock edge, as from a reset_sync
  task automatic reset_write(int cycles);
    @(posedge wr_clk) #0.01 wr_rst = 1'b1;
    repeat (cycles) @(posedge wr_clk);
    #0.01 wr_rst = 1'b0;
  endtask

  task automatic reset_read(int cycles);
    @(posedge rd_clk) #0.01 rd_rst = 1'b1;
    repeat (cycles) @(posedge rd_clk);
    #0.01 rd_rst = 1'b0;
  endtask

  task automatic wait_words(int count);
    wait (next_word >= count);
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    received = 0;
    lost = 0;
    repeat (4) @(posedge wr_clk);
    #0.01 wr_rst = 1'b0;
    repeat (4) @(posedge rd_clk);
    #0.01 rd_rst = 1'b0;
    writer_active = 1'b1;

    wait_words(WORDS / 8);
    reset_write(5);
    wait_words(WORDS * 2 / 8);
    reset_read(5);
    wait_words(WORDS * 3 / 8);
    fork
      reset_write(7);
      reset_read(3);
    join
    wait_words(WORDS * 4 / 8);
    reset_write(1);
    repeat (3) @(posedge wr_clk);
    reset_write(1);
    wait_words(WORDS * 5 / 8);
    reset_read(1);
    repeat (5) @(posedge rd_clk);
    reset_read(1);
    wait_words(WORDS * 6 / 8);
    reset_read(40);

    // second reset at every distance from the first, to land in each
    // phase of the flush handshake
    for (int gap = 1; gap <= 24; gap++) begin
      wait_words(next_word + 20);
      reset_read(1);
      repeat (gap) @(posedge rd_clk);
      reset_read(1);
      wait_words(next_word + 20);
      reset_write(1);
      repeat (gap) @(posedge wr_clk);
      reset_write(1);
    end

    // a long reader stall fills the FIFO
    wait_words(WORDS * 7 / 8);
    stall_reader = 1'b1;
    repeat ((DEPTH + 2) * 200 / WRITE_PERCENT) @(posedge wr_clk);
    stall_reader = 1'b0;

    wait (next_word == WORDS);
    repeat (DEPTH * 2 + 50) @(posedge rd_clk);

    if (expected != WORDS) fail($sformatf("last word %0d not read", WORDS - 1));
    if (!saw_full) fail("FIFO never reported full");
    if (wr_reset_count + rd_reset_count < 105)
      fail($sformatf("%0d resets seen, expected 105", wr_reset_count + rd_reset_count));
    done = 1'b1;
  end
endmodule

module tb_async_fifo;
  timeunit 1ns;
  timeprecision 1ps;

  logic done_a, done_b, done_c, done_d, done_e, done_f;
  int errors_a, errors_b, errors_c, errors_d, errors_e, errors_f;
  int received_a, received_b, received_c, received_d, received_e, received_f;
  int lost_a, lost_b, lost_c, lost_d, lost_e, lost_f;

  fifo_harness #(.DEPTH_LOG2(4), .WR_PERIOD(8.0), .RD_PERIOD(13.333), .WORDS(20000)) fast_writer (
    .done(done_a), .errors(errors_a), .received(received_a), .lost(lost_a));
  fifo_harness #(.DEPTH_LOG2(9), .WR_PERIOD(13.333), .RD_PERIOD(8.0), .WORDS(20000),
                 .WRITE_PERCENT(90), .READ_PERCENT(60)) fast_reader (
    .done(done_b), .errors(errors_b), .received(received_b), .lost(lost_b));
  fifo_harness #(.DEPTH_LOG2(5), .WR_PERIOD(4.0), .RD_PERIOD(10.1), .WORDS(10000),
                 .WRITE_PERCENT(30), .READ_PERCENT(95)) wide_ratio (
    .done(done_c), .errors(errors_c), .received(received_c), .lost(lost_c));
  fifo_harness #(.DEPTH_LOG2(4), .WR_PERIOD(8.0), .RD_PERIOD(13.333), .WORDS(20000),
                 .WRITE_PERCENT(90), .IN_HAND(2)) registered_writer (
    .done(done_d), .errors(errors_d), .received(received_d), .lost(lost_d));
  fifo_harness #(.DEPTH_LOG2(5), .WR_PERIOD(8.0), .RD_PERIOD(13.333), .WORDS(20000),
                 .WRITE_PERCENT(90), .IN_HAND(3)) copied_ready (
    .done(done_e), .errors(errors_e), .received(received_e), .lost(lost_e));
  fifo_harness #(.DEPTH_LOG2(9), .WR_PERIOD(13.333), .RD_PERIOD(8.0), .WORDS(20000),
                 .WRITE_PERCENT(90), .READ_PERCENT(60), .BLOCK_OUTPUT(1'b1)) block_output (
    .done(done_f), .errors(errors_f), .received(received_f), .lost(lost_f));

  initial begin
    wait (done_a && done_b && done_c && done_d && done_e && done_f);
    $display("fast_writer: %0d received, %0d lost in resets, %0d errors", received_a, lost_a, errors_a);
    $display("fast_reader: %0d received, %0d lost in resets, %0d errors", received_b, lost_b, errors_b);
    $display("wide_ratio: %0d received, %0d lost in resets, %0d errors", received_c, lost_c, errors_c);
    $display("registered_writer: %0d received, %0d lost in resets, %0d errors", received_d, lost_d, errors_d);
    $display("copied_ready: %0d received, %0d lost in resets, %0d errors", received_e, lost_e, errors_e);
    $display("block_output: %0d received, %0d lost in resets, %0d errors", received_f, lost_f, errors_f);
    if (errors_a + errors_b + errors_c + errors_d + errors_e + errors_f == 0)
      $display("PASS tb_async_fifo");
    else
      $fatal(1, "FAIL tb_async_fifo");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_async_fifo: time-out");
  end
endmodule
