module tb_mdio_phy #(
  parameter real OUTPUT_DELAY_NS = 300.0
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [4:0] OWN = 5'd13;
  localparam logic [4:0] OTHER = 5'd22;
  localparam real RESET_MIN_NS = 1000.0;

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

  // bus with the board pull-up
  logic mdc = 1'b0;
  logic master_drive = 1'b0;
  logic master_value = 1'b1;
  logic phy_rst_n = 1'b0;
  wire  mdio;

  pullup (mdio);
  assign mdio = master_drive ? master_value : 1'bz;

  mdio_phy #(
    .ADDRESS(OWN),
    .OUTPUT_DELAY_NS(OUTPUT_DELAY_NS),
    .RESET_MIN_NS(RESET_MIN_NS)
  ) phy (
    .mdc,
    .mdio,
    .phy_rst_n
  );

  // master timing, which the fault cases change
  real high_ns;
  real low_ns;
  real change_ns;

  function automatic void nominal_timing();
    high_ns = 213.3;
    low_ns = 213.3;
    change_ns = 106.7;
  endfunction

  // bits of one frame
  bit   bit_drive [128];
  logic bit_value [128];
  logic bit_seen [128];
  int   bit_count;
  int   preamble;

  function automatic void add(bit drive, logic value);
    bit_drive[bit_count] = drive;
    bit_value[bit_count] = value;
    bit_count++;
  endfunction

  function automatic void build(int ones, bit write, logic [4:0] address, logic [4:0] index,
                                logic [15:0] data);
    bit_count = 0;
    preamble = ones;
    repeat (ones) add(1'b1, 1'b1);
    add(1'b1, 1'b0);
    add(1'b1, 1'b1);
    add(1'b1, !write);
    add(1'b1, write);
    for (int i = 4; i >= 0; i--) add(1'b1, address[i]);
    for (int i = 4; i >= 0; i--) add(1'b1, index[i]);
    if (write) begin
      add(1'b1, 1'b1);
      add(1'b1, 1'b0);
      for (int i = 15; i >= 0; i--) add(1'b1, data[i]);
    end else begin
      repeat (18) add(1'b0, 1'b1);
    end
  endfunction

  // offsets of the fields after the preamble
  localparam int OPCODE_BIT = 2;
  localparam int PHY_BIT = 4;
  localparam int TURN_BIT = 14;
  localparam int DATA_BIT = 16;

  // MDC stays low between frames, so the model counts only the ones sent
  task automatic run_frame();
    master_drive = bit_drive[0];
    master_value = bit_value[0];
    #(low_ns);
    for (int i = 0; i < bit_count; i++) begin
      bit drive = i + 1 < bit_count ? bit_drive[i + 1] : 1'b0;
      logic value = i + 1 < bit_count ? bit_value[i + 1] : 1'b1;
      bit_seen[i] = mdio;
      mdc = 1'b1;
      if (change_ns < high_ns) begin
        #(change_ns);
        master_drive = drive;
        master_value = value;
        #(high_ns - change_ns);
        mdc = 1'b0;
        #(low_ns);
      end else begin
        #(high_ns);
        mdc = 1'b0;
        #(change_ns - high_ns);
        master_drive = drive;
        master_value = value;
        #(high_ns + low_ns - change_ns);
      end
    end
    #1000;
  endtask

  task automatic write_frame(logic [4:0] address, logic [4:0] index, logic [15:0] data);
    build(32, 1'b1, address, index, data);
    run_frame();
  endtask

  task automatic read_frame(logic [4:0] address, logic [4:0] index, output logic [15:0] data,
                            output logic turnaround);
    build(32, 1'b0, address, index, 16'd0);
    run_frame();
    turnaround = bit_seen[preamble + TURN_BIT + 1];
    for (int i = 0; i < 16; i++) data[15 - i] = bit_seen[preamble + DATA_BIT + i];
  endtask

  // violation counts before a case
  int earlier [16];

  function automatic void snapshot();
    for (int k = 0; k < phy.KINDS; k++) earlier[k] = phy.count(k);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      phy.PREAMBLE: return "preamble";
      phy.START: return "start";
      phy.OPCODE: return "opcode";
      phy.TURNAROUND: return "turnaround";
      phy.DRIVE: return "drive";
      phy.CLOCK: return "clock";
      phy.SETUP: return "setup";
      phy.HOLD: return "hold";
      phy.RESET: return "reset";
      phy.IN_RESET: return "in reset";
      default: return "unknown level";
    endcase
  endfunction

  // the named check fires and no other
  function automatic void expect_only(int kind, string what);
    for (int k = 0; k < phy.KINDS; k++)
      if (k == kind)
        check(phy.count(k) > earlier[k], $sformatf("%s: no %s violation", what, kind_name(k)));
      else
        check(phy.count(k) == earlier[k], $sformatf("%s: %0d unexpected %s violations", what,
                                                   phy.count(k) - earlier[k], kind_name(k)));
  endfunction

  function automatic void expect_none(string what);
    for (int k = 0; k < phy.KINDS; k++)
      check(phy.count(k) == earlier[k], $sformatf("%s: %0d %s violations", what,
                                                 phy.count(k) - earlier[k], kind_name(k)));
  endfunction

  function automatic void check_released(string what);
    check($sformatf("%v", mdio) == "Pu1", $sformatf("%s: MDIO %v, not released", what, mdio));
  endfunction

  // good frames
  task automatic test_frames();
    logic [15:0] data;
    logic        turnaround;
    int          writes;

    snapshot();
    for (int i = 0; i < 32; i++) begin
      read_frame(OWN, 5'(i), data, turnaround);
      check(turnaround === 1'b0, $sformatf("register %0d: turnaround %b", i, turnaround));
      check(data === phy.reset_value(i), $sformatf("register %0d reads %h, reset value %h", i, data,
                                                   phy.reset_value(i)));
    end
    check(phy.reads == 32, $sformatf("%0d reads counted", phy.reads));

    write_frame(OWN, 5'd4, 16'hABCD);
    check(phy.register[4] === 16'hABC1, $sformatf("register 4 holds %h after a write of ABCD",
                                                   phy.register[4]));
    check(phy.writes == 1 && phy.last_data === 16'hABCD && phy.last_register == 5'd4,
          "write counted with its data");
    read_frame(OWN, 5'd4, data, turnaround);
    check(data === 16'hABC1, $sformatf("register 4 reads back %h", data));

    write_frame(OWN, 5'd1, 16'h0000);
    check(phy.register[1] === 16'h796D, "read-only register 1 unchanged");
    write_frame(OWN, 5'd31, 16'h0000);
    write_frame(OWN, 5'd31, 16'h8001);
    read_frame(OWN, 5'd31, data, turnaround);
    check(data === 16'h8001, $sformatf("register 31 reads back %h", data));
    write_frame(OWN, 5'd16, 16'hFFFF);
    read_frame(OWN, 5'd16, data, turnaround);
    check(data === 16'hFFFF, $sformatf("register 16 reads back %h", data));

    // another address is left alone
    writes = phy.writes;
    write_frame(OTHER, 5'd4, 16'h0000);
    check(phy.register[4] === 16'hABC1 && phy.writes == writes, "write to another address ignored");
    read_frame(OTHER, 5'd4, data, turnaround);
    check(turnaround === 1'b1 && data === 16'hFFFF,
          $sformatf("read of another address sees %b %h, MDIO not released", turnaround, data));
    check(phy.foreign == 2, $sformatf("%0d frames to other addresses", phy.foreign));
    check_released("between frames");
    expect_none("good frames");
  endtask

  // faulty master
  task automatic test_faults();
    logic [15:0] data;
    logic        turnaround;
    logic [15:0] kept;

    kept = phy.register[20];
    snapshot();
    build(31, 1'b1, OWN, 5'd20, 16'h0F0F);
    run_frame();
    expect_only(phy.PREAMBLE, "preamble of 31 ones");
    check(phy.register[20] === kept, "frame with a short preamble ignored");

    snapshot();
    build(32, 1'b1, OWN, 5'd20, 16'h0F0F);
    bit_value[preamble + 1] = 1'b0;
    run_frame();
    expect_only(phy.START, "start bits 00");
    check(phy.register[20] === kept, "frame with a bad start ignored");

    snapshot();
    build(32, 1'b1, OWN, 5'd20, 16'h0F0F);
    bit_value[preamble + OPCODE_BIT] = 1'b1;
    run_frame();
    expect_only(phy.OPCODE, "opcode 11");
    check(phy.register[20] === kept, "frame with opcode 11 ignored");

    snapshot();
    build(32, 1'b1, OWN, 5'd20, 16'h0F0F);
    bit_value[preamble + TURN_BIT + 1] = 1'b1;
    run_frame();
    expect_only(phy.TURNAROUND, "write turnaround 11");

    snapshot();
    build(32, 1'b1, OWN, 5'd20, 16'h0F0F);
    bit_drive[preamble + TURN_BIT] = 1'b0;
    run_frame();
    expect_only(phy.DRIVE, "write turnaround released");

    snapshot();
    build(32, 1'b0, OWN, 5'd20, 16'h0000);
    bit_drive[preamble + TURN_BIT] = 1'b1;
    run_frame();
    expect_only(phy.TURNAROUND, "read turnaround driven");

    snapshot();
    build(32, 1'b0, OWN, 5'd20, 16'h0000);
    for (int i = 0; i < 16; i++) bit_drive[preamble + DATA_BIT + i] = 1'b1;
    run_frame();
    expect_only(phy.DRIVE, "read data driven by the master");

    snapshot();
    build(32, 1'b1, OWN, 5'd20, 16'h0F0F);
    bit_drive[preamble + PHY_BIT + 1] = 1'b0;
    run_frame();
    expect_only(phy.DRIVE, "PHY address bit released");

    snapshot();
    build(32, 1'b1, OWN, 5'd20, 16'h0F0F);
    bit_value[preamble + PHY_BIT + 2] = 1'bx;
    run_frame();
    expect_only(phy.UNKNOWN, "PHY address bit unknown");

    // clock and data timing
    snapshot();
    high_ns = 150.0;
    low_ns = 150.0;
    change_ns = 75.0;
    write_frame(OWN, 5'd20, 16'h1111);
    expect_only(phy.CLOCK, "MDC period of 300 ns");

    snapshot();
    high_ns = 190.0;
    low_ns = 190.0;
    change_ns = 95.0;
    write_frame(OWN, 5'd20, 16'h1111);
    expect_only(phy.CLOCK, "MDC period of 380 ns");

    snapshot();
    high_ns = 120.0;
    low_ns = 300.0;
    change_ns = 60.0;
    write_frame(OWN, 5'd20, 16'h2222);
    expect_only(phy.CLOCK, "MDC high for 120 ns");

    snapshot();
    high_ns = 300.0;
    low_ns = 120.0;
    change_ns = 150.0;
    write_frame(OWN, 5'd20, 16'h3333);
    expect_only(phy.CLOCK, "MDC low for 120 ns");

    snapshot();
    nominal_timing();
    change_ns = high_ns + low_ns - 5.0;
    write_frame(OWN, 5'd20, 16'h4444);
    expect_only(phy.SETUP, "MDIO setup of 5 ns");

    snapshot();
    nominal_timing();
    change_ns = 5.0;
    write_frame(OWN, 5'd20, 16'h5555);
    expect_only(phy.HOLD, "MDIO hold of 5 ns");

    // timing at the limits passes
    snapshot();
    high_ns = 161.0;
    low_ns = 240.0;
    change_ns = 11.0;
    write_frame(OWN, 5'd20, 16'h6666);
    high_ns = 240.0;
    low_ns = 161.0;
    change_ns = high_ns + low_ns - 11.0;
    write_frame(OWN, 5'd20, 16'h7777);
    expect_none("timing at the limits");
    check(phy.register[20] === 16'h7777, "frames at the timing limits written");
    nominal_timing();

    // A write cut after its first data bit takes 15 ones of the next
    // preamble as its data, and the next frame is lost to a short preamble.
    snapshot();
    build(32, 1'b1, OWN, 5'd0, 16'h1140);
    bit_count = preamble + DATA_BIT + 1;
    run_frame();
    check(phy.register[0] === 16'h1140, "register 0 changed by a cut write");
    write_frame(OWN, 5'd20, 16'h0F0F);
    expect_only(phy.PREAMBLE, "frame after a cut write");
    check(phy.register[0] === 16'h7FC0 && phy.last_register == 5'd0 && phy.last_data === 16'h7FFF,
          $sformatf("cut write of 1140: register 0 holds %h, %h written", phy.register[0], phy.last_data));
    check(phy.register[20] === 16'h7777, "frame after a cut write taken");

    // reset
    snapshot();
    phy_rst_n = 1'b0;
    #(RESET_MIN_NS / 2.0);
    phy_rst_n = 1'b1;
    #1000;
    expect_only(phy.RESET, "reset pulse of half the minimum");

    snapshot();
    phy_rst_n = 1'b0;
    write_frame(OWN, 5'd20, 16'h0F0F);
    phy_rst_n = 1'b1;
    #1000;
    expect_only(phy.IN_RESET, "frame while the PHY is held in reset");
    check(phy.register[20] === phy.reset_value(20) && phy.register[4] === phy.reset_value(4),
          "registers back at their reset values");

    // recovery
    snapshot();
    write_frame(OWN, 5'd4, 16'h1234);
    read_frame(OWN, 5'd4, data, turnaround);
    check(data === 16'h1221 && turnaround === 1'b0, $sformatf("register 4 reads %h after the faults", data));
    expect_none("good frames after the faults");
    check_released("after the faults");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    nominal_timing();
    #(RESET_MIN_NS * 2.0);
    phy_rst_n = 1'b1;
    #1000;
    check(phy.reset_pulses == 1 && phy.violations == 0, "power-up reset accepted");

    test_frames();
    test_faults();
    check(phy.violations == phy.count(phy.PREAMBLE) + phy.count(phy.START) + phy.count(phy.OPCODE) +
          phy.count(phy.TURNAROUND) + phy.count(phy.DRIVE) + phy.count(phy.CLOCK) +
          phy.count(phy.SETUP) + phy.count(phy.HOLD) + phy.count(phy.RESET) +
          phy.count(phy.IN_RESET) + phy.count(phy.UNKNOWN), "violations add up");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
