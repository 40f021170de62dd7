module tb_capture #(
  parameter int ROW_BITS = 12,
  parameter int WRAP_ONLY = 0,
  parameter int FULL_SIZE = 0
);
  timeunit 1ns;
  timeprecision 1ps;
  import pucch_pkg::*;

  localparam int PW = ROW_BITS + 11;
  localparam int RING = 1 << PW;
  localparam int SEQUENCE = 65536 * 14;

  // board delays: controller flop to device pin, device pin to controller flop
  localparam real OUT_DELAY = 4.0;
  localparam real IN_DELAY = 1.5;

  // register offsets
  localparam logic [15:0] CONTROL         = 16'h00;
  localparam logic [15:0] STATE           = 16'h04;
  localparam logic [15:0] ANTENNA_A       = 16'h08;
  localparam logic [15:0] ANTENNA_B       = 16'h0C;
  localparam logic [15:0] TRIGGER_MATCH   = 16'h10;
  localparam logic [15:0] POST_TRIGGER    = 16'h14;
  localparam logic [15:0] WRITE_POINTER   = 16'h18;
  localparam logic [15:0] TRIGGER_POINTER = 16'h1C;
  localparam logic [15:0] LAST_TAG        = 16'h20;
  localparam logic [15:0] READ_ADDRESS    = 16'h24;
  localparam logic [15:0] RECORDS         = 16'h28;
  localparam logic [15:0] MISSING         = 16'h2C;
  localparam logic [15:0] DAMAGED         = 16'h30;
  localparam logic [15:0] READ_DATA       = 16'h400;

  localparam int S_IDLE = 0;
  localparam int S_RECORDING = 1;
  localparam int S_TRIGGERED = 2;
  localparam int S_DONE = 3;

  localparam int GOOD = 0;
  localparam int FAILED = 1;
  localparam int ABSENT = 3;

  import "DPI-C" function void tb_report(int failures);

  int passed = 0;
  int failed = 0;
  bit running = 1'b1;

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endfunction

  // clocks
  real  dp_half = 6.6667;
  logic dp_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic sdram_clk;

  initial forever #(dp_half) dp_clk = running ? !dp_clk : dp_clk;
  initial forever #5.0 mem_clk = running ? !mem_clk : mem_clk;

  // the device clock is mem_clk_pin, half a cycle after mem_clk
  assign #(OUT_DELAY) sdram_clk = !mem_clk;

  longint dp_cycles = 0;
  always @(posedge dp_clk) dp_cycles <= dp_cycles + 1;

  logic dp_rst = 1'b1;
  logic mem_rst = 1'b1;

  // taps
  logic [LINKS-1:0]       tap_valid;
  logic [LINKS-1:0][35:0] tap_word;
  logic                   link_valid [LINKS];
  logic [35:0]            link_word [LINKS];

  always_comb
    for (int l = 0; l < LINKS; l++) begin
      tap_valid[l] = link_valid[l];
      tap_word[l] = link_word[l];
    end

  // register bus
  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_response_valid;
  logic [7:0]  reg_status;
  logic [31:0] reg_rdata;

  // pins
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_oe, sdram_dq_in;

  capture_controller #(
    .ROW_BITS(ROW_BITS)
  ) dut (
    .dp_clk,
    .dp_rst,
    .tap_valid,
    .tap_word,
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

  // board
  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_addr;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_controller;
  logic        pin_dq_driven;
  logic [31:0] device_dq;
  logic        device_oe;
  logic [31:0] pin_dq;

  assign #(OUT_DELAY) {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} =
                      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  assign #(OUT_DELAY) pin_ba = sdram_ba;
  assign #(OUT_DELAY) pin_addr = sdram_addr;
  assign #(OUT_DELAY) pin_dqm = sdram_dqm;
  assign #(OUT_DELAY) pin_dq_controller = sdram_dq_out;
  assign #(OUT_DELAY) pin_dq_driven = sdram_dq_oe[0];

  // an undriven bus reads as junk that no stored word matches
  assign pin_dq = pin_dq_driven ? pin_dq_controller : device_oe ? device_dq : 32'h5A5A_F00F;
  assign #(IN_DELAY) sdram_dq_in = pin_dq;

  sdram_model #(
    .ROW_BITS(ROW_BITS)
  ) device (
    .clk(sdram_clk),
    .cke(pin_cke),
    .cs_n(pin_cs_n),
    .ras_n(pin_ras_n),
    .cas_n(pin_cas_n),
    .we_n(pin_we_n),
    .ba(pin_ba),
    .addr(pin_addr),
    .dqm(pin_dqm),
    .dq_in(pin_dq_controller),
    .dq_in_driven(pin_dq_driven),
    .dq_out(device_dq),
    .dq_oe(device_oe)
  );

  // every output enable flop carries the same value
  int oe_split = 0;
  always @(posedge mem_clk)
    if (sdram_dq_oe != '0 && sdram_dq_oe != '1)
      oe_split++;

  // bus use at the device: write beats with their bytes enabled
  longint write_beats = 0;
  longint device_edges = 0;
  int     write_left = 0;
  always @(posedge sdram_clk) begin
    device_edges <= device_edges + 1;
    if ({pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} == 4'b0100) begin
      write_left <= 7;
      if (pin_dqm == 4'h0) write_beats <= write_beats + 1;
    end else if (write_left > 0) begin
      write_left <= write_left - 1;
      if (pin_dqm == 4'h0) write_beats <= write_beats + 1;
    end
  end

  // fill of the crossing FIFO and of the lanes
  int word_level_max = 0;
  int lane_level_max = 0;
  always @(posedge mem_clk)
    if (int'(dut.word_level) > word_level_max) word_level_max <= int'(dut.word_level);
  always @(posedge dp_clk) begin
    if (int'(dut.a_level) > lane_level_max) lane_level_max <= int'(dut.a_level);
    if (int'(dut.b_level) > lane_level_max) lane_level_max <= int'(dut.b_level);
  end

  // ------------------------------------------------------------------
  // link frames

  int  slot_first = 65534;
  int  frame_period = 2679;
  real symbol_time = 0.0;
  int  gap_percent = 3;
  int  n_rb_sent = 40;
  int  link_delay [LINKS];
  bit  link_on [LINKS];
  int  bad_sequence [LINKS];
  int  cut_at [LINKS];
  int  silent_from [LINKS];
  int  silent_to [LINKS];
  bit  links_run = 1'b0;
  int  links_active = 0;

  // header cycle of every frame by serial and link, and the frame in progress
  longint frame_begun [int];
  int     sending_serial [LINKS];
  int     sending_element [LINKS];

  function automatic logic [31:0] element_value(int link, int slot, int symbol, int element);
    logic [31:0] x;
    x = 32'(slot) * 32'h9E3779B1 + 32'(symbol) * 32'h7F4A7C15 + 32'(element) * 32'h2545F491 +
        32'(link) * 32'h61C88647;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    if (x == 32'd0) x = 32'd1;
    return x;
  endfunction

  task automatic send_frame(int link, int serial);
    int slot = serial / 14;
    int symbol = serial % 14;
    int elements = 48 * n_rb_sent;
    bit cut = serial == bad_sequence[link] && cut_at[link] >= 0;
    frame_begun[serial * LINKS + link] = dp_cycles;
    sending_serial[link] = serial;
    link_valid[link] <= 1'b1;
    link_word[link] <= {2'd1, 2'd0, 16'(slot), 4'(symbol), 2'(link), 6'(n_rb_sent), 4'd0};
    @(posedge dp_clk);
    for (int e = 0; e < elements; e++) begin
      if (cut && e == cut_at[link]) break;
      while ($urandom_range(99) < gap_percent) begin
        link_valid[link] <= 1'b0;
        @(posedge dp_clk);
      end
      link_valid[link] <= 1'b1;
      link_word[link] <= {2'd0, 2'd0, element_value(link, slot, symbol, e)};
      sending_element[link] = e;
      @(posedge dp_clk);
    end
    sending_element[link] = -1;
    link_valid[link] <= 1'b1;
    link_word[link] <= {(serial == bad_sequence[link]) ? 2'd3 : 2'd2, 34'd0};
    @(posedge dp_clk);
    link_valid[link] <= 1'b0;
  endtask

  // each link sends the same symbols, late by its own delay
  task automatic run_link(int link, int first_sequence);
    longint start;
    realtime begun;
    int serial = first_sequence;
    repeat (link_delay[link]) @(posedge dp_clk);
    start = dp_cycles;
    begun = $realtime;
    while (links_run) begin
      if (link_on[link] && !(serial >= silent_from[link] && serial < silent_to[link]))
        send_frame(link, serial % SEQUENCE);
      // with a symbol time the frames keep to their own time grid, whatever dp_clk does
      if (symbol_time > 0.0) begin
        while ($realtime < begun + real'(serial - first_sequence + 1) * symbol_time && links_run)
          @(posedge dp_clk);
      end else begin
        while (dp_cycles < start + longint'(frame_period) && links_run)
          @(posedge dp_clk);
        start = start + longint'(frame_period);
        if (dp_cycles > start) start = dp_cycles;
      end
      serial++;
    end
    links_active--;
  endtask

  int next_sequence;

  task automatic start_links();
    links_run = 1'b1;
    links_active = LINKS;
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int first = next_sequence;
      fork
        run_link(link, first);
      join_none
    end
  endtask

  task automatic stop_links();
    links_run = 1'b0;
    while (links_active != 0) @(posedge dp_clk);
    // symbol numbers keep increasing from one run to the next
    next_sequence = wrap_sequence(next_sequence + 200);
  endtask

  function automatic void default_links();
    for (int l = 0; l < LINKS; l++) begin
      link_on[l] = 1'b1;
      link_delay[l] = 0;
      bad_sequence[l] = -1;
      cut_at[l] = -1;
      silent_from[l] = -1;
      silent_to[l] = -1;
    end
    frame_period = 2679;
    symbol_time = 0.0;
    gap_percent = 3;
    n_rb_sent = 40;
  endfunction

  task automatic symbols(int count);
    repeat (count * frame_period) @(posedge dp_clk);
  endtask

  // ------------------------------------------------------------------
  // register access

  // Inputs change and outputs are read at the falling edge, where every DUT
  // output is settled; a request taken at a falling edge with ready high is
  // transferred at the next rising edge.
  realtime taken_at;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value);
    int cycles = 0;
    @(negedge dp_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = data;
    while (!reg_ready) @(negedge dp_clk);
    @(posedge dp_clk);
    taken_at = $realtime;
    @(negedge dp_clk);
    reg_valid = 1'b0;
    while (!reg_response_valid && cycles < 200000) begin
      @(negedge dp_clk);
      cycles++;
    end
    status = reg_response_valid ? reg_status : 8'hFF;
    value = reg_rdata;
    if (!reg_response_valid)
      $display("FAIL %0t: no response at %h", $realtime, address);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [7:0] expected, string what);
    logic [7:0] status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    check(status == expected, $sformatf("%s: write %h status %0d, expected %0d", what, address, status, expected));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(1'b0, address, 32'd0, status, value);
    if (status != STATUS_OK) begin
      failed++;
      $display("FAIL %0t: read %h status %0d", $realtime, address, status);
    end
  endtask

  function automatic int state_of(logic [31:0] word);
    return int'(word[1:0]);
  endfunction

  task automatic wait_state(int wanted, int limit_us, string what);
    logic [31:0] word;
    realtime limit = $realtime + real'(limit_us) * 1000.0;
    read_register(STATE, word);
    while (state_of(word) != wanted && $realtime < limit) begin
      repeat (200) @(posedge dp_clk);
      read_register(STATE, word);
    end
    check(state_of(word) == wanted, $sformatf("%s: state %0d, expected %0d", what, state_of(word), wanted));
  endtask

  task automatic wait_ready(int limit_us, string what);
    logic [31:0] word;
    realtime limit = $realtime + real'(limit_us) * 1000.0;
    read_register(STATE, word);
    while (!word[8] && $realtime < limit) begin
      repeat (200) @(posedge dp_clk);
      read_register(STATE, word);
    end
    check(word[8], $sformatf("%s: memory not ready", what));
  endtask

  // ------------------------------------------------------------------
  // capture contents, read through the model's array

  function automatic int wrap(longint address);
    return int'(((address % RING) + RING) % RING);
  endfunction

  function automatic logic [31:0] stored(int address);
    int bank = (address >> 3) & 3;
    int row = address >> 11;
    int column = (((address >> 5) & 63) << 3) | (address & 7);
    return device.peek(bank, row, column);
  endfunction

  typedef struct {
    int address;
    int serial;
    int n_rb;
    int status_a;
    int status_b;
  } record_t;

  record_t records [$];
  int parse_errors;

  int link_a, index_a, link_b, index_b;

  // elements of one antenna: all as sent, a sent prefix then zeros, or zeros
  function automatic int check_elements(int start, int lane, int count, int link, int index,
                                        int serial, int status);
    int prefix = 0;
    bit zeros = 1'b0;
    int errors = 0;
    for (int k = 0; k < count; k++) begin
      logic [31:0] word = stored(wrap(start + 2 * k + lane));
      logic [31:0] sent = element_value(link, serial / 14, serial % 14, 4 * k + index);
      if (!zeros && status != ABSENT && word == sent) begin
        prefix++;
      end else begin
        zeros = 1'b1;
        if (word != 32'd0) errors++;
      end
    end
    if (status == GOOD && prefix != count) errors++;
    if (status == ABSENT && prefix != 0) errors++;
    return errors;
  endfunction

  // walk back from the last tag; the first word kept is the oldest
  task automatic parse(int last_tag, int write_pointer, bit wrapped, bit consecutive);
    int p = last_tag;
    int oldest = wrapped ? write_pointer : 0;
    int age = wrap(last_tag - oldest);
    int previous = -1;
    records.delete();
    parse_errors = 0;
    while (1) begin
      logic [31:0] tag = stored(p);
      record_t r;
      int words;
      r.address = p;
      r.serial = int'(tag[31:16]) * 14 + int'(tag[15:12]);
      r.n_rb = int'(tag[11:6]);
      r.status_a = int'(tag[5:4]);
      r.status_b = int'(tag[3:2]);
      words = 24 * r.n_rb;
      if (tag[1:0] != 2'b00 || tag[15:12] > 4'd13 || r.n_rb == 0) begin
        parse_errors++;
        $display("FAIL %0t: word %h at %0d is no tag", $realtime, tag, p);
        break;
      end
      if (age < words) begin
        // a record cut by the oldest end of the ring, or a bad start
        if (!wrapped) begin
          parse_errors++;
          $display("FAIL %0t: record at %0d runs past the start", $realtime, p);
        end
        break;
      end
      if (consecutive && previous >= 0 && wrap_sequence(previous - 1) != r.serial) begin
        parse_errors++;
        $display("FAIL %0t: record %0d follows %0d", $realtime, r.serial, previous);
      end
      parse_errors += check_elements(p - words, 0, 12 * r.n_rb, link_a, index_a, r.serial, r.status_a);
      parse_errors += check_elements(p - words, 1, 12 * r.n_rb, link_b, index_b, r.serial, r.status_b);
      records.push_front(r);
      previous = r.serial;
      if (age == words) break;
      age = age - words - 1;
      p = wrap(p - words - 1);
    end
    if (!wrapped && records.size() > 0 && wrap(records[0].address - 24 * records[0].n_rb) != 0) begin
      parse_errors++;
      $display("FAIL %0t: the first record does not start at 0", $realtime);
    end
  endtask

  function automatic int wrap_sequence(int serial);
    return ((serial % SEQUENCE) + SEQUENCE) % SEQUENCE;
  endfunction

  task automatic select(int la, int ia, int lb, int ib);
    link_a = la;
    index_a = ia;
    link_b = lb;
    index_b = ib;
    write_register(ANTENNA_A, 32'(la << 4 | ia), STATUS_OK, "antenna A");
    write_register(ANTENNA_B, 32'(lb << 4 | ib), STATUS_OK, "antenna B");
  endtask

  // words after the last tag belong to the next symbol
  task automatic check_tail(int last_tag, int write_pointer);
    int count = wrap(write_pointer - last_tag - 1);
    int serial;
    int errors = 0;
    if (records.size() == 0) begin
      check(1'b0, "no record before the tail");
      return;
    end
    serial = wrap_sequence(records[records.size() - 1].serial + 1);
    for (int i = 0; i < count; i++) begin
      int k = i / 2;
      logic [31:0] sent = (i % 2 == 0) ? element_value(link_a, serial / 14, serial % 14, 4 * k + index_a)
                                       : element_value(link_b, serial / 14, serial % 14, 4 * k + index_b);
      if (stored(wrap(last_tag + 1 + i)) != sent) errors++;
    end
    check(errors == 0, $sformatf("%0d of %0d words after the last tag differ", errors, count));
  endtask

  // readout through the registers against the array, in bursts over the window
  task automatic readout(int start, int count, string what);
    logic [31:0] value;
    int errors = 0;
    realtime begun;
    write_register(READ_ADDRESS, 32'(start), STATUS_OK, what);
    begun = $realtime;
    for (int i = 0; i < count; i++) begin
      read_register(READ_DATA + 16'(4 * (i % 256)), value);
      if (value != stored(wrap(start + i))) begin
        errors++;
        if (errors <= 3)
          $display("readout %0d: %h, stored %h", wrap(start + i), value, stored(wrap(start + i)));
      end
    end
    $display("readout: %0d words in %.1f us", count, ($realtime - begun) / 1000.0);
    read_register(READ_ADDRESS, value);
    check(int'(value) == wrap(start + count), $sformatf("%s: read address %0d after the readout", what, value));
    check(errors == 0, $sformatf("%s: %0d of %0d words read back differ", what, errors, count));
  endtask

  task automatic summary(output int write_pointer, output int trigger_pointer, output int last_tag,
                         output int records_written, output int missing, output int damaged,
                         output bit wrapped);
    logic [31:0] value;
    read_register(WRITE_POINTER, value);
    write_pointer = int'(value);
    read_register(TRIGGER_POINTER, value);
    trigger_pointer = int'(value);
    read_register(LAST_TAG, value);
    last_tag = int'(value);
    read_register(RECORDS, value);
    records_written = int'(value);
    read_register(MISSING, value);
    missing = int'(value);
    read_register(DAMAGED, value);
    damaged = int'(value);
    read_register(STATE, value);
    wrapped = value[4];
  endtask

  function automatic int count_status(int which, int status);
    int n = 0;
    foreach (records[i])
      if ((which == 0 ? records[i].status_a : records[i].status_b) == status) n++;
    return n;
  endfunction

  function automatic int find_record(int serial);
    foreach (records[i])
      if (records[i].serial == serial) return i;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // tests

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] status;
    access(1'b0, 16'h34, 0, status, value);
    check(status == STATUS_ADDRESS, "unknown address");
    access(1'b0, 16'h800, 0, status, value);
    check(status == STATUS_ADDRESS, "address above the data window");
    access(1'b0, 16'h0006, 0, status, value);
    check(status == STATUS_ADDRESS, "unaligned address");
    access(1'b0, 16'h1008, 0, status, value);
    check(status == STATUS_ADDRESS, "address above the block");
    write_register(STATE, 32'd0, STATUS_ADDRESS, "write to STATE");
    write_register(READ_DATA, 32'd0, STATUS_ADDRESS, "write to READ_DATA");
    write_register(READ_DATA + 16'h3FC, 32'd0, STATUS_ADDRESS, "write to the end of the data window");
    access(1'b0, CONTROL, 0, status, value);
    check(status == STATUS_OK && value == 32'd0, "CONTROL reads as zero");
    read_register(ANTENNA_B, value);
    check(value == 32'h0000_0001, $sformatf("ANTENNA_B after reset %h", value));
    read_register(POST_TRIGGER, value);
    check(int'(value) == RING / 2, $sformatf("POST_TRIGGER after reset %0d", value));
    write_register(TRIGGER_MATCH, 32'h0305_1234, STATUS_OK, "trigger match");
    read_register(TRIGGER_MATCH, value);
    check(value == 32'h0305_1234, $sformatf("TRIGGER_MATCH read back %h", value));
    write_register(TRIGGER_MATCH, 32'd0, STATUS_OK, "trigger match");
  endtask

  // realistic rate, skewed links, register trigger, slot number wrap
  task automatic test_register_trigger();
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    logic [31:0] value;
    logic [7:0] status;
    $display("capture with a register trigger");
    default_links();
    link_delay[2] = 1600;
    link_delay[1] = 300;
    select(0, 1, 2, 3);
    write_register(POST_TRIGGER, 32'd5000, STATUS_OK, "post count");
    start_links();
    symbols(1);
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    symbols(6);

    // refused while recording
    access(1'b0, READ_DATA, 0, status, value);
    check(status == STATUS_REFUSED, "READ_DATA while recording");
    write_register(READ_ADDRESS, 32'd16, STATUS_REFUSED, "READ_ADDRESS while recording");
    write_register(ANTENNA_A, 32'h12, STATUS_REFUSED, "ANTENNA_A while recording");
    write_register(POST_TRIGGER, 32'd7, STATUS_REFUSED, "POST_TRIGGER while recording");
    write_register(CONTROL, 32'h1, STATUS_REFUSED, "arm while recording");
    read_register(STATE, value);
    check(state_of(value) == S_RECORDING, "recording after arm");

    symbols(6);
    write_register(CONTROL, 32'h2, STATUS_OK, "trigger");
    wait_state(S_DONE, 2000, "register trigger");
    stop_links();

    summary(wp, tp, tag, written, missing, damaged, wrapped);
    check(wrap(wp - tp - 1) == 5000, $sformatf("write pointer %0d, trigger pointer %0d", wp, tp));
    check(!wrapped, "no wrap");
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0, $sformatf("%0d errors in the records", parse_errors));
    check(records.size() == written, $sformatf("%0d records found, %0d written", records.size(), written));
    check(records.size() >= 12, $sformatf("%0d records", records.size()));
    check(missing == 0 && damaged == 0, $sformatf("missing %0d, damaged %0d", missing, damaged));
    check(count_status(0, GOOD) == records.size() && count_status(1, GOOD) == records.size(), "all frames good");
    check(records[0].serial / 14 >= 65534 || records[records.size() - 1].serial / 14 < 10,
          "slot numbers wrap inside the capture");
    check_tail(tag, wp);

    readout(wrap(tp - 40), 300, "readout around the trigger");
    readout(5, 20, "readout from an unaligned start");
    readout(0, 40, "readout from the start");
  endtask

  // header match and damaged frames
  task automatic test_frame_triggers();
    int wp, tp, tag, written, missing, damaged, i, bad, cut;
    bit wrapped;
    logic [31:0] word;
    int target = wrap_sequence(next_sequence + 9);
    $display("capture with a header trigger");
    default_links();
    link_delay[3] = 900;
    select(1, 0, 3, 2);
    write_register(POST_TRIGGER, 32'd3000, STATUS_OK, "post count");
    write_register(TRIGGER_MATCH, 32'h0100_0000 | 32'((target % 14) << 16) | 32'((target / 14) % 65536),
                   STATUS_OK, "trigger on slot and symbol");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    wait_state(S_DONE, 2000, "header trigger");
    stop_links();
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    word = stored(tp);
    check(int'(word[31:16]) * 14 + int'(word[15:12]) == target,
          $sformatf("trigger word %h is the tag of %0d", word, target));
    check(wrap(wp - tp - 1) == 3000, "post-trigger count after a header trigger");
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0, $sformatf("%0d errors in the records", parse_errors));

    // a CRC failure on B's link, then a cut frame on A's link
    $display("capture with a damaged-frame trigger");
    default_links();
    link_delay[3] = 900;
    bad = wrap_sequence(next_sequence + 6);
    cut = wrap_sequence(next_sequence + 8);
    bad_sequence[3] = bad;
    bad_sequence[1] = cut;
    cut_at[1] = 1000;
    write_register(POST_TRIGGER, 32'd4000, STATUS_OK, "post count");
    write_register(TRIGGER_MATCH, 32'h0200_0000, STATUS_OK, "trigger on a damaged frame");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    wait_state(S_DONE, 2000, "damage trigger");
    stop_links();
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0, $sformatf("%0d errors in the records", parse_errors));
    i = find_record(bad);
    check(i >= 0 && records[i].address == tp, "trigger at the record of the failed frame");
    check(i >= 0 && records[i].status_a == GOOD && records[i].status_b == FAILED, "failed frame status");
    i = find_record(cut);
    check(i >= 0 && records[i].status_a == FAILED && records[i].status_b == GOOD, "cut frame status");
    check(damaged == 2 && count_status(0, FAILED) + count_status(1, FAILED) == 2,
          $sformatf("%0d damaged records", damaged));
  endtask

  // one link falls silent: its antenna is recorded as missing
  task automatic test_missing_partner();
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    int quiet_first, quiet_last;
    $display("capture with a silent link");
    default_links();
    link_delay[2] = 500;
    quiet_first = next_sequence + 4;
    quiet_last = next_sequence + 7;
    silent_from[2] = quiet_first;
    silent_to[2] = quiet_last + 1;
    select(0, 2, 2, 0);
    write_register(TRIGGER_MATCH, 32'd0, STATUS_OK, "no frame trigger");
    write_register(POST_TRIGGER, 32'd100, STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    symbols(14);
    write_register(CONTROL, 32'h2, STATUS_OK, "trigger");
    wait_state(S_DONE, 2000, "trigger with a silent link");
    stop_links();
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0, $sformatf("%0d errors in the records", parse_errors));
    check(missing == quiet_last - quiet_first + 1 && count_status(1, ABSENT) == missing,
          $sformatf("%0d records without B", missing));
    check(count_status(0, ABSENT) == 0 && damaged == 0, "A always present");
  endtask

  // a reset of mem_clk in mid-capture, and accesses at the edges of resets
  task automatic test_resets();
    logic [31:0] value;
    logic [7:0] status;
    realtime released;
    realtime mem_released;
    realtime dp_released;
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    $display("mem_clk reset in mid-capture");
    default_links();
    select(3, 3, 0, 0);
    write_register(POST_TRIGGER, 32'd200, STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    symbols(3);
    @(posedge mem_clk);
    mem_rst <= 1'b1;
    fork
      begin
        repeat (16) @(posedge mem_clk);
        mem_rst <= 1'b0;
        mem_released = $realtime;
      end
      begin
        repeat (3) @(posedge dp_clk);
        access(1'b0, STATE, 0, status, value);
        check(status == STATUS_REFUSED, $sformatf("access during the reset: status %0d", status));
      end
    join
    // a request seen by the bridge at the first dp_clk edge after the release
    access(1'b1, READ_ADDRESS, 32'h1234, status, value);
    check(taken_at - mem_released < 2.0 * dp_half + 0.01,
          "request taken at the first rising edge after the mem_clk reset");
    check(status == STATUS_REFUSED, $sformatf("access in the first cycle after the reset: status %0d", status));
    repeat (10) @(posedge dp_clk);
    read_register(READ_ADDRESS, value);
    check(value == 32'd0, "refused access not executed");
    read_register(STATE, value);
    check(state_of(value) == S_IDLE, "capture aborted by the reset");
    released = $realtime;
    wait_ready(100, "after the mem_clk reset");

    // a reset that meets a request waiting for readout data
    write_register(READ_ADDRESS, 32'd64, STATUS_OK, "read address before a reset");
    fork
      begin
        access(1'b0, READ_DATA, 0, status, value);
        check(status == STATUS_REFUSED, $sformatf("request in flight across a reset: status %0d", status));
      end
      begin
        repeat (4) @(posedge dp_clk);
        @(posedge mem_clk);
        mem_rst <= 1'b1;
        repeat (16) @(posedge mem_clk);
        mem_rst <= 1'b0;
      end
    join
    repeat (10) @(posedge dp_clk);
    read_register(READ_ADDRESS, value);
    check(value == 32'd0, $sformatf("READ_ADDRESS %0d after the second reset", value));
    wait_ready(100, "after the second mem_clk reset");
    check($realtime - released < 20000.0, "no power-up wait after a reset");

    // the controller records again after the reset
    select(3, 3, 0, 0);
    write_register(POST_TRIGGER, 32'd200, STATUS_OK, "post count after the reset");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm after the reset");
    symbols(4);
    write_register(CONTROL, 32'h2, STATUS_OK, "trigger after the reset");
    wait_state(S_DONE, 2000, "capture after the reset");
    stop_links();
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0 && records.size() >= 2,
          $sformatf("%0d errors in %0d records after the reset", parse_errors, records.size()));

    // an abort keeps the pointers and allows readout
    write_register(CONTROL, 32'h1, STATUS_OK, "arm before abort");
    start_links();
    symbols(2);
    write_register(CONTROL, 32'h4, STATUS_OK, "abort");
    read_register(STATE, value);
    check(state_of(value) == S_IDLE, "idle after abort");
    stop_links();
    readout(0, 16, "readout after abort");

    $display("dp_clk reset");
    @(posedge dp_clk);
    dp_rst <= 1'b1;
    repeat (16) @(posedge dp_clk);
    // released at a rising edge, so the request is up for the next one
    dp_rst <= 1'b0;
    dp_released = $realtime;
    access(1'b1, ANTENNA_A, 32'h21, status, value);
    check(taken_at - dp_released < 2.0 * dp_half + 0.01,
          "request taken at the first rising edge after the dp_clk reset");
    check(status == STATUS_OK, $sformatf("first access after the dp_clk reset: status %0d", status));
    read_register(ANTENNA_A, value);
    check(value == 32'h21, $sformatf("ANTENNA_A %h after the first access", value));
  endtask

  // a record of antenna A alone, word by word
  function automatic logic [31:0] lone_word(int serial, int offset);
    int slot = (serial / 14) % 65536;
    int symbol = serial % 14;
    if (offset == 960)
      return {16'(slot), 4'(symbol), 6'd40, 2'd0, 2'd3, 2'b00};
    if (offset % 2 == 1)
      return 32'd0;
    return element_value(link_a, slot, symbol, 4 * (offset / 2) + index_a);
  endfunction

  // Antenna B's link sends nothing for the first 10 symbols. A is recorded
  // alone once the window after the arm has passed, and the frames of A that
  // wait in its lane when B returns are recorded alone too, not dropped.
  task automatic test_link_down();
    localparam int WINDOW = 2900;
    localparam int SILENT = 10;
    localparam int POST = 961 * 16 + 300;
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    longint armed;
    int first, serial, due, errors, lone;
    logic [31:0] value;
    $display("capture with antenna B's link down");
    default_links();
    link_delay[3] = 800;
    first = next_sequence;
    silent_from[3] = first;
    silent_to[3] = first + SILENT;
    select(1, 3, 3, 1);
    write_register(TRIGGER_MATCH, 32'h0200_0000, STATUS_OK, "trigger on a tag that is not good");
    write_register(POST_TRIGGER, 32'(POST), STATUS_OK, "post count");
    start_links();
    repeat (1500) @(posedge dp_clk);
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    armed = dp_cycles;
    wait_state(S_DONE, 2000, "link down");
    stop_links();

    // The arm reaches the lanes within a few cycles of its response, so the window
    // is stretched by 64 cycles to avoid flagging a frame that may be dropped.
    serial = first;
    while (frame_begun.exists(serial * LINKS + 1) && frame_begun[serial * LINKS + 1] <= armed + WINDOW + 64)
      serial = wrap_sequence(serial + 1);
    due = serial;

    summary(wp, tp, tag, written, missing, damaged, wrapped);
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0 && written > 0 && records.size() == written,
          $sformatf("link down: %0d errors in %0d of %0d records", parse_errors, records.size(), written));
    lone = 0;
    errors = 0;
    foreach (records[i]) begin
      bit silent = wrap_sequence(records[i].serial - first) < SILENT;
      if (silent) lone++;
      if (records[i].status_a != GOOD || records[i].status_b != (silent ? ABSENT : GOOD)) errors++;
    end
    check(records.size() > 0 && errors == 0, $sformatf("link down: %0d records with a wrong status", errors));
    check(written == 17 && lone >= SILENT - 3 && missing == lone && damaged == 0,
          $sformatf("link down: RECORDS %0d, PARTNER_MISSING %0d for %0d lone records, DAMAGED %0d", written,
                    missing, lone, damaged));
    check(records.size() > 0 && records[0].address == tp && tp == 960 && wrap(wp - tp - 1) == POST,
          $sformatf("link down: trigger pointer %0d, write pointer %0d", tp, wp));
    check(records.size() > 0 && wrap_sequence(records[0].serial - first) <= wrap_sequence(due - first),
          $sformatf("link down: first record of serial %0d, due by %0d",
                    records.size() > 0 ? records[0].serial : -1, due));

    // the first record through the register port
    errors = 0;
    if (records.size() > 0) begin
      write_register(READ_ADDRESS, 32'd0, STATUS_OK, "read address");
      for (int i = 0; i < 961; i++) begin
        read_register(READ_DATA + 16'(4 * (i % 256)), value);
        if (value != lone_word(records[0].serial, i)) errors++;
      end
    end
    check(records.size() > 0 && errors == 0,
          $sformatf("link down: %0d of 961 words of the first record read back differ", errors));
  endtask

  // a dp_clk reset while the later link is halfway through its frame, so in
  // the middle of a record
  task automatic reset_in_record(int link, output int cut_serial);
    while (!(sending_element[link] >= 900 && sending_element[link] < 1000)) @(posedge dp_clk);
    cut_serial = sending_serial[link];
    @(posedge dp_clk);
    dp_rst <= 1'b1;
    repeat (16) @(posedge dp_clk);
    dp_rst <= 1'b0;
  endtask

  task automatic check_stopped(string what, int cut_serial, int records_before, int trigger_before);
    int wp, tp, tag, written, missing, damaged;
    int wp_later, tp_later, tag_later, written_later, missing_later, damaged_later;
    bit wrapped, wrapped_later;
    logic [31:0] value;
    read_register(STATE, value);
    check(state_of(value) == S_DONE, $sformatf("%s: state %0d after the dp_clk reset", what, state_of(value)));
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    $display("%s: %0d records, %0d words after LAST_TAG", what, written, wp - tag - 1);
    check(written >= records_before && written > 0 && tag > 0 && wp > tag,
          $sformatf("%s: RECORDS %0d (%0d before), LAST_TAG %0d, WRITE_POINTER %0d after the reset", what,
                    written, records_before, tag, wp));
    if (trigger_before >= 0)
      check(tp == trigger_before, $sformatf("%s: TRIGGER_POINTER %0d, %0d before the reset", what, tp,
                                            trigger_before));

    // the links go on sending, and nothing more may be counted
    symbols(3);
    summary(wp_later, tp_later, tag_later, written_later, missing_later, damaged_later, wrapped_later);
    check(wp_later == wp && tp_later == tp && tag_later == tag && written_later == written &&
          missing_later == missing && damaged_later == damaged && wrapped_later == wrapped,
          $sformatf("%s: RECORDS %0d then %0d, WRITE_POINTER %0d then %0d after the reset", what, written,
                    written_later, wp, wp_later));

    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0 && records.size() == written && missing == 0 && damaged == 0,
          $sformatf("%s: %0d errors in %0d of %0d records", what, parse_errors, records.size(), written));
    check(records.size() > 0 && records[records.size() - 1].serial == wrap_sequence(cut_serial - 1),
          $sformatf("%s: last record of serial %0d, the reset cut %0d", what,
                    records.size() > 0 ? records[records.size() - 1].serial : -1, cut_serial));
  endtask

  // a dp_clk reset in mid-record stops the capture as an abort does
  task automatic test_reset_in_record();
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    int cut_serial;
    logic [31:0] value;
    $display("dp_clk reset while recording");
    default_links();
    link_delay[2] = 800;
    select(0, 1, 2, 2);
    write_register(TRIGGER_MATCH, 32'd0, STATUS_OK, "no frame trigger");
    write_register(POST_TRIGGER, 32'd1000, STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    symbols(5);
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    reset_in_record(2, cut_serial);
    check_stopped("reset while recording", cut_serial, written, -1);
    stop_links();

    $display("dp_clk reset while triggered");
    write_register(POST_TRIGGER, 32'd500000, STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm after the reset");
    start_links();
    symbols(3);
    write_register(CONTROL, 32'h2, STATUS_OK, "trigger");
    symbols(2);
    read_register(STATE, value);
    check(state_of(value) == S_TRIGGERED, $sformatf("triggered before the reset: state %0d", state_of(value)));
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    reset_in_record(2, cut_serial);
    check_stopped("reset while triggered", cut_serial, written, tp);
    stop_links();
  endtask

  // two antennas at the full rate for three slots
  task automatic test_bandwidth();
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    longint beats, edges;
    real load;
    $display("two antennas at the full rate");
    default_links();
    link_delay[1] = 2100;
    link_delay[2] = 700;
    select(1, 3, 2, 1);
    write_register(POST_TRIGGER, 32'd1000, STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    symbols(2);
    word_level_max = 0;
    lane_level_max = 0;
    beats = write_beats;
    edges = device_edges;
    symbols(42);
    beats = write_beats - beats;
    edges = device_edges - edges;
    write_register(CONTROL, 32'h2, STATUS_OK, "trigger");
    wait_state(S_DONE, 2000, "full rate");
    stop_links();
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    parse(tag, wp, wrapped, 1'b1);
    load = real'(beats) / real'(edges);
    $display("full rate: %0d words in %0d memory cycles (%.1f%% of the bus), %0d refreshes in all",
             beats, edges, 100.0 * load, device.refreshes);
    $display("full rate: crossing FIFO at most %0d words, lanes at most %0d", word_level_max, lane_level_max);
    check(parse_errors == 0 && missing == 0 && damaged == 0,
          $sformatf("full rate: %0d errors, %0d missing, %0d damaged", parse_errors, missing, damaged));
    check(records.size() >= 44, $sformatf("full rate: %0d records", records.size()));
    // 2 x 13.44 M elements and 28,000 tags per second
    check(load > 0.26 && load < 0.28, $sformatf("full rate: bus load %.3f", load));
    check(word_level_max < 256, "full rate: crossing FIFO never half full");
  endtask

  // the memory as the bottleneck: elements arrive faster than it can write
  task automatic test_saturation();
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    longint beats, edges;
    real efficiency;
    logic [31:0] value;
    $display("saturated write");
    default_links();
    frame_period = 1;
    gap_percent = 0;
    dp_half = 2.0;
    select(0, 0, 0, 1);
    write_register(POST_TRIGGER, 32'(RING - 1), STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    repeat (20000) @(posedge dp_clk);
    word_level_max = 0;
    beats = write_beats;
    edges = device_edges;
    repeat (100000) @(posedge dp_clk);
    beats = write_beats - beats;
    edges = device_edges - edges;
    efficiency = real'(beats) / real'(edges);
    $display("saturated: %0d words in %0d memory cycles, efficiency %.2f%%", beats, edges, 100.0 * efficiency);
    check(efficiency > 0.95, $sformatf("write efficiency %.3f", efficiency));
    check(word_level_max > 400, "saturated: crossing FIFO full");
    write_register(CONTROL, 32'h4, STATUS_OK, "abort");
    stop_links();
    dp_half = 6.6667;
    read_register(STATE, value);
    check(state_of(value) == S_IDLE, "idle after the saturated run");

    // lanes overflow here, so records may be incomplete, but never wrong
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    parse(tag, wp, wrapped, 1'b0);
    check(parse_errors == 0 && records.size() == written,
          $sformatf("saturated: %0d errors in %0d of %0d records", parse_errors, records.size(), written));
    $display("saturated: %0d records, %0d damaged, %0d with a partner missing", written, damaged, missing);
  endtask

  // the ring wraps: records are kept across the end of the memory
  task automatic test_wrap();
    int wp, tp, tag, written, missing, damaged;
    bit wrapped;
    $display("ring wrap");
    default_links();
    frame_period = 2 * 48 * 40 + 40;
    gap_percent = 0;
    dp_half = 2.0;
    select(2, 1, 2, 2);
    write_register(POST_TRIGGER, 32'(RING / 3), STATUS_OK, "post count");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    start_links();
    repeat ((RING / 961 + 3) * frame_period) @(posedge dp_clk);
    write_register(CONTROL, 32'h2, STATUS_OK, "trigger");
    wait_state(S_DONE, 200000, "wrap");
    stop_links();
    dp_half = 6.6667;
    summary(wp, tp, tag, written, missing, damaged, wrapped);
    check(wrapped, "wrapped flag");
    check(wrap(wp - tp - 1) == RING / 3, "post-trigger count across the wrap");
    parse(tag, wp, wrapped, 1'b1);
    check(parse_errors == 0, $sformatf("%0d errors in the records", parse_errors));
    check(records.size() >= RING / 961 - 2 && records.size() < written,
          $sformatf("%0d records kept of %0d", records.size(), written));
    readout(RING - 100, 200, "readout across the end of the ring");
    readout(wp, 50, "readout from the oldest word");
  endtask

  // the word the links' frames put at this offset of the record of a serial
  function automatic logic [31:0] expected_word(int serial, int offset);
    int slot = (serial / 14) % 65536;
    int symbol = serial % 14;
    if (offset == 960)
      return {16'(slot), 4'(symbol), 6'd40, 2'd0, 2'd0, 2'b00};
    if (offset % 2 == 0)
      return element_value(link_a, slot, symbol, 4 * (offset / 2) + index_a);
    return element_value(link_b, slot, symbol, 4 * (offset / 2) + index_b);
  endfunction

  // records through the register port against what the links sent
  task automatic read_records(int address, int serial, int count, string what);
    logic [31:0] value;
    int words = 961 * count;
    int errors = 0;
    realtime begun = $realtime;
    write_register(READ_ADDRESS, 32'(address), STATUS_OK, what);
    for (int i = 0; i < words; i++) begin
      logic [31:0] expected = expected_word(wrap_sequence(serial + i / 961), i % 961);
      read_register(READ_DATA + 16'(4 * (i % 256)), value);
      if (value != expected) begin
        errors++;
        if (errors <= 3)
          $display("full size: %s word %0d at %0d reads %h, sent %h", what, i, wrap(address + i), value,
                   expected);
      end
    end
    $display("full size: %s, %0d words from %0d to %0d read in %.2f ms, %0d differ", what, words, address,
             wrap(address + words - 1), ($realtime - begun) / 1.0e6, errors);
    check(errors == 0, $sformatf("%s: %0d of %0d words read back differ", what, errors, words));
  endtask

  // 623 slots of two antennas at 28,000 symbols/s, recorded until the ring
  // has wrapped, then the oldest and newest whole slots read back
  task automatic test_full_size();
    localparam int SLOTS = 623;
    localparam int RECORD = 961;
    localparam int POST = 100;
    int first_serial = next_sequence;
    int last_serial = first_serial + (SLOTS + 1) * 14 - 1;
    int trigger_serial = wrap_sequence(last_serial);
    int wp, tp, tag, written, missing, damaged;
    int kept_first, straddle;
    bit wrapped;
    logic [31:0] value, state_word;
    longint beats_first, edges_first, refreshes_first, activates_first;
    longint beats_last, edges_last, refreshes_last, activates_last;
    int pointer = 0, pointer_before = -1, pointer_after = -1;
    bit wrap_before = 1'b0, wrap_after = 1'b0;
    realtime time_before, time_after, limit;
    real load, refresh_share, activate_share;

    $display("full size: %0d slots of 14 symbols at 28,000 symbols/s, 40 RBs, slots %0d to %0d", SLOTS + 1,
             first_serial / 14, (last_serial / 14) % 65536);
    default_links();
    symbol_time = 1.0e9 / 28000.0;
    link_delay[0] = 400;
    link_delay[1] = 0;
    link_delay[2] = 1100;
    link_delay[3] = 2000;
    select(1, 2, 2, 1);
    write_register(POST_TRIGGER, 32'(POST), STATUS_OK, "post count");
    write_register(TRIGGER_MATCH, 32'h0100_0000 | 32'((trigger_serial % 14) << 16) |
                   32'(trigger_serial / 14), STATUS_OK, "trigger on the last symbol");
    write_register(CONTROL, 32'h1, STATUS_OK, "arm");
    repeat (50) @(posedge dp_clk);
    start_links();
    repeat (2 * 2679) @(posedge dp_clk);
    beats_first = write_beats;
    edges_first = device_edges;
    refreshes_first = device.refreshes;
    activates_first = device.activates;

    // poll the pointer, closely near the end of the ring
    limit = $realtime + real'(SLOTS + 3) * 500000.0;
    state_word = 32'd1;
    while (state_of(state_word) != S_DONE && $realtime < limit) begin
      if (pointer > RING - 40000 || wrap_before)
        repeat (750) @(posedge dp_clk);
      else
        repeat (37500) @(posedge dp_clk);
      read_register(WRITE_POINTER, value);
      read_register(STATE, state_word);
      if (state_of(state_word) == S_RECORDING) begin
        beats_last = write_beats;
        edges_last = device_edges;
        refreshes_last = device.refreshes;
        activates_last = device.activates;
      end
      if (!state_word[4]) begin
        pointer_before = int'(value);
        time_before = $realtime;
        wrap_before = pointer_before > RING - 40000;
      end else if (pointer_after < 0) begin
        pointer_after = int'(value);
        time_after = $realtime;
        wrap_after = 1'b1;
      end
      pointer = int'(value);
    end
    check(state_of(state_word) == S_DONE, "full size: capture done at the last symbol");
    stop_links();

    load = real'(beats_last - beats_first) / real'(edges_last - edges_first);
    refresh_share = 7.0 * real'(refreshes_last - refreshes_first) / real'(edges_last - edges_first);
    activate_share = real'(activates_last - activates_first) / real'(edges_last - edges_first);
    $display("full size: %0d words in %0d memory cycles while recording, %.2f%% of the cycles carry a word",
             beats_last - beats_first, edges_last - edges_first, 100.0 * load);
    $display("full size: %0d refreshes, %.2f%% of the cycles inside tRFC, %0d activates (%.2f%% of the cycles)",
             refreshes_last - refreshes_first, 100.0 * refresh_share, activates_last - activates_first,
             100.0 * activate_share);
    $display("full size: crossing FIFO at most %0d words, lanes at most %0d, longest refresh gap %.1f ns",
             word_level_max, lane_level_max, device.refresh_gap_max);
    check(load > 0.265 && load < 0.273, $sformatf("full size: bus load %.4f", load));

    $display("full size: WRITE_POINTER %0d at %.3f ms before the wrap, %0d at %.3f ms after it",
             pointer_before, time_before / 1.0e6, pointer_after, time_after / 1.0e6);
    check(wrap_before && wrap_after && pointer_after < pointer_before && pointer_after < 40000,
          "full size: WRITE_POINTER wraps once, with the wrapped flag");

    summary(wp, tp, tag, written, missing, damaged, wrapped);
    $display("full size: %0d records written, WRITE_POINTER %0d, LAST_TAG %0d, TRIGGER_POINTER %0d",
             written, wp, tag, tp);
    check(written == (SLOTS + 1) * 14 && missing == 0 && damaged == 0,
          $sformatf("full size: %0d records, %0d missing, %0d damaged", written, missing, damaged));
    check(wrapped && tp == tag && wp == wrap(longint'(written) * RECORD + POST),
          $sformatf("full size: pointers after %0d records", written));

    // every kept record through the model's array
    parse(tag, wp, wrapped, 1'b1);
    kept_first = (longint'(written) * RECORD + POST - RING + RECORD - 1) / RECORD;
    check(parse_errors == 0, $sformatf("full size: %0d errors in the records", parse_errors));
    check(records.size() == written - kept_first && records[0].serial == wrap_sequence(first_serial + kept_first),
          $sformatf("full size: %0d records kept, the oldest of serial %0d", records.size(),
                    records.size() > 0 ? records[0].serial : -1));
    $display("full size: %0d whole records kept, from slot %0d symbol %0d to slot %0d symbol %0d",
             records.size(), records[0].serial / 14, records[0].serial % 14,
             records[records.size() - 1].serial / 14, records[records.size() - 1].serial % 14);

    // the record across the end of the ring
    straddle = -1;
    foreach (records[i])
      if (wrap(records[i].address - RECORD + 1) > records[i].address)
        straddle = i;
    check(straddle >= 0 && records[straddle].serial == wrap_sequence(first_serial + RING / RECORD),
          "full size: the record across the end of the ring");
    if (straddle >= 0)
      $display("full size: slot %0d symbol %0d runs from word %0d to word %0d, its tag at %0d",
               records[straddle].serial / 14, records[straddle].serial % 14,
               wrap(records[straddle].address - RECORD + 1), records[straddle].address,
               records[straddle].address);

    // oldest and newest whole slots through the register port
    read_records(wrap(longint'(14) * RECORD), wrap_sequence(first_serial + 14), 14, "first whole slot");
    read_records(wrap(longint'(SLOTS) * 14 * RECORD), wrap_sequence(first_serial + SLOTS * 14), 14,
                 "last slot");
  endtask

  initial begin
    int violations;
    next_sequence = FULL_SIZE != 0 ? 65400 * 14 : slot_first * 14 + 10;
    default_links();
    for (int l = 0; l < LINKS; l++) begin
      link_valid[l] = 1'b0;
      link_word[l] = '0;
    end
    repeat (20) @(posedge mem_clk);
    mem_rst <= 1'b0;
    repeat (20) @(posedge dp_clk);
    dp_rst <= 1'b0;
    repeat (5) @(posedge dp_clk);

    begin
      logic [31:0] value;
      read_register(STATE, value);
      check(!value[8], "memory not ready during the power-up wait");
      write_register(CONTROL, 32'h1, STATUS_REFUSED, "arm during the power-up wait");
    end
    wait_ready(400, "power-up");
    check($realtime > 200000.0, "power-up wait of 200 us");

    if (FULL_SIZE != 0) begin
      test_full_size();
    end else if (WRAP_ONLY == 0) begin
      test_registers();
      test_register_trigger();
      test_frame_triggers();
      test_missing_partner();
      test_link_down();
      test_resets();
      test_reset_in_record();
      test_bandwidth();
      test_saturation();
    end else begin
      test_registers();
      test_wrap();
    end

    device.report();
    violations = device.violations;
    check(violations == 0, $sformatf("%0d timing violations at the memory", violations));
    check(oe_split == 0, "data output enables differ");
    check(device.unchecked_rules() == 0, "every timing rule checked");
    $display("%0d passed, %0d failed", passed, failed);
    tb_report(failed);
    running = 1'b0;
    $finish;
  end

  // a stuck run ends here
  initial begin
    #(WRAP_ONLY != 0 || FULL_SIZE != 0 ? 400ms : 60ms);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    tb_report(failed + 1);
    $finish;
  end
endmodule
