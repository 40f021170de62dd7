module tb_management #(
  parameter real OUTPUT_DELAY_NS = 300.0,
  parameter bit RX_DEFAULT_FPGA_DELAY = 1'b0,
  parameter int RX_DEFAULT_TAPS = 0,
  parameter int RX_CONFIRM_CYCLES = 4000,
  parameter int RX_SEARCH_CYCLES = 3000,
  parameter int RX_SEARCH_FRAMES = 4
);
  timeunit 1ns;
  timeprecision 1ps;
  import pucch_pkg::*;

  localparam int RESET_CYCLES = 300;
  localparam int START_CYCLES = 20;
  localparam real DP_PERIOD = 1000.0 / 75.0;
  localparam logic [4:0] OWN = 5'd13;
  localparam logic [4:0] OTHER = 5'd22;

  // register offsets
  localparam logic [15:0] MDIO_COMMAND = 16'h00;
  localparam logic [15:0] MDIO_STATUS = 16'h04;
  localparam logic [15:0] PHY_CONTROL = 16'h08;

  // dp_clk cycles of one frame
  localparam int FRAME_CYCLES = 64 * 32;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endfunction

  // protocol failures of an access, which count no pass
  function automatic void protocol(bit ok, string message);
    if (!ok) begin
      failed++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endfunction

  // configuration ends at time zero and dp_clk rises a full period later
  logic dp_clk = 1'b1;
  logic dp_rst = 1'b1;
  bit   running = 1'b1;

  initial forever #(DP_PERIOD / 2.0) dp_clk = running ? !dp_clk : dp_clk;

  longint cycles = 0;
  always @(posedge dp_clk) cycles <= cycles + 1;

  // register bus
  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_response_valid;
  logic [7:0]  reg_status;
  logic [31:0] reg_rdata;

  // pins and board
  wire  eth_mdc;
  wire  eth_mdio;
  wire  eth_phy_rst_n;
  logic rx_fpga_delay;
  logic rx_delay_loadn;
  logic rx_delay_move;
  logic rx_frame_toggle = 1'b0;
  logic rx_good_toggle = 1'b0;

  pullup (eth_mdio);

  phy_management #(
    .PHY_RESET_CYCLES(RESET_CYCLES),
    .RX_DEFAULT_FPGA_DELAY(RX_DEFAULT_FPGA_DELAY),
    .RX_DEFAULT_TAPS(RX_DEFAULT_TAPS),
    .RX_CONFIRM_CYCLES(RX_CONFIRM_CYCLES),
    .RX_SEARCH_CYCLES(RX_SEARCH_CYCLES),
    .RX_SEARCH_FRAMES(RX_SEARCH_FRAMES)
  ) dut (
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
    .eth_mdc,
    .eth_mdio,
    .eth_phy_rst_n,
    .rx_fpga_delay,
    .rx_delay_loadn,
    .rx_delay_move,
    .rx_frame_toggle,
    .rx_good_toggle
  );

  mdio_phy #(
    .ADDRESS(OWN),
    .OUTPUT_DELAY_NS(OUTPUT_DELAY_NS),
    .RESET_MIN_NS(RESET_CYCLES * DP_PERIOD - 0.01)
  ) phy (
    .mdc(eth_mdc),
    .mdio(eth_mdio),
    .phy_rst_n(eth_phy_rst_n)
  );

  // one receive delay line as the host port steps it
  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(0)
  ) delay (
    .A(1'b0),
    .LOADN(rx_delay_loadn),
    .MOVE(rx_delay_move),
    .DIRECTION(1'b0),
    .Z(),
    .CFLAG()
  );

  function automatic bit mdio_released();
    return $sformatf("%v", eth_mdio) == "Pu1";
  endfunction

  // one response for every accepted request
  int accepted = 0;
  int responses = 0;
  int extra_responses = 0;

  always @(posedge dp_clk) begin
    if (reg_valid && reg_ready) accepted++;
    if (reg_response_valid) begin
      responses++;
      if (responses > accepted) extra_responses++;
    end
  end

  // MDC of dp_clk / 32 within a frame, counted from each command
  logic   mdc_before = 1'b0;
  longint last_rise = 0;
  int     mdc_rises = 0;
  int     frame_rises = 0;
  int     mdc_period_errors = 0;
  longint last_fall = 0;
  int     rises_in_reset = 0;

  always @(posedge dp_clk) begin
    if (eth_mdc === 1'b1 && mdc_before !== 1'b1) begin
      mdc_rises++;
      if (frame_rises > 0 && cycles - last_rise != 32) begin
        mdc_period_errors++;
        $display("FAIL %0t: MDC period of %0d dp_clk cycles", $realtime, cycles - last_rise);
      end
      if (eth_phy_rst_n !== 1'b1) begin
        rises_in_reset++;
        $display("FAIL %0t: MDC rises while the PHY is held in reset", $realtime);
      end
      frame_rises++;
      last_rise = cycles;
    end else if (eth_mdc === 1'b0 && mdc_before === 1'b1) begin
      last_fall = cycles;
    end
    mdc_before = eth_mdc;
  end

  // PHY reset pulses in dp_clk cycles
  int pulse_cycles = 0;
  int last_pulse = 0;
  int pulses = 0;
  longint pulse_start = 0;
  logic reset_before = 1'b0;

  always @(posedge dp_clk) begin
    if (eth_phy_rst_n !== 1'b1) begin
      if (reset_before === 1'b1) pulse_start = cycles;
      pulse_cycles++;
    end else if (reset_before !== 1'b1) begin
      last_pulse = pulse_cycles;
      pulses++;
      pulse_cycles = 0;
    end
    reset_before = eth_phy_rst_n;
  end

  // delay stepping: LOADN first, then MOVE pulses at least 4 cycles apart
  longint last_move = -100;
  int     moves = 0;
  int     loads = 0;
  longint last_load = 0;
  int     move_errors = 0;
  logic   move_before = 1'b0;
  logic   load_before = 1'b1;

  always @(posedge dp_clk) begin
    if (rx_delay_move === 1'b1 && move_before !== 1'b1) begin
      moves++;
      if (cycles - last_move < 4) begin
        move_errors++;
        $display("FAIL %0t: MOVE %0d cycles after the last one", $realtime, cycles - last_move);
      end
      last_move = cycles;
    end
    if (rx_delay_loadn === 1'b0 && load_before !== 1'b0) begin
      loads++;
      last_load = cycles;
    end
    move_before = rx_delay_move;
    load_before = rx_delay_loadn;
  end

  // register access
  // Inputs change at the falling edge of dp_clk, so a request whose ready
  // is high there is taken at the next rising edge.
  bit     taken_first;
  longint taken_at;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value,
                        input bit release_reset = 1'b0);
    int waited = 0;
    @(negedge dp_clk);
    if (release_reset) dp_rst = 1'b0;
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = data;
    #1;
    while (!reg_ready && waited < 1000) begin
      @(negedge dp_clk);
      #1;
      waited++;
    end
    taken_first = waited == 0;
    @(posedge dp_clk);
    taken_at = cycles;
    @(negedge dp_clk);
    reg_valid = 1'b0;
    waited = 0;
    while (!reg_response_valid && waited < 1000) begin
      @(negedge dp_clk);
      waited++;
    end
    status = reg_response_valid ? reg_status : 8'hFF;
    value = reg_rdata;

    // the first MDC rise of a frame comes 16 cycles after the command
    if (write && address == MDIO_COMMAND && status == STATUS_OK) frame_rises = 0;

    protocol(reg_response_valid === 1'b1, $sformatf("no response at %h", address));
    @(negedge dp_clk);
    protocol(reg_response_valid === 1'b0, $sformatf("response to %h longer than one cycle", address));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [7:0] expected,
                                string what);
    logic [7:0]  status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    check(status == expected, $sformatf("%s: write %h status %0d, expected %0d", what, address,
                                        status, expected));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input string what);
    logic [7:0] status;
    access(1'b0, address, 32'd0, status, value);
    protocol(status == STATUS_OK, $sformatf("%s: read %h status %0d", what, address, status));
  endtask

  function automatic logic [31:0] command(bit write, logic [4:0] address, logic [4:0] index,
                                          logic [15:0] data);
    return {5'd0, write, address, index, data};
  endfunction

  // polls MDIO_STATUS until the frame ends
  task automatic wait_idle(output logic [31:0] word, input string what);
    longint limit = cycles + FRAME_CYCLES + 400;
    read_register(MDIO_STATUS, word, what);
    while (word[16] && cycles < limit) begin
      repeat (20) @(posedge dp_clk);
      read_register(MDIO_STATUS, word, what);
    end
    check(!word[16], $sformatf("%s: still busy", what));

    // the PHY may hold its last bit for 300 ns after the rising edge of MDC
    #400;
    check(mdio_released(), $sformatf("%s: MDIO %v after the frame", what, eth_mdio));
  endtask

  // MDC rises of an undisturbed frame, taken from the first one
  int frame_edges = 0;

  function automatic void check_edges(string what);
    if (frame_edges == 0) begin
      frame_edges = frame_rises;
      check(frame_edges >= 64, $sformatf("%s: %0d MDC rises in the first frame", what, frame_edges));
    end else begin
      check(frame_rises == frame_edges, $sformatf("%s: %0d MDC rises in the frame, %0d in the first", what,
                                                  frame_rises, frame_edges));
    end
  endfunction

  int frames_before;

  function automatic int frames();
    return phy.reads + phy.writes + phy.foreign;
  endfunction

  task automatic mdio_write(logic [4:0] address, logic [4:0] index, logic [15:0] data, string what);
    logic [31:0] word;
    frames_before = frames();
    write_register(MDIO_COMMAND, command(1'b1, address, index, data), STATUS_OK, what);
    read_register(MDIO_STATUS, word, what);
    check(word[16], $sformatf("%s: not busy after the command", what));
    wait_idle(word, what);
    check_edges(what);
    check(frames() == frames_before + 1, $sformatf("%s: %0d frames seen", what, frames() - frames_before));
    check(phy.last_write && phy.last_phy == address && phy.last_register == index,
          $sformatf("%s: frame seen as %s of %0d.%0d", what, phy.last_write ? "write" : "read",
                    phy.last_phy, phy.last_register));
    if (address == OWN)
      check(phy.last_data === data, $sformatf("%s: PHY received %h", what, phy.last_data));
  endtask

  task automatic mdio_read(logic [4:0] address, logic [4:0] index, output logic [31:0] word,
                           input string what);
    frames_before = frames();
    write_register(MDIO_COMMAND, command(1'b0, address, index, 16'h0000), STATUS_OK, what);
    wait_idle(word, what);
    check_edges(what);
    check(frames() == frames_before + 1, $sformatf("%s: %0d frames seen", what, frames() - frames_before));
    check(!phy.last_write && phy.last_phy == address && phy.last_register == index,
          $sformatf("%s: frame seen as %s of %0d.%0d", what, phy.last_write ? "write" : "read",
                    phy.last_phy, phy.last_register));
  endtask

  task automatic read_own(logic [4:0] index, string what);
    logic [31:0] word;
    mdio_read(OWN, index, word, what);
    check(word[15:0] === phy.register[index] && !word[17],
          $sformatf("%s: MDIO_STATUS %h, register %0d holds %h", what, word, index, phy.register[index]));
  endtask

  task automatic wait_steps();
    repeat (4 * 128 + 40) @(posedge dp_clk);
  endtask

  // power-up
  task automatic test_power_up();
    logic [31:0] word;
    longint start;

    check(eth_phy_rst_n === 1'b0, "PHY held in reset after configuration");
    check(eth_mdc === 1'b0, "MDC low during the power-up reset");
    check(mdio_released(), "MDIO released during the power-up reset");

    write_register(MDIO_COMMAND, command(1'b0, OWN, 5'd2, 16'h0), STATUS_REFUSED,
                   "read command during the power-up reset");
    write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'h1234), STATUS_REFUSED,
                   "write command during the power-up reset");
    read_register(MDIO_STATUS, word, "status during the power-up reset");
    check(word == 32'd0, $sformatf("MDIO_STATUS %h during the power-up reset", word));
    read_register(PHY_CONTROL, word, "control during the power-up reset");
    check(word == {16'd0, 1'b0, 7'(RX_DEFAULT_TAPS), 6'd0, RX_DEFAULT_FPGA_DELAY, 1'b1},
          $sformatf("PHY_CONTROL %h at power-up", word));
    check(rx_fpga_delay === RX_DEFAULT_FPGA_DELAY, $sformatf("receive delay mode %b at power-up", rx_fpga_delay));
    check(eth_phy_rst_n === 1'b0, "PHY still in reset after the first accesses");

    start = cycles;
    while (eth_phy_rst_n !== 1'b1 && cycles < start + 2 * RESET_CYCLES) @(posedge dp_clk);
    @(posedge dp_clk);
    check(pulses == 1, $sformatf("%0d power-up pulses", pulses));
    check(last_pulse >= RESET_CYCLES && last_pulse <= RESET_CYCLES + START_CYCLES + 2,
          $sformatf("power-up pulse of %0d cycles, %0d to %0d expected", last_pulse, RESET_CYCLES,
                    RESET_CYCLES + START_CYCLES + 2));
    check(phy.reset_pulses == 1, "PHY saw one reset pulse");
    $display("power-up pulse: %0d dp_clk cycles, %0.1f ns at the PHY", last_pulse, phy.last_reset_ns);

    read_register(PHY_CONTROL, word, "control after the power-up reset");
    check(word == {16'd0, 1'b0, 7'(RX_DEFAULT_TAPS), 6'd0, RX_DEFAULT_FPGA_DELAY, 1'b0},
          $sformatf("PHY_CONTROL %h after the power-up reset", word));
    check(delay.tap == RX_DEFAULT_TAPS && loads == 1 && moves == RX_DEFAULT_TAPS,
          $sformatf("DELAYF at tap %0d after %0d LOADN and %0d MOVE pulses from configuration, %0d expected",
                    delay.tap, loads, moves, RX_DEFAULT_TAPS));
    read_own(5'd2, "first read after the power-up reset");
  endtask

  // read and write through the register block
  task automatic test_read_write();
    logic [4:0]  indices [8] = '{5'd4, 5'd16, 5'd31, 5'd20, 5'd9, 5'd17, 5'd0, 5'd1};
    logic [15:0] values [8] = '{16'h0DE1, 16'hA5A5, 16'hFFFF, 16'h0000, 16'h5A5A, 16'h8001, 16'h3100,
                                16'h0000};
    logic [15:0] expected;

    read_own(5'd3, "identifier");
    check(phy.reads == 2 && phy.writes == 0, "reads counted by the PHY");
    for (int i = 0; i < 8; i++) begin
      expected = phy.register[indices[i]] & phy.read_only(indices[i]) |
                 values[i] & ~phy.read_only(indices[i]);
      mdio_write(OWN, indices[i], values[i], $sformatf("write %h to %0d", values[i], indices[i]));
      check(phy.register[indices[i]] === expected,
            $sformatf("register %0d holds %h, %h expected", indices[i], phy.register[indices[i]], expected));
      read_own(indices[i], $sformatf("read back %0d", indices[i]));
    end
    for (int i = 0; i < 32; i += 5) read_own(5'(i), $sformatf("register %0d", i));
  endtask

  // read of an absent PHY
  task automatic test_absent();
    logic [31:0] word;
    logic [4:0]  absent [3] = '{5'd0, OTHER, 5'd31};
    logic [15:0] kept;
    int          reads;

    read_own(5'd3, "read before the absent PHY");
    foreach (absent[i]) begin
      reads = phy.reads;
      mdio_read(absent[i], 5'd1, word, $sformatf("read of absent PHY %0d", absent[i]));
      check(word[17], $sformatf("absent PHY %0d: MDIO_STATUS %h without bit 17", absent[i], word));
      check(phy.reads == reads, "absent PHY: the model answered");
    end
    read_own(5'd3, "read after the absent PHY");

    kept = phy.register[20];
    mdio_write(OTHER, 5'd20, ~kept, "write to an absent PHY");
    check(phy.register[20] === kept, "write to an absent PHY changed the model");
  endtask

  // commands while busy
  task automatic test_busy();
    logic [31:0] word;
    logic [31:0] control;
    int          started;

    read_register(PHY_CONTROL, control, "control before the busy case");
    started = frames();
    write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'h1357), STATUS_OK, "command");
    write_register(MDIO_COMMAND, command(1'b0, OWN, 5'd2, 16'h0), STATUS_REFUSED, "read while busy");
    write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'hFFFF), STATUS_REFUSED, "write while busy");
    read_register(MDIO_STATUS, word, "status while busy");
    check(word[16], $sformatf("MDIO_STATUS %h while busy", word));
    write_register(PHY_CONTROL, control & 32'h0000_7F02, STATUS_OK, "control while busy");
    repeat (FRAME_CYCLES / 2) @(posedge dp_clk);
    write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'hFFFF), STATUS_REFUSED,
                   "write in the middle of a frame");
    wait_idle(word, "frame with refused commands");
    check_edges("frame with refused commands");
    check(frames() == started + 1, $sformatf("%0d frames for one accepted command", frames() - started));
    check(phy.register[20] === 16'h1357, $sformatf("register 20 holds %h, 1357 expected", phy.register[20]));
    read_own(5'd20, "read after the refused commands");
  endtask

  // PHY_CONTROL fields and the delay taps, each change confirmed
  task automatic set_control(logic [31:0] value, string what);
    logic [31:0] previous;
    logic [31:0] word;
    bit          changed;
    read_register(PHY_CONTROL, previous, what);
    changed = {previous[1], previous[14:8]} != {value[1], value[14:8]};
    write_register(PHY_CONTROL, value, STATUS_OK, what);
    read_register(PHY_CONTROL, word, what);
    check(word[14:8] == value[14:8] && word[1] == value[1] && word[16] == changed,
          $sformatf("%s: PHY_CONTROL reads %h after a write of %h", what, word, value));
    write_register(PHY_CONTROL, value, STATUS_OK, what);
    read_register(PHY_CONTROL, word, what);
    check(word[14:8] == value[14:8] && word[1] == value[1] && !word[16],
          $sformatf("%s: PHY_CONTROL reads %h after the confirming write", what, word));
    check(rx_fpga_delay === value[1], $sformatf("%s: receive delay mode %b", what, rx_fpga_delay));
    wait_steps();
    check(delay.tap == int'(value[14:8]), $sformatf("%s: DELAYF at tap %0d, %0d expected", what, delay.tap,
                                                    value[14:8]));
  endtask

  task automatic test_control();
    int pulses_before = pulses;
    int loads_before = loads;
    int moves_before = moves;

    set_control(32'h0000_7F02, "all taps, delay in the FPGA");
    check(moves - moves_before == 127, $sformatf("%0d MOVE pulses for 127 taps", moves - moves_before));
    check(loads > loads_before, "LOADN before the steps");
    set_control(32'h0000_0000, "no taps, delay in the PHY");
    set_control(32'h0000_2A00, "42 taps, delay in the PHY");
    set_control(32'h0000_0502, "5 taps, delay in the FPGA");
    set_control(32'hFFFF_80FC, "bits outside the fields");
    check(pulses == pulses_before && eth_phy_rst_n === 1'b1, "control writes with bit 0 clear reset the PHY");

    // a dp_clk reset halfway through the steps
    write_register(PHY_CONTROL, 32'h0000_7F00, STATUS_OK, "taps before a dp_clk reset");
    repeat (4 * 60) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (8) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b0;
    wait_steps();
    check(delay.tap == 127, $sformatf("DELAYF at tap %0d after a dp_clk reset during the steps", delay.tap));
    set_control(32'h0000_0000, "no taps after the dp_clk reset");
  endtask

  // offsets that are not listed
  task automatic test_unlisted();
    logic [15:0] offsets [10] = '{16'h000C, 16'h0010, 16'h0040, 16'h0100, 16'h0104, 16'h0108, 16'h8000,
                                  16'hFFFC, 16'h0002, 16'h000A};
    logic [31:0] control;
    logic [31:0] word;
    logic [7:0]  status;
    int          started = frames();
    int          pulses_before = pulses;

    read_register(PHY_CONTROL, control, "control before the unlisted offsets");
    foreach (offsets[i]) begin
      access(1'b0, offsets[i], 32'd0, status, word);
      check(status == STATUS_ADDRESS, $sformatf("read of %h: status %0d", offsets[i], status));
      access(1'b1, offsets[i], command(1'b1, OWN, 5'd21, 16'hDEAD) | 32'h0000_0001, status, word);
      check(status == STATUS_ADDRESS, $sformatf("write to %h: status %0d", offsets[i], status));
    end
    read_register(MDIO_STATUS, word, "status after the unlisted offsets");
    check(!word[16], "a write to an unlisted offset started a frame");
    read_register(PHY_CONTROL, word, "control after the unlisted offsets");
    check(word[14:0] == control[14:0], $sformatf("PHY_CONTROL %h after the unlisted offsets, %h before",
                                                 word, control));
    repeat (FRAME_CYCLES) @(posedge dp_clk);
    check(frames() == started, "frames sent for unlisted offsets");
    check(pulses == pulses_before && eth_phy_rst_n === 1'b1, "PHY reset by a write to an unlisted offset");
  endtask

  // software PHY reset
  task automatic test_phy_reset();
    logic [31:0] control;
    logic [31:0] word;
    int          pulses_before = pulses;
    int          phy_pulses = phy.reset_pulses;
    longint      start;

    mdio_write(OWN, 5'd20, 16'h2468, "write before the PHY reset");
    read_register(PHY_CONTROL, control, "control before the PHY reset");
    write_register(PHY_CONTROL, control & 32'h0000_7F02 | 32'd1, STATUS_OK, "PHY reset");
    check(eth_phy_rst_n === 1'b0, "PHY reset pulse started");
    read_register(PHY_CONTROL, word, "control during the PHY reset");
    check(word[0] && word[14:0] == (control[14:0] | 15'd1),
          $sformatf("PHY_CONTROL %h during the PHY reset, %h before", word, control));
    write_register(MDIO_COMMAND, command(1'b0, OWN, 5'd2, 16'h0), STATUS_REFUSED, "read during the PHY reset");
    write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'h1111), STATUS_REFUSED,
                   "write during the PHY reset");
    read_register(MDIO_STATUS, word, "status during the PHY reset");
    check(!word[16], $sformatf("MDIO_STATUS %h during the PHY reset", word));

    start = cycles;
    while (eth_phy_rst_n !== 1'b1 && cycles < start + 2 * RESET_CYCLES) @(posedge dp_clk);
    @(posedge dp_clk);
    check(pulses == pulses_before + 1, $sformatf("%0d pulses for one PHY reset", pulses - pulses_before));
    check(last_pulse == RESET_CYCLES,
          $sformatf("PHY reset pulse of %0d cycles, %0d expected", last_pulse, RESET_CYCLES));
    check(phy.reset_pulses == phy_pulses + 1, "PHY saw the reset pulse");
    $display("PHY_CONTROL reset pulse: %0d dp_clk cycles", last_pulse);

    read_register(PHY_CONTROL, word, "control after the PHY reset");
    check(!word[0] && word[14:0] == (control[14:0] & 15'h7F02),
          $sformatf("PHY_CONTROL %h after the PHY reset", word));
    check(phy.register[20] === phy.reset_value(20), "PHY registers back at their reset values");
    read_own(5'd20, "read after the PHY reset");
  endtask

  // PHY reset asked for during a frame
  // The pulse must wait until the last MDC edge of the frame, and it is
  // allowed to start up to two MDC periods later.
  task automatic check_late_pulse(int pulses_before, int phy_pulses, string what);
    longint limit = cycles + FRAME_CYCLES + 2 * RESET_CYCLES;

    while ((pulses == pulses_before || eth_phy_rst_n !== 1'b1) && cycles < limit) @(posedge dp_clk);
    @(posedge dp_clk);
    check(pulses == pulses_before + 1, $sformatf("%s: %0d PHY reset pulses", what, pulses - pulses_before));
    check(last_pulse == RESET_CYCLES, $sformatf("%s: pulse of %0d cycles, %0d expected", what, last_pulse,
                                                RESET_CYCLES));
    check(pulse_start > last_fall && pulse_start <= last_fall + 64,
          $sformatf("%s: pulse started %0d cycles after the last MDC fall", what, pulse_start - last_fall));
    check(phy.reset_pulses == phy_pulses + 1, $sformatf("%s: PHY saw no reset pulse", what));
  endtask

  task automatic test_phy_reset_in_frame();
    logic [31:0] control;
    logic [31:0] word;
    int          started = frames();
    int          writes = phy.writes;
    int          pulses_before = pulses;
    int          phy_pulses = phy.reset_pulses;
    string       what = "PHY reset during a write";

    read_register(PHY_CONTROL, control, what);
    write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'h7531), STATUS_OK, what);
    repeat (FRAME_CYCLES / 3) @(posedge dp_clk);
    write_register(PHY_CONTROL, control & 32'h0000_7F02 | 32'd1, STATUS_OK, what);
    check(eth_phy_rst_n === 1'b1, $sformatf("%s: pulse started inside the frame", what));
    write_register(MDIO_COMMAND, command(1'b0, OWN, 5'd2, 16'h0), STATUS_REFUSED, what);
    check_late_pulse(pulses_before, phy_pulses, what);
    check(frames() == started + 1 && phy.writes == writes + 1 && phy.last_data === 16'h7531,
          $sformatf("%s: %0d frames, PHY received %h", what, frames() - started, phy.last_data));
    check_edges(what);
    read_register(PHY_CONTROL, word, what);
    check(!word[0] && word[14:0] == (control[14:0] & 15'h7F02),
          $sformatf("%s: PHY_CONTROL %h after the pulse, %h before", what, word, control));
    read_own(5'd20, "read after the PHY reset during a write");
  endtask

  // receive side
  // The toggles come from a 125 MHz clock of their own. A frame toggles
  // rx_frame_toggle at its start and, 72 cycles later, rx_good_toggle if it
  // passed its FCS check. Frames start at least 85 cycles apart.
  logic eth_rx_clk = 1'b0;
  bit   traffic = 1'b0;
  int   traffic_gap = 200;
  int   good_every = 0;
  int   frames_sent = 0;

  initial forever #4.0 eth_rx_clk = !eth_rx_clk;

  task automatic receive_frame(bit good);
    @(posedge eth_rx_clk);
    rx_frame_toggle <= !rx_frame_toggle;
    frames_sent++;
    repeat (72) @(posedge eth_rx_clk);
    if (good) rx_good_toggle <= !rx_good_toggle;
    repeat (12) @(posedge eth_rx_clk);
  endtask

  initial forever begin
    @(posedge eth_rx_clk);
    if (traffic) begin
      receive_frame(good_every > 0 && frames_sent % good_every == 0);
      repeat (traffic_gap) @(posedge eth_rx_clk);
    end
  end

  // frames spaced by about this many dp_clk cycles
  function automatic int gap_for(int spacing);
    return int'(real'(spacing) * DP_PERIOD / 8.0) - 85;
  endfunction

  // settings as {PHY_CONTROL[1], PHY_CONTROL[14:8]}
  localparam logic [7:0] DEFAULT_SETTING = {RX_DEFAULT_FPGA_DELAY, 7'(RX_DEFAULT_TAPS)};

  function automatic logic [7:0] search_setting(int position);
    if (position == 0) return DEFAULT_SETTING;
    if (position <= 6) return {1'b0, 7'(24 * (position - 1))};
    return {1'b1, 7'(72 + 24 * (position - 7))};
  endfunction

  function automatic logic [31:0] setting_word(logic [7:0] setting);
    return {17'd0, setting[6:0], 6'd0, setting[7], 1'b0};
  endfunction

  // cycles from a change of setting to the end of its steps
  function automatic int step_cycles(logic [7:0] from, logic [7:0] to);
    if (from[6:0] == to[6:0]) return 0;
    return 4 + 4 * int'(to[6:0]);
  endfunction

  task automatic expect_control(logic [7:0] setting, bit waiting, bit fell_back, bit moved, int position,
                                string what);
    logic [31:0] word;
    logic [31:0] expected;
    expected = setting_word(setting) | {8'd0, 4'(position), 1'b0, moved, fell_back, waiting, 16'd0};
    read_register(PHY_CONTROL, word, what);
    check(word == expected, $sformatf("%s: PHY_CONTROL %h, %h expected", what, word, expected));
    check(rx_fpga_delay === setting[7], $sformatf("%s: receive delay mode %b", what, rx_fpga_delay));
  endtask

  task automatic expect_taps(logic [7:0] setting, string what);
    wait_steps();
    check(delay.tap == int'(setting[6:0]), $sformatf("%s: DELAYF at tap %0d, %0d expected", what, delay.tap,
                                                    setting[6:0]));
  endtask

  task automatic change_setting(logic [7:0] setting, bit confirm, string what);
    write_register(PHY_CONTROL, setting_word(setting), STATUS_OK, what);
    if (confirm) write_register(PHY_CONTROL, setting_word(setting), STATUS_OK, what);
  endtask

  // search state as the bench expects it
  logic [7:0] search_from;
  int         search_position;
  longint     search_at;
  int         search_steps;
  bit         search_fell_back;

  task automatic search_starts(logic [7:0] setting, longint at, int steps, bit fell_back);
    search_from = setting;
    search_position = 0;
    search_at = at;
    search_steps = steps;
    search_fell_back = fell_back;
  endtask

  // PHY_CONTROL polled until [23:20] leaves the position or the limit
  // passes. The tap and the mode are taken before each read, so those of
  // the last read with the old position belong to the old setting.
  task automatic poll_search(longint limit, output int found, output longint found_at, output int tap_before,
                             output logic fpga_before);
    logic [31:0] word;
    int          tap;
    logic        fpga;
    tap_before = -1;
    fpga_before = 1'bx;
    forever begin
      tap = delay.tap;
      fpga = rx_fpga_delay;
      read_register(PHY_CONTROL, word, "search poll");
      if (int'(word[23:20]) != search_position || cycles >= limit) break;
      tap_before = tap;
      fpga_before = fpga;
    end
    found = int'(word[23:20]);
    found_at = cycles;
  endtask

  // The next step comes one window after the steps of the last one, or
  // within two windows when the frames changed in between. The poll sees
  // each step up to 6 cycles late.
  task automatic expect_step(bit exact, string what);
    int         found;
    longint     found_at;
    int         tap_before;
    logic       fpga_before;
    int         expected;
    longint     due;
    logic [7:0] reached;

    expected = search_position == 9 ? 0 : search_position + 1;
    due = search_at + search_steps + RX_SEARCH_CYCLES;
    poll_search(due + RX_SEARCH_CYCLES, found, found_at, tap_before, fpga_before);
    check(found == expected, $sformatf("%s: search at position %0d after %0d, %0d expected", what, found,
                                       search_position, expected));
    check(tap_before == int'(search_from[6:0]) && fpga_before === search_from[7],
          $sformatf("%s: DELAYF at tap %0d, mode %b before the step to %0d, setting %h expected", what,
                    tap_before, fpga_before, found, search_from));
    if (exact)
      check(found_at >= due - 6 && found_at <= due + 8,
            $sformatf("%s: step to %0d seen %0d cycles after the last, %0d expected", what, found,
                      found_at - search_at, search_steps + RX_SEARCH_CYCLES));
    else
      check(found_at > search_at && found_at <= due + RX_SEARCH_CYCLES + 8,
            $sformatf("%s: step to %0d seen %0d cycles after cycle %0d, at most %0d expected", what, found,
                      found_at - search_at, search_at, search_steps + 2 * RX_SEARCH_CYCLES));
    reached = search_setting(found);
    search_steps = step_cycles(search_from, reached);
    search_from = reached;
    search_position = found;
    search_at = found_at;
    expect_control(reached, 1'b0, search_fell_back, 1'b1, found, $sformatf("%s: position %0d", what, found));
  endtask

  // no step until the limit
  task automatic expect_no_step(longint limit, string what);
    int     found;
    longint found_at;
    int     tap_before;
    logic   fpga_before;
    poll_search(limit, found, found_at, tap_before, fpga_before);
    check(found == search_position && found_at >= limit,
          $sformatf("%s: search moved to %0d at cycle %0d", what, found, found_at));
    check(tap_before == int'(search_from[6:0]) && fpga_before === search_from[7],
          $sformatf("%s: DELAYF at tap %0d, mode %b, setting %h expected", what, tap_before, fpga_before,
                    search_from));
    search_at = found_at;
    search_steps = 0;
  endtask

  // a confirmed change stays
  task automatic test_confirmed();
    logic [7:0] first = {1'b0, 7'd40};
    logic [7:0] paired = {1'b1, 7'd40};
    int         loads_before;

    change_setting(first, 1'b0, "changed setting");
    expect_control(first, 1'b1, 1'b0, 1'b0, 0, "changed setting");
    expect_taps(first, "changed setting");
    change_setting(first, 1'b0, "confirming write");
    expect_control(first, 1'b0, 1'b0, 1'b0, 0, "confirmed setting");
    loads_before = loads;
    repeat (RX_CONFIRM_CYCLES + 200) @(posedge dp_clk);
    expect_control(first, 1'b0, 1'b0, 1'b0, 0, "confirmed setting after the wait");
    check(delay.tap == 40 && loads == loads_before,
          $sformatf("confirmed setting: DELAYF at tap %0d, %0d LOADN pulses after the wait", delay.tap,
                    loads - loads_before));

    // the pairing alone changes without new steps
    change_setting(paired, 1'b0, "pairing changed");
    expect_control(paired, 1'b1, 1'b0, 1'b0, 0, "pairing changed");
    change_setting(paired, 1'b0, "pairing confirmed");
    expect_control(paired, 1'b0, 1'b0, 1'b0, 0, "pairing confirmed");
    check(delay.tap == 40 && loads == loads_before,
          $sformatf("pairing changed: DELAYF at tap %0d, %0d LOADN pulses", delay.tap, loads - loads_before));
  endtask

  // a change with no second write falls back
  task automatic test_unconfirmed();
    logic [7:0] kept = {1'b1, 7'd40};
    logic [7:0] tried = {1'b0, 7'd90};
    logic [7:0] next = {1'b0, 7'd10};
    longint     written;

    write_register(PHY_CONTROL, setting_word(tried) | 32'hFF0F_8000, STATUS_OK, "unconfirmed setting");
    written = taken_at;
    expect_control(tried, 1'b1, 1'b0, 1'b0, 0, "unconfirmed setting");
    expect_taps(tried, "unconfirmed setting");
    while (cycles < written + RX_CONFIRM_CYCLES - 40) @(posedge dp_clk);
    expect_control(tried, 1'b1, 1'b0, 1'b0, 0, "unconfirmed setting just before the fallback");
    while (cycles < written + RX_CONFIRM_CYCLES + 20) @(posedge dp_clk);
    check(last_load >= written + RX_CONFIRM_CYCLES && last_load <= written + RX_CONFIRM_CYCLES + 2,
          $sformatf("fallback %0d cycles after the write, %0d expected", last_load - written, RX_CONFIRM_CYCLES));
    expect_control(kept, 1'b0, 1'b1, 1'b0, 0, "fallback");
    expect_taps(kept, "fallback");

    change_setting(next, 1'b0, "change after a fallback");
    expect_control(next, 1'b1, 1'b0, 1'b0, 0, "change after a fallback");
    change_setting(next, 1'b0, "change after a fallback");
    expect_control(next, 1'b0, 1'b0, 1'b0, 0, "change after a fallback confirmed");
    expect_taps(next, "change after a fallback");
  endtask

  // a second change during the wait restarts it and keeps the first fallback
  task automatic test_second_write();
    logic [7:0] kept = {1'b0, 7'd10};
    logic [7:0] first = {1'b1, 7'd30};
    logic [7:0] second = {1'b0, 7'd66};
    longint     written;
    longint     rewritten;

    change_setting(first, 1'b0, "first of two changes");
    written = taken_at;
    expect_control(first, 1'b1, 1'b0, 1'b0, 0, "first of two changes");
    while (cycles < written + RX_CONFIRM_CYCLES / 2) @(posedge dp_clk);
    change_setting(second, 1'b0, "second of two changes");
    rewritten = taken_at;
    expect_control(second, 1'b1, 1'b0, 1'b0, 0, "second of two changes");
    while (cycles < written + RX_CONFIRM_CYCLES + 40) @(posedge dp_clk);
    expect_control(second, 1'b1, 1'b0, 1'b0, 0, "second change after the wait of the first");
    check(delay.tap == 66, $sformatf("second change: DELAYF at tap %0d", delay.tap));
    while (cycles < rewritten + RX_CONFIRM_CYCLES + 20) @(posedge dp_clk);
    check(last_load >= rewritten + RX_CONFIRM_CYCLES && last_load <= rewritten + RX_CONFIRM_CYCLES + 2,
          $sformatf("fallback %0d cycles after the second change, %0d expected", last_load - rewritten,
                    RX_CONFIRM_CYCLES));
    expect_control(kept, 1'b0, 1'b1, 1'b0, 0, "fallback past two changes");
    expect_taps(kept, "fallback past two changes");
  endtask

  // frames and none good: every position in turn, then round again
  task automatic test_search_all();
    logic [7:0] start = {1'b1, 7'd20};
    longint     written;

    good_every = 0;
    traffic_gap = 200;
    traffic = 1'b1;
    change_setting(start, 1'b0, "search start");
    written = taken_at;
    change_setting(start, 1'b0, "search start confirmed");
    search_starts(start, written, step_cycles({1'b0, 7'd10}, start), 1'b0);
    expect_step(1'b1, "search from a host setting");
    for (int i = 0; i < 10; i++) expect_step(1'b1, "search");
    check(search_position == 1, "search went round once");
    check(move_errors == 0, "MOVE pulses of the search at least 4 cycles apart");
    traffic = 1'b0;
    wait_steps();
  endtask

  // good frames hold the search, fewer frames than RX_SEARCH_FRAMES too
  task automatic test_search_held();
    int sparse;

    good_every = 1;
    traffic_gap = 200;
    traffic = 1'b1;
    expect_no_step(cycles + 3 * RX_SEARCH_CYCLES, "every frame good");

    good_every = 5;
    expect_no_step(cycles + 3 * RX_SEARCH_CYCLES, "one good frame in five");
    good_every = 0;
    expect_step(1'b0, "good frames stopped");

    // The window after the step ends with a frame or two of the last ones,
    // before the sparse frames start.
    traffic = 1'b0;
    repeat (RX_SEARCH_CYCLES + 600) @(posedge dp_clk);
    sparse = RX_SEARCH_CYCLES / (RX_SEARCH_FRAMES - 1) + 100;
    traffic_gap = gap_for(sparse);
    traffic = 1'b1;
    expect_no_step(cycles + 3 * RX_SEARCH_CYCLES, $sformatf("%0d frames per window", RX_SEARCH_FRAMES - 1));
    traffic_gap = gap_for(RX_SEARCH_CYCLES / (RX_SEARCH_FRAMES + 1) - 50);
    search_at = cycles + sparse;
    expect_step(1'b0, $sformatf("%0d frames per window", RX_SEARCH_FRAMES));
    traffic = 1'b0;
    wait_steps();
  endtask

  // no search while a change waits for confirmation
  task automatic test_search_waits();
    logic [7:0] tried = {1'b0, 7'd12};
    longint     written;

    good_every = 0;
    traffic_gap = 200;
    traffic = 1'b1;
    change_setting(tried, 1'b0, "change during the search");
    written = taken_at;
    expect_control(tried, 1'b1, 1'b0, 1'b0, 0, "change during the search");
    search_starts(tried, written, 0, 1'b0);
    expect_no_step(written + RX_CONFIRM_CYCLES - 100, "search while waiting for confirmation");
    expect_control(tried, 1'b1, 1'b0, 1'b0, 0, "still waiting during frames");
    change_setting(tried, 1'b0, "confirmation during the search");
    search_starts(tried, taken_at, 0, 1'b0);
    expect_step(1'b1, "search after the confirmation");
    traffic = 1'b0;
    wait_steps();
  endtask

  // dp_rst during the wait and during a search window
  task automatic test_receive_reset();
    logic [7:0] kept;
    logic [7:0] tried = {1'b1, 7'd33};
    longint     written;

    kept = search_from;
    change_setting(tried, 1'b0, "change before a dp_clk reset");
    written = taken_at;
    while (cycles < written + RX_CONFIRM_CYCLES / 2) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (20) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b0;
    expect_control(tried, 1'b1, 1'b0, 1'b0, 0, "change waiting after a dp_clk reset");
    while (cycles < written + RX_CONFIRM_CYCLES + 20) @(posedge dp_clk);
    check(last_load >= written + RX_CONFIRM_CYCLES && last_load <= written + RX_CONFIRM_CYCLES + 2,
          $sformatf("fallback %0d cycles after a write with a dp_clk reset in the wait", last_load - written));
    expect_control(kept, 1'b0, 1'b1, 1'b0, 0, "fallback after a dp_clk reset");
    expect_taps(kept, "fallback after a dp_clk reset");

    good_every = 0;
    traffic_gap = 200;
    traffic = 1'b1;
    search_starts(kept, cycles, 0, 1'b1);
    expect_step(1'b0, "search before a dp_clk reset");
    repeat (RX_SEARCH_CYCLES / 2) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (50) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b0;
    expect_step(1'b1, "search across a dp_clk reset");
    traffic = 1'b0;
    wait_steps();
    expect_control(search_from, 1'b0, 1'b1, 1'b1, search_position, "search after a dp_clk reset");
  endtask

  // dp_clk reset in the middle of a frame
  logic [31:0] kept_control;
  int          kept_loads;

  function automatic void check_kept(logic [31:0] control, string what);
    check(control[14:0] == (kept_control[14:0] & 15'h7F02) && rx_fpga_delay === kept_control[1],
          $sformatf("%s: PHY_CONTROL %h, %h before", what, control, kept_control));
    check(delay.tap == int'(kept_control[14:8]) && loads == kept_loads,
          $sformatf("%s: DELAYF at tap %0d, %0d LOADN pulses", what, delay.tap, loads - kept_loads));
  endfunction

  // reset after a number of MDC rises, past the end of the frame if long
  task automatic reset_in_frame(bit write, logic [4:0] address, logic [4:0] index, logic [15:0] data,
                                int edges, bit mdc_high, bit long_reset, bit phy_reset, string what);
    logic [31:0] word;
    logic [31:0] control;
    logic [7:0]  status;
    logic [15:0] expected;
    int          started;
    int          violations = phy.violations;
    int          pulses_before = pulses;
    int          phy_pulses = phy.reset_pulses;
    longint      limit;

    // status of an absent PHY, which the reset must clear
    mdio_read(OTHER, 5'd1, word, $sformatf("%s: status before", what));
    check(word[17] && word[15:0] == 16'hFFFF, $sformatf("%s: MDIO_STATUS %h before the reset", what, word));
    started = frames();

    expected = phy.register[index] & phy.read_only(index) | data & ~phy.read_only(index);
    write_register(MDIO_COMMAND, command(write, address, index, data), STATUS_OK, what);
    limit = cycles + FRAME_CYCLES;
    while (frame_rises < edges && cycles < limit) @(posedge dp_clk);
    if (!mdc_high)
      while (eth_mdc !== 1'b0 && cycles < limit) @(posedge dp_clk);
    repeat (3) @(posedge dp_clk);
    check(frame_rises == edges && eth_mdc === mdc_high,
          $sformatf("%s: %0d MDC rises and MDC %b at the reset", what, frame_rises, eth_mdc));

    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (long_reset ? FRAME_CYCLES / 2 : 8) @(posedge dp_clk);

    // finish of the frame
    if (long_reset) begin
      check(frames() == started + 1 && eth_mdc === 1'b0 && mdio_released(),
            $sformatf("%s: frame not over within the reset", what));
      access(1'b0, MDIO_STATUS, 32'd0, status, word, 1'b1);
      check(status == STATUS_OK && word == 32'd0,
            $sformatf("%s: status in the first cycle after the reset %0d, %h", what, status, word));
    end else begin
      access(1'b0, MDIO_STATUS, 32'd0, status, word, 1'b1);
      check(status == STATUS_OK && word[16],
            $sformatf("%s: status in the first cycle after the reset %0d, %h", what, status, word));
      write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, 16'hFFFF), STATUS_REFUSED,
                     $sformatf("%s: command while the frame finishes", what));
      read_register(PHY_CONTROL, control, what);
      check_kept(control, $sformatf("%s: while the frame finishes", what));
      if (phy_reset) begin
        write_register(PHY_CONTROL, control & 32'h0000_7F02 | 32'd1, STATUS_OK, what);
        check(eth_phy_rst_n === 1'b1, $sformatf("%s: pulse started inside the frame", what));
      end
      limit = cycles + FRAME_CYCLES;
      do read_register(MDIO_STATUS, word, what);
      while (word[16] && cycles < limit);
      check(word == 32'd0, $sformatf("%s: MDIO_STATUS %h after the frame", what, word));
    end

    // frame at the PHY
    // A command can be taken as soon as busy falls, so MDIO must be free by
    // then and not only 400 ns later as in wait_idle.
    check(eth_mdc === 1'b0 && mdio_released(), $sformatf("%s: MDC %b, MDIO %v after the frame", what, eth_mdc,
                                                         eth_mdio));
    check(frames() == started + 1, $sformatf("%s: %0d frames seen", what, frames() - started));
    check(phy.last_write == write && phy.last_phy == address && phy.last_register == index,
          $sformatf("%s: frame seen as %s of %0d.%0d", what, phy.last_write ? "write" : "read",
                    phy.last_phy, phy.last_register));
    if (write && address == OWN)
      check(phy.last_data === data && (phy_reset || phy.register[index] === expected),
            $sformatf("%s: PHY received %h, register %0d holds %h", what, phy.last_data, index,
                      phy.register[index]));
    check(frame_rises == frame_edges, $sformatf("%s: %0d MDC rises in the frame, %0d expected", what,
                                                frame_rises, frame_edges));
    check(phy.violations == violations, $sformatf("%s: %0d violations at the PHY", what,
                                                  phy.violations - violations));

    // next command right after the frame
    if (phy_reset) begin
      check_late_pulse(pulses_before, phy_pulses, what);
    end else begin
      check(pulses == pulses_before && eth_phy_rst_n === 1'b1 && phy.reset_pulses == phy_pulses,
            $sformatf("%s: PHY reset pulsed", what));
      started = frames();
      write_register(MDIO_COMMAND, command(1'b1, OWN, 5'd20, ~data), STATUS_OK,
                     $sformatf("%s: command right after the frame", what));
      wait_idle(word, what);
      check_edges(what);
      check(frames() == started + 1 && phy.last_write && phy.last_data === ~data &&
            phy.register[20] === ~data,
            $sformatf("%s: next command wrote %h, register 20 holds %h", what, phy.last_data,
                      phy.register[20]));
    end
    read_register(PHY_CONTROL, control, what);
    check_kept(control, $sformatf("%s: after the frame", what));
  endtask

  task automatic test_dp_reset();
    logic [31:0] word;
    logic [7:0]  status;
    int          rises;

    set_control(32'h0000_5502, "taps before the dp_clk reset");
    read_register(PHY_CONTROL, kept_control, "control before the dp_clk resets");
    kept_loads = loads;

    // reset with no frame
    read_own(5'd3, "read before an idle dp_clk reset");
    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (8) begin
      @(posedge dp_clk);
      #1;
      protocol(eth_mdc === 1'b0 && mdio_released(), $sformatf("idle reset: MDC %b, MDIO %v in reset", eth_mdc,
                                                             eth_mdio));
    end
    check(eth_mdc === 1'b0 && mdio_released(), "idle reset: MDC low and MDIO released in reset");
    access(1'b0, MDIO_STATUS, 32'd0, status, word, 1'b1);
    check(status == STATUS_OK && word == 32'd0,
          $sformatf("status read in the first cycle after the reset: %0d, %h", status, word));
    if (taken_first) $display("first access after the reset taken at the first edge");
    else $display("first access after the reset taken at a later edge");
    frames_before = frames();
    rises = mdc_rises;
    repeat (FRAME_CYCLES / 4) @(posedge dp_clk);
    check(mdc_rises == rises && frames() == frames_before && eth_mdc === 1'b0 && mdio_released(),
          "MDC and MDIO idle after the reset");

    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (8) @(posedge dp_clk);
    frames_before = frames();
    access(1'b1, MDIO_COMMAND, command(1'b1, OWN, 5'd21, 16'h0F0F), status, word, 1'b1);
    check(status == STATUS_OK, $sformatf("command in the first cycle after the reset: status %0d", status));
    wait_idle(word, "command in the first cycle after the reset");
    check(frames() == frames_before + 1 && phy.last_write && phy.last_data === 16'h0F0F &&
          phy.register[21] === 16'h0F0F,
          $sformatf("command after the reset wrote %h, register 21 holds %h", phy.last_data, phy.register[21]));

    @(negedge dp_clk);
    dp_rst = 1'b1;
    repeat (8) @(posedge dp_clk);
    access(1'b0, PHY_CONTROL, 32'd0, status, word, 1'b1);
    check(status == STATUS_OK, $sformatf("control read in the first cycle after the reset: %0d", status));
    check_kept(word, "control read in the first cycle after the reset");

    // writes cut at each field
    mdio_write(OWN, 5'd0, 16'h3100, "register 0 before the reset cases");
    reset_in_frame(1'b1, OWN, 5'd0, 16'h1140, 49, 1'b0, 1'b0, 1'b0, "write reset after its first data bit");
    reset_in_frame(1'b1, OWN, 5'd20, 16'h1357, 10, 1'b0, 1'b0, 1'b0, "write reset in the preamble");
    reset_in_frame(1'b1, OWN, 5'd20, 16'hC3A5, 20, 1'b1, 1'b0, 1'b0,
                   "write reset in the preamble with MDC high");
    reset_in_frame(1'b1, OWN, 5'd20, 16'h0001, 38, 1'b0, 1'b0, 1'b0, "write reset in the PHY address");
    reset_in_frame(1'b1, OWN, 5'd20, 16'h8000, 43, 1'b1, 1'b0, 1'b0,
                   "write reset in the register address with MDC high");
    reset_in_frame(1'b1, OWN, 5'd20, 16'h2D4B, 47, 1'b0, 1'b0, 1'b0, "write reset in the turnaround");
    reset_in_frame(1'b1, OWN, 5'd20, 16'hE817, 58, 1'b1, 1'b0, 1'b0, "write reset in the data with MDC high");
    reset_in_frame(1'b1, OWN, 5'd20, 16'h6B9C, 60, 1'b0, 1'b1, 1'b0, "write reset past the end of the frame");
    reset_in_frame(1'b1, OTHER, 5'd20, 16'h0000, 52, 1'b0, 1'b0, 1'b0,
                   "write to an absent PHY reset in the data");
    reset_in_frame(1'b1, OWN, 5'd20, 16'h4242, 30, 1'b0, 1'b0, 1'b1, "write reset with a PHY reset request");

    // reads cut at each field, whose result must not reach MDIO_STATUS
    reset_in_frame(1'b0, OWN, 5'd3, 16'h0000, 5, 1'b0, 1'b0, 1'b0, "read reset in the preamble");
    reset_in_frame(1'b0, OWN, 5'd3, 16'h0000, 40, 1'b1, 1'b0, 1'b0,
                   "read reset in the PHY address with MDC high");
    reset_in_frame(1'b0, OWN, 5'd3, 16'h0000, 44, 1'b0, 1'b0, 1'b0, "read reset in the register address");
    reset_in_frame(1'b0, OWN, 5'd3, 16'h0000, 47, 1'b1, 1'b0, 1'b0,
                   "read reset in the turnaround with MDC high");
    reset_in_frame(1'b0, OTHER, 5'd3, 16'h0000, 48, 1'b0, 1'b0, 1'b0,
                   "read of an absent PHY reset in the turnaround");
    reset_in_frame(1'b0, OWN, 5'd3, 16'h0000, 55, 1'b0, 1'b0, 1'b0, "read reset in the data");
    reset_in_frame(1'b0, OWN, 5'd2, 16'h0000, 62, 1'b0, 1'b0, 1'b1, "read reset with a PHY reset request");
    reset_in_frame(1'b0, OWN, 5'd3, 16'h0000, 63, 1'b1, 1'b1, 1'b0, "read reset past the end of the frame");
    read_own(5'd2, "read after the dp_clk resets");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (START_CYCLES) @(posedge dp_clk);
    @(negedge dp_clk);
    dp_rst = 1'b0;
    repeat (4) @(posedge dp_clk);

    test_power_up();
    test_read_write();
    test_absent();
    test_busy();
    test_control();
    test_unlisted();
    test_phy_reset();
    test_phy_reset_in_frame();
    test_confirmed();
    test_unconfirmed();
    test_second_write();
    test_search_all();
    test_search_held();
    test_search_waits();
    test_receive_reset();
    test_dp_reset();

    repeat (100) @(posedge dp_clk);
    check(phy.violations == 0, $sformatf("%0d violations at the PHY", phy.violations));
    check(rises_in_reset == 0, $sformatf("%0d MDC rises while the PHY is held in reset", rises_in_reset));
    check(accepted == responses && extra_responses == 0,
          $sformatf("%0d requests accepted, %0d responses", accepted, responses));
    check(mdc_period_errors == 0, "MDC period of 32 dp_clk cycles");
    check(move_errors == 0, "MOVE pulses at least 4 cycles apart");
    $display("frames: %0d reads, %0d writes, %0d to absent PHYs; %0d MDC edges", phy.reads, phy.writes,
             phy.foreign, mdc_rises);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
