module tb_host_port;
  timeunit 1ns;
  timeprecision 1ps;

  import pucch_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef logic [63:0] words_t[$];

  import "DPI-C" function void testbench_done(input int failures);

  localparam logic [47:0] HOST_MAC = 48'h0200_0000_00AA;
  localparam logic [47:0] OTHER_MAC = 48'h0200_0000_00BB;
  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] DEFAULT_MAC = 48'h0200_0000_0001;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] RESET = 8'd1;
  localparam logic [7:0] ADDRESS = 8'd2;
  localparam logic [7:0] REFUSED = 8'd3;
  localparam logic [7:0] FORMAT = 8'd4;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // clocks, eth_txc_clk 90 degrees behind eth_clk
  logic eth_clk = 1'b0;
  logic eth_txc_clk = 1'b0;
  logic dp_clk = 1'b0;

  initial forever #4 eth_clk = !eth_clk;
  initial begin
    #2;
    forever #4 eth_txc_clk = !eth_txc_clk;
  end
  initial forever #6.667 dp_clk = !dp_clk;

  logic eth_rst = 1'b1;
  logic dp_rst = 1'b1;

  // port
  wire          eth_rxc;
  wire          eth_rx_ctl;
  wire [3:0]    eth_rxd;
  wire          eth_txc;
  wire          eth_tx_ctl;
  wire [3:0]    eth_txd;
  wire          reg_valid;
  wire          reg_ready;
  wire          reg_write;
  wire [31:0]   reg_address;
  wire [31:0]   reg_wdata;
  wire          reg_response_valid;
  wire [7:0]    reg_response_status;
  wire [31:0]   reg_response_rdata;
  logic         record_valid = 1'b0;
  result_word_t record_word = '0;
  wire          record_ready;
  wire          eth_in_reset;
  wire          rx_frame_toggle;
  wire          rx_good_toggle;

  host_port dut (
    .eth_clk, .eth_rst, .eth_txc_clk, .dp_clk, .dp_rst,
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .rx_fpga_delay(1'b0), .rx_delay_loadn(1'b1), .rx_delay_move(1'b0),
    .rx_frame_toggle, .rx_good_toggle,
    .reg_valid, .reg_ready, .reg_write, .reg_address, .reg_wdata,
    .reg_response_valid, .reg_response_status, .reg_response_rdata,
    .record_valid, .record_word, .record_ready, .eth_in_reset
  );

  rgmii_host host (.eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd);

  register_target target (
    .clk(dp_clk), .rst(dp_rst), .reg_valid, .reg_ready, .reg_write, .reg_address, .reg_wdata,
    .reg_response_valid, .reg_response_status, .reg_response_rdata
  );

  // detector side: stalls on ready, drops while eth_clk is in reset
  result_word_t detector_words [$];
  int records_dropped = 0;

  always @(posedge dp_clk) begin
    if (record_valid && record_ready) void'(detector_words.pop_front());
    else if (eth_in_reset && detector_words.size() != 0) begin
      void'(detector_words.pop_front());
      records_dropped++;
    end
    #1;
    record_valid = detector_words.size() != 0 && !eth_in_reset;
    record_word = record_valid ? detector_words[0] : '0;
  end

  // frame checks

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t ethernet(bytes_t payload, logic [47:0] destination,
                                      logic [47:0] source, logic [15:0] ethertype,
                                      bit pad = 1'b1);
    bytes_t frame;
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--) frame.push_back(destination[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(source[8 * i +: 8]);
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (pad && frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic bytes_t add32(bytes_t data, logic [31:0] value);
    bytes_t result = data;
    for (int i = 3; i >= 0; i--) result.push_back(value[8 * i +: 8]);
    return result;
  endfunction

  function automatic bytes_t packet_header(logic [7:0] kind, int seq);
    logic [15:0] number = 16'(seq);
    bytes_t result = {kind, 8'h00, number[15:8], number[7:0]};
    return result;
  endfunction

  function automatic bytes_t write_request(int seq, logic [31:0] address, logic [31:0] value);
    return add32(add32(packet_header(8'h01, seq), address), value);
  endfunction

  function automatic bytes_t read_request(int seq, logic [31:0] address);
    return add32(packet_header(8'h02, seq), address);
  endfunction

  function automatic bytes_t burst_write_request(int seq, logic [31:0] address, int count,
                                                 logic [31:0] values [$]);
    bytes_t result = add32(add32(packet_header(8'h03, seq), address), {16'(count), 16'h0});
    foreach (values[i]) result = add32(result, values[i]);
    return result;
  endfunction

  function automatic bytes_t burst_read_request(int seq, logic [31:0] address, int count);
    return add32(add32(packet_header(8'h04, seq), address), {16'(count), 16'h0});
  endfunction

  function automatic bytes_t resync_request(int seq);
    return packet_header(8'h05, seq);
  endfunction

  // fields of a received frame, counted from the first payload byte
  function automatic logic [7:0] field8(bytes_t frame, int index);
    return frame.size() > 14 + index ? frame[14 + index] : 8'hXX;
  endfunction

  function automatic logic [15:0] field16(bytes_t frame, int index);
    return {field8(frame, index), field8(frame, index + 1)};
  endfunction

  function automatic logic [31:0] field32(bytes_t frame, int index);
    return {field16(frame, index), field16(frame, index + 2)};
  endfunction

  function automatic logic [47:0] destination_of(bytes_t frame);
    return {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
  endfunction

  // received frames, sorted by type
  logic [47:0] dut_mac = DEFAULT_MAC;
  bytes_t      replies [$];
  bytes_t      results [$];
  bytes_t      events [$];
  logic [7:0]  log_type [$];
  int          log_gap [$];
  realtime     log_start [$];
  realtime     log_end [$];
  int          bad_frames = 0;
  int          strange_frames = 0;
  int          short_gaps = 0;
  int          frames_since_reset = 0;

  initial forever begin
    @(posedge eth_clk);
    while (host.frames.size() != 0) begin
      automatic bytes_t  raw = host.frames.pop_front();
      automatic int      gap = host.gaps.pop_front();
      automatic realtime start = host.starts.pop_front();
      automatic realtime finish = host.ends.pop_front();
      automatic bytes_t  frame = {};
      automatic bit      preamble_good = raw.size() >= 8;
      automatic logic [31:0] fcs;

      for (int i = 0; i < 8 && i < raw.size(); i++)
        if (raw[i] != (i == 7 ? 8'hD5 : 8'h55)) preamble_good = 1'b0;
      if (raw.size() > 8) frame = raw[8:$];
      if (!preamble_good || frame.size() < 64) begin
        bad_frames++;
        continue;
      end
      fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
             frame[frame.size() - 4]};
      frame = frame[0:frame.size() - 5];
      if (crc32(frame) != fcs) begin
        bad_frames++;
        continue;
      end
      frames_since_reset++;
      if (gap < 12) short_gaps++;
      if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != dut_mac
          || {frame[12], frame[13]} != ETHERTYPE) begin
        strange_frames++;
        continue;
      end
      log_type.push_back(frame[14]);
      log_gap.push_back(gap);
      log_start.push_back(start);
      log_end.push_back(finish);
      case (frame[14])
        8'h81: replies.push_back(frame);
        8'h90: results.push_back(frame);
        8'hB0: events.push_back(frame);
        default: strange_frames++;
      endcase
    end
  end

  task automatic clear_log();
    log_type = {};
    log_gap = {};
    log_start = {};
    log_end = {};
  endtask

  task automatic wait_eth(int cycles);
    repeat (cycles) @(posedge eth_clk);
  endtask

  task automatic wait_dp(int cycles);
    repeat (cycles) @(posedge dp_clk);
  endtask

  task automatic next_reply(output bit got, output bytes_t frame, input int timeout = 20000);
    got = 1'b0;
    for (int t = 0; t < timeout; t++) begin
      if (replies.size() != 0) begin
        frame = replies.pop_front();
        got = 1'b1;
        return;
      end
      @(posedge eth_clk);
    end
  endtask

  task automatic next_result(output bit got, output bytes_t frame, input int timeout = 20000);
    got = 1'b0;
    for (int t = 0; t < timeout; t++) begin
      if (results.size() != 0) begin
        frame = results.pop_front();
        got = 1'b1;
        return;
      end
      @(posedge eth_clk);
    end
  endtask

  task automatic next_event(output bit got, output bytes_t frame, input int timeout = 20000);
    got = 1'b0;
    for (int t = 0; t < timeout; t++) begin
      if (events.size() != 0) begin
        frame = events.pop_front();
        got = 1'b1;
        return;
      end
      @(posedge eth_clk);
    end
  endtask

  // frame and good-frame toggles for the receive delay search
  int   frame_toggles = 0;
  int   good_toggles = 0;
  logic frame_toggle_before = 1'b0;
  logic good_toggle_before = 1'b0;

  always @(posedge eth_rxc) begin
    if (rx_frame_toggle !== frame_toggle_before) frame_toggles++;
    if (rx_good_toggle !== good_toggle_before) good_toggles++;
    frame_toggle_before = rx_frame_toggle;
    good_toggle_before = rx_good_toggle;
  end

  // requests
  int seq = 1000;
  int expected_rx_frames = 0;
  int expected_rx_dropped = 0;

  function automatic int next_seq();
    seq++;
    return seq;
  endfunction

  task automatic transact(input bytes_t payload, output bit got, output bytes_t reply,
                          input logic [47:0] destination = 48'h0);
    host.queue_frame(ethernet(payload, destination == 48'h0 ? dut_mac : destination, HOST_MAC,
                              ETHERTYPE));
    expected_rx_frames++;
    next_reply(got, reply);
  endtask

  function automatic bit reply_is(bytes_t reply, int seq_expected, logic [7:0] status,
                                  int count);
    return field8(reply, 0) == 8'h81 && field8(reply, 1) == status
           && field16(reply, 2) == 16'(seq_expected) && field16(reply, 8) == 16'(count);
  endfunction

  task automatic expect_reply(bit got, bytes_t reply, int seq_expected, logic [7:0] status,
                              int count, string label);
    check(got, {label, ": reply arrived"});
    if (got)
      check(reply_is(reply, seq_expected, status, count),
            $sformatf("%s: reply type %h status %0d seq %0d count %0d, expected status %0d seq %0d count %0d",
                      label, field8(reply, 0), field8(reply, 1), field16(reply, 2),
                      field16(reply, 8), status, seq_expected, count));
  endtask

  task automatic single_write(logic [31:0] address, logic [31:0] value, logic [7:0] status,
                              string label);
    bit got;
    bytes_t reply;
    int number = next_seq();
    transact(write_request(number, address, value), got, reply);
    expect_reply(got, reply, number, status, status == OK ? 1 : 0, label);
  endtask

  task automatic single_read(logic [31:0] address, output logic [31:0] value,
                             input logic [7:0] status, input string label);
    bit got;
    bytes_t reply;
    int number = next_seq();
    transact(read_request(number, address), got, reply);
    expect_reply(got, reply, number, status, status == OK ? 1 : 0, label);
    value = field32(reply, 12);
  endtask

  task automatic expect_silence(int cycles, string label);
    bit got;
    bytes_t reply;
    next_reply(got, reply, cycles);
    check(!got, {label, ": no reply"});
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    bit got;
    bytes_t reply;
    int number = next_seq();
    transact(burst_read_request(number, 32'h80000, 5), got, reply);
    expect_reply(got, reply, number, OK, 5, "counter read");
    for (int i = 0; i < 5; i++) values[i] = field32(reply, 12 + 4 * i);
  endtask

  task automatic check_counters(string label);
    logic [31:0] values [5];
    int sent = frames_since_reset;
    read_counters(values);
    check(values[2] == 32'(expected_rx_frames),
          $sformatf("%s: RX_FRAMES %0d, expected %0d", label, values[2], expected_rx_frames));
    check(values[3] == 32'(expected_rx_dropped),
          $sformatf("%s: RX_DROPPED %0d, expected %0d", label, values[3], expected_rx_dropped));
    check(values[4] == 32'(sent),
          $sformatf("%s: TX_FRAMES %0d, expected %0d", label, values[4], sent));
  endtask

  // results
  int expected_result_seq = 0;
  int expected_event_seq = 0;

  function automatic result_word_t slot_word(logic [15:0] slot, logic [7:0] links,
                                             logic [7:0] flags, int count);
    return '{kind: RESULT_SLOT, data: {slot, links, flags, 16'(count), 16'h0}};
  endfunction

  task automatic push_slot(logic [15:0] slot, logic [7:0] links, logic [7:0] flags, int count,
                           output words_t records);
    records = {};
    detector_words.push_back(slot_word(slot, links, flags, count));
    for (int r = 0; r < count; r++) begin
      logic [63:0] record = {8'(r), 8'($urandom), 8'($urandom), 8'($urandom), slot, 16'h0};
      records.push_back(record);
      detector_words.push_back('{kind: RESULT_RECORD, data: record});
    end
  endtask

  task automatic check_slot(logic [15:0] slot, logic [7:0] links, logic [7:0] flags,
                            words_t records, string label);
    int total = records.size();
    int frames = total == 0 ? 1 : (total + 179) / 180;
    for (int f = 0; f < frames; f++) begin
      bit     got;
      bytes_t frame;
      int     first = 180 * f;
      int     count = total - first < 180 ? total - first : 180;
      bit     last = f == frames - 1;
      bit     same = 1'b1;
      next_result(got, frame);
      check(got, $sformatf("%s: result frame %0d arrived", label, f));
      if (!got) return;
      check(destination_of(frame) == HOST_MAC, $sformatf("%s: frame %0d sent to the host", label, f));
      check(field8(frame, 0) == 8'h90 && field8(frame, 1) == 8'h00
            && field16(frame, 2) == 16'(expected_result_seq),
            $sformatf("%s: frame %0d type %h seq %0d, expected seq %0d", label, f,
                      field8(frame, 0), field16(frame, 2), expected_result_seq));
      check(field16(frame, 4) == slot && field8(frame, 6) == links
            && field8(frame, 7) == {flags[7:1], last},
            $sformatf("%s: frame %0d slot %0d links %h flags %h", label, f, field16(frame, 4),
                      field8(frame, 6), field8(frame, 7)));
      check(field16(frame, 8) == 16'(first) && field16(frame, 10) == 16'(count),
            $sformatf("%s: frame %0d first %0d count %0d, expected %0d %0d", label, f,
                      field16(frame, 8), field16(frame, 10), first, count));
      check(frame.size() >= 14 + 12 + 8 * count,
            $sformatf("%s: frame %0d length %0d", label, f, frame.size()));
      for (int r = 0; r < count; r++)
        for (int b = 0; b < 8; b++)
          if (field8(frame, 12 + 8 * r + b) != records[first + r][63 - 8 * b -: 8]) same = 1'b0;
      check(same, $sformatf("%s: frame %0d records match", label, f));
      expected_result_seq++;
    end
  endtask

  task automatic check_event(logic [63:0] event_data, string label);
    bit     got;
    bytes_t frame;
    next_event(got, frame);
    check(got, {label, ": event frame arrived"});
    if (!got) return;
    check(field8(frame, 0) == 8'hB0 && field8(frame, 1) == 8'h00
          && field16(frame, 2) == 16'(expected_event_seq)
          && {field32(frame, 4), field32(frame, 8)} == event_data,
          $sformatf("%s: event seq %0d data %h", label, field16(frame, 2),
                    {field32(frame, 4), field32(frame, 8)}));
    expected_event_seq++;
  endtask

  // resets

  task automatic eth_reset_pulse(int cycles);
    @(posedge eth_clk);
    #1 eth_rst = 1'b1;
    wait_eth(cycles);
    @(posedge eth_clk);
    #1 eth_rst = 1'b0;
  endtask

  task automatic after_eth_reset();
    dut_mac = DEFAULT_MAC;
    expected_rx_frames = 0;
    expected_rx_dropped = 0;
    expected_result_seq = 0;
    expected_event_seq = 0;
    frames_since_reset = 0;
  endtask

  task automatic resync(string label);
    bit got;
    bytes_t reply;
    int number = next_seq();
    transact(resync_request(number), got, reply);
    expect_reply(got, reply, number, OK, 0, label);
    if (got) check(destination_of(reply) == HOST_MAC, {label, ": reply sent to the host"});
  endtask

  // tests

  task automatic test_start();
    bit got;
    bytes_t reply;
    int attempts = target.attempts;
    int number;

    check(eth_in_reset === 1'b1, "eth_in_reset seen on dp_clk");

    @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    @(posedge eth_clk);
    #1 eth_rst = 1'b0;
    wait_eth(20);
    check(eth_in_reset === 1'b0, "eth_in_reset released");

    // nothing runs before a resynchronize
    number = next_seq();
    transact(write_request(number, 32'h40, 32'h1234_5678), got, reply);
    expect_reply(got, reply, number, RESET, 0, "write before resynchronize");
    if (got) check(destination_of(reply) == BROADCAST, "reply before resynchronize is broadcast");
    number = next_seq();
    transact(burst_read_request(number, 32'h40, 4), got, reply);
    expect_reply(got, reply, number, RESET, 0, "burst read before resynchronize");
    number = next_seq();
    transact(read_request(number, 32'h80000), got, reply);
    expect_reply(got, reply, number, RESET, 0, "own register read before resynchronize");
    number = next_seq();
    transact(packet_header(8'h07, number), got, reply);
    expect_reply(got, reply, number, RESET, 0, "unknown type before resynchronize");
    check(target.attempts == attempts, "nothing reached the register bus before resynchronize");

    resync("first resynchronize");
  endtask

  task automatic test_single();
    logic [31:0] value;
    int executed = target.executions;
    single_write(32'h100, 32'hCAFE_F00D, OK, "single write");
    check(target.peek(32'h100) == 32'hCAFE_F00D, "single write reached the target");
    single_read(32'h100, value, OK, "single read");
    check(value == 32'hCAFE_F00D, $sformatf("single read value %h", value));
    single_read(32'h204, value, OK, "read of an unwritten register");
    check(value == target.unwritten(32'h204), $sformatf("unwritten read value %h", value));
    check(target.executions == executed + 3, "single accesses executed once each");
  endtask

  task automatic test_bursts();
    bit got;
    bytes_t reply;
    logic [31:0] values [$];
    int number;
    int executed = target.executions;
    bit same = 1'b1;

    for (int i = 0; i < 256; i++) values.push_back($urandom);
    number = next_seq();
    transact(burst_write_request(number, 32'h1000, 256, values), got, reply);
    expect_reply(got, reply, number, OK, 256, "burst write of 256");
    for (int i = 0; i < 256; i++)
      if (target.peek(32'h1000 + 4 * i) != values[i]) same = 1'b0;
    check(same, "burst write of 256 reached the target");

    number = next_seq();
    transact(burst_read_request(number, 32'h1000, 256), got, reply);
    expect_reply(got, reply, number, OK, 256, "burst read of 256");
    check(reply.size() == 14 + 12 + 1024, $sformatf("burst read length %0d", reply.size()));
    same = 1'b1;
    for (int i = 0; i < 256; i++)
      if (field32(reply, 12 + 4 * i) != values[i]) same = 1'b0;
    check(same, "burst read of 256 values");
    check(field32(reply, 4) == 32'h1000, "burst read reply address");
    check(target.executions == executed + 512, "burst words executed once each");

    values = {32'h0BAD_CAFE};
    number = next_seq();
    transact(burst_write_request(number, 32'h2FFC, 1, values), got, reply);
    expect_reply(got, reply, number, OK, 1, "burst write of 1");
    number = next_seq();
    transact(burst_read_request(number, 32'h2FFC, 1), got, reply);
    expect_reply(got, reply, number, OK, 1, "burst read of 1");
    check(field32(reply, 12) == 32'h0BAD_CAFE, "burst read of 1 value");
  endtask

  task automatic test_duplicates();
    bit got;
    bytes_t first;
    bytes_t again;
    logic [31:0] values [$];
    logic [31:0] other [$];
    int number;
    int executed;
    bytes_t request;
    logic [31:0] value;

    // a repeated read returns what was read the first time
    number = next_seq();
    request = burst_read_request(number, 32'h1000, 16);
    transact(request, got, first);
    expect_reply(got, first, number, OK, 16, "burst read before its repeat");
    executed = target.executions;
    target.memory[32'h1000] = ~target.peek(32'h1000);
    transact(request, got, again);
    check(got && again == first, "repeated burst read returns the stored reply");
    check(target.executions == executed, "repeated burst read not executed");

    // a repeated write is not executed again, whatever it carries
    for (int i = 0; i < 8; i++) values.push_back($urandom);
    for (int i = 0; i < 8; i++) other.push_back(~values[i]);
    number = next_seq();
    transact(burst_write_request(number, 32'h2000, 8, values), got, first);
    expect_reply(got, first, number, OK, 8, "burst write before its repeat");
    executed = target.executions;
    transact(burst_write_request(number, 32'h2000, 8, other), got, again);
    expect_reply(got, again, number, OK, 8, "repeated burst write");
    check(target.executions == executed && target.peek(32'h2000) == values[0]
          && target.peek(32'h201C) == values[7], "repeated burst write not executed");
    transact(read_request(number, 32'h2000), got, again);
    check(got && again == first, "request of another type with the same seq gets the stored reply");

    // the next number runs
    single_write(32'h2000, 32'h600D_600D, OK, "write after a repeat");
    single_read(32'h2000, value, OK, "read after a repeat");
    check(value == 32'h600D_600D, "write after a repeat executed");
  endtask

  task automatic test_own_registers();
    bit got;
    bytes_t reply;
    logic [31:0] value;
    int number;
    int attempts = target.attempts;

    single_read(32'h80000, value, OK, "MAC_HIGH read");
    check(value == 32'h0000_0200, $sformatf("MAC_HIGH reset value %h", value));
    single_read(32'h80004, value, OK, "MAC_LOW read");
    check(value == 32'h0000_0001, $sformatf("MAC_LOW reset value %h", value));
    check_counters("counters");

    number = next_seq();
    transact(burst_read_request(number, 32'h80000, 6), got, reply);
    expect_reply(got, reply, number, ADDRESS, 5, "burst read past the own registers");
    check(reply.size() >= 14 + 12 + 20, "burst read past the own registers carries five values");
    single_write(32'h80008, 32'h0, ADDRESS, "write to RX_FRAMES");
    single_write(32'h80010, 32'h0, ADDRESS, "write to TX_FRAMES");
    single_read(32'h80014, value, ADDRESS, "read of an unlisted own address");
    single_read(32'h80002, value, ADDRESS, "read of an unaligned own address");
    check(target.attempts == attempts, "own registers never reach the register bus");

    // a new own address takes effect at once
    change_mac(32'h80004, 32'h0000_0077, 48'h0200_0000_0077, "MAC_LOW write");
    host.queue_frame(ethernet(read_request(next_seq(), 32'h80004), DEFAULT_MAC, HOST_MAC,
                              ETHERTYPE));
    expect_silence(3000, "request to the old address");
    single_read(32'h80004, value, OK, "request to the new address");
    check(value == 32'h0000_0077, "MAC_LOW reads back");
    number = next_seq();
    transact(read_request(number, 32'h80000), got, reply, BROADCAST);
    expect_reply(got, reply, number, OK, 1, "broadcast request");
    change_mac(32'h80000, 32'h0000_0266, 48'h0266_0000_0077, "MAC_HIGH write");
    single_read(32'h80000, value, OK, "MAC_HIGH read back");
    check(value == 32'h0000_0266, "MAC_HIGH reads back");
    change_mac(32'h80004, 32'h0000_0001, 48'h0266_0000_0001, "MAC_LOW restore");
    change_mac(32'h80000, 32'h0000_0200, DEFAULT_MAC, "MAC_HIGH restore");
  endtask

  // the request goes to the old address and its reply comes from the new one
  task automatic change_mac(logic [31:0] address, logic [31:0] value, logic [47:0] mac,
                            string label);
    bit got;
    bytes_t reply;
    int number = next_seq();
    host.queue_frame(ethernet(write_request(number, address, value), dut_mac, HOST_MAC,
                              ETHERTYPE));
    expected_rx_frames++;
    dut_mac = mac;
    next_reply(got, reply);
    expect_reply(got, reply, number, OK, 1, label);
  endtask

  task automatic test_burst_stop();
    bit got;
    bytes_t reply;
    logic [31:0] values [$];
    int number;
    int attempts = target.attempts;
    int executed = target.executions;
    bit same = 1'b1;

    number = next_seq();
    transact(burst_read_request(number, 32'h6FF0, 8), got, reply);
    expect_reply(got, reply, number, ADDRESS, 4, "burst read into a hole");
    for (int i = 0; i < 4; i++)
      if (field32(reply, 12 + 4 * i) != target.peek(32'h6FF0 + 4 * i)) same = 1'b0;
    check(same, "burst read into a hole returns the words before it");
    check(reply.size() == 60, $sformatf("burst read into a hole padded to 60 bytes, %0d",
                                        reply.size()));
    check(target.attempts == attempts + 5 && target.executions == executed + 4,
          "burst read stops at the first refused word");

    for (int i = 0; i < 4; i++) values.push_back(32'h5000_0000 + i);
    number = next_seq();
    transact(burst_write_request(number, 32'h6FF8, 4, values), got, reply);
    expect_reply(got, reply, number, ADDRESS, 2, "burst write into a hole");
    check(target.attempts == attempts + 8 && target.executions == executed + 6,
          "burst write stops at the first refused word");
    check(target.peek(32'h6FFC) == 32'h5000_0001, "burst write words before the hole written");

    number = next_seq();
    transact(burst_read_request(number, 32'h8000C, 4), got, reply);
    expect_reply(got, reply, number, ADDRESS, 2, "burst read past TX_FRAMES");
  endtask

  task automatic test_format();
    bit got;
    bytes_t reply;
    bytes_t stored;
    logic [31:0] values [$];
    int number;
    int attempts;
    int kept;

    number = next_seq();
    kept = number;
    transact(write_request(number, 32'h300, 32'h3), got, stored);
    expect_reply(got, stored, number, OK, 1, "write before malformed requests");
    attempts = target.attempts;

    number = next_seq();
    transact(packet_header(8'h07, number), got, reply);
    expect_reply(got, reply, number, FORMAT, 0, "unknown type");
    number = next_seq();
    transact(packet_header(8'h81, number), got, reply);
    expect_reply(got, reply, number, FORMAT, 0, "response type sent to the port");
    number = next_seq();
    transact(burst_read_request(number, 32'h1000, 0), got, reply);
    expect_reply(got, reply, number, FORMAT, 0, "burst of zero words");
    number = next_seq();
    transact(burst_read_request(number, 32'h1000, 257), got, reply);
    expect_reply(got, reply, number, FORMAT, 0, "burst of 257 words");
    for (int i = 0; i < 10; i++) values.push_back(i);
    number = next_seq();
    transact(burst_write_request(number, 32'h1000, 20, values), got, reply);
    expect_reply(got, reply, number, FORMAT, 0, "burst write shorter than its count");
    check(target.attempts == attempts, "malformed requests not executed");

    transact(write_request(kept, 32'h300, 32'h3), got, reply);
    check(got && reply == stored, "malformed requests leave the stored reply");
  endtask

  task automatic test_receive_filter();
    bytes_t frame;
    int last;
    bit got;
    bytes_t reply;
    int number;
    int frames_before = frame_toggles;
    int good_before = good_toggles;

    frame = ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, ETHERTYPE);
    last = frame.size() - 1;
    frame[last] ^= 8'h01;
    host.queue_frame(frame);
    expected_rx_dropped++;
    expect_silence(3000, "frame with a bad FCS");

    frame = ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, ETHERTYPE);
    frame[20] ^= 8'h40;
    host.queue_frame(frame);
    expected_rx_dropped++;
    expect_silence(3000, "frame with a corrupted byte");

    frame = ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, ETHERTYPE, 1'b0);
    check(frame.size() < 64, "runt is shorter than 64 bytes");
    host.queue_frame(frame);
    expected_rx_dropped++;
    expect_silence(3000, "runt frame");

    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, ETHERTYPE),
                     7, 30);
    expected_rx_dropped++;
    expect_silence(3000, "frame with RX_ER");

    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, 16'h0800));
    expect_silence(3000, "frame with another EtherType");
    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, 16'h89B5));
    expect_silence(3000, "frame with the EtherType high byte wrong");
    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), dut_mac, HOST_MAC, 16'h88B4));
    expect_silence(3000, "frame with the EtherType low byte wrong");
    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), OTHER_MAC, HOST_MAC, ETHERTYPE));
    expect_silence(3000, "frame for another station");
    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), 48'h0600_0000_0001, HOST_MAC,
                              ETHERTYPE));
    expect_silence(3000, "frame for a station differing in the first byte");
    host.queue_frame(ethernet(read_request(next_seq(), 32'h100), 48'h0100_5E00_0001, HOST_MAC,
                              ETHERTYPE));
    expect_silence(3000, "multicast frame");

    number = next_seq();
    host.queue_frame(ethernet(read_request(number, 32'h100), dut_mac, HOST_MAC, ETHERTYPE), 2);
    expected_rx_frames++;
    next_reply(got, reply);
    expect_reply(got, reply, number, OK, 1, "frame with a short preamble");

    // eleven frames, four of them failing the FCS, length or RX_ER check
    check(frame_toggles == frames_before + 11 && good_toggles == good_before + 7,
          $sformatf("frame toggle changed %0d times and good-frame toggle %0d times for 11 frames, 7 good",
                    frame_toggles - frames_before, good_toggles - good_before));
    check_counters("counters after bad frames");
  endtask

  task automatic test_dp_reset();
    bit same;
    bit got;
    bytes_t reply;
    logic [31:0] value;
    logic [31:0] values [$];
    int number;
    int executed;
    int attempts;

    @(posedge dp_clk);
    #1 dp_rst = 1'b1;
    wait_dp(20);
    executed = target.executions;
    single_write(32'h400, 32'h4444, REFUSED, "write while dp_clk is in reset");
    number = next_seq();
    transact(burst_read_request(number, 32'h1000, 8), got, reply);
    expect_reply(got, reply, number, REFUSED, 0, "burst read while dp_clk is in reset");
    single_read(32'h80000, value, OK, "own register while dp_clk is in reset");
    @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    wait_dp(100);
    check(target.executions == executed && target.peek(32'h400) == target.unwritten(32'h400),
          "refused requests are not carried out after the dp_clk reset");
    single_write(32'h400, 32'h4444, OK, "write after dp_clk reset");
    check(target.peek(32'h400) == 32'h4444, "write after dp_clk reset executed");

    // a reset in the middle of a burst ends it at the word in flight
    for (int i = 0; i < 64; i++) values.push_back(32'h7700_0000 + i);
    attempts = target.attempts;
    executed = target.executions;
    target.hold_after = attempts + 10;
    number = next_seq();
    host.queue_frame(ethernet(burst_write_request(number, 32'h5000, 64, values), dut_mac,
                              HOST_MAC, ETHERTYPE));
    expected_rx_frames++;
    for (int t = 0; t < 20000 && target.attempts < attempts + 10; t++) @(posedge eth_clk);
    wait_dp(20);
    @(posedge dp_clk);
    #1 dp_rst = 1'b1;
    wait_dp(16);
    @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    target.hold_after = -1;
    next_reply(got, reply);
    expect_reply(got, reply, number, REFUSED, 10, "dp_clk reset in the middle of a burst");
    check(target.executions == executed + 10 && target.peek(32'h5024) == 32'h7700_0009
          && target.peek(32'h5028) == target.unwritten(32'h5028),
          "burst stopped by the dp_clk reset");

    // a frame that arrives while a request holds the buffer is dropped
    values = {};
    for (int i = 0; i < 32; i++) values.push_back(32'h6600_0000 + i);
    attempts = target.attempts;
    target.hold_after = attempts + 2;
    number = next_seq();
    host.queue_frame(ethernet(burst_write_request(number, 32'h5800, 32, values), dut_mac,
                              HOST_MAC, ETHERTYPE));
    expected_rx_frames++;
    for (int t = 0; t < 20000 && target.attempts < attempts + 2; t++) @(posedge eth_clk);
    host.queue_frame(ethernet(write_request(next_seq(), 32'h5804, 32'hDEAD_BEEF), dut_mac,
                              HOST_MAC, ETHERTYPE));
    expected_rx_dropped++;
    wait_eth(300);
    target.hold_after = -1;
    next_reply(got, reply);
    expect_reply(got, reply, number, OK, 32, "burst write with a frame arriving meanwhile");
    same = 1'b1;
    for (int i = 0; i < 32; i++)
      if (target.peek(32'h5800 + 4 * i) != values[i]) same = 1'b0;
    check(same, "burst values kept while another frame arrived");
    expect_silence(3000, "frame that arrived while the buffer was held");
    check_counters("counters after a frame arrived during a burst");
  endtask

  task automatic test_results();
    words_t records;
    int counts [5] = '{0, 1, 180, 181, 256};
    for (int i = 0; i < 5; i++) begin
      push_slot(16'(200 + i), 8'hF7, 8'h0A, counts[i], records);
      check_slot(16'(200 + i), 8'hF7, 8'h0A, records, $sformatf("slot of %0d records", counts[i]));
    end
    wait_eth(3000);
    check(results.size() == 0, "no extra result frames");
  endtask

  task automatic test_events();
    words_t records;
    words_t second;
    logic [63:0] data = 64'h0203_0010_0000_0004;
    detector_words.push_back('{kind: RESULT_EVENT, data: data});
    check_event(data, "single event");

    clear_log();
    push_slot(16'd300, 8'hFF, 8'h00, 2, records);
    detector_words.push_back('{kind: RESULT_EVENT, data: 64'h0100_012D_0000_00AB});
    push_slot(16'd301, 8'hFF, 8'h02, 0, second);
    check_slot(16'd300, 8'hFF, 8'h00, records, "slot before an event");
    check_event(64'h0100_012D_0000_00AB, "event between slots");
    check_slot(16'd301, 8'hFF, 8'h02, second, "slot after an event");
    check(log_type.size() == 3 && log_type[0] == 8'h90 && log_type[1] == 8'hB0
          && log_type[2] == 8'h90, "event keeps its place between slots");
  endtask

  task automatic test_priority();
    words_t first;
    words_t second;
    words_t third;
    bit got;
    bytes_t reply;
    int number;
    int attempts;
    bit same;

    // a reply that becomes ready during a result frame waits for the next result frame
    attempts = target.attempts;
    target.hold_after = attempts + 255;
    number = next_seq();
    host.queue_frame(ethernet(burst_read_request(number, 32'h1000, 256), dut_mac, HOST_MAC,
                              ETHERTYPE));
    expected_rx_frames++;
    for (int t = 0; t < 40000 && target.attempts < attempts + 255; t++) @(posedge eth_clk);
    check(target.attempts == attempts + 255, "burst read held before its last word");
    wait_eth(50);
    clear_log();
    push_slot(16'd400, 8'hFF, 8'h00, 180, first);
    push_slot(16'd401, 8'hFF, 8'h00, 180, second);
    for (int t = 0; t < 20000 && !host.in_frame; t++) @(posedge eth_clk);
    wait_eth(100);
    target.hold_after = -1;
    check_slot(16'd400, 8'hFF, 8'h00, first, "first result during a held reply");
    check_slot(16'd401, 8'hFF, 8'h00, second, "second result during a held reply");
    next_reply(got, reply);
    expect_reply(got, reply, number, OK, 256, "reply behind two result frames");
    check(log_type.size() == 3 && log_type[0] == 8'h90 && log_type[1] == 8'h90
          && log_type[2] == 8'h81, "result frames leave ahead of a waiting reply");
    if (log_gap.size() == 3)
      check(log_gap[1] == 12 && log_gap[2] == 12,
            $sformatf("frames back to back, gaps %0d and %0d", log_gap[1], log_gap[2]));

    // a result that becomes ready during a long reply follows it
    clear_log();
    number = next_seq();
    host.queue_frame(ethernet(burst_read_request(number, 32'h1000, 256), dut_mac, HOST_MAC,
                              ETHERTYPE));
    expected_rx_frames++;
    for (int t = 0; t < 40000 && !host.in_frame; t++) @(posedge eth_clk);
    wait_eth(20);
    push_slot(16'd402, 8'h33, 8'h00, 1, third);
    next_reply(got, reply);
    expect_reply(got, reply, number, OK, 256, "long reply with a result waiting");
    same = 1'b1;
    for (int i = 0; i < 256; i++)
      if (field32(reply, 12 + 4 * i) != target.peek(32'h1000 + 4 * i)) same = 1'b0;
    check(same, "long reply not cut by the result frame");
    check_slot(16'd402, 8'h33, 8'h00, third, "result after a long reply");
    check(log_type.size() == 2 && log_type[0] == 8'h81 && log_type[1] == 8'h90,
          "reply on the wire finishes first");
    if (log_gap.size() == 2)
      check(log_gap[1] == 12, $sformatf("result follows at the frame boundary, gap %0d",
                                        log_gap[1]));
  endtask

  task automatic test_eth_reset();
    bit got;
    bytes_t reply;
    words_t records;
    int number;
    int last_number;
    int attempts;
    int bad_before = bad_frames;
    int dropped_before = records_dropped;

    // cut a long reply on the wire
    number = next_seq();
    host.queue_frame(ethernet(burst_read_request(number, 32'h1000, 256), dut_mac, HOST_MAC,
                              ETHERTYPE));
    for (int t = 0; t < 40000 && !host.in_frame; t++) @(posedge eth_clk);
    wait_eth(300);
    last_number = number;

    @(posedge eth_clk);
    #1 eth_rst = 1'b1;
    wait_dp(4);
    check(eth_in_reset === 1'b1, "eth_in_reset follows the eth_clk reset");
    // the FIFO's write side closes one cycle after the flush flag arrives
    wait_dp(1);
    check(record_ready === 1'b0, "record FIFO refuses while eth_clk is in reset");
    push_slot(16'd500, 8'hFF, 8'h00, 20, records);
    wait_eth(64);
    check(detector_words.size() == 0 && records_dropped == dropped_before + 21,
          $sformatf("detector dropped %0d words during the reset", records_dropped - dropped_before));
    @(posedge eth_clk);
    #1 eth_rst = 1'b0;
    after_eth_reset();
    wait_eth(50);
    check(bad_frames == bad_before + 1, "reply cut by the reset never ends as a good frame");
    replies = {};

    attempts = target.attempts;
    number = next_seq();
    transact(write_request(number, 32'h600, 32'h6), got, reply);
    expect_reply(got, reply, number, RESET, 0, "write after the eth_clk reset");
    if (got) check(destination_of(reply) == BROADCAST, "stored destination cleared by the reset");
    transact(burst_read_request(last_number, 32'h1000, 256), got, reply);
    expect_reply(got, reply, last_number, RESET, 0, "repeat of the request cut by the reset");
    check(target.attempts == attempts, "nothing executed before resynchronize");

    resync("resynchronize after the eth_clk reset");
    single_write(32'h600, 32'h6, OK, "write after resynchronize");
    check(target.peek(32'h600) == 32'h6, "write after resynchronize executed");
    check_counters("counters after the eth_clk reset");
    push_slot(16'd501, 8'h0F, 8'h00, 3, records);
    check_slot(16'd501, 8'h0F, 8'h00, records, "result numbering restarts after the reset");
  endtask

  // first writes into the receive and command FIFOs after a reset
  int   rx_cycle = 0;
  int   rx_ready_since = -1;
  logic rx_ready_before = 1'b0;
  bit   rx_first_cycle_hit = 1'b0;
  int   eth_cycle = 0;
  int   command_ready_since = -1;
  logic command_ready_before = 1'b0;
  bit   command_first_cycle_hit = 1'b0;

  always @(posedge eth_rxc) begin
    rx_cycle++;
    if (dut.receive_fifo.wr_ready && !rx_ready_before) rx_ready_since = rx_cycle;
    rx_ready_before = dut.receive_fifo.wr_ready;
    if (dut.receive_fifo.wr_valid && dut.receive_fifo.wr_ready
        && dut.receive_fifo.wr_data[9:8] == 2'd1 && rx_cycle == rx_ready_since)
      rx_first_cycle_hit = 1'b1;
  end

  always @(posedge eth_clk) begin
    eth_cycle++;
    // the port takes the later of the FIFO and its own view of the dp_clk reset
    if (dut.command_fifo.wr_ready && !dut.dp_in_reset && !command_ready_before)
      command_ready_since = eth_cycle;
    command_ready_before = dut.command_fifo.wr_ready && !dut.dp_in_reset;
    if (dut.command_valid && dut.command_ready && eth_cycle == command_ready_since)
      command_first_cycle_hit = 1'b1;
  end

  // request frames that arrive across the end of a reset
  task automatic test_eth_reset_edge();
    int accepted = 0;
    int first_accepted = 1000;
    int last_lost = -1000;
    bit garbage = 1'b0;
    for (int offset = -40; offset <= 10; offset++) begin
      bit got;
      bytes_t reply;
      int number = next_seq();
      @(posedge eth_clk);
      #1 eth_rst = 1'b1;
      wait_eth(20);
      after_eth_reset();
      fork
        begin
          wait_eth(100 + offset);
          host.queue_frame(ethernet(resync_request(number), dut_mac, HOST_MAC, ETHERTYPE));
        end
        begin
          wait_eth(100);
          #1 eth_rst = 1'b0;
        end
      join
      next_reply(got, reply, 1000);
      if (got) begin
        accepted++;
        expected_rx_frames++;
        if (offset < first_accepted) first_accepted = offset;
        if (!reply_is(reply, number, OK, 0)) garbage = 1'b1;
      end else last_lost = offset;
      wait_eth(100);
    end
    $display("eth_clk reset edge: frames queued from %0d cycles after the release on are answered",
             first_accepted);
    check(!garbage, "every frame across an eth_clk reset is answered correctly or dropped");
    check(last_lost > -40 && first_accepted < 10,
          $sformatf("sweep crosses the eth_clk reset edge (%0d, %0d)", last_lost, first_accepted));
    check(first_accepted == last_lost + 1 && accepted == 10 - last_lost,
          "every frame after the first answered one is answered");
    check(rx_first_cycle_hit, "a frame entered the receive FIFO in its first cycle after a reset");
    resync("resynchronize after the reset sweep");
    check_counters("counters after the reset sweep");
  endtask

  task automatic test_dp_reset_edge();
    int done = 0;
    int refused = 0;
    int run = 0;
    bit wrong = 1'b0;
    // three phases of dp_clk against eth_clk, a third of a cycle apart
    for (int phase = 0; phase < 3; phase++)
      for (int offset = -110; offset <= -50; offset++) begin
        bit got;
        bytes_t reply;
        int number = next_seq();
        logic [31:0] address = 32'h3000 + 4 * run;
        int executed = target.executions;
        run++;
        @(posedge dp_clk);
        #1 dp_rst = 1'b1;
        wait_dp(10 + phase);
        fork
          begin
            wait_eth(150 + offset);
            host.queue_frame(ethernet(write_request(number, address, 32'(run)), dut_mac,
                                      HOST_MAC, ETHERTYPE));
            expected_rx_frames++;
          end
          begin
            wait_eth(150);
            #1 dp_rst = 1'b0;
          end
        join
        next_reply(got, reply, 4000);
        if (got && reply_is(reply, number, OK, 1) && target.executions == executed + 1
            && target.peek(address) == 32'(run))
          done++;
        else if (got && reply_is(reply, number, REFUSED, 0) && target.executions == executed
                 && target.peek(address) == target.unwritten(address))
          refused++;
        else begin
          wrong = 1'b1;
          $display("dp_clk reset edge offset %0d: got %0d status %0d", offset, got,
                   field8(reply, 1));
        end
      end
    $display("dp_clk reset edge: %0d executed, %0d refused", done, refused);
    check(!wrong, "requests across a dp_clk reset are executed once or refused");
    check(done > 0 && refused > 0, "sweep crosses the dp_clk reset edge");
    check(command_first_cycle_hit,
          "a command entered the command FIFO in its first cycle after a dp_clk reset");
  endtask

  initial begin
    wait_eth(30);
    test_start();
    test_single();
    test_bursts();
    test_duplicates();
    test_own_registers();
    test_burst_stop();
    test_format();
    test_receive_filter();
    test_dp_reset();
    test_results();
    test_events();
    test_priority();
    test_eth_reset();
    test_eth_reset_edge();
    test_dp_reset_edge();

    wait_eth(2000);
    check(bad_frames == 1, $sformatf("%0d transmitted frames failed their checks", bad_frames));
    check(strange_frames == 0, $sformatf("%0d frames of an unexpected kind", strange_frames));
    check(short_gaps == 0, $sformatf("%0d frames after a gap under 12 bytes", short_gaps));
    check(replies.size() == 0 && results.size() == 0 && events.size() == 0,
          "no frame left unaccounted for");
    check(target.protocol_errors == 0, "one register request outstanding at a time");
    report();
  end

  task automatic report();
    $display("%0d passed, %0d failed", passed, failed);
    testbench_done(failed);
  endtask

  initial begin
    #20ms;
    failed++;
    $display("FAIL: time-out");
    report();
  end
endmodule
